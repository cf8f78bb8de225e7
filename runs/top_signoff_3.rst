Full sign-off run on the top, bump-fed
======================================

Run ``top_full_3``: the sign-off command in full on ``nordend_rfc`` with
``--record``, on the layout of ``route_top_21`` (commit ``8f8b04b``; the run
started at commit ``d6f3f5f``, whose changes after ``8f8b04b`` are a comment, the
pending list and documents), at ``-j 8``. A first start of the same run stopped
when the disk filled, and it was started again from the beginning.

The run had not ended at the stop, about 2 h 20 min in: ``drc`` had checked 233
of its 430 windows, and the timing audit of the func mode behind ``clocks``,
``sdc``, ``constrained`` and ``exceptions`` was still running (it took 6,691 s
alone in ``top_timing_checks_1``); ``levels``, ``goals`` and the record wait for
them. So this run has no verdict line and no row in ``signoff.csv``. The checks
that had ended:

* Passed: lock, size, design, structure, placement, bench, coverage, grid,
  crossings, equiv, macros, rtl, parasitics, corners, gatesim, power, ir and
  mutants. ``gatesim`` ran every bench run on the top's synthesised and final
  netlists (22 of 22 items). ``rebuilt``, ``frozen`` and ``antenna`` are N/A.
* Failed, each in ``signoff/pending``: slack, electrical, lvs and routing.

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
drc            not finished at the stop; the 6 shorts are expected to show there
clocks, sdc,   not finished at the stop; on the layout of ``route_top_10`` all
constrained,   four passed (``top_timing_checks_1``)
exceptions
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
* Keep the port buffers through the ECO (``set_dont_touch`` after their
  sizing), or add them back before its routing.
* An abstract whose pins carry their own wire within the outer micron, for the
  markers at the partitions' pin edges.
