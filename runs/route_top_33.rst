Release 1.1 layout: closed abstract, monitor lane, spares and partition hold
============================================================================

Runs ``route_top_33`` to ``route_top_38``, ``spare_exp_1``, ``hold_1``,
``route_4``, ``bank_timing_2``, ``bank_full_6`` and the own checks, each in the project's build
at 6 or 8 threads. The RTL is unchanged since release 1.0. Setup is at SS and
hold at FF, in ps, from the flow's final reports on the sign-off extraction and
OpenROAD's timer unless a run of the sign-off command is named.

Partition abstract
------------------

Release 1.0's abstract held the routed layout's own shapes in the partition's
outer micron, and the top's router used the free room there: the routed
floorplan check now counts 15,131 top shapes on 2,670 nets inside the eight
outlines of ``route_top_32``, up to 0.996 um deep. The new abstract closes every
layer that the partition uses over the whole outline, except each signal pin
with an opening beside it, and the supply straps.

* ``route_top_33`` (partition of ``route_3``): openings of the layer's plain
  spacing, 18 nm on M3 and 24 nm on M5. Global routing had no overflow. The
  detailed route went from 20,244 violations to 2,100 and back to 5,084 in its
  eighth pass and was stopped. The last report, all at the partition edges:

  ======  ==========================  =====  ==========================================
  Layer   Type                        Count  What
  ======  ==========================  =====  ==========================================
  M5      metal spacing               1,574  pin against the obstruction 24 nm beside it
  V5      cut short                   1,409  a V5 dropped into an M5 pin from M6
  M6      short                       1,409  that via's M6 pad on the M6 obstruction
  M6      end-of-line keep-out, EOL   413    the same pads
  ======  ==========================  =====  ==========================================

  M5's spacing table asks 72 nm beside any shape over 24 nm wide, which a
  closed obstruction is, so no wire could lie on an M5 pin legally, and the
  router reached the pins with vias from M6 instead.
* ``route_top_34`` (commit ``d2c7407`` with the lane not yet committed,
  partition of ``route_3``): the opening
  beside each pin is the layer's spacing to a wide shape, 72 nm on M5 (18 nm on
  M3, which has no table), and another net's metal inside an opening stays
  obstructed as drawn (48 of the 346 M5 pins have a neighbour's wire there). The
  detailed route ended with no violation in its tenth pass: setup +12.9, hold
  +7.4, no top shape inside an outline and none in the monitor lane.

Monitor lane
------------

The floorplan obstructs 40 M4 tracks from the square's east edge to the channel
between columns 1 and 2 and 40 M5 tracks from there to the north edge, before
the grid is built. The grid left out its M2 to M5 via stacks in the lane's M4
part, and no M5 strap was cut. Every run from ``route_top_34`` on has no top
shape in the lane.

Partition hold and spares
-------------------------

In ``bank_full_5`` the worst hold end at FF was an SRAM write data pin,
``u_fetch.g_macro[3].u_sram.u_macro/wd_in[35]`` (+1.4 ps), launched from a gated
branch and captured 23 ps later at the SRAM. The repair on global-route
estimates had left every end above +7.6 ps. Routed, our extraction read that pin
at +4.3 ps and the sign-off extraction at +1.4 ps; the sign-off extraction reads
the SRAM pins up to 2.8 ps worse. The route stage now extracts the routed wires
and repairs hold to 7 ps, touching only the ends short of it, then routes the
changed nets again. ``hold_1`` (sign-off command, timing only): +5.8 ps with 13
buffers.

``route_4`` adds the spares (24 clusters and the ring flop, 290 cells,
34.3 um2). The repairs of the new placement added less area than release 1.0's,
and the partition came out at 62.5 %.

=========================  ============  ============
Partition                  bank_full_5   bank_full_6
=========================  ============  ============
Setup, sign-off command    +7.3          +7.2
Hold, sign-off command     +1.4          +6.4
Cell area (um2)            6,469         6,423
Utilization, own measure   63.0 %        62.5 %
SLVT share                 19.3 %        18.3 %
Power, workload at TT      34.5 mW       34.9 mW
Verdict                    PASS, 28      PASS, 28
=========================  ============  ============

Top spares
----------

``route_top_35`` put 59 clusters on the band's grid of 30.6 by 32.0 um. Five of
them stood in the 10.8 um strip of AXI port registers, and the read address
ready input then missed setup: -31.1 ps into ``u_memory_hub.u_fill.axi_arvalid``,
with three read data inputs at -16.9 to -10.8 ps. The capture registers sat at
the mean clock arrival (550.5 ps late against a mean of 547.8 ps), so the loss
was in the data path: four slew buffers and the port buffer between the pin's
wire and the logic, 95 ps. ``spare_exp_1``, the same run without top spares,
read +2.7 ps.

``route_top_36`` kept the AXI and writeback port strips clear (a grid point
inside takes the nearest free sites outside): setup +10.1 ps, hold +7.9 ps. The
five clusters then stood in the band stages of banks 3 and 5, and the placed
top's wire demand at channel 1 rose to 70.2 %, over the floorplan check's limit.
``route_top_37`` (commit ``44adcef``) keeps the ten port and stage regions
clear.

==============  ========  ======  =========================  =======================
Run             Setup     Hold    Demand at channel 1        Worst setup end
==============  ========  ======  =========================  =======================
route_top_34    +12.9     +7.4    69.4 % routed              ``axi_arready``
route_top_35    -31.1     +7.1    69.7 % placed              ``axi_arready``
spare_exp_1     +2.7      +7.9    --                         ``axi_wready``
route_top_36    +10.1     +7.9    70.2 % placed (fails)      ``axi_wready``
route_top_37    +10.3     +7.5    69.8 % placed, 70.9 %      ``axi_wready``
                                  routed (fails)
route_top_38    +7.1      +7.4    69.3 % placed              ``axi_arready``
==============  ========  ======  =========================  =======================

Pins
----

``make pin-order`` on ``route_top_37`` rewrote 672 rows of the top's pin order
table. The floorplan derived the pins again each run from the grid's free
tracks and the pin placer: with the monitor lane in the floorplan the grid left
six fewer free M7 tracks at the north edge, so 624 AXI pins moved by up to
0.38 um, and the pin placer put 48 handshake and south pins afresh. The chip
keeps release 1.0's pins, so the floorplan now places each signal pin, shape and
all, from a table that ``scripts/released_pins.py`` wrote from the routed top
of ``route_top_28``, whose pins release 1.0 kept (commit ``99118a0``). The placed
floorplan's pin order table equals release 1.0's. ``route_top_38`` is the
layout of this revision: setup +7.1 ps at SS (``axi_arready``), hold +7.4 ps at
FF, no router violation, and 69.3 % demand at channel 1 on the placed top.

Own checks
----------

On ``route_4`` and ``route_top_38``, each at commit ``99118a0``:

* stage checks: placement and routed slack met, no router violation at either
  level;
* routed floorplan check: no top shape inside a partition outline off its pin,
  none in the monitor lane, the lane's blockages present, SLVT 9.4 % of the
  top's cells; band demand fails at channel 1 (below);
* flat timing (``flat_8``): setup +7.0 ps at SS (an input path), hold +7.1 ps
  at FF, both modes, every partition copy meeting at its boundary (in +76.9 to
  +143.4 ps, out +91.9 to +152.5 ps at SS; +15.4 ps or more at FF);
* four-state reset check on RTL, synthesis and final netlists, scan shift on
  5 of 5 chains at each level, and equivalence of both routed netlists and the
  top's synthesis: all pass;
* the bench on both final netlists (``gatesim_final_6``): 12 cycles on 64 of 64
  port-bank pairs, 8000 fetch words and 4000 blocks per 1000 cycles;
* ``make spare-trial`` (``spare_trial_2``): no instance moved, changed or
  added, no router violation, no changed path negative, both patched netlists
  equivalent to the RTL.

The sign-off command on ``route_top_38`` in part (``top_partial_2``): size,
placement, structure, design, equiv, grid, macros, electrical, parasitics,
slack, corners, lvs, power and levels pass (SIGNOFF PARTIAL, 14 passed), with
setup +7.1 ps at SS, hold +7.4 ps at FF and 380.6 mW (estimate). Clocks, the
timing audit (sdc, constrained, exceptions), DRC, routing, drop, bench,
coverage, mutants, gatesim, rtl and crossings were left out for time.
``top_partial_3`` then ran ir, crossings, rtl, gatesim, bench and coverage, and
all pass: static drop at the bumps 1.70 % on VDD and 1.43 % on VSS against 2 %.
The top's clocks, timing audit, DRC, routing and mutant checks have not run on
this layout.

On ``route_top_37`` the same checks gave the same verdicts (``flat_7``: +7.1 and
+7.1 ps; ``gatesim_final_5``; ``spare_trial_1``), and ``top_partial_1`` passed
its first ten checks before it was stopped for the pin fix.

Not met
-------

* Band demand at channel 1 on the routed top reads 70.5 % in ``route_top_38``
  (3,676 nets over 5,216 tracks) and 70.9 % in ``route_top_37``, against the
  specification's 70 %, so the routed floorplan check fails; the placed tops
  read 69.3 % and 69.8 %. Without top spares (``spare_exp_1``) the routed top
  read 71.5 % (3,727 nets), and ``route_top_34``, on release 1.0's partition,
  69.4 %, so the spares are not the cause: the count moves by some 100 nets with
  the partition's views and the placement. Against ``route_top_28`` (3,618 on
  the routed top), nets whose every cell is a repair or synthesis buffer or
  gate with no module name cross the cut 1,600 times against 1,212, while the
  band stages' own nets cross it less often (1,600 of 3,680 counted by the
  nets' cell positions). The cut lies on the memory hub's west edge. Global
  and detailed routing show no overflow and no violation there.
* The full sign-off command has not run on the top in this revision (see
  ``top_partial_2`` and ``top_partial_3`` above).
