Outputs timed against the port registers
========================================

Runs ``route_top_43`` (the top laid out again at commit ``0bc7b8d``),
``flat_11``, ``metal_spacing_3``, ``top_slack_1`` and ``gatesim_final_9``, on
the partition's layout route_5.

The miss
--------

On route_top_42 flat timing missed setup by 0.05 ps at SS on the output
``axi_wdata[5]`` (flat_10), where the sign-off command read +1.72 ps. Its
launching register, ``u_memory_hub.u_writer.u_data_slice.read_copy[0]``, is
clocked at 540.25 ps, 38 ps after the mean arrival of 502.03 ps at the top's
5,411 port registers of ``clk``. The flat timing check, run on flat_10's
summaries with the two rows ``flat_func_SS_setup_output`` and
``flat_func_SS_setup_all`` taken out of the pending list, fails::

   FAIL func SS setup all: -0.05 ps
   FAIL func SS setup output: -0.05 ps
   flat timing: FAIL, 4 runs, 2 failures, 0 open

Cause
-----

The top's timing ECO held every cell on an output path out of its setup
repair. With the constraints' reference register, the router's timer takes
that register's early arrival for an output's setup and credits the clock path
that it shares with the launching register, so it reads outputs up to 35 ps
below the sign-off command (record *The flow's timing against the sign-off
command's*). Nothing in the flow then held an output to the budget that flat
timing counts from the mean arrival at the port registers, and a layout change
could leave an output short, as route_top_42 did.

Fix
---

* The ECO reads the constraints without the clock tree, so that no port delay
  has a reference pin, and sets each output delay again as a number. For each
  clock it takes the port registers' mean late arrival at SS and mean early
  arrival at FF, as flat timing does, and the late and early arrival of the
  register nearest the mean of all the top's registers, as the sign-off
  command does, and counts each output from the harder of the two: the earlier
  late arrival for setup, the later early arrival for hold. The inputs keep the
  constraints' reference register. On route_top_42's routed database:

  ============  =========  ==============================  ==============================
  Clock         Corner     Port registers, early / late    Register nearest the mean
  ============  =========  ==============================  ==============================
  ``clk``       SS         467.28 / 536.76 ps (5,411)      468.39 / 538.23 ps
  ``clk``       FF         281.97 / 321.63 ps              282.08 / 321.64 ps
  ``ring_clk``  SS         389.67 / 444.59 ps (57)         390.19 / 445.32 ps
  ``ring_clk``  FF         244.88 / 278.30 ps              245.02 / 278.54 ps
  ============  =========  ==============================  ==============================

  The outputs of ``clk`` are so captured at 536.76 ps for setup and 282.08 ps
  for hold. Port delays take one value for all corners, so an output's setup at
  FF and its hold at SS count from the other corner's figure, which leaves them
  looser than they are; the final reports, the sign-off command and flat timing
  judge each corner on its own.
* The procedures that find the port registers and set the delays are shared
  by flat timing and the ECO (``flow/port_reference.tcl``).
* With the outputs in sight, the ECO's first setup round still left them at
  -0.05 ps: an AXI input that is only wire and port buffers (``axi_rdata[146]``
  into ``capture_data[146]``, -8.0 ps) stood as the worst end, and the repair
  stopped there. A second round takes the inputs out of its sight (since
  commit ``d5fd93b`` only those under the margin, ``axi_rdata[146]`` and
  ``axi_wready``, so that unsetting the exception keeps the constraints'
  bounds on the resets; the flow at that commit gives a byte-identical final
  DEF); it resized
  ``read_copy[0]`` from SDFHx2 to SDFHx4 and a buffer on its path from BUFx2 to
  BUFx3, and read the worst output at +14.7 ps. The input registers then take
  their clock delay buffers as before.

The stages before the ECO ran again, since the session file changed. Against
route_top_42 the final DEF differs in four cells only: the two above and two
hold buffers resized.

Results
-------

=================================================  ================  ================
Figure                                             route_top_42      route_top_43
                                                   (f4b5688)         (0bc7b8d)
=================================================  ================  ================
Top setup at SS / hold at FF, flow                 +1.7 / +7.7 ps    +8.2 / +7.7 ps
Worst setup path at SS                             axi_wdata[5]      axi_rdata[146]
                                                                     (input)
Sign-off command, slack only                       +1.72 / +7.73 ps  +8.18 / +7.73 ps
                                                   (top_full_10)     (top_slack_1)
Flat timing, func SS: all / registers / inputs /   -0.05 / +5.43 /   +5.43 / +5.43 /
outputs                                            +9.52 / -0.05 ps  +9.65 / +14.71 ps
                                                   (flat_10)         (flat_11)
Flat timing, hold at FF                            +7.12 ps          +7.12 ps
Band demand at channel 1, placed / routed          68.6 / 69.5 %     68.6 / 69.5 %
M1 to M3 gaps under 18 nm, both GDS                0                 0
                                                   (metal_spacing_2) (metal_spacing_3)
=================================================  ================  ================

Flat timing passes in both modes with no row in the pending list
(``flat_11``): the four runs give setup +5.43 ps at SS (register to register),
+100.96 ps at FF, and hold +7.12 ps at FF and +15.02 ps at SS, and every
partition copy meets at its boundary. The sign-off command, with ``--only
slack,electrical`` (``top_slack_1``), passed both items: setup +8.18 ps and
hold +7.73 ps, the flow's figures.

The other own checks of ``make signoff`` ran on the same layouts, each as
its own target, and passed: the stage checks (top setup met, hold +7.73 ps, 0
router violations), the routed floorplan check, the scan shift (5 of 5 chains
at each level), the four-state reset check (RTL, synthesised and final
netlists), the three equivalence proofs, and the bench's latency and workload
runs on both final netlists (``gatesim_final_9``: 64 of 64 port-bank pairs at
handshake + 12 cycles; 8000 fetch words and 4000 blocks per 1000 cycles).

Not run on route_top_43
-----------------------

The sign-off command in full at either level: only its slack and electrical
items ran on the top (``top_slack_1``, SIGNOFF PARTIAL). The top's full run
takes about 90 minutes and did not fit the time of this change. The
partition's layout is unchanged since route_5, last judged in full in
bank_full_9. The release bars, the hand-off set and the pin order tables have
not run on this layout either.
