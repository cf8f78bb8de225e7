Full sign-off run on the top, bump-fed
======================================

Run ``top_full_3``: the sign-off command in full on ``nordend_rfc`` with
``--record``, on the layout of ``route_top_21`` (commit ``8f8b04b``; the run
started at commit ``d6f3f5f``, whose changes after ``8f8b04b`` are a comment, the
pending list and documents), at ``-j 8``. A first start of the same run stopped
when the disk filled, and it was started again from the beginning.

The run took 2 h 6 min::

  SIGNOFF FAIL nordend_rfc (not signed off): 22 passed; failed: slack, clocks,
  electrical, levels; open: routing, drc, lvs; not applicable: frozen, antenna,
  rebuilt, faults, record

Passed: lock, size, design, structure, placement, bench, coverage, grid,
crossings, equiv, macros, rtl, parasitics, corners, gatesim, power, ir, mutants,
exceptions, constrained, sdc and goals. ``gatesim`` ran every bench run on the
top's synthesised and final netlists (22 of 22 items). ``power`` read
101.3 mW; as ``levels`` failed, the partitions' own power was not added (their
own run gave 276.0 mW for the eight in ``top_full_2``), so the figure is the
top's cells alone, an estimate.

=============  ==================================================================
Check          Failed items
=============  ==================================================================
slack          setup at SS -33.1 ps, ``axi_rdata[168]`` into its capture
               register, 69 of 66,512 endpoints, -0.222 ns in all. TT and FF meet
               setup; hold meets at every corner (worst +5.6 ps at FF); the shift
               mode meets
electrical     slew over 320 ps on 12 pins at SS and one at TT and FF, in both
               modes, worst 444.6 ps at ``rebuffer107485/A``, the first buffer of
               ``axi_rdata[168]``; and 2 ports that meet logic with no buffer,
               ``fetch_req[167]`` and ``fetch_req[209]``
lvs            5 shorts, all beside the fetch handshake pins at the west edge
routing        34 markers in 14 rules: 15 at the partitions' pin edges (M5 and M6
               end-of-line and spacing, V6 cut spacing), against the abstract's
               merged shapes beside the pins, and 19 beside the fetch handshake
               pins at the west edge, 6 of them shorts
drc            4 markers beyond the stock blocks' on the 430 windows drawn: 2 of
               M4 spacing at (26.2, 293.3) um, at the router's shorts beside
               the fetch handshake pins, and 2 of V6 spacing at (76.2, 206.8) um
               at a partition's pin edge
clocks         port skew at SS: 130 of 5,163 port registers over 33.7 ps from
               the mean, worst +37.6 ps, the AXI write data slice's registers,
               which the flow clocks one buffer late for their ready input
levels         the partition's own run has not judged this GDS: the partition's
               GDS was written again when its abstract's options moved, with
               the same layout (the DEF is byte for byte ``route_3``'s) and new
               time stamps, after ``bank_full_2``
=============  ==================================================================

Causes
------

* ``axi_rdata[168]``: the router took its M7 wire three tracks aside, next to
  ``axi_rdata[169]``'s, for the 207 um over the upper partition, where no other
  layer is free. Its port net read 57.2 fF, against about 26 fF for a wire with
  free tracks beside it, and the specified driver gave 149 ps and a slew of
  185 to 445 ps at its first buffer. The same layout read met in the flow's own
  extraction. The pin spread leaves about three free tracks between AXI pins,
  but nothing keeps the router from closing them; a spacing rule on the AXI port
  nets would.
* ``fetch_req[167]`` and ``[209]``: the timing ECO removed their port buffers;
  nothing in the flow keeps a port buffer.
* The shorts: the request registers and arbiters stand beside the fetch
  handshake pins, and the router left its last violations among them.

The drop at the bumps
---------------------

1.56 % on VDD and 1.16 % on VSS, within the top's 2 %, fed at 616 and 672 points
of ``signoff/nordend_rfc.bumps.toml`` (77 VDD and 84 VSS bumps). With the
partition's own 0.63 % (``bank_full_2``) the drop is within the 3 % per rail.

Next
----

* A spacing rule on the AXI port nets over the partitions, and the same run
  of the sign-off command's timing.
* Clock the write data slice's registers late by less than a buffer, or only
  those that the ready input reaches through the longest wires.
* Write the GDS with fixed time stamps, so that a rebuild of an unchanged
  layout is the file that its run judged.
* Keep the port buffers through the ECO (``set_dont_touch`` after their
  sizing), or add them back before its routing.
* An abstract whose pins carry their own wire within the outer micron, for the
  markers at the partitions' pin edges.
