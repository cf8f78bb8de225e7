Layout with the 13-cycle writeback credit loop
==============================================

Runs ``route_5`` (the partition with the changed packer, commit ``5ee76e3``),
``route_top_39`` to ``route_top_41`` (the top laid out again on it),
``flat_9``, ``bank_full_7`` and ``top_full_7``. Before them, the flow rebuilt
commit ``3962fab`` on a machine with an empty build folder and gave route_top_38's
figures again: setup met and hold +7.42 ps at the top, and band demand at
channel 1 on the routed top that the routed floorplan check, which then printed
whole percent, gave as 70 %. route_top_38 read 70.5 % there (3,676 nets over
5,216 tracks), over the specification's 70 %.

The packer change (record *Writeback credit loop*) changes the partition's
netlist, so both levels were laid out again from synthesis by the committed
scripts. The partition took the change within its area: cell area 6,448 um2
against 6,423, utilization 62.8 % against 62.5 % by the floorplan check.

AXI inputs at the top
---------------------

The top's synthesis reads the partition's timing view, so the top was laid out
anew as well. In route_top_39 the ECO left three AXI input paths short at the
flow's final report, which uses the sign-off extraction::

   axi_rdata[129] -> u_memory_hub.u_fill.capture_data[129]$_DFF_P_   -3.43
   axi_arready    -> u_memory_hub.u_fill.axi_arvalid$_SDFFE_PP0P_    -2.88
   axi_rdata[151] -> u_memory_hub.u_fill.capture_data[151]$_DFF_P_   -0.38

Each is the M7 wire across a partition row from the north edge (78 ps into the
first buffer 209 um below the pin), four port buffers, and for axi_arready an
inverter and two AND-OR gates. The ECO's setup repair resized 156 cells and
added 242 buffers, and stopped at -4.3 ps on its own timer. The capture
registers stand in the AXI port strip, 50 um east of the pins, and their clock
arrives about 15 ps before the mean of the port registers, from which the port
budgets count. Their own paths had 52 to 476 ps in hand and their inputs' hold
79 to 93 ps at SS.

Fix. The ECO now gives such a register one buffer ahead of its clock pin, where
the register's paths keep 5 ps and the input's hold 10 ps after it:

==============  =====================================  ============  ============
Run             Rule                                   Registers     Top setup at
                                                       delayed       SS (ps)
==============  =====================================  ============  ============
route_top_39    none                                   0             -3.43
route_top_40    BUFx4 (25 ps), 75 ps after it, 50 ps   2             -3.53
                of hold
route_top_41    BUFx2 (20 ps), 5 ps after it, 10 ps    3             +5.24
                of hold
==============  =====================================  ============  ============

In route_top_40 the read address valid register was left out, with 29.4 ps
on its output path by the ECO's timer, which reads outputs up to 35 ps below
sign-off. The buffered registers then lie 5 ps after the mean arrival, inside
the sign-off window for port registers.

Results
-------

================================================  ================  ================
Figure                                            route_top_38      route_top_41
                                                  (3962fab)         (6ed7d61)
================================================  ================  ================
Partition setup / hold, flow                      met / +7.1 ps     met / +7.1 ps
Top setup at SS / hold at FF, flow                +7.1 / +7.4 ps    +5.2 / +7.7 ps
Band demand at channel 1, placed / routed         69.3 / 70.5 %     67.2 / 68.1 %
Band demand at the keep-out and the lane, routed  64 / 68 %         64 / 68 %
Top shapes inside outlines, in the lane           0, 0              0, 0
SLVT share, partition / top                       18.3 / 9.4 %      18.5 / 9.0 %
Flat timing, setup at SS / hold at FF             +7.0 / +7.1 ps    +3.2 / +7.1 ps
================================================  ================  ================

The band demand at channel 1 is back under 70 % with this placement; nothing
in the floorplan changed, so its margin stays small. Flat timing's worst setup
path (flat_9) is an output of the top, which its timer reads below sign-off.

Sign-off
--------

``make signoff`` then ran at commit ``6ed7d61`` on these layouts: the sign-off
command in full with ``--record`` at both levels, and the own checks::

   SIGNOFF PASS rfc_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS nordend_rfc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   flat timing: PASS, 4 runs, 0 failures
   latency: 64 of 64 port-bank pairs returned at handshake + 12 cycles, all at 12 wanted
   workload: 8000 fetch words and 4000 encoded blocks per 1000 cycles, 8000 and 4000 wanted

=============================================  ===============  ===============
Figure (sign-off command)                      ``rfc_bank``     ``nordend_rfc``
                                               bank_full_7      top_full_7
=============================================  ===============  ===============
Setup at SS, worst path                        +10.9 ps         +5.2 ps (output
                                                                ``axi_awaddr[23]``)
Hold at FF                                     +6.4 ps          +7.7 ps
Static drop VDD / VSS (estimate)               0.56 / 0.59 %    1.53 / 1.40 %
Power on the workload at TT (estimate)         35.0 mW          379.2 mW
Cell area                                      6,448 um2        21,810 um2
Synthesized cells                              30,245           93,505
Mutants caught, all / control                  28 of 30,        30 of 30,
                                               16 of 20         16 of 20
Bench runs, 12 together                        18.9 s           23.9 s
=============================================  ===============  ===============

The partition's mutant survivors are those of the record *Surviving mutants and
the bench* (8 and 28, and 90, 93, 95 and 108 in control logic). At the top
every mutant of the main draw is caught, one set aside by the command's rule
and redrawn, and the control survivors are 91, 97, 100 and 104, as there. DRC
ran on 430 of the top's 2,146 windows, with no marker beyond the stock blocks'
rules. The scan shift (5 of 5 chains at each level), the four-state reset
check, the three equivalence proofs, the stage checks and the routed floorplan
check passed in the same run, and gatesim_final_7 is its final-netlist bench.

``make signoff`` then ran in one piece on a clean clone of commit ``f1fef91``,
whose later commits change records only, in 89 minutes. The flow rebuilt both
levels byte for byte (DEF, GDS, SPEF and netlists), the sign-off command passed
in full at both levels with the same figures (``bank_full_8`` and
``top_full_8``, ``runs/signoff.csv`` unchanged), and every own check passed.

In the same clone ``make release-bars`` then passed at both levels
(``bank_release_4``: 29 checks, ``top_release_3``: 30 checks, 76 minutes),
``make handoff`` wrote the 26 files of its manifest (``handoff_6``), and
``make pin-order`` left the top's table unchanged. The partition's table
changed: its pins were placed anew with the changed netlist, and 379 of its 850
pins changed layer or side.

Not made for this layout: a release record, and the integration notes'
figures, which stay those of release 1.0.
