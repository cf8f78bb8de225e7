Full sign-off run on the top
============================

Run ``top_full_2``: the sign-off command in full on ``nordend_rfc`` with
``--record``, on the layout of ``route_top_10`` (commit ``f93ed20``; the run
started at commit ``b70bb61``), 84 minutes at ``-j 14``::

  SIGNOFF FAIL nordend_rfc (not signed off): 19 passed; failed: routing, ir, drc,
  lvs, slack, clocks, electrical, sdc, constrained, exceptions; not applicable:
  frozen, antenna, rebuilt, faults, record

Passed: lock, size, design, placement, structure, bench, coverage, equiv,
crossings, grid, rtl, macros, parasitics, corners, gatesim, power, mutants,
levels and goals. Among them ``gatesim`` ran every bench run on the top's
synthesised and final netlists (22 of 22 items), ``levels`` found the
partition's own run passed on the same GDS and RTL, and ``power`` read
372.7 mW on the workload at TT, 276.0 mW of it in the partitions, whose power
comes from their own run.

=============  ==================================================================
Check          Failed items
=============  ==================================================================
slack          setup at SS -87.7 ps, ``axi_awready`` into the AW slice, 396 of
               66,512 endpoints; output setup at SS -36.4 ps, ``axi_wdata``, 24
               endpoints; setup at TT -13.5 ps, 37 endpoints. Hold passes at every
               corner (+1.5 ps at FF); shift mode passes
electrical     slew over 320 ps on 59 pins at SS, 26 at TT and 24 at FF, in both
               modes; the worst (469 ps) at the input buffer of an AXI input, whose
               specified driver meets 205 um of M7 before any cell
routing        25 items, 84 markers: end-of-line and spacing faults at the
               partitions' pin edges on M5 and M6, and faults and 14 shorts in
               the fetch pins' field at the west edge (x under 10 um)
lvs            the same 14 shorts
drc            20 markers beyond the stock blocks' (M4 to M7 spacing, V4 to V6
               spacing), all in the fetch pins' field at the west edge; 301,061
               markers lie in rules that stock blocks break too
ir             26.3 % on VDD and 26.6 % on VSS: this run fed the grid only at the
               M8 pins on the die's east and west edges, as no power sources were
               configured (see below)
clocks, sdc,   not judged: the command's timing audit of the func mode at SS had
constrained,   not finished after 60 minutes (patience 3) and was stopped; the
exceptions     same three of them passed in CI's early run on the placed top
=============  ==================================================================

IR drop at the bumps
--------------------

The specification feeds the top at its bump footprints. A commit gave the command
the feed points that the floorplan lists (each bump's centre and two points along
its M9 strap), and the drop was run again alone (``--only ir``) on the same layout.
It stopped at once: the first point of each rail "lies on no wire". The list is
wrong, not the grid: the floorplan names the rails the other way round (the grid
starts with VSS) and places each point on the strap's edge, 0.8 um off its middle,
and points beyond the straps' ends. That commit was taken back; the top's drop at
its bumps has not been measured.

Next
----

* The timing audit needs more time at this size: the configuration now sets
  ``patience = 8``, not yet run.
* The floorplan's bump feed points must be taken from the straps that the grid
  draws, and the drop run at them.
* The setup, slew, routing, DRC and LVS misses have the causes given in the
  record of the top's clock branch and timing ECO.
