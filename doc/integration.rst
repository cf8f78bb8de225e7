=============================
Nordend-RFC integration notes
=============================

Nordend-RFC is delivered as one hard macro (``nordend_rfc``) that contains eight
placed copies of the bank partition ``rfc_bank``. The chip has four of them, one
per decoder cluster. These notes cover what the chip level must provide and what
the cluster's software must do. Ports and registers are listed in *Nordend-RFC
ports and registers*.

Clocks
======

* ``clk`` runs at 1.485 GHz (673.4 ps), ten times the 148.5 MHz video reference.
* ``ring_clk`` runs at 250 MHz (4.0 ns) and is asynchronous to ``clk``. It drives
  only the ring nodes.
* In mode ``shift`` both clocks run at 200 MHz (5.0 ns) with ``scan_en`` high.
* The budgets below are relative to the clock at the macro's pins. The macro's
  own tree balances every partition against the band registers, so the chip level
  sees one insertion delay per clock.

Resets
======

``rst_n`` and ``ring_rst_n`` are active low. Both may be asserted
asynchronously, and each is synchronised inside the macro before release. The
chip level must keep both clocks running during every reset.

* ``rst_n`` is low for at least 40 ``clk`` cycles and ``ring_rst_n`` for at least
  8 ``ring_clk`` cycles.
* The core leaves reset after the fourth rising ``clk`` edge that follows the
  first edge sampling ``rst_n`` high (E4 in the specification), and the first
  handshake can complete at the next edge.
* From the third rising ``clk`` edge after ``rst_n`` falls until E4, every ready
  and valid output is low, and the chip must complete no handshake on the fetch,
  writeback or AXI ports.
* A core reset alone also clears the ring nodes. A ring reset alone keeps every
  core register and leaves the fetch, writeback and AXI traffic running.

AXI reset rule
--------------

``rst_n`` is the AXI interface reset for both sides, as AXI4 requires of an
interface reset. The fabric's port (interconnect or memory controller side) must
be reset by the same signal, or by one that is asserted whenever ``rst_n`` is.

* Every transaction in flight is abandoned on both sides. The macro expects no R
  beat or B response of a transaction issued before the reset, and the fabric
  must expect no W beat of one.
* ``axi_awvalid``, ``axi_wvalid`` and ``axi_arvalid`` are low in reset, and so are
  ``axi_rready`` and ``axi_bready``. The fabric keeps ``axi_rvalid`` and
  ``axi_bvalid`` low in reset.
* The valids fall by the third ``clk`` edge after ``rst_n`` falls, so the fabric
  must ignore the interface from the assertion of ``rst_n`` on.

Pins
====

Sides and layers
----------------

========================================  ======  ==============================
Pins                                      Edge    Layers
========================================  ======  ==============================
``fetch_*``                               west    M4, M6, within the band's span
``wb_*``                                  east    M4, M6, within the band's span
``axi_*``                                 north   M7
``ring_*``, clocks, resets, ``scan_*``    south   M7
========================================  ======  ==============================

The outline is about 1.5 times as tall as wide. The band, where all top logic
sits, runs across the middle of the outline between the two rows of partitions.
The chip's thermal and process monitor goes in the 30 x 30 um keep-out centred at
40 % of the width and 55 % of the height from the south-west corner. The macro
leaves that square free of cells and of routing on M1 to M5, with a 3 um halo
free of cells. Layers M8 and M9 carry power.

Pin order
---------

The fetch, writeback and AXI pins follow a fixed order. The south edge is
ordered by the pin placer from the placed logic, and the abstract gives each
pin's place.

* West, south to north: ports 0 to 7, each as ``fetch_rvalid``, ``fetch_req``
  and ``fetch_rdata`` in bit order, on about every second free M4 or M6 track of
  the band's span. ``fetch_valid`` and ``fetch_ready`` of all eight ports stand
  together in an 8 um window at the middle of the span, because ``fetch_ready``
  is combinational and has the tightest path of the macro.
* East, south to north: ports 0 to 3, each as ``wb_valid``, ``wb_ready`` and
  ``wb_data`` in bit order, on about every eighth free M4 or M6 track of the
  band's span.
* North, west to east, on M7 over the second and third columns, each on a free
  track about one in four, clear of the M7 straps: ``axi_rdata[127:0]``,
  ``axi_rvalid``, ``axi_rready``, ``axi_rresp``, ``axi_rlast``,
  ``axi_rdata[255:128]``, then the read address channel (``axi_arvalid``,
  ``axi_arready``, ``axi_araddr``, ``axi_arlen``, ``axi_arsize``,
  ``axi_arburst``, ``axi_arcache``, ``axi_arprot``), the response
  (``axi_bvalid``, ``axi_bready``, ``axi_bresp``), ``axi_awaddr[19:0]``,
  ``axi_awvalid``, ``axi_awready``, ``axi_awaddr[39:20]`` and the other write
  address fields, and ``axi_wdata[127:0]``, ``axi_wstrb[15:0]``,
  ``axi_wvalid``, ``axi_wready``, ``axi_wlast``, ``axi_wstrb[31:16]``,
  ``axi_wdata[255:128]``. Each ready pin stands in the middle of the data that
  it loads.
* South: ``clk`` at the middle of the edge, and the ring, reset and scan pins
  elsewhere along it.

Budgets
=======

Input delays are the external arrival after the launching edge, and output
delays are the external time needed before the capturing edge. Every port is
driven by a ``BUFx4`` of the kit and loaded with 4 fF in our constraints.

=================  =============  ==========  ===========  =====================
Interface          Clock          Input       Output       Note
=================  =============  ==========  ===========  =====================
fetch              ``clk``        300 ps      300 ps       ``fetch_ready`` is
                                                           combinational
writeback          ``clk``        270 ps      270 ps
AXI                ``clk``        370 ps      370 ps       fabric stop is farther
                                                           away
ring               ``ring_clk``   1.4 ns      1.4 ns
scan               shift clocks   shift only  shift only
=================  =============  ==========  ===========  =====================

Setup uncertainty is 20 ps and hold uncertainty 8 ps on every clock, with 5 %
OCV, setup at SS (0.63 V, 100 C) and hold at SS and FF. ``fetch_ready`` comes
from the request registers through the arbiters without an output register, so
it has 353 ps from the clock edge to the pin (673.4 - 300 - 20 ps).

The macro's share of static IR drop is 2.0 % in the top and 1.0 % inside each
partition, 3 % per rail in all. The chip grid must feed it at the bump
footprints, 16 um pads on a 50 um pitch for each rail, VDD and VSS interleaved:
VDD bumps centred at (37.5 + 50i, 37.5 + 50j) um and VSS bumps at
(12.5 + 50i, 12.5 + 50j) um from the macro's south-west corner, 77 and 84 of
them within the outline. The macro's M8 and M9 straps, 1.6 um wide, repeat every
10 um for each rail, so that every bump lands where two straps of its rail cross.
The SRAM power behind these figures is an estimate of 3 mW per macro.

Scan
====

There are 5 chains, 4 on ``clk`` (``scan_in[3:0]``, ``scan_out[3:0]``) and 1 on
``ring_clk`` (``scan_in[4]``, ``scan_out[4]``). Each runs through the top's own
segment and then ``u_bank0`` to ``u_bank7`` in series. ``scan_en`` selects shift
and also enables every clock gate, and it is held low in mode ``func``. Chain
lengths are reported by the scan step of the flow.

Ring usage
==========

The ring is a daisy chain of nine nodes, the top at hop 0 and ``u_bank0`` to
``u_bank7`` at hops 1 to 8. The host drives ``ring_in`` and reads ``ring_out``.

* The host sends one 6-byte packet and waits until it has left ``ring_out``
  before sending the next, so at most one packet is on the ring.
* A packet leaves within 400 ``ring_clk`` cycles. A packet that comes back with
  done = 0 addressed no node.
* Either reset loses a packet on the ring. The host sends it again after a
  timeout of 400 cycles. A command lost this way has not taken effect, and one
  that took effect is never repeated.
* After a ring reset the first packet may start in the cycle after the fourth
  rising ``ring_clk`` edge, counting from the first edge that samples
  ``ring_rst_n`` high. After a core reset it may start at the fifth rising
  ``ring_clk`` edge after ``rst_n`` rises.

Software sequence
=================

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
