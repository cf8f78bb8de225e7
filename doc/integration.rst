=============================
Nordend-RFC integration notes
=============================

Nordend-RFC comes to the chip as one hard macro, ``nordend_rfc``, 367.632 um
wide and 577.800 um tall. Eight placed copies of the bank partition ``rfc_bank``
stand in two rows on either side of the band that holds the top logic. The chip
places four of these macros, one per decoder cluster. The ports and registers
are listed in *Nordend-RFC ports and registers*, and the behaviour, clocking and
floorplan are given in *Nordend-RFC specification*.

Clocks
======

The clocks, their periods in modes ``func`` and ``shift`` and the way ``clk``
reaches the partitions are given in the specification's section Clocks and
resets.

Reference of the port budgets
-----------------------------

The port budgets count from the mean clock arrival at the top's own port
registers. These are the top's registers that a data input reaches and those
that drive an output. That mean is the time the chip balances against, and it is
the time from which the sign-off command counts the budgets. A chip register
that launches into one of the macro's inputs or captures one of its outputs
should therefore see its clock edge when the port registers do, which is the
insertion delay below after the edge at the macro's pin.

.. figures from runs flat_6 and handoff_3 on the layout of route_top_32

============  =======  =======  =======
Clock pin     SS (ps)  TT (ps)  FF (ps)
============  =======  =======  =======
``clk``       487.5    363.3    293.8
``ring_clk``  383.7    288.7    235.7
============  =======  =======  =======

Each figure at SS and FF is the mean over the port registers of the clock, with
each register taken midway between its early and late arrival (flat timing). The
TT figures are those at the head of the hand-off constraints, the mean over all
the top's registers of the clock, which lies within 1 ps of the port registers'
at SS and FF. With the 5 % derates, the port registers of ``clk`` arrive at
521.7 ps late and 453.2 ps early at SS. The sign-off command times setup against
the late arrival and hold against the early one, and so does flat timing. The
top's timing ECO holds each output to the harder of the port registers' mean
and the sign-off command's reference register.

A few partition registers meet the top's ports directly. The nine ring output
registers of ``u_bank7`` drive ``ring_out_valid`` and ``ring_out_data``, and
``scan_in[0]`` to ``scan_in[4]`` go straight to the first flop of their chains
in ``u_bank0``. These registers are left out of the reference, and their port
paths are timed with their own clock arrival against it.

Resets
======

Both resets are active low, may be asserted asynchronously and are synchronised
inside the macro before release. Both clocks must run during every reset.

==============  ============  ============================
Reset           Clock         Minimum time low
==============  ============  ============================
``rst_n``       ``clk``       40 cycles (26.9 ns)
``ring_rst_n``  ``ring_clk``  8 cycles (32 ns)
==============  ============  ============================

Why these lengths are needed, how the ports behave in reset and what each reset
does alone are given in the specification's section Clocks and resets. In the
constraints each reset is bounded to one period of its own clock from the pin to
its synchroniser (673.4 ps and 4.0 ns, 5.0 ns in mode ``shift``), without clock
latency and with no hold check.

AXI reset
---------

``rst_n`` is the AXI interface reset for both sides. The chip must reset the
fabric's port (interconnect or memory controller side) with ``rst_n``, or with a
reset that is asserted whenever ``rst_n`` is.

* The fabric keeps ``axi_rvalid`` and ``axi_bvalid`` low in reset and expects no
  W beat of a transaction issued before it.
* The macro's valids fall only by the third ``clk`` edge after ``rst_n`` falls,
  so the fabric must ignore the interface from the assertion of ``rst_n`` on.

Pins
====

The sides and layers of the pins are given in the specification's section Pins
and layers. The chip must keep the top's pin order exactly as the pin order table
of the top gives it. That table is generated from the routed layout
(``make pin-order``) and lists each of the 4,329 signal pins with its direction,
layer, side and position along the edge, counter-clockwise from the south-west
corner. As built, the edges are ordered as follows:

* West, south to north: ports 0 to 7, each as ``fetch_rvalid``, ``fetch_req``
  and ``fetch_rdata`` in bit order, on about every second free M4 or M6 track of
  the band's span. ``fetch_valid`` and ``fetch_ready`` of all eight ports stand
  together in an 8 um window at the middle of the span, next to the request
  registers and arbiters, because ``fetch_ready`` is combinational.
* East, south to north: ports 0 to 3, each as ``wb_valid``, ``wb_ready`` and
  ``wb_data`` in bit order, on about every eighth free M4 or M6 track of the
  band's span.
* North, west to east, on about one free M7 track in four over columns 1 and 2,
  clear of the M7 straps: ``axi_rdata[127:0]``, ``axi_rvalid``, ``axi_rready``,
  ``axi_rresp``, ``axi_rlast``, ``axi_rdata[255:128]``, then the read address
  channel, the write response, ``axi_awaddr[19:0]``, ``axi_awvalid``,
  ``axi_awready``, ``axi_awaddr[39:20]`` with the other write address fields,
  and ``axi_wdata[127:0]``, ``axi_wstrb[15:0]``, ``axi_wvalid``,
  ``axi_wready``, ``axi_wlast``, ``axi_wstrb[31:16]``, ``axi_wdata[255:128]``.
  Each ready pin stands in the middle of the data that it loads.
* South: ``clk`` at the middle of the edge, and the ring, reset and scan pins
  where the pin placer put them from the placed logic. This order can move with
  a new layout, so the chip keeps the one of the table delivered with the
  hand-off.

The partition's pin order table is internal. The partition's pins all face the
band and meet only the top's wires, so the chip never sees them.

Budgets
=======

Input delays are the external arrival after the reference edge, and output
delays are the external time needed before the capturing reference edge. The
minimum delay is 0 on every port. Our constraints drive every input with a
``BUFx4_ASAP7_75t_R`` of the kit and load every output with 4 fF, and the chip's
own drivers and loads should be no worse. Corners, derates and uncertainty are
given in the specification's section Timing corners and margins.

=========================================  ============  ===========  ============
Ports                                      Clock         Input (ps)   Output (ps)
=========================================  ============  ===========  ============
``fetch_valid``, ``fetch_req``,            ``clk``       300          300
``fetch_ready``, ``fetch_rvalid``,
``fetch_rdata``
``wb_valid``, ``wb_data``, ``wb_ready``    ``clk``       270          270
``axi_*``                                  ``clk``       370          370
``ring_in_*``, ``ring_out_*``              ``ring_clk``  1,400        1,400
``scan_in[3:0]``, ``scan_out[3:0]``        ``clk``       168.4        168.4
``scan_in[4]``, ``scan_out[4]``            ``ring_clk``  1,000        1,000
=========================================  ============  ===========  ============

``fetch_ready`` is the one combinational output, and it never depends on
``fetch_valid`` in the same cycle. The scan ports take a quarter
of the period in both modes, which is 1,250 ps in mode ``shift``, and every other
port keeps the budget above in that mode. ``scan_en`` is held by case analysis,
low in ``func`` and high in ``shift``.

Supply and power
================

Supply pins
-----------

The macro takes its supply on M9. In the hand-off abstract every M9 strap is a
pin of its rail, 1.6 um wide and running south to north, every 10 um for each
rail.

======  ======  ===========================  ===============
Rail    Straps  Centre x (um)                y (um)
======  ======  ===========================  ===============
VDD     36      7.5 + 10k, k = 0 to 35       6.7 to 568.3
VSS     37      2.5 + 10k, k = 0 to 36       1.7 to 573.3
======  ======  ===========================  ===============

The M8 straps run west to east at the same pitch below them. The abstract
obstructs M9 only in the gaps between the straps, and the layers below over the
whole outline, so the chip routes nothing across the macro.

Bumps and drop
--------------

The top's drop figure assumes the chip's bumps over the macro in the following
pattern, measured from the macro's south-west corner:

* 16 um pads on a 50 um pitch for each rail, VDD and VSS interleaved
* VDD pads centred at (37.5 + 50i, 37.5 + 50j) um and VSS pads at
  (12.5 + 50i, 12.5 + 50j) um
* only pads wholly on the macro, 77 for VDD (7 x 11) and 84 for VSS (7 x 12)

Every pad lands where an M8 and an M9 strap of its rail cross, and the analysis
feeds it along the 16 um of M9 strap under it. A chip bump map that differs over
the macro needs the top's drop measured again on that map.

Static drop is shared out as 1.0 % of the supply inside each partition and
2.0 % in the top, 3 % per rail in all, as the specification's section Power and
cells gives it.

.. figures from runs top_full_6 and bank_full_5

The top's drop from its bumps is 1.66 % on VDD and 1.46 % on VSS, and the
partition's own is 0.61 % on VDD and 0.63 % on VSS.

Power
-----

Power on the bench's workload at TT:

.. figures from runs top_full_6 and bank_full_5

===============================  ==========
Part                             Power (mW)
===============================  ==========
top's own cells                  104.0
eight partitions                 276.0
of which the 32 SRAM macros      228.0
macro in all                     380.0
===============================  ==========

The SRAM figures, and every total that includes them, rest on the macro's
typical-only view and its estimate of 3 mW a macro, so they are estimates.

Monitor keep-out
================

The chip's thermal and process monitor goes in a 30 x 30 um square centred at
40 % of the width and 55 % of the height from the macro's south-west corner,
which is (147.053, 317.790) um. The square lies in the band over column 1
(banks 2 and 3).

==========  ========================================  ==============================
Layers      Area (um)                                 Macro content
==========  ========================================  ==============================
cells       (129.053, 299.790) to (165.053, 335.790)  none, the square with a 3 um
                                                      halo and no rows under it
M1 to M5    (132.053, 302.790) to (162.053, 332.790)  none
M6, M7      the square                                band wires may cross it, and
                                                      the supply straps do
M8, M9      the square                                supply straps
==========  ========================================  ==============================

The monitor's wires and supply leave the square on a lane that the macro holds
free of all of its own shapes, supply straps and vias included. It is the
macro's offer to the chip:

====  ========================================  =====  ======  ====================================
Part  Area (um)                                 Layer  Tracks  Route
====  ========================================  =====  ======  ====================================
1     (162.053, 316.836) to (182.196, 318.756)  M4     40      east from the square's middle to the
                                                               channel between columns 1 and 2
2     (180.276, 316.836) to (182.196, 577.800)  M5     40      north up that channel to the north
                                                               edge, between banks 3 and 5
====  ========================================  =====  ======  ====================================

The M4 tracks lie at y = 316.860 + 0.048 k um and the M5 tracks at
x = 180.300 + 0.048 k um (k = 0 to 39), on the kit's own track grids. The chip
meets part 2 on M5 at the north edge, where no pin of the macro stands below M7.

The hand-off abstract leaves the square open on M1 to M5 and the lane open on
its two layers, and obstructs everything else that the macro uses. The kit's
technology view has no OVERLAP layer, so the macro's footprint stays the whole
rectangle and cannot be cut around the square. The chip therefore places the
monitor as a fixed macro at the square's coordinates before it places anything
else, and must allow that one overlap of the two outlines in its placement and
in its placement checks (for example a placement blockage of its own around the
pair, and the overlap listed as expected in the checks' waivers). The chip's
router sees the square and the lane as free and routes the monitor's signals
and supply there on M1 to M5 only. The monitor must keep its own shapes inside
the square and below M6, and the chip's DRC of the merged layout includes the
band's M6 and M7 wires above it.

Software sequence
=================

The host reaches the registers over the ring under the rules of the
specification's section Register ring, one packet at a time and sent again after
a reset.

Configure, once per frame and with the fill idle (``BAND_STATUS[22]`` low):

#. Write ``FILL_BASE``, ``ROW_PITCH`` and ``FRAME_ROWS`` for the reference frame.
   Bases are 512-byte aligned and the pitch is at least 7680 bytes.
#. Write ``DRAIN_BASE0`` or ``DRAIN_BASE1`` for the frame being reconstructed,
   and ``FLUSH_TIMEOUT`` if 32 cycles is not wanted.

Start and run the band:

#. Write ``COMMAND`` = 1 (frame start). The band empties, outstanding fill beats
   are dropped and rows 0 onward are loaded.
#. Poll ``BAND_STATUS`` until ``loaded_rows`` covers the rows the decoder needs
   first (16, or ``FRAME_ROWS`` if smaller). A fetch of a row not yet loaded
   returns zeros and counts in ``FETCH_ERRORS``.
#. When the decoder no longer needs row ``band_top``, write ``COMMAND`` = 2
   (advance). It takes effect once row ``band_top + 16`` is loaded. Commands do
   not queue, so the software waits for ``BAND_STATUS[21]`` to clear before it
   sends the next advance, and it sends no more advances in a frame than the
   frame has rows.

Write back and drain:

#. Keep every block's row inside the drain window ``W`` to ``W + 63`` at its
   handshake. The window may be moved at any time, because each block takes the
   window in force at its own handshake.
#. At the end of a frame, write ``DRAIN_CONTROL`` with the other frame bit (and
   the new window) before the first block of the next frame. Blocks already
   accepted keep their frame.
#. The frame is in memory when its field of ``DRAIN_STATUS`` reads 0. Only then
   may it be used as a reference (``FILL_BASE``) or may its drain base be
   rewritten. ``DRAIN_STATUS[25:24]`` and ``AXI_ERRORS[31:16]`` show whether
   any write failed.

Scan
====

Each of the five chains runs from its ``scan_in`` pin through ``u_bank0`` to
``u_bank7`` in series, then through the top's own segment to its ``scan_out``
pin. The kit's scan flop has only an inverted output, so every stage inverts, and
a chain with an odd number of flops returns the inverse of what was shifted in.

.. figures from run route_top_32

=====  ============  =========  ===========  ========  =============
Chain  Clock         Each copy  Top segment  In all    Output
=====  ============  =========  ===========  ========  =============
0      ``clk``       1,937      7,937        23,433    inverted
1      ``clk``       1,937      7,937        23,433    inverted
2      ``clk``       1,937      7,937        23,433    inverted
3      ``clk``       1,934      7,937        23,409    inverted
4      ``ring_clk``  68         82           626       not inverted
=====  ============  =========  ===========  ========  =============

In mode ``shift`` both clocks run at 5.0 ns (200 MHz) with ``scan_en`` high,
chains 0 to 3 on ``clk`` and chain 4 on ``ring_clk``. The two shift clocks have
no phase relation, and the crossings between them keep a bound of one shift
period without hold checks. ``scan_en`` also opens every clock gate. Only the
shift is constrained. Capture, and the change of ``scan_en`` between shift and
capture, have no mode in the constraints.

Spare cells
===========

Both levels hold spare cells for a later change in metal only. The cells, their
grid and their reach are given in the specification's section Spare cells. Every
spare is named ``spare_<cluster>_<kind>_<n>``, where the cluster is a number
unique within its level, or ``ring`` for the flop beside the ring node. The tie
net of a cluster is ``spare_<cluster>_low``. The partition has clusters 0 to 23
and the top clusters 0 to 58, so ``u_bank3/spare_7_ao22_0`` and
``spare_7_ao22_0`` are different cells.

The spares are fixed at placement and kept out of every repair. Gates, tie cells
and tie nets are dont_touch from placement on, and the flops from the end of
clock tree synthesis. Placement lists every spare with its cell, origin (in
database units, 1,000 to the um) and orientation in
``build/LEVEL/place.spares.rpt``, which the hand-off carries as
``LEVEL.spares.txt``, and every later stage fails if one has moved or changed. A
spare that a change has used keeps its place and cell, so the list stays valid
after the change.

Using a gate
------------

A change takes the nearest cluster within 50 um of the nets that it patches.

* Move each input that it needs from ``spare_<cluster>_low`` to its new net, and
  join the output to the loads, which leave their old driver.
* An input that stays on the tie net is low. An AOI21 with ``B`` low is a NAND2,
  and an AO22 with ``B1`` low is an AND2.
* A 2:1 mux is the AO22 with one inverter: ``A1`` = select, ``A2`` = input 1,
  ``B1`` = select through the inverter, ``B2`` = input 0.
* The buffer serves to split a long load or to add delay for hold.

A patch pays for its two wires in setup. Near the farthest point of the
partition's grid (about 23 um) the spare and its wires take about 90 ps at SS,
and at the full reach about 150 ps, so the path must have that much slack.

Adding a register
-----------------

Each cluster has two ``DFFHQNx1`` whose ``CLK`` already sits on a leaf of the
``clk`` tree, so the clock needs no new wire. ``D`` is on the tie net and
``QN`` is open. The flop has only the inverted output and no reset, and every
register of the design resets synchronously, so the reset goes in ahead of
``D`` with a gate of the same cluster:

* Q reset to 0: ``D`` = NAND2 (``rst_n``, next), and ``QN`` is then the register.
* Q reset to 1: ``D`` = AND2 (``rst_n``, next inverted), with the next value
  inverted by a spare inverter, and ``QN`` is again the register.
* Where the logic wants the inverted value, ``D`` = AND2 (``rst_n``, next) and
  ``QN`` is that value, reset to 1.

``rst_n`` here is the level's synchronous core reset: the partition's
``rst_n`` pin net, and at the top the output of the reset tree's stage nearest
the change. A spare flop is on no scan chain, so a register added this way is
not scanned.

A register on ``ring_clk`` for the ring node uses ``spare_ring_dff_0``, whose
``CLK`` is on the ``ring_clk`` tree beside the node. Its reset is the node's
ring-side reset, and its gate comes from the nearest cluster. The flop's own
tie cell is ``spare_ring_tielo_0``.

After a change
--------------

The change must still pass the equivalence check against its changed RTL, the
scan shift check, and the flow's timing at SS and FF. The spares that it leaves
unused change nothing in either proof, as they drive no output.

Hand-off
========

The macro goes to the chip level as the files below, which ``make handoff``
builds from the routed layouts of both levels into ``build/handoff/nordend_rfc/``
and ``build/handoff/rfc_bank/``. Each level has the same set of files, named
after the level. ``build/handoff/MANIFEST`` gives the commit at which the set was
put together, any change in the working tree at that time, and the SHA-256 of
every file.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - File
     - Contents
   * - ``LEVEL.gds``
     - layout, the top's with the eight partitions merged in
   * - ``LEVEL.lef``
     - abstract. The partition's is obstructed over its whole outline on M1 to
       M6 and V1 to V5, except each signal pin and the layer's spacing to a
       wide shape beside it (18 nm on M3, 72 nm on M5), and its M6 supply
       straps. It also obstructs, as drawn, the supply metal that stands past
       the outline on the north and south edges: half of each edge rail and of
       the vias under each M5 strap, up to 17 nm on M3 and 23 nm on M5. The
       top's has its M9 straps as VDD and VSS pins and leaves the monitor's
       square and lane open
   * - ``LEVEL.v``
     - netlist without fill, tap and decap cells
   * - ``LEVEL.physical.v``
     - netlist of every cell with its supply connections, for LVS at the chip
       level
   * - ``LEVEL_SS.lib``, ``LEVEL_TT.lib``, ``LEVEL_FF.lib``
     - timing model of mode ``func`` at each corner
   * - ``LEVEL_SS.spef``, ``LEVEL_TT.spef``, ``LEVEL_FF.spef``
     - parasitics at each corner
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - constraints of each mode as read on the routed layout
   * - ``LEVEL.spares.txt``
     - every spare cell with its cell, origin in database units and
       orientation, as placed

* The SRAM macros are empty cells in the GDS, because the kit gives an abstract
  only.
* The kit has one set of extraction rules, so the three SPEF files carry the same
  wires and the corners differ in their cells. The top's three files are one
  extraction. The partition's are extracted in each corner's own session and
  differ in a few hundred coupling capacitances out of two million lines.
* The timing models are written from the functional constraints without their
  driving cells. Their arcs run from the ``clk`` and ``ring_clk`` pins, so a chip
  that times the macro through them needs no separate insertion delay. The top's
  models take the partition's own model at each corner.
* The constraints count the port budgets from each clock's mean arrival at the
  registers, resolved into a reference register pin. The head of each file gives
  that arrival at every corner and the pin that stands for it. They are plain
  constraints, read without warning at FF in a session that has none of the
  sign-off command's procedures.
* Every pin's layer, edge and position is listed in the pin order tables, which
  ``make pin-order`` generates from the routed layouts.

The hand-off of release 1.0 was built by run ``handoff_3`` at commit
``5881dd6``, on the clean clone of the release with nothing changed in its
working tree, from the layouts of ``route_3`` and ``route_top_32``. Every file
equals that of the earlier run ``handoff_2`` byte for byte, and the release
record *Release 1.0* lists the manifest. Each abstract read without a warning
in a session of its own, the top's with its supply pins on M9 alone, and each
set of constraints read without a warning in a session of the fast corner
alone. The GDS, netlists and partition views are the flow's own files, which
the sign-off runs ``bank_full_5`` and ``top_full_6`` judged.

Partition budgets
-----------------

One budget holds for the partition at all eight positions, the one in its own
constraints. It counts from the mean clock arrival at the partition's own
registers, which the head of the partition's hand-off constraints gives at every
corner. The minimum delay is 0 on every port, and mode ``shift`` keeps the same
shares of its 5.0 ns period.

.. list-table::
   :header-rows: 1
   :widths: 50 12 22 16

   * - Ports
     - Clock
     - Budget
     - Time (ps)
   * - Inputs ``rst_n``, ``fetch_in_*``, ``fill_in_*``, ``wb_in_*``,
       ``drain_credit``, ``flush_timeout``, ``scan_in[3:0]``
     - ``clk``
     - arrive at 55 % of 673.4 ps
     - 370.4
   * - Outputs ``fetch_out_pixels``, ``fill_credit``, ``wb_credit``,
       ``drain_out_*``, ``scan_out[3:0]``
     - ``clk``
     - required by 45 % of 673.4 ps
     - 303.0
   * - Inputs ``ring_rst_n``, ``ring_in_*``, ``scan_in[4]``
     - ``ring_clk``
     - arrive at 55 % of 4.0 ns
     - 2,200
   * - Outputs ``ring_out_*``, ``scan_out[4]``
     - ``ring_clk``
     - required by 45 % of 4.0 ns
     - 1,800

Because the budget is one set for all eight positions, a position that misses is
fixed in the layout and never by loosening the budget. Flat timing runs both
levels' routed netlists and parasitics together and reports the worst path
through the pins of each copy, other than its clocks, in mode ``func``:

.. figures from run flat_6

=========  ====================  ===================  ===================  ==================
Copy       Setup into, SS (ps)   Setup out, SS (ps)   Hold into, FF (ps)   Hold out, FF (ps)
=========  ====================  ===================  ===================  ==================
u_bank0    +146.67               +111.51              +33.10               +24.39
u_bank1    +111.51               +82.61               +37.17               +28.36
u_bank2    +82.61                +158.84              +25.39               +25.29
u_bank3    +158.84               +90.83               +16.36               +31.41
u_bank4    +90.83                +146.17              +22.71               +16.54
u_bank5    +146.17               +90.71               +26.09               +17.05
u_bank6    +90.71                +132.24              +23.70               +27.42
u_bank7    +149.62               +117.73              +22.60               +22.61
=========  ====================  ===================  ===================  ==================
