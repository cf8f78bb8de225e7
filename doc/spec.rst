=========================
Nordend-RFC specification
=========================

Nordend-RFC is the reference-frame compressor and banked line buffer of one
decoder cluster. It keeps a compressed band of 64 pixel rows of a 3840-pixel-wide
luma reference in 32 SRAM macros, serves eight fetch ports with decoded pixels
exactly 12 cycles after each grant, and compresses the cluster's reconstructed
4x4 blocks on their way to external memory through one AXI4 manager. We build it
in ASAP7 at 1.485 GHz as eight copies of one hardened bank partition
(``rfc_bank``, instances ``u_bank0`` to ``u_bank7``) around a top
(``nordend_rfc``) that holds the crossbars, the fill and drain logic and the AXI
manager. Registers are reached over an 8-bit ring on its own clock.

The ports and registers are listed in *Nordend-RFC ports and registers*, which
also gives the outcome wherever two requests meet on one resource.

Main rates
==========

The core clock period is 1 / 1.485 GHz = 673.4 ps. The rates follow from one
access per bank per cycle:

* Fetch. Eight ports and eight banks, each bank serving one word a cycle. When
  the ports hit distinct banks the unit returns 8 words (256 pixels) a cycle.
* Writeback. Each bank encodes one block a cycle. Four ports give 4 blocks a
  cycle, which is 4 codes of 64 bits, exactly one 256-bit AXI beat a cycle, so
  the encode rate and the drain rate match.
* Fill. One R beat carries two words. A block row of 480 words is 240 beats, so
  a row load takes at least 240 cycles plus the read latency of the fabric. With
  no fetch on the macros being filled and an R beat offered every cycle, the 240
  beats of a row are taken in 240 cycles, plus the read latency.

Data format
===========

Blocks and codes
----------------

A pixel is 10 bits, unsigned. A block is 4x4 pixels, and pixel (x, y), with x
counting left to right and y top to bottom from 0 to 3, has index
``i = 4*y + x``. On a writeback port pixel i sits at bits ``[10*i+9 : 10*i]``
of the 160-bit pixel field.

Each block is coded into a 64-bit slot, so every block keeps its own address.

=======  =======  ==========================================
Bits     Field    Meaning
=======  =======  ==========================================
[9:0]    min      smallest pixel
[19:10]  max      largest pixel
[21:20]  mode     level placement
[53:22]  indices  pixel i's index at ``[22+2*i+1 : 22+2*i]``
[63:54]  zero     written as zero, ignored on decode
=======  =======  ==========================================

Level placements
----------------

The mode places four levels between min and max. Encoder, decoder and reference
model use one integer function (``rfc_level`` in ``rfc_pkg``), with all sums
taken modulo 1024 on 10 bits::

   d  = (max - min) mod 1024
   L0 = min
   L1 = (min + ((d * A1 + 128) >> 8)) mod 1024
   L2 = (min + ((d * A2 + 128) >> 8)) mod 1024
   L3 = max

A reconstructed pixel is ``L[index]``.

====  ===  ===  ==================================================
Mode  A1   A2   Placement
====  ===  ===  ==================================================
0     85   171  thirds (85 = 64+16+4+1, 171 = 128+32+8+2+1)
1     64   128  quarter and half
2     128  192  half and three quarters (192 = 128+64)
3     96   160  three eighths and five eighths (96 = 64+32, 160 = 128+32)
====  ===  ===  ==================================================

The constants are fractions in 1/256 steps, so each product is a short
shift-and-add and each inner level is one adder behind it. The encoder never
produces min above max, so the wrap matters only when a fetch decodes a code
that came from memory as it is. The decoder must still follow the formula
exactly there.

Encoder rule
------------

For a block of 16 pixels the encoder does the following:

* min is the smallest pixel and max the largest.
* For each candidate mode c from 0 to ``CANDIDATES - 1`` it forms the levels
  above. Each pixel's index is the smallest k that minimises ``|p - Lk|``, its
  error is ``|p - L[index]|``, and ``E_c`` is the sum of the 16 errors (at most
  16 x 1023, so 14 bits).
* The chosen mode is the c with the least ``E_c``, the lowest c on a tie.
* The code is ``{10'b0, indices, mode, max, min}``.

With min equal to max every level is min, every index is 0 and the mode is 0.
``CANDIDATES`` is a package constant in ``rfc_pkg``, planned 4 and allowed 1 to
4. With 1 only mode 0 is evaluated, which removes about a third of the cells and
leaves the throughput unchanged. It is never overridden per instance, because
all eight partitions are one design.

Words and memory image
----------------------

A word is 128 bits, two horizontally adjacent blocks (an 8x4 pixel region).
Block column 2c sits in bits [63:0] and block column 2c+1 in bits [127:64]. Word
columns run from 0 to 479 and block columns from 0 to 959.

A fetch returns the 8x4 region of one word as 320 bits. Pixel (x, y), with x
from 0 to 7, sits at bits ``[10*j+9 : 10*j]`` with ``j = 8*y + x``. Pixels x = 0
to 3 come from the even block (its pixel ``4*y + x``), x = 4 to 7 from the odd
block (its pixel ``4*y + x - 4``).

The compressed frame in external memory uses little-endian byte lanes:

* block (block column b, block row r) at byte address ``BASE + r*PITCH + 8*b``
* word column c at ``BASE + r*PITCH + 16*c``
* AXI beat m (0 to 239) of row r at ``BASE + r*PITCH + 32*m``, holding words 2m
  (bits [127:0]) and 2m+1 (bits [255:128])

BASE and PITCH are multiples of 512 bytes, and PITCH is at least 7680 bytes (one
row of 480 words). A 512-byte burst at a 512-byte boundary never crosses a 4 KB
boundary, which is why both are aligned that way.

Banks and band
==============

Word column c lives in bank ``c mod 8`` at local column ``l = c div 8`` (0 to
59). Partition column k (0 to 3) holds banks 2k and 2k+1, so the two words of one
AXI beat m always belong to banks ``2*(m mod 4)`` and ``2*(m mod 4) + 1`` of one
column.

Each bank stores 17 slots of 60 local words, and block row r lives in slot
``r mod 17``. Sixteen slots hold the readable rows ``band_top`` to
``band_top + 15`` (64 pixel rows), and the seventeenth is the strip being
loaded. The four macros of a bank (``fakeram_256x128`` behind ``rfc_sram``) are
addressed as follows:

* macro ``l mod 4``
* macro address ``slot*15 + (l div 4)``, from 0 to 254 (address 255 is unused)

This uses 1020 of the 1024 words of a bank. Neighbouring local columns sit in
different macros, so a fill write meets a fetch only when both need the same
macro.

The macro returns read data in the cycle after the one in which address and
``ce`` are presented, holds ``rdata`` while ``ce`` is low, and returns the old
contents on a write. A write replaces the whole 128-bit word because the macro
has no write mask, so only whole words are written into macros.

Fetch
=====

Handshake and grant
-------------------

Each port has a one-entry request register. ``fetch_valid[p]`` and
``fetch_ready[p]`` high at a rising edge load it. The ready is

``fetch_ready[p] = core out of reset & (register p empty | request p granted this cycle)``

and is the only output with logic beyond a register select after its registers.
It depends on the request registers and the arbiters, never on ``fetch_valid``
in the same cycle.

Each cycle, one round-robin arbiter per bank chooses among the request registers
whose word column maps to it (``column mod 8``, also for malformed and
out-of-band requests). It grants the first requesting port at or after its
pointer and then moves the pointer to one past the granted port. A core reset
sets every pointer to port 0. The grant cycle G is the cycle in which a request
register holds a request and its bank grants it. A port with no conflict is
granted in the cycle after its handshake, and in general G is the first cycle
after the handshake in which ``fetch_ready[p]`` is high.

Pipeline
--------

``fetch_rvalid[p]`` is high in cycle G + 12 with the 320 pixels, for every
port-bank pair and every request, and ``fetch_rdata[p]`` is zero whenever
``fetch_rvalid[p]`` is low. Counted from the rising edge that completes the
handshake, the return comes 12 cycles later when the request is granted in the
next cycle, and one cycle later for each cycle it waits for its bank
(Conflicts). Each row of the table is one cycle, ending in the
register named.

======  ============  ==========================================================
Cycle   Where         Work and register loaded
======  ============  ==========================================================
0       fetch hub     arbitration, window and range check, slot ``r mod 17``,
                      request crossbar, bank request register
1       band          transport, band register next to the partition's pins
2       ``rfc_bank``  partition input register
3       ``rfc_bank``  macro select (``l mod 4``), fetch beats fill, address to
                      the macro, which latches it
4       ``rfc_bank``  macro read, 4:1 macro select, read register at the decoder
5       ``rfc_bank``  levels L1 and L2 of both blocks, level register
6       ``rfc_bank``  index select of 32 pixels, partition output register (zero
                      without a valid fetch)
7, 8    band          transport, two band registers
9, 10   fetch hub     return crossbar, 8:1 as 4:1 then 2:1, selected by a delayed
                      copy of each port's grant
11      fetch hub     port output register
12      port          ``fetch_rvalid`` and ``fetch_rdata`` at the port
======  ============  ==========================================================

The partition's fetch path is therefore 5 cycles from pin to pin. A request at
its input pins in cycle t gives pixels at its output pins in cycle t + 5. Every
bank gets the same band stages, so the farthest bank (about 330 um from the hub,
about 250 ps with repeaters) makes the same latency as the nearest. The read
register sits after the 4:1 select next to the decoder, so level generation has
a full cycle from a local register.

Conflicts
---------

Requests that meet on one bank are all accepted at their handshakes. The bank
grants one, and each other waits in its register with ``fetch_ready`` low, so
its port sends nothing further. Because the pointer moves past each granted
port, a waiting request is passed over at most once by each other port and is
granted within 7 cycles. Its return comes 12 cycles after its grant, which is 13
to 19 cycles after its handshake. A fixed 12 cycles from the handshake is
therefore not met under a conflict.

Meeting it would need ``fetch_ready[p]`` low in the cycle in which another port
presents a request for the same bank, a path from the other ports'
``fetch_valid`` and bank bits to ``fetch_ready``. Under the fetch ports' 300 ps
input and output delays that path has 673.4 - 300 - 300 - 20 = 53 ps. The
compare and pick alone took 180 ps at SLVT after synthesis, and 95 ps as a
hand-mapped bound of four gates, and the bank bits of the farthest port sit
77 um from the ``fetch_ready`` pins, about 57 ps more with one buffer. The ready
therefore stays a function of the request registers.

Error requests
--------------

A granted request is an error when any of the following holds, using the fetch
hub's copy of ``band_top`` and ``loaded_rows``. The copy is registered next to
the hub, so it takes a new value one cycle after the band control does. The
12-cycle fill hold after an advance covers that cycle.

* ``fetch_req[39:19]`` is not zero
* the word column is above 479
* the row is not readable, where row r is readable when
  ``band_top <= r <= band_top + 15`` and ``r < loaded_rows`` (both comparisons
  on 11-bit sums, without wrap)

An error request takes its grant like any other, reads no macro, returns 320
zero bits at the same latency and is counted in ``FETCH_ERRORS``.

Fill and band control
=====================

Band state
----------

The top keeps ``band_top`` (10 bits, the first readable row) and
``loaded_rows`` (11 bits, the number of rows of the current frame loaded so
far). The ring sets ``FILL_BASE``, ``ROW_PITCH`` and ``FRAME_ROWS`` and issues
the two commands.

Frame start
-----------

A frame start command sets ``band_top`` and ``loaded_rows`` to 0 and clears a
pending advance, so no row is readable. The fill engine stops issuing ARs (an AR
already presented stays valid until accepted, as AXI requires), accepts every R
beat still outstanding with ``axi_rready`` high and writes nothing, and then
loads rows 0, 1, 2 and onward in order. Rows 0 to 15 become readable one by one
as they complete, so a fetch never reads a slot of the previous frame as a row
of the new one.

Row loads
---------

The fill engine loads row f (the next row to load) when ``f < frame_rows``,
``f <= band_top + 16`` and the advance hold below has ended. The rule holds with
or without a frame start, so raising ``FRAME_ROWS`` above f starts a load at
once. A row load is 15 read bursts of 16 beats (512 bytes each) at
``FILL_BASE*512 + f*ROW_PITCH*512 + 512*n`` modulo 2^40, for n = 0 to 14,
followed by its 240 R beats. The term ``f*ROW_PITCH`` is summed row by row,
adding the ``ROW_PITCH`` in force as each row completes, and restarts at 0 at a
frame start. The AR of row f + 1 is issued only after row f is complete.

R beat m (0 to 239) of row f carries word 2m in ``axi_rdata[127:0]`` for bank
``2*(m mod 4)`` and word 2m+1 in ``axi_rdata[255:128]`` for bank
``2*(m mod 4) + 1``, both at local column ``m div 4`` of slot ``f mod 17``.

Row f is complete when all its 240 beats are accepted and every fill credit has
come back (all eight counters full again), which means every word is in its
macro. Then ``loaded_rows`` becomes f + 1. The fill engine counts beats and does
not use ``RLAST``. An R beat with ``RRESP`` other than OKAY is counted in
``AXI_ERRORS[15:0]`` and its data is written as received.

Fill credits
------------

Each bank has a fill buffer of 4 words, and the top holds 4 fill credits for each
bank. A beat takes one credit from each of its two banks and is accepted only if
both have one. ``axi_rready`` comes from a register and is high only when the
core is out of reset and both banks of the next beat's column have a credit, or
while the engine is discarding. The bank returns a credit (``fill_credit``) for
each word written into a macro.

The credit loop is 8 cycles: registered ready, R input register, fill register
in the hub, band register, partition input register, fill buffer head, macro
write with the credit output register, and the band register, whose credit the
next ready takes without waiting for the counter. Beats rotate over the four
columns, so at one beat a cycle each bank receives one word every 4 cycles, 2
words within the loop. Four credits cover that with two spare for writes held
off by fetches.

Fetch beats fill on a macro. The fill buffer writes a word as soon as its macro
has no fetch in that cycle. Words for the same macro are written in the order
they arrived, and across macros the order is free. While fetches keep one macro
busy every cycle the fill of that macro waits, the credits run out and the R
channel stalls. No word is lost, and the software sees ``loaded_rows`` stop.

Band advance
------------

A band advance command sets the advance pending. The advance takes effect in the
first cycle in which it is pending and
``loaded_rows >= min(band_top + 17, frame_rows)`` (the advance cycle). At its
end ``band_top`` becomes ``band_top + 1`` (modulo 1024) and the pending flag
clears. A second advance command while one is pending has no further effect,
and a frame start clears a pending advance. With both command bits in one write
the frame start is done first, and the advance stays pending until the new band
is loaded.

Because the fetch hub's copy of the band state lags by one cycle (see Error
requests), grants up to the cycle after the advance cycle use the old
``band_top`` and later grants the new one. Likewise, grants up to the cycle
after the band control takes a frame start use the old ``band_top`` and
``loaded_rows``.

After an advance the retired row's slot becomes the strip of row
``band_top + 16``, and the fill engine issues no AR for 12 cycles. A fetch of
the retired row granted up to the cycle after the advance cycle latches its
macro address by cycle G + 3, while the first fill word for the new strip
reaches a macro at least 4 cycles after its AR, so the retired row's pixels are
returned intact. The hold covers the whole fetch pipeline and has a wide margin.

Writeback, encode and drain
===========================

Writeback ports
---------------

A block is accepted when ``wb_valid[p]`` and ``wb_ready[p]`` are high at a
rising edge. Each port has a 2-entry skid buffer, and ``wb_ready`` comes from a
register, low in reset. The block column is ``b = wb_data[169:160]``. A block
with b above 959 is handshaken, dropped and counted in ``WB_DROPS``.

The port carries only the block row modulo 64. At the handshake the row is
extended to 10 bits with the drain window base W (``DRAIN_CONTROL[9:0]``) in
force in that cycle::

   R = (W + ((row6 - W) mod 64)) mod 1024        row6 = wb_data[175:170]

so R lies in ``W`` to ``W + 63``. The drain frame bit F (``DRAIN_CONTROL[16]``)
in force in that cycle is captured with it. Row and frame travel with the block
to the drain, so later changes of W or F never move a block already accepted.

Writeback crossbar
------------------

Each bank has a round-robin arbiter over the four skid heads that address it
(bank ``(b >> 1) mod 8``), with the same pointer rule as the fetch arbiters,
and its pointer also starts at port 0 after a core reset. It sends one block a
cycle while the bank has a writeback credit. The top holds 24 writeback credits
for each bank, one for each packer entry, and the bank returns 0 to 2 a cycle
(``wb_credit``) as blocks leave its packer.

With 6 encoder stages the credit loop is 13 cycles for a block whose partner
is already waiting:
crossbar register, band register, partition input register, six encoder
stages, packer entry, partition output register, band register and the counter.
The packer launches the word in the cycle after the second block's entry and
loads ``wb_credit`` from the launch. At one block a bank a cycle a bank
therefore needs 13 credits, plus one for each cycle the first half of a word
waits for its partner. A port that sends both blocks of a word back to back
needs 14. With 24 a bank sustains one block a cycle while a partner arrives up
to 11 cycles late. Four ports on four distinct banks reach 4 blocks a cycle
when the words of banks 2k and 2k+1 arrive as partners, since only partner
words share a beat (Drain merge).

Encoder and packer
------------------

The bank registers each block at its input and encodes it in a fixed number of
stages (``ENCODER_LATENCY`` in ``rfc_pkg``, planned 6), one block a cycle,
without stalls. The packer
then pairs the two blocks of a word, because neither a macro nor a full AXI beat
takes a half word. Each of its 24 entries holds frame, row, word column, half
(block column bit 0), the 64-bit code and an age.

* A block that finds its partner waiting (same frame, row and word column,
  other half) forms a full word. If several entries could pair, which one pairs
  is free.
* An entry that has waited ``FLUSH_TIMEOUT`` cycles (8 bits, reset value 32)
  leaves alone as a half word with one valid half. A partner that reaches the
  bank's input register at most ``FLUSH_TIMEOUT`` + 1 cycles after the first
  half pairs with it, and a later one does not. Both blocks of a word take the
  same path through the crossbar and the encoder, so when neither waits for a
  credit or for another port the gap is the same at the writeback port.
* At most one word leaves a cycle into the drain buffer. Which ready word leaves
  first is free, but none is passed over for ever.

The drain buffer is an 8-word FIFO. It sends a word on ``drain_out_*`` when the
bank holds a drain credit. The bank starts with 4 drain credits, one for each
word of its receive FIFO in the top, and the top returns one (``drain_credit``)
for each word leaving that FIFO. The drain credit loop is 7 cycles (bank output
register, band register, receive FIFO, credit register, band register, bank
input register, credit count), and a bank drains at most half a word a cycle,
so 4 credits keep every bank streaming. ``FLUSH_TIMEOUT`` reaches the banks through
band registers, so a change takes effect a few cycles after the register write.

Drain merge
-----------

For each partition column k the merge looks at the heads H0 (bank 2k, even word
columns) and H1 (bank 2k+1, odd word columns):

* Both present, same frame, same row and ``H1.column == H0.column + 1``. One beat
  carries both words.
* Both present but not partners. One head leaves alone, alternating between H0
  and H1 (which goes first is free).
* One present. It leaves alone once it has waited ``FLUSH_TIMEOUT`` cycles at
  the head without a partner.

The second rule keeps two banks whose words arrive in different row order from
blocking each other. When no credit, other port or other column holds them
back, two full partner words whose last blocks are handshaken at most
``FLUSH_TIMEOUT`` cycles apart share a beat, and two further apart do not.

One beat leaves a cycle over all columns, round-robin among the columns with a
beat ready. A beat carries only valid halves, and its byte strobes cover exactly
the valid 8-byte blocks (bytes 0 to 7 and 8 to 15 for the even word's blocks,
16 to 23 and 24 to 31 for the odd word's).

AXI writes
----------

Each beat is one single-beat INCR burst at
``DRAIN_BASE[F]*512 + R*ROW_PITCH*512 + 32*(column >> 1)``, modulo 2^40, where
``column`` is the word column. AW and W of a beat are independent, and W may go
before AW. At most 32 writes are outstanding without a B response. They are
counted from the merge, seven cycles ahead of the earliest AW handshake, so one
beat a cycle keeps going while every B handshake comes at most 23 cycles after
the later of its AW and W handshakes.
``axi_bready`` is high from the cycle after E5 (see Reset paths) until the next
core reset. Every transaction uses ID 0, so responses arrive in order.

Drained status
--------------

For each frame the top counts the blocks in flight, which are the blocks
accepted at a writeback handshake (not dropped) minus the blocks whose write has
received its B response. The counts are 12 bits. The credits, buffers and the
32 outstanding beats hold about 700 blocks at most, well under 4,096, so the
counts never wrap. The last BRESP and a count of error responses are kept as
well. Software switches F for the next
frame and reuses a frame's base only when its count reads 0.

Register ring
=============

A packet is 6 bytes on consecutive ``ring_clk`` cycles with ``*_valid`` high.

=========  ====================================================
Byte       Contents
=========  ====================================================
B0         header: [7:6] zero, [5] done, [4] write, [3:0] hop
B1         register address
B2 to B5   data bits [7:0], [15:8], [23:16], [31:24]
=========  ====================================================

The ring runs from ``ring_in`` through the top node (hop 0) and ``u_bank0`` (hop
1) to ``u_bank7`` (hop 8), then to ``ring_out``. Each node stores the whole
packet before forwarding it.

* A node that receives a packet with done = 0 and hop = 0 takes it. A write
  updates the register, a read replaces the data with the register's value, and
  the node sends the packet on with done = 1.
* A packet with done = 0 and hop other than 0 goes on with hop decreased by 1.
* A packet with done = 1 goes on unchanged.
* An unknown address reads as 0 and ignores a write, and done is still set.

A packet that leaves ``ring_out`` with done = 0 addressed no node. The host sends
a packet only after the previous one has left ``ring_out``, so one packet at most
is on the ring, and a packet leaves within 400 ``ring_clk`` cycles.

Each node reaches its registers through one crossing, a four-phase request and
acknowledge around held registers. The ring side holds address, write and data
and raises the request. The core side sees it through ``rfc_sync``, performs the
access in one cycle (a write, or a copy of the live value into a held read
register) and raises the acknowledge. The ring side sees that, takes the held
read data and drops the request, and the core drops the acknowledge once it sees
the request low. A read therefore returns a consistent copy of a counter that
changes every cycle. The commands are register writes, so a reset cancels a
command that has not crossed and never repeats one that has.

Clocks and resets
=================

Clocks
------

============  ==================================  ==========================
Clock         Mode ``func``                       Mode ``shift``
============  ==================================  ==========================
``clk``       673.4 ps                            5.0 ns, ``scan_en`` = 1
``ring_clk``  4.0 ns, asynchronous to ``clk``     5.0 ns, ``scan_en`` = 1
============  ==================================  ==========================

``clk`` reaches the band registers and every partition's ``clk`` pin. The top's
tree drives each partition pin early by that partition's insertion delay, so the
boundary registers on both sides line up. ``ring_clk`` drives only the ring
nodes. Outside a reset, ``ring_clk`` may stop while no packet is on the ring.

Reset paths
-----------

``rst_n`` enters ``rfc_reset_sync`` on ``clk`` (asynchronous assertion,
synchronous release) and a pipelined tree of two stages, equal in depth to every
partition's ``rst_n`` pin and to the top's own logic. ``ring_rst_n`` takes the
same path on ``ring_clk`` to the ``ring_rst_n`` pins. Functional flops use
synchronous reset, because the kit's scan flops have no reset pin.

Let E1 be the first rising ``clk`` edge that samples ``rst_n`` high. The core
leaves reset everywhere after E4. ``fetch_ready`` can be high from the cycle
after E4, so the first fetch handshake can complete at E5. ``wb_ready`` and
``axi_bready`` are registers that first go high in the cycle after E5, so the
first writeback handshake and the first B handshake can complete at E6.
When ``rst_n`` rises close to an edge, E1 is uncertain by one cycle. Counting
``ring_clk`` edges the same way from the first one that samples ``ring_rst_n``
high, the ring nodes leave a ring reset after the fourth, so a packet may start
in the next cycle.

A reset that enters the other, running domain is synchronised on both edges with
``rfc_sync``, never with ``rfc_reset_sync``, so it never reaches running flops
asynchronously. The core side of each crossing is reset by the core reset or by
the ring reset synchronised into ``clk``. The ring side is reset by the ring
reset or by the core reset synchronised into ``ring_clk``. After a core reset the
ring side is therefore free from the fifth rising ``ring_clk`` edge after
``rst_n`` rises at the latest.

Minimum lengths
---------------

Both clocks run during every reset.

* ``rst_n`` is low for at least 40 ``clk`` cycles (26.9 ns). The tree outputs
  are then low for at least as long, which is more than 6 ``ring_clk`` periods,
  so the core reset reaches every ring node through its two-flop synchroniser
  and holds it for at least 4 ``ring_clk`` edges.
* ``ring_rst_n`` is low for at least 8 ``ring_clk`` cycles (32 ns). The ring
  nodes are held for at least 5 edges after the 3 edges of their own path, and
  the core side of every crossing sees the synchronised reset for more than 25
  ``clk`` cycles.

Ports in reset
--------------

From the third rising ``clk`` edge after ``rst_n`` falls until E4, every ready
and valid output (``fetch_ready``, ``fetch_rvalid``, ``wb_ready``,
``axi_awvalid``, ``axi_wvalid``, ``axi_arvalid``, ``axi_rready``, ``axi_bready``)
is low, and no handshake may complete. ``ring_out_valid`` is low while the ring
side is in reset, from the fourth rising ``ring_clk`` edge after ``rst_n`` falls
and from the third after ``ring_rst_n`` falls.

What each reset does alone
--------------------------

* A core reset alone clears every core register, counter, credit, buffer and
  pipeline valid, and through the synchronised reset every ring node, so a packet
  on the ring is lost and the host sends it again. The partition pipelines drop
  their contents. All RW registers return to their reset values.
* ``rst_n`` is also the AXI interface reset for both sides, as AXI4 requires. The
  fabric's side resets with it, every in-flight transaction is abandoned on both
  sides, and every valid is low in reset. No R beat or B response of an earlier
  transaction is expected afterwards.
* A ring reset alone clears the ring nodes (a packet on the ring is lost) and the
  core-side ends of the crossings. The core registers (bases, pitch, frame rows,
  window, flush timeout, band state) and the traffic keep going. A register write
  or command in progress has either taken effect or not, and never takes effect
  twice.
* Both resets together act as a core reset.

Scan
====

Flops are swapped to scan flops after the floorplan and stitched by location.
Each level has 5 chains, 4 on ``clk`` and 1 on ``ring_clk``. At the top, chain i
runs from ``scan_in[i]`` through ``u_bank0`` to ``u_bank7`` in series, then
through the top's own segment to ``scan_out[i]``. ``scan_out`` of the
partition is tied to 0 in RTL, and the chains exist only after stitching.
``scan_en`` drives the test enable of every clock gate (``rfc_clock_gate``). No
chain ends on the first stage of a synchroniser. Shift runs at 200 MHz.

Floorplan
=========

Outline and rows
----------------

The outline is a rectangle about 1.5 times as tall as wide, fixed at RTL freeze.
The partitions stand in four columns and two rows with the band between the rows.
The bottom row (banks 0, 2, 4, 6) is placed R0 with its pins on its north edge,
and the top row (banks 1, 3, 5, 7) is mirrored (MX) with its pins on its south
edge, so every partition's pins face the band. Column k holds banks 2k (bottom)
and 2k+1 (top). Channels between partitions are plain and at most 12 um wide.

The first estimate, which the first synthesis replaces, is as follows:

* partition 82 x 194 um, sized from the scan-mapped area plus allowances for the
  hold buffers on the 552 SRAM inputs (about five each) and for repair, at 62 %
  utilization
* die about 373 x 560 um (4 x 82 um + 3 channels of 12 um + margins, and
  2 x 194 um + 164 um + margins)
* band about 164 um tall

Utilization is standard-cell area with taps (no fill or decap) over the core area
less macros and their halos. The 62 % target binds on the routed partition within
two points.

Inside the partition the two macro columns stand on the long edges, two macros
each, with pins facing the central logic column (west column MY, east column
R0). A logic strip along the band edge carries every signal pin, and the decoder
and output registers sit there. The lower macros may be flipped so that their
read pins face the band.

Keep-out
--------

The monitor keep-out is a 30 x 30 um square centred at (0.40 W, 0.55 H) from the
south-west corner, about (149, 308) um on the first estimate. That puts it inside
the band over column 1. It has a hard placement blockage on the square plus a
3 um halo, and a routing blockage on M1 to M5 over the square. Band wires pass
around it or over it on M6 and M7. The fetch hub sits at the band's west end,
west of the keep-out.

The monitor's own wires and supply leave the square on a lane that the top
keeps free of every shape of its own, supply straps included, and that its
hand-off abstract leaves open. This lane is the unit's offer to the chip:

=====  ===============================================  ======  =============
Part   Route                                            Layer   Tracks
=====  ===============================================  ======  =============
1      from the square's east edge, at its middle,      M4      40 (1.92 um)
       east to the channel between columns 1 and 2
2      north up that channel, between banks 3 and 5,    M5      40 (1.92 um)
       to the north die edge
=====  ===============================================  ======  =============

On the released outline (367.632 x 577.800 um) part 1 spans x 162.053 to
182.196 um and y 316.836 to 318.756 um, and part 2 spans x 180.276 to 182.196 um
from y 316.836 um to the north edge. Part 2 stands between the band's M5 strap
pairs at x = 178.5 and 183.9 um, so no strap is cut. Part 1 runs within the
square's own height, where the band's M2 and M4 are already lost over the
square, so it takes 40 M4 tracks from the cuts east of the square only.

Pins and layers
---------------

* Fetch ports on the west edge within the band's span, writeback ports on the
  east edge, AXI on the north edge, ring, clocks, resets and scan on the south
  edge.
* Partitions route M1 to M6 with supplies up to M6. The top routes M1 to M7, with
  M8 and M9 for power.
* Top pins on the west and east edges use M4 and M6, and on the north and south
  edges M7. Partition pins sit on the band edge on M3 and M5.

A partition has about 850 signal pins on its 82 um band edge. M3 and M5 offer
about 48.6 tracks per um there, about 3,990 in all, so the pins use about one
track in five. The west edge carries 2,904 fetch pins within the band's 164 um,
against about 5,970 tracks on M4 and M6.

Band wire demand
----------------

Horizontal wires cannot cross a partition, so all top traffic runs in the band.
We count about 31.7 usable horizontal tracks per um: M2 at 30 % (8.3), M4 at
60 % (12.5) and M6 at 70 % (10.9). That gives about 5,200 tracks over 164 um.
Over the keep-out M2 and M4 are lost on 36 um (we count the halo too), leaving
about 4,450.

The worst cut by wire count lies between columns 0 and 1, since the fetch hub is
west of it and the writeback, fill and drain logic east of it.

==============================================================  ===========
Wires across the cut between columns 0 and 1                    Count
==============================================================  ===========
fetch returns of banks 2 to 7 (6 x 320)                         1,920
fetch requests to banks 2 to 7 (6 x 12)                         72
writeback to banks 0 and 1 (2 x 182, plus 4 credit wires)       368
fill to banks 0 and 1 (2 x 140, plus 2 credit wires)            282
drain from banks 0 and 1 (2 x 151, plus 2 credit wires)         304
total, before a few tens of ring and control wires              about 2,950
==============================================================  ===========

That is 57 % of 5,200. At the keep-out cut the supply is 4,450 and the demand
depends on how much of column 1's pin span lies east of the cut. We estimate
2,650 wires with those pins to the west and 3,300 with them to the east (60 % to
74 %), so this is the tightest cut. The floorplan check script reports demand
against supply at every cut and fails above 70 %.

Spare cells
-----------

Both levels carry spare cells, so that a later functional change can go in
metal only. They stand in clusters, and each cluster holds what a typical
control fix needs. Every spare is LVT at the smallest drive that the flow allows
(the ``xp`` drives are barred), and one tie-low cell holds every input of its
cluster low. Outputs stay open.

=========  ====================  =====  ==========  ==========================
Kind       Cell                  Count  Area (um2)  Use
=========  ====================  =====  ==========  ==========================
``nand2``  ``NAND2x1``           1      0.087
``nor2``   ``NOR2x1``            1      0.087
``inv``    ``INVx1``             2      0.087       also the mux's select
``buf``    ``BUFx2``             1      0.073
``ao22``   ``AO22x1``            1      0.131       2:1 mux with an inverter
``aoi21``  ``AOI21x1``           1      0.117
``oai21``  ``OAI21x1``           1      0.117
``and2``   ``AND2x2``            1      0.087       synchronous reset of a flop
``dff``    ``DFFHQNx1``          2      0.583
``tielo``  ``TIELOx1``           1      0.044       holds every input low
cluster                          12     1.414       5.24 um of one row
=========  ====================  =====  ==========  ==========================

The kit has no mux cell and its only flop with a reset is asynchronous, while
every register of the design resets synchronously. The mux is therefore an AO22
with an inverter, and a spare flop is a plain ``DFFHQN`` with its reset built
from a spare gate ahead of ``D``. The spare flops take their clock from a leaf
of the ``clk`` tree, since their ``CLK`` pins join the clock net before the tree
is built. They are added after the scan chains are stitched and stay out of
them. Each ring node also has one ``DFFHQNx1`` on ``ring_clk`` beside it, with a
tie cell of its own, placed at the middle of the node's registers.

Reach
~~~~~

A metal-only change puts one spare gate into a path. It adds two wires, one
from the net's driver to the spare and one from the spare back to the loads.
We give the change a quarter of the period after the setup uncertainty,
(673.4 - 20) / 4 = 163 ps at SS, and leave the rest to the logic that it
patches. Each of the two legs (an x1 gate and its wire) then has about 81 ps.

We measured a ``NAND2x1`` at SS with the 5 % late derate, driving a wire of
length L into a ``NAND2x1``. The wire is a distributed RC line at the mean of
the M4 and M5 values that the flow's parasitic estimate uses (20 ohm/um and
0.18 fF/um).

=========  ================  ====================
L (um)     Delay (ps)        Slew at load (ps)
=========  ================  ====================
0          22                32
25         48                87
50         75                144
75         103               203
100        132               264
150        194               395
=========  ================  ====================

A leg reaches 81 ps at about 56 um. We take 50 um as the reach, which leaves
about 10 % for the router's detours. Two legs of 50 um cost 149 ps.

Grid
~~~~

Each cluster stands at the middle of a cell of a regular grid over the rows.
With pitches ``px`` and ``py``, no point is further than ``(px + py) / 2`` from
a grid point, so the reach bounds the sum of the pitches at 100 um. A point on
no row (a macro or its halo) or inside a placement blockage gets no cluster.
The cluster takes the free run of sites nearest its point, and every spare is
fixed there before the clock tree is built.

The partition's set is sized by area, not by reach. Routed, release 1.0 stood at
63.0 % (6,528 um2 over 10,366 um2), so about 106 um2 were left below 64 %. The
hold repair needs about 30 um2 of it, and the spares may take about 50 um2. We
use a pitch of at most 20.6 um, which gives 4 by 10 points (20.52 x 20.47 um).
Sixteen fall on the macros, which leaves two columns of 8 in the logic column and
4 columns of 2 in the strip along the band edge. The band has room for more, and
its pitch is at most 33 um, which gives 12 by 5 points over its rows
(30.64 x 31.97 um). One point falls in the keep-out. The strips of port
registers and the band stages along the partitions hold the port and partition
budget paths and take no cluster, so a point inside one takes the nearest free
sites outside it.

============  ========  ===========  =====  ==========  ================
Level         Grid      Clusters     Cells  Area (um2)  Farthest cell
============  ========  ===========  =====  ==========  ================
rfc_bank      4 x 10    24 + ring    290    34.28       22.6 um
nordend_rfc   12 x 5    59 + ring    710    83.78       40.2 um
============  ========  ===========  =====  ==========  ================

The farthest cell is measured on the placed layout, from a cell to the middle
of its nearest cluster. A change at that distance costs about 2 x 45 ps in the
partition and 2 x 64 ps at the top, against 2 x 75 ps at the full reach.

We expected the partition at about 63.3 % with the spares, before the hold
repair. The routed partition came out at 62.5 % (6,479 um2), since the repairs
of the new placement added less than those of release 1.0.

Budgets
=======

Partition budgets
-----------------

Every partition port is registered inside ``rfc_bank``, and every top path to a
partition starts or ends at a band register next to that partition's pins. One
budget holds at all eight positions.

* Inputs arrive at 55 % of the period (370.4 ps), which leaves the partition
  283 ps to its input registers after the 20 ps setup uncertainty.
* Outputs leave by 45 % of the period (303.0 ps), which leaves the top 350 ps from
  the pin to its band register.

Flat timing runs both levels' netlists and parasitics together, both modes, SS
and FF, every copy, after each routed top.

Timing corners and margins
--------------------------

* Setup at SS (0.63 V, 100 C) with 5 % OCV, hold at SS and FF. Setup
  uncertainty 20 ps and hold uncertainty 8 ps on every functional clock in every
  mode.
* ``fetch_ready`` is the one combinational output. Its path (request registers,
  one-hot bank, arbiters, output buffer) has 673.4 - 300 - 20 = 353 ps, against
  an estimate of about 390 ps at LVT. The registers, arbiters and the
  ``fetch_valid`` and ``fetch_ready`` pins sit together at the middle of the
  band's west edge, and SLVT is allowed on this path.
* The macro read is about 218 ps typical plus 10 % derate (an SRAM-based
  estimate), which leaves the 4:1 select and the wire to the read register in
  cycle 4.

Power and cells
---------------

* Static IR drop is at most 3 % per rail, shared out as 1.0 % inside the
  partition (from its M6 pins) and 2.0 % in the top (from the bumps to the
  partition pins and the band's cells). The top's grid is fed at the bump
  footprints, 16 um pads on a 50 um pitch for each rail, VDD and VSS
  interleaved.
* Each SRAM macro counts as 3 mW, an estimate, so the 32 macros add about 96 mW.
  Every IR and power figure that includes the macros is an estimate.
* LVT by default and SLVT only where slack needs it, at most 35 % of the cells at
  each level.
