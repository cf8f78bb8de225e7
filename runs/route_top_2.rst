Second routed top, buffered partition ports
===========================================

Runs ``route_2`` and ``route_top_2``, commit ``ff24c0f``: the partition with a
buffer on every port, then the top with its fetch pins spread and the routing
steps reordered.

Changes, each against a cause found in ``route_top_1`` and ``bank_full_1``:

* A buffer on every partition port, after scan stitching (the sign-off
  command's ``port_buffers`` item failed on 15 ring inputs).
* The partition's abstract keeps only the occupied layers at its edge. The old
  abstract blocked every layer over the pins, which gave 9,130 shorts at the
  partition edges.
* The top's 2,888 fetch data pins take every second free M4 and M6 track over
  the whole band span, where they had sat on consecutive M4 tracks over 139 um.
* The fetch hub's region is 148 um tall (was 131.8 um), hold repair may use the
  HB delay cells, the routing guides come from a full global route that stops
  on overflow, and detailed routing runs in a session of its own (in the same
  session it stalled near 8,700 violations).

=====================================  ===============  ==============
Figure                                 route_top_1      route_top_2
=====================================  ===============  ==============
Top placement WNS / TNS                -43.0 / -2.31    -54.3 / -1.94
Clock tree WNS / TNS                   -105.5 / -30.4   -141.7 / -56.8
Global route WNS / hold                -151.0 / +1.63   -190.5 / +0.70
Global route after repair              overflow         no overflow
Routed, extracted WNS / TNS (ps / ns)  -93.5 / -21.6    -113.8 / -52.9
Routed hold (ps)                       -0.03            -19.8
Router violations (shorts)             99,145 (44,910)  785 (11)
Hold cells (tree + routing)            14,197 + 3,599   13,626 + 2,975
=====================================  ===============  ==============

The partition still routes with no violation and meets setup, with hold
+4.3 ps.

Of the 785 violations, 608 are one column of VSS vias between M6 and M7 over
``u_bank4`` at x = 270.87 um, made by the grid tool against the new abstract;
96 are M5 spacing at the partition edges and 75 lie in the fetch hub's column.

Setup got worse. The worst paths are ``wb_valid[1]`` into the writeback skid
buffer (-113.8 ps) and ``axi_wready`` and ``axi_awready`` into the writer
(-109 and -106 ps). Hold misses by 19.8 ps on ``axi_rdata`` into the fill's
capture registers once the routes are extracted, although it was met on the
global route. Both follow from the top's clock latency: the partitions'
252 ps insertion delay sits on top of the tree's own depth, so the band
registers see about 600 ps at SS, and the derates on it cost every port path
about 60 ps of setup and 20 to 25 ps of hold. Next: an early branch of the tree
to the eight partition clock pins, a hold margin in the route stage, and one
register level ahead of the writer's wide enables.
