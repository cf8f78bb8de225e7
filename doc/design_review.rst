=========================
Nordend-RFC design review
=========================

Before design work the architecture was checked by working concrete cases
through it: area and pin counts against the floorplan, timing budgets across the
partition boundary, clocks, resets and the design's own hazards. Each row below
is a case that held, with its fix as it now stands in *Nordend-RFC
specification* and the run or check that covers it. Rows R1 to R13 come from the
first review of the plan, rows S1 to S5 from a second one, rows T1 to T4 from
the review of release 1.1's plan, and rows U1 and U2 from a count of the fetch
latency and the credit loops against the RTL. Bench runs are named by their ``+test`` name.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 32 18

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - The fetch pipeline counted 12 cycles but loaded 13 registers, because the
       partition input register could not load in the cycle that also drove the
       macro address. Pixels came at grant + 13.
     - serious
     - One band register on the request side and two on the return side. Every
       cycle of the pipeline table names the one register it loads.
     - ``latency``, all 64 port-bank pairs, on RTL and the final netlist
   * - R2
     - Level generation started from a read register at the lower macros' pins,
       150 to 186 um from the decoder, about 735 ps with derate against 653 ps.
     - serious
     - The read register follows the 4:1 macro select, next to the decoder. The
       level placements are shift-and-add fractions. The lower macros may be
       flipped.
     - placed timing at SS (run record), read-to-level paths
   * - R3
     - The ``fetch_ready`` path (request registers, eight arbiters, output
       buffer) was estimated at 379 ps at LVT plus 60 to 80 ps of wire, against
       353 ps.
     - moderate
     - The request register stores its bank one-hot. Registers, arbiters and the
       ``fetch_valid`` and ``fetch_ready`` pins sit together at the middle of
       the west edge, and SLVT is allowed there.
     - placed timing at SS (run record), ``fetch_ready`` output paths
   * - R4
     - A registered full flag took about 4 cycles to reach ``axi_rready`` with 3
       more beats in flight, so 1 or 2 fill words reached a full bank and were
       lost. The same round trip overflowed the packer with unpaired halves.
     - serious
     - Credit counters in the top, 4 fill credits and 24 writeback credits per
       bank. ``axi_rready`` is high only with a credit for both banks of the
       next beat.
     - ``band`` (fill while one macro is fetched every cycle), ``packer``
       (packer filled to 23 waiting halves), ``writeback``
       (unpaired halves until the packer is full)
   * - R5
     - An advance right after the last R beat, while a fill word still waited
       behind fetches to its macro, let the next fetch of the new row return the
       old row's pixels with no error.
     - serious
     - A row counts as loaded only when every fill credit has come back, so
       every word is in its macro. The advance waits for ``loaded_rows``, and
       the fill of the retired slot waits 12 cycles.
     - ``band`` (advance while a port fetches the strip's macro every cycle,
       new row's pixels checked)
   * - R6
     - The 6-bit writeback row was extended at the drain, 15 or more cycles after
       the handshake, so a window move with blocks in flight wrote them to the
       wrong rows.
     - serious
     - The row is extended to 10 bits at the handshake and travels with the
       block. The packer pairs on the full row.
     - ``writeback`` (window moved with blocks in flight, memory checked
       against the model)
   * - R7
     - A ring reset alone cleared the ring side of a toggle crossing, so the core
       saw a new write, a second advance and reloads of reset values. A core
       reset alone replayed the last advance.
     - serious
     - Four-phase request and acknowledge on every crossing. Both ends reset when
       either domain resets. The specification states what the core registers
       hold after a ring reset alone.
     - ``reset_ring``, ``reset_core``, ``reset_both``, each after an advance and
       at minimum length
   * - R8
     - A core reset during open AXI bursts lost a half-sent W burst and the
       outstanding reads, so later bursts were misaligned and stale R beats
       entered the new strip.
     - serious
     - ``rst_n`` is the AXI interface reset for both sides. Valids are low in
       reset, the integration notes state the rule and the bench's memory model
       resets with it.
     - ``reset_core`` (reset in mid-burst, traffic in the first cycle after)
   * - R9
     - Status crossed to the ring by a toggle without acknowledge, so a counter
       that changes every cycle was torn or missed.
     - moderate
     - Ring reads use the request and acknowledge crossing around a held copy.
     - ``ring`` (counter reads under full traffic, compared with the model)
   * - R10
     - ``fetch_ready`` meant register empty, which is true in reset, so logic in
       reset took a request. ``axi_rready`` and the writeback skid had the same
       fault.
     - moderate
     - Every ready and valid output is low while the logic behind it is in reset.
     - assertion in ``reset_core``, ``reset_ring`` and ``reset_both``, no
       handshake during reset
   * - R11
     - Word columns 480 to 511 aliased into the next slot's row or the unused
       macro address 255, and block columns 960 to 1023 were drained past the
       end of the row.
     - moderate
     - A word column above 479 is an error request (zero pixels, counted). A
       block column above 959 is dropped and counted.
     - ``band`` (malformed fetch columns), ``writeback`` (malformed block
       columns)
   * - R12
     - The partition was sized at 62 % before scan flops and hold buffers. The
       scan swap and about 2,760 hold buffers on the SRAM inputs raise it to
       about 69 % at routing, after the outline is frozen.
     - serious
     - The partition is sized from the scan-mapped area plus hold and repair
       allowances, first estimate 82 x 194 um in a die of about 373 x 560 um.
       Utilization is defined and binds on the routed partition.
     - floorplan check script
   * - R13
     - Setting ``CANDIDATES`` to reach the planned cell count may take it below
       the planned 4.
     - none
     - No change. The requirements accept 1 to 4 and name it the sizing
       parameter. The value chosen and its coding-error cost are recorded.
     - synthesis record, ``workload`` (coding error figure)
   * - S1
     - The two banks of a column held words of different rows in crossed order,
       so neither drain head found its partner and the merge stalled for good.
       A word whose partner is never written blocked its bank the same way.
     - serious
     - Heads that are not partners leave alone, alternating. A lone head leaves
       after ``FLUSH_TIMEOUT`` cycles.
     - ``writeback`` (crossed row order on two ports, partner never written)
   * - S2
     - A drain base changed after the last handshake of a frame sent a half still
       in the packer to the next frame's memory, and the packer could join
       halves of two frames. Nothing told the software when a frame was in
       memory.
     - serious
     - Two drain bases. A frame bit is captured at the handshake, compared in the
       packer and the merge, and selects the base. ``DRAIN_STATUS`` gives blocks
       in flight per frame and the last BRESP.
     - ``writeback`` (drain frame switched with blocks in flight, drained
       status polled until every block has its write response)
   * - S3
     - Rows 0 to 15 of a frame were never loaded but counted as readable, so a
       fetch returned old SRAM contents as valid pixels. No restart for a new
       frame existed.
     - serious
     - A frame start command empties the band, drops outstanding fill beats and
       loads rows 0 onward. A row is readable only once loaded.
     - ``band`` (frame start in mid-load, fetches before and after each row
       completes)
   * - S4
     - A ring reset alone reached running core flops through an asynchronous
       assertion, so a command could go metastable and be taken by some core
       flops and not others.
     - serious
     - A reset entering the other, running domain is synchronised on both edges.
       The minimum reset lengths cover the added cycles, and a command either
       takes effect or not.
     - ``reset_ring`` and ``reset_both`` (reset in each cycle of a crossing)
   * - S5
     - With 8 writeback credits a bank and a credit loop of at least 11 cycles,
       a bank sustains 0.73 blocks a cycle, 2.9 in all against 4. Raster
       traffic over all eight banks hides it.
     - moderate
     - 24 credits and packer entries a bank against a loop of 13 cycles plus the
       wait for the second half.
     - ``workload`` (four ports on distinct banks sending full words),
       ``packer`` (pairing limit at five timeouts on every bank),
       ``partner_late`` (partners 10 and 11 cycles late)

   * - T1
     - The keep-out opened in the top's abstract was still useless to the chip.
       The kit's technology view has no OVERLAP layer, so the unit's footprint
       stays a full rectangle, and with M1 to M5 closed up to the square and M6
       to M9 used by the top, no monitor wire or supply could leave the square.
     - serious
     - The top keeps a lane free of its own shapes: 40 M4 tracks east from the
       square to the channel between columns 1 and 2, then 40 M5 tracks north to
       the die edge. The hand-off abstract leaves the square and the lane open,
       and the integration notes give the lane as the unit's offer and say how
       the chip places the monitor.
     - hand-off LEF check (square and lane open), routed floorplan check (no
       top shape in the lane, its blockages present), band demand at the lane's
       cut
   * - T2
     - An abstract that opened each pin with a one-track slot failed twice: a
       pin ending at the obstruction behind it read as an end-of-line fault, and
       most gaps between pins are two tracks wide, so the slots left nothing
       between neighbours and disagreed with the partition's own wires.
     - serious
     - Each pin runs one database unit under the obstruction behind it. The
       opening beside a pin is the layer's spacing to a wide shape (18 nm on M3,
       72 nm on M5, whose spacing table asks that much beside any shape over
       24 nm wide), and another net's metal in it stays obstructed as drawn. The
       top reaches a pin on its own track from outside the edge.
     - router report of the first global and detailed route (route_top_33 with
       24 nm on M5: 5,084 faults; route_top_34: none); routed floorplan check
       on top shapes inside outlines (15,131 on route_top_32, none now)
   * - T3
     - The planned spare flops did not fit the design: the kit's only reset flop
       is asynchronous while every register resets synchronously, a plain flop
       present at scan insertion becomes a scan flop, and many flops run on
       ``ring_clk``.
     - moderate
     - Plain ``DFFHQN`` spares with a spare NAND2 or AND2 for the synchronous
       reset, added after scan stitching and outside the chains, a ``ring_clk``
       spare flop beside each ring node, and AO22 with an inverter as the mux.
     - equivalence and the sign-off command's equiv with the spares in, the scan
       shift check, and ``make spare-trial`` (a metal-only change on a copy of
       each level)
   * - T4
     - A spare set of 1 % of cells would take the partition's last utilization
       point, leaving almost nothing for the hold repair.
     - moderate
     - The partition's set is sized from the headroom: 24 clusters and the ring
       flop, 34.3 um2, with the hold repair's 13 buffers (0.95 um2) counted in.
     - utilization in the floorplan check (62.5 % routed)
   * - U1
     - Two ports whose requests meet on one bank are both accepted at their
       handshakes, and the one that waits returns 13 cycles after its
       handshake, 19 for the last of eight. The latency was counted from the
       grant, so the latency run never saw the wait.
     - serious
     - None in this design. A ready that falls in the cycle of a conflicting
       request is a path from the other ports' inputs to ``fetch_ready`` with
       53 ps under the 300 ps port delays, against at least 95 ps of logic and
       57 ps of wire. The specification's Conflicts section states the 13 to 19
       cycles.
     - ``conflict_latency`` (fails, listed as a miss), ``latency`` timed from
       the handshake on all 64 pairs
   * - U2
     - The writeback credit loop was 15 cycles, not 13, because the packer held
       a block four registers before its credits left. Partners 10 or 11 cycles
       late cut a bank below one block a cycle (3808 and 3668 blocks per 1000
       cycles on four banks).
     - moderate
     - A leader launches in the cycle it pairs and ``wb_credit`` is loaded from
       the launch, so the loop is 13 cycles. The fill loop was overstated (8
       cycles, not about 10), and the drain loop is 7 cycles as stated.
     - ``partner_late`` (4000 blocks and 1000 full beats per 1000 cycles at
       partner gaps of 4, 10 and 11)

Where a row names the final netlist, flat timing or a signed-off figure, the
run is named in the README and in the run records.
