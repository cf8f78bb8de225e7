Top clock branch, port registers and the post-route ECO
=======================================================

Runs ``route_top_3`` to ``route_top_10``. ``route_top_3`` is commit ``f582980``
built again from a clean state, and it repeats ``route_top_2`` exactly (-113.8 ps,
-19.8 ps, 785 violations). ``route_top_4`` to ``route_top_7`` and
``route_top_9`` were built on the working tree between commits ``acd979a`` and
``f93ed20``; ``route_top_8`` is commit ``0ab6912`` and ``route_top_10`` commit
``f93ed20``, which repeats ``route_top_6`` exactly.

Causes found in ``route_top_3``
-------------------------------

* Clock latency. The tree builder put the eight partition ``clk`` pins eight
  levels deep on the registers' tree (about 350 ps at SS) and then held every
  register back by the partitions' 252 ps insertion delay, to about 620 ps. Built
  without the partition pins, the registers' tree reaches them in 435 to 445 ps.
  Every port path pays the 5 % derates on both sides of that latency with no
  common-path credit, about 60 ps.
* AXI port paths. The AXI pins stand on the north edge and their wires cross the
  upper partitions on M7, about 205 um with no room for a repeater. The registers
  behind them stood up to 100 um further into the band, and ``axi_wready``
  reached the writer's counts through five gate levels.
* Router violations. 608 of the 785 were V6 cut spacing in one via column over
  banks 4 and 5: the band's M6 straps ran up to the partitions' edge, under an
  M7 strap just inside it, and the top grid and the partitions' grid each cut a
  via array there.
* Sign-off (``top_full_1``, below): 331 ports met logic with no buffer, and
  three structure items failed.

Changes
-------

* RTL: a two-entry register slice on the writer's AW and W channels (commit
  ``acd979a``), so that the AXI ready inputs reach registers through one gate
  level, as the plan requires.
* The partitions' ``clk`` pins leave the net while the tree is built, and then
  take an H of buffers from the clock port, now in the middle of the south edge.
  The registers' tree waits for them with three buffers at its root, and the
  balance step then delays the partitions that lead. In ``route_top_10`` the
  band registers see about 485 ps at SS once extracted (about 620 ps in
  ``route_top_3``), and the partitions' registers lie within 9 ps of their band
  registers at the tree and 22 ps after routing.
* The AXI registers stand in a 10.8 um strip just below bank 5's band stages, and
  the writeback ports' registers in a 12 um strip along the east edge.
* A BUFx4 on every port after scan stitching, in the region of its cells.
* The partitions' macro grid has a 1 um halo, so the band's M6 straps stop short
  of the partitions.
* A timing ECO after detailed routing: setup and hold repair on the extracted
  wires, only the changed cells legalized and only their nets routed again, then
  fill and the final outputs.

Results
-------

Setup WNS at SS (ps) and TNS (ns) at each stage, hold at the routed stage, and
router violations of the final database:

==============  =================  =================  =================  =================  =========  =========
Run             Placement          Clock tree         Global route       Routed             Hold (ps)  DRC
==============  =================  =================  =================  =================  =========  =========
route_top_3     -54.3 / -1.94      -141.7 / -56.8     -190.5 / --        -113.8 / -52.9     -19.8      785
route_top_4     -30.0 / -1.69      -126.1 / -22.2     -97.7 / -21.0      -90.2 / -22.8      -21.6      118
route_top_5     -21.2 / -0.74      -79.0 / -22.2      -191.3 / -64.5     -137.7 / -41.2     +1.7       106
route_top_6     -49.9 / -0.28      -145.7 / -42.0     -168.0 / -16.6     -63.7 / -14.9      +1.9       159
route_top_7     -111.8 / -5.58     -222.9 / -34.1     -266.9 / -53.1     -138.3 / -25.0     +5.0       289
route_top_8     -25.9 / -0.44      -122.0 / -44.1     -129.2 / -20.4     -65.4 / -10.3      +7.3       1,300
route_top_9     -49.9 / -0.28      -145.7 / -42.0     -168.0 / -16.6     -63.7 / -14.9      +1.9       171
route_top_10    -49.9 / -0.28      -145.7 / -42.0     -168.0 / -16.6     -63.7 / -14.9      +1.9       159
==============  =================  =================  =================  =================  =========  =========

``route_top_4`` has the slices, port regions, partition clock branch and grid
halo; ``route_top_5`` adds the port buffers; ``route_top_6`` the ECO stage with
BUFx4 port buffers. ``route_top_7`` tried AXI wires at M7's next width of
0.16 um, with the read channel's pins over the fourth column to make room: the
wide wires were slower, not faster, because the port's specified driver
(``BUFx4_ASAP7_75t_R``) dominates and sees more capacitance, and the router left
171 ``Rect Only`` faults on them. That change was taken back. ``route_top_8`` removed the first 3 um of the rows
along the west edge to free the fetch pins' access: the cells crowded in behind
the pins and the router ended at 1,300 violations, 299 of them shorts, so that
was taken back too. ``route_top_9`` gave every net in a short after the ECO's
route a second route of its own, which left 22 shorts where there had been 14;
taken back.

The routed slack of this top moves by tens of picoseconds between runs whose
placement differs a little (compare ``route_top_5`` and ``route_top_6``), so no
setting was judged on one WNS figure alone; each change above answers a cause
seen in the paths.

The worst paths of ``route_top_10`` (routed, extracted, SS; the skew column
holds the derates on the clock paths, with no common-path credit for a port):

===============================  ===========  ==========  ==========  =========  =========
Group                            Worst (ps)   Skew (ps)   Logic (ps)  Wire (ps)  Endpoints
===============================  ===========  ==========  ==========  =========  =========
``axi_awready`` into AW slice    -63.7        -64.2       83.7        80.2       38
``axi_wready`` into W slice      -57.7        -63.2       96.5        58.4       291
``fetch_ready``                  -53.8        -28.5       174.0       33.6       8
``fetch_rdata`` out              -41.4        -24.9       11.0        50.4       26
fetch hub, register to register  -38.4        -44.3       421.9       110.4      24
``axi_wdata`` out                -35.6        -39.5       18.5        130.0      28
``axi_rdata`` into capture       -33.6        -59.1       0.0         103.3      11
===============================  ===========  ==========  ==========  =========  =========

Not done
--------

* The AXI paths still cross a partition without a repeater. A row strip at the
  north edge for the AXI registers was tried at placement (die 586.4 um tall) and
  did worse (-572 ps at placement), because the writer's queue and its slice then sit
  205 um apart and the slice's ready must cross in one cycle; moving the whole
  queue to the edge needs more rows than the strip has.
* The 102 M5 spacing and end-of-line faults at the partitions' pin edges remain: the
  router's via over a partition pin sits 12 nm from the partition's own wire on
  the same net, which the abstract shows as an obstruction.
* The 57 faults in the fetch pins' field at the west edge, 14 of them shorts,
  remain; the lvs check at the top reports the shorts.
