First routed top
================

Runs ``place_3`` and ``route_top_1``, commit ``bcd9a9d``: the top placed on the
routed partition's views, its clock tree, repair at SS and FF, global and
detailed routing on M2 to M7 and the GDS merge with the eight partitions.

======================  ========  ========  =========  =================
Stage                   WNS (ps)  TNS (ns)  Hold (ps)  Instances
======================  ========  ========  =========  =================
placement (place_3)     -43.0     -2.31     --         115,483
clock tree              -105.5    -30.4     +0.13      130,641
global route            -151.0    -40.6     +1.63      --
routed, extracted       -93.5     -21.6     -0.03      133,583
======================  ========  ========  =========  =================

The detailed router ended with 99,145 violations (44,910 of them shorts), 90 %
in the fetch-hub column beside the west fetch pins. The first global route had
no overflow, but after repair the incremental route reported an overflow of
42,086 and stopped with congestion at 192 % near (3.4, 291.8) um, so the run
continued with congestion allowed.

Diagnosis:

* Placement on the routed partition's views reads 26 ps worse than ``place_2``
  on the placed views. The worst paths are still ``axi_awready`` and
  ``axi_wready`` into the writer's load enables and ``fetch_ready[7]``.
* The clock tree reaches the registers at about 600 ps at SS (partition pins at
  345 to 390 ps plus the partitions' own 252 ps, band registers at about
  630 ps). The 5 % derates on that latency cost about 60 ps on every port path,
  which the tree builder's shorter branch for the partitions could not recover.
* 13,950 hold buffers after the tree and about 3,600 more in routing, mostly on
  port inputs that the long latency delays, crowd the band's west end, where
  the 2,890 fetch pins already take every track of the 164 um span.

Next, in this order: spread the fetch pins over more layers and widen the fetch
hub's region so that the hold buffers have room; shorten the top's clock tree
(the partitions' insertion delay sets its depth); and move the AXI ready inputs
onto one register level before the writer's wide enables.

Not run on this layout: the sign-off command.

.. image:: nordend_rfc_route_1.png
