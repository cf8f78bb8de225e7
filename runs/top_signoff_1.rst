First sign-off run on the top
=============================

Run ``top_full_1``: the sign-off command on ``nordend_rfc`` with ``-j 6``, from
a clean clone of commit ``f582980`` on a saved copy of its layout
(``route_top_3``). It was stopped after 48 minutes, in its DRC deck, which had
finished 29 of its windows by then; the checks that had ended by then are these:

============  ======  ==========================================================
Check         Result  Report line
============  ======  ==========================================================
size          PASS    2 of 2 items
placement     PASS    4 of 4 items
structure     FAIL    14 constant outputs and 1 unread input not listed; five
                      nets ``scan_out[0..4]`` with drivers that can fight
design        PASS    14 of 14 items
bench         PASS    15 of 15 items
grid          PASS    7 of 7 items
crossings     PASS    10 of 10 items
equiv         PASS    6 of 6 items
coverage      PASS    3 of 3 items
macros        PASS    7 of 7 items
parasitics    PASS    3 of 3 items
electrical    FAIL    slew over 320 ps on 73 pins at SS (worst 471.7 ps at a
                      port-driven AXI wire); 331 ports meet logic with no buffer
rtl           PASS    6 of 6 items
corners       PASS    11 of 11 items
slack         FAIL    setup -123.8 ps at SS (``axi_wready`` into the writer),
                      1,113 of 66,366 endpoints; output setup -87.4 ps
                      (``axi_wdata``); hold -20.8 ps (``axi_rdata``), 30
                      endpoints at SS, 9 at FF
lvs           FAIL    9 shorts, all among the fetch wires at the west edge
power         PASS    4 of 4 items
============  ======  ==========================================================

``lock`` was not applicable in the clone, which has no locked files beside it.
ir, drc, gatesim, mutants, clocks, sdc, constrained, exceptions, levels and
record had not reported when the run was stopped.

What followed, in ``route_top_4`` to ``route_top_9``:

* structure: the last partition's scan output kept the net named after the
  top's ``scan_out`` port once the top's own chain took over the port; it is now
  renamed. The aligned AXI address bits and ``axi_rlast`` are listed with their
  reasons.
* electrical: a buffer on every port after scan stitching. The slew on the AXI
  wires over the partitions remains: the port's specified driver meets 205 um of
  M7 before the first cell.
* slack and lvs: see the record of the top's clock branch and post-route ECO.

A whole run at the top takes longer than this session allowed for the deck on
every window it draws; the next run is started on the final layout with the
cores to itself.
