===============================
Nordend-RFC ports and registers
===============================

The top ``nordend_rfc`` has eight fetch ports, four writeback ports, one AXI4
manager with 256-bit data and 40-bit addresses, and the register ring. Every
output except ``fetch_ready`` comes from a register, or for ``axi_awaddr``,
``axi_wdata`` and ``axi_wstrb`` from a two-way select between registers that a
register drives, so no output depends on an input in the same cycle. Every input
lands in a register or passes through one level of logic into one. The rules behind the
ports (format, pipeline, fill, drain, resets) are given in *Nordend-RFC
specification*, and the sections below name the section there where a rule
lives.

Top ports
=========

Clocks, resets and scan
-----------------------

==============  ===  =====  ====================================================
Port            Dir  Width  Description
==============  ===  =====  ====================================================
``clk``         in   1      core clock, 673.4 ps
``ring_clk``    in   1      ring clock, 4.0 ns, asynchronous to ``clk``
``rst_n``       in   1      core and AXI reset, active low, asynchronous
                            assertion
``ring_rst_n``  in   1      ring reset, active low, asynchronous assertion
``scan_en``     in   1      shift enable and clock gate test enable, 0 in
                            mode ``func``
``scan_in``     in   5      chains 0 to 3 on ``clk``, chain 4 on ``ring_clk``
``scan_out``    out  5      as ``scan_in``
==============  ===  =====  ====================================================

Fetch ports
-----------

All on ``clk``. Port p uses bit p of the 8-bit signals.

==================  ===  =====  ================================================
Port                Dir  Width  Description
==================  ===  =====  ================================================
``fetch_valid``     in   8      request valid
``fetch_ready``     out  8      combinational from the request registers and
                                arbiters, independent of ``fetch_valid``
``fetch_req``       in   320    port p at ``[40p+39:40p]``
``fetch_rvalid``    out  8      high for one cycle, in cycle G + 12 of each
                                granted request, 12 cycles after the
                                handshake without a conflict and up to 19
                                with one
``fetch_rdata``     out  2560   port p at ``[320p+319:320p]``, zero while
                                ``fetch_rvalid[p]`` is low
==================  ===  =====  ================================================

A port's ``fetch_req`` slice holds the block row in [9:0] and the word column in
[18:10], and [39:19] must be zero. Its ``fetch_rdata`` slice holds pixel (x, y)
of the 8x4 region at ``[10*j+9 : 10*j]``, ``j = 8*y + x``. A request is an error
under the rule in the specification's section Error requests and then returns
320 zero bits with ``fetch_rvalid`` high. A ``fetch_valid`` bit may fall and its
``fetch_req`` slice change before a handshake, and only a handshake transfers a
request.

Writeback ports
---------------

All on ``clk``. Port p uses bit p of the 4-bit signals.

==============  ===  =====  ====================================================
Port            Dir  Width  Description
==============  ===  =====  ====================================================
``wb_valid``    in   4      block valid
``wb_ready``    out  4      from a register, high when the port's skid buffer
                            takes a block at the next edge
``wb_data``     in   704    port p at ``[176p+175:176p]``
==============  ===  =====  ====================================================

A port's ``wb_data`` slice holds the pixels in [159:0] (pixel i at
``[10*i+9 : 10*i]``), the block column in [169:160] and the block row modulo 64
in [175:170]. A ``wb_valid`` bit may fall and its ``wb_data`` slice change
before a handshake, and only a handshake transfers a block.

AXI4 manager
------------

All on ``clk``, with ``rst_n`` as the interface reset. Every transaction uses ID
0, so reads return in order and write responses come in order, and no ID ports
exist. The constant fields are outputs tied to the values below, because every
write is one 32-byte beat with its own strobes and every read is a 512-byte
burst of normal, non-cacheable, bufferable memory.

=================  ===  =====  =================================================
Port               Dir  Width  Description
=================  ===  =====  =================================================
``axi_awvalid``    out  1      write address valid
``axi_awready``    in   1
``axi_awaddr``     out  40     beat address, 32-byte aligned
``axi_awlen``      out  8      constant 0, single-beat writes
``axi_awsize``     out  3      constant 3'b101, 32 bytes
``axi_awburst``    out  2      constant 2'b01, INCR
``axi_awcache``    out  4      constant 4'b0011
``axi_awprot``     out  3      constant 3'b000
``axi_wvalid``     out  1      write data valid, may lead ``axi_awvalid``
``axi_wready``     in   1
``axi_wdata``      out  256    word 2m in [127:0], word 2m+1 in [255:128]
``axi_wstrb``      out  32     8 strobes for each valid block
``axi_wlast``      out  1      constant 1
``axi_bvalid``     in   1
``axi_bready``     out  1      from a register, high from the cycle after E5
                               (the specification's section Reset paths)
``axi_bresp``      in   2      counted when not OKAY, last value kept
``axi_arvalid``    out  1      read address valid
``axi_arready``    in   1
``axi_araddr``     out  40     burst address, 512-byte aligned
``axi_arlen``      out  8      constant 15, 16-beat bursts
``axi_arsize``     out  3      constant 3'b101
``axi_arburst``    out  2      constant 2'b01
``axi_arcache``    out  4      constant 4'b0011
``axi_arprot``     out  3      constant 3'b000
``axi_rvalid``     in   1
``axi_rready``     out  1      from a register
``axi_rdata``      in   256    word 2m in [127:0], word 2m+1 in [255:128]
``axi_rresp``      in   2      counted when not OKAY, data written as received
``axi_rlast``      in   1      not used, beats are counted
=================  ===  =====  =================================================

In ``axi_wstrb`` bytes 0 to 7 and 8 to 15 are the even and odd block of word 2m,
and bytes 16 to 23 and 24 to 31 those of word 2m+1. Data under a low strobe is
free and is not checked. At most 32 writes are outstanding without a B
response.

Register ring
-------------

All on ``ring_clk``. The packet format is in the specification's section
Register ring.

===================  ===  =====  ===============================================
Port                 Dir  Width  Description
===================  ===  =====  ===============================================
``ring_in_valid``    in   1      byte valid, high for 6 consecutive cycles per
                                 packet
``ring_in_data``     in   8      packet byte
``ring_out_valid``   out  1      byte valid
``ring_out_data``    out  8      packet byte
===================  ===  =====  ===============================================

Registers
=========

Top registers (hop 0)
---------------------

Addresses are the ring's B1 byte. Bits not listed read 0 and ignore writes. A
write to a read-only register is ignored, and done is still set. All RW
registers reset to the value shown on a core reset, and so do the counters. A
ring reset alone keeps them.

========  =================  ======  ==========  =================================
Address   Name               Access  Reset       Bits
========  =================  ======  ==========  =================================
0x00      ``ID``             RO      0x52464301  [31:0] identifier
0x01      ``COMMAND``        WO      0           [0] frame start, [1] band
                                                 advance, reads 0
0x02      ``FILL_BASE``      RW      0           [30:0] fill address bits [39:9]
0x03      ``ROW_PITCH``      RW      0           [15:0] row pitch in 512-byte
                                                 units, at least 15, for fill and
                                                 drain
0x04      ``FRAME_ROWS``     RW      0           [9:0] block rows in the frame
0x05      ``DRAIN_BASE0``    RW      0           [30:0] drain address bits [39:9]
                                                 of frame 0
0x06      ``DRAIN_BASE1``    RW      0           [30:0] the same for frame 1
0x07      ``DRAIN_CONTROL``  RW      0           [9:0] drain window base row W,
                                                 [16] drain frame F
0x08      ``FLUSH_TIMEOUT``  RW      32          [7:0] cycles an unpaired half
                                                 or a lone drain head waits
0x09      ``BAND_STATUS``    RO      0           [9:0] ``band_top``, [20:10]
                                                 ``loaded_rows``, [21] advance
                                                 pending, [22] fill busy
0x0A      ``FETCH_ERRORS``   RO      0           [31:0] error fetch requests,
                                                 wraps
0x0B      ``WB_DROPS``       RO      0           [31:0] dropped writeback blocks,
                                                 wraps
0x0C      ``AXI_ERRORS``     RO      0           [15:0] R beats with error,
                                                 [31:16] B responses with error,
                                                 each wraps
0x0D      ``DRAIN_STATUS``   RO      0           [11:0] blocks in flight of frame
                                                 0, [23:12] of frame 1, [25:24]
                                                 last BRESP
========  =================  ======  ==========  =================================

Fill busy is high while a row load or a discard is in progress, from its first
AR until every beat is accepted and every fill credit has come back. A frame
start sets ``band_top`` and ``loaded_rows`` to 0, and an advance adds 1 to
``band_top`` modulo 1024, under the rules of the specification's section Fill
and band control. The software issues no more advances in a frame than it has
rows. A block counts as in flight from its writeback handshake (unless dropped)
until the B response of the write that carries it.

Bank registers (hop 1 to 8)
---------------------------

``u_bank0`` answers at hop 1 and ``u_bank7`` at hop 8. Every copy has the same
map. All are read-only, 32-bit counters wrap, and a core reset clears them.

========  =================  ===================================================
Address   Name               Bits
========  =================  ===================================================
0x00      ``FETCH_COUNT``    fetches that read a macro (error requests excluded)
0x01      ``FILL_COUNT``     fill words written into macros
0x02      ``ENCODE_COUNT``   blocks encoded
0x03      ``FLUSH_COUNT``    half words that left the packer alone
0x04      ``STATUS``         [4:0] packer entries in use (0 to 24), [11:8] drain
                             buffer words (0 to 8), [18:16] fill buffer words
                             (0 to 4)
========  =================  ===================================================

Partition ports
===============

``rfc_bank`` is one hardened design placed eight times. Every input is captured
in a partition input register before any logic, and every output comes from a
partition output register. Clock domain is ``clk`` unless marked.

======================  ===  =====  ===========================================
Port                    Dir  Width  Description
======================  ===  =====  ===========================================
``clk``                 in   1      core clock
``ring_clk``            in   1      ring clock
``rst_n``               in   1      core reset from the top's tree, synchronous
                                    to ``clk``
``ring_rst_n``          in   1      ring reset from the top's tree, synchronous
                                    to ``ring_clk``
``scan_en``             in   1      shift enable, clock gate test enable
``scan_in``             in   5      chains 0 to 3 on ``clk``, 4 on ``ring_clk``
``scan_out``            out  5      tied to 0 in RTL, stitched in the layout
``fetch_in_valid``      in   1      fetch of a good request
``fetch_in_slot``       in   5      slot, 0 to 16
``fetch_in_column``     in   6      local column, 0 to 59
``fetch_out_pixels``    out  320    pixels 5 cycles after the request at the
                                    pins, zero otherwise
``fill_in_valid``       in   1      fill word, sent only against a fill credit
``fill_in_slot``        in   5      slot, 0 to 16
``fill_in_column``      in   6      local column, 0 to 59
``fill_in_word``        in   128    the word as read from memory
``fill_credit``         out  1      one pulse per fill word written into a
                                    macro
``wb_in_valid``         in   1      block, sent only against a writeback
                                    credit
``wb_in_pixels``        in   160    pixel i at ``[10*i+9 : 10*i]``
``wb_in_row``           in   10     full block row, extended at the handshake
``wb_in_column``        in   10     block column, 0 to 959
``wb_in_frame``         in   1      drain frame captured at the handshake
``wb_credit``           out  2      blocks that left the packer this cycle,
                                    0 to 2
``drain_out_valid``     out  1      word, sent only against a drain credit
``drain_out_word``      out  128    even block code in [63:0], odd in
                                    [127:64], an invalid half is free
``drain_out_halves``    out  2      [0] even block valid, [1] odd block valid
``drain_out_row``       out  10     block row
``drain_out_column``    out  9      word column, 0 to 479
``drain_out_frame``     out  1      drain frame
``drain_credit``        in   1      one pulse per word the top took from its
                                    receive FIFO
``flush_timeout``       in   8      ``FLUSH_TIMEOUT`` through band registers
``ring_in_valid``       in   1      ``ring_clk``, byte valid
``ring_in_data``        in   8      ``ring_clk``, packet byte
``ring_out_valid``      out  1      ``ring_clk``, byte valid
``ring_out_data``       out  8      ``ring_clk``, packet byte
======================  ===  =====  ===========================================

* The top starts with 4 fill credits and 24 writeback credits for each bank, and
  the bank starts with 4 drain credits. All reset with ``rst_n``.
* The top sends only good fetches, so ``fetch_in_slot`` above 16 and
  ``fetch_in_column`` above 59 never occur. The same holds for fill.
* The time from ``wb_in_valid`` to ``drain_out_valid`` is not fixed, because it
  depends on pairing, the flush timeout and drain credits.
* Partition budgets are in the specification's section Budgets.

Where requests meet
===================

The outcome is given for every case in which two requests meet on one address or
resource. Where the order is free, a testbench must accept every order.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Two fetch ports on one bank in one cycle
     - The bank's arbiter grants the first port at or after its pointer. The
       other keeps its request with ``fetch_ready`` low and is granted within 7
       cycles. Each return comes exactly 12 cycles after its own grant, so the
       waiting port's return comes 13 to 19 cycles after its handshake.
   * - Fetch and fill on one macro in one cycle
     - The fetch reads. The fill word stays in the fill buffer and is written in
       a later cycle in which that macro has no fetch. Fill words for the same
       macro are written in arrival order, and across macros the order is free.
       Fetch latency never changes.
   * - A fetch of a retired row and the fill of its slot
     - A fetch granted up to the cycle after the band control's advance cycle
       returns the retired row's pixels, and one granted later is an error. The
       fill engine issues no AR for 12 cycles after the advance, so the slot is
       written only after every such fetch has read its macro.
   * - A fetch of a row that is still loading
     - It is an error until the row is complete (``r < loaded_rows``), even if
       some of its words are already in the macros.
   * - Both halves of one word from two writeback ports in one cycle
     - Both address one bank, so its arbiter sends one (by its pointer) and the
       other a cycle or more later. They pair in the packer if the first is still
       waiting, and memory receives one write with 16 strobes. Otherwise see the
       case of a flushed half.
   * - A full packer
     - The bank has no writeback credit, so the crossbar sends it nothing. A port
       whose skid head addresses that bank stops, and ``wb_ready`` drops once its
       skid buffer is full. Other ports and banks go on. Entries leave by pairing
       or after ``FLUSH_TIMEOUT`` cycles, so the packer empties whenever the drain
       moves.
   * - A flushed half whose partner comes later
     - The half is written alone with 8 strobes. The partner waits for a later
       block of its own, or is flushed and written alone with its own 8 strobes.
       Memory holds both blocks. ``FLUSH_COUNT`` counts each half that leaves
       alone.
   * - The same block written twice
     - Both copies are encoded, counted in flight and written. Which copy pairs
       with the partner, and the order of the two writes, is free, so memory
       ends with either code.
   * - A ring write while the core uses the register
     - The write takes effect at the end of the core-side access cycle. Logic
       that samples the register in that cycle uses the old value, and from the
       next cycle the new one. ``FLUSH_TIMEOUT`` reaches the banks a few cycles
       later through band registers. A read returns the value in the access
       cycle. ``FILL_BASE``, ``ROW_PITCH`` and ``FRAME_ROWS`` changed during a
       row load may apply to part of it, so the software changes them only
       before a frame start.
   * - An advance with fetches in flight
     - Grants up to the cycle after the band control's advance cycle use the old
       ``band_top`` and return their rows' pixels. Later grants use the new one.
       No return moves.
   * - A window move with blocks in flight
     - Every block keeps the row extended with the W in force in its handshake
       cycle. A handshake in the cycle of the ``DRAIN_CONTROL`` write uses the old
       W.
   * - A drain frame switch with blocks in flight
     - Every block keeps the F captured at its handshake and goes to that frame's
       base. Its blocks are counted in that frame's field of ``DRAIN_STATUS``.
   * - A drain base change with blocks of that frame in flight
     - Each beat uses the base in force when its write address is formed, so the
       blocks may go to either base, and which ones is free. The software writes
       a frame's base only when that frame's count in ``DRAIN_STATUS`` is 0.
   * - Two banks of a column holding words of different rows
     - The heads are not partners, so one leaves alone with its own strobes,
       alternating between the two banks. Nothing waits for a partner behind the
       other head, and memory ends with every word.
   * - A frame start with fill beats outstanding
     - An AR already presented stays valid until accepted. Every beat still due
       is accepted and dropped, and row 0 is loaded after them.
   * - A frame start and an advance in one command write
     - The frame start is done first. The advance stays pending and takes effect
       once the new band is loaded.
   * - A second advance while one is pending
     - No further effect. The pending advance takes effect once.
   * - A core reset with AXI transactions open
     - Both sides of the interface reset. The open transactions are abandoned
       and no late beat or response is expected.
   * - A ring reset during a register access
     - The write or command has either taken effect or not, and never takes
       effect twice. The packet is lost and the host sends it again.
