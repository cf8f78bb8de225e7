// Write packer that pairs the two block codes of a word and flushes halves that wait too long.
module rfc_packer
  import rfc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 in_valid,
  input  logic [CODE_BITS-1:0] in_code,
  input  logic [9:0]           in_row,
  input  logic [9:0]           in_column,        // block column
  input  logic                 in_frame,
  input  logic [7:0]           flush_timeout,
  input  logic [3:0]           drain_count,      // words held by the drain buffer
  output logic                 out_valid,
  output logic [WORD_BITS-1:0] out_word,
  output logic [1:0]           out_halves,
  output logic [9:0]           out_row,
  output logic [8:0]           out_column,       // word column
  output logic                 out_frame,
  output logic [1:0]           wb_credit,
  output logic                 flush_event,
  output logic [4:0]           entry_count
);

  localparam int ENTRIES = WB_CREDITS;
  localparam int INDEX_BITS = $clog2(ENTRIES);

  // Bits above the lowest set bit, by a logarithmic prefix OR.
  function automatic logic [ENTRIES-1:0] above_lowest(input logic [ENTRIES-1:0] request);
    logic [ENTRIES-1:0] above;
    above = request << 1;
    for (int step = 1; step < ENTRIES; step = step * 2) begin
      above = above | (above << step);
    end
    return above;
  endfunction

  function automatic logic [ENTRIES-1:0] lowest_one(input logic [ENTRIES-1:0] request);
    return request & ~above_lowest(request);
  endfunction

  function automatic logic [INDEX_BITS-1:0] one_hot_index(input logic [ENTRIES-1:0] one_hot);
    logic [INDEX_BITS-1:0] index;
    index = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (one_hot[entry]) begin
        index = index | INDEX_BITS'(entry);
      end
    end
    return index;
  endfunction

  // PARTITION INPUT REGISTER
  logic [7:0] timeout;

  always_ff @(posedge clk) begin
    timeout <= flush_timeout;
  end

  // ENTRY STATE
  logic [ENTRIES-1:0]    entry_valid;
  logic [ENTRIES-1:0]    entry_pending;                 // arrived last cycle, pairing not yet settled
  logic [ENTRIES-1:0]    entry_paired;                  // leader with a partner entry
  logic [ENTRIES-1:0]    entry_follower;                // leaves with its leader
  logic [ENTRIES-1:0]    entry_expired;
  logic [7:0]            entry_age [ENTRIES];
  logic [INDEX_BITS-1:0] entry_partner [ENTRIES];
  logic [CODE_BITS-1:0]  entry_code [ENTRIES];
  logic [9:0]            entry_row [ENTRIES];
  logic [8:0]            entry_column [ENTRIES];
  logic [ENTRIES-1:0]    entry_half;
  logic [ENTRIES-1:0]    entry_frame;

  logic [ENTRIES-1:0] entry_single;

  assign entry_single = entry_valid & ~entry_pending & ~entry_paired & ~entry_follower & ~entry_expired;

  // ALLOCATION
  // Every block in flight holds a writeback credit, so a free entry exists whenever a block arrives.
  logic [ENTRIES-1:0]    allocate_pick;
  logic [ENTRIES-1:0]    allocate;

  assign allocate_pick = lowest_one(~entry_valid);
  assign allocate = in_valid ? allocate_pick : '0;

  // MATCH COMPARE
  // The compare also takes the entry that arrived in the previous cycle, whose own pairing
  // is settled only at this edge. The pick in the next cycle drops it if it has paired by then.
  logic [ENTRIES-1:0] candidate;

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_match
    assign candidate[entry] = in_valid
                            & (entry_single[entry] | entry_pending[entry])
                            & (entry_frame[entry] == in_frame)
                            & (entry_row[entry] == in_row)
                            & (entry_column[entry] == in_column[9:1])
                            & (entry_half[entry] != in_column[0]);
  end

  logic                  match_valid;
  logic [ENTRIES-1:0]    match_candidates;
  logic [ENTRIES-1:0]    match_entry;                   // one-hot, the new block's entry
  logic [INDEX_BITS-1:0] match_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      match_valid <= 1'b0;
    end else begin
      match_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    match_candidates <= candidate;
    match_entry <= allocate_pick;
    match_index <= one_hot_index(allocate_pick);
  end

  // MATCH PICK
  // Several entries can match only when a block was sent twice, and any one of them may pair.
  logic [ENTRIES-1:0] pair_pick;
  logic               pair_found;

  assign pair_pick = match_valid ? lowest_one(match_candidates & entry_single) : '0;
  assign pair_found = (pair_pick != '0);

  // LAUNCH SELECT
  // Round-robin over leaders that are paired or expired, while the drain buffer has room
  // for this word on top of the two in the output stage and the output register. A leader
  // can launch in the cycle in which it pairs, so that its credits leave one cycle after the
  // partner's arrival and the credit loop stays at the length the bank's credits are sized for.
  logic                  stage_valid;
  logic [ENTRIES-1:0]    launch_paired;
  logic [ENTRIES-1:0]    launch_ready;
  logic [ENTRIES-1:0]    launch_mask;
  logic [ENTRIES-1:0]    launch_masked;
  logic                  launch_wrap;
  logic [ENTRIES-1:0]    launch_pick;
  logic                  launch_room;
  logic                  launch;
  logic                  launch_pair;
  logic [INDEX_BITS-1:0] launch_partner;

  assign launch_paired = entry_paired | pair_pick;
  assign launch_ready = entry_valid & ~entry_pending & ~entry_follower & (launch_paired | entry_expired);
  assign launch_masked = launch_ready & launch_mask;
  assign launch_wrap = (launch_masked == '0);
  assign launch_pick = launch_wrap ? lowest_one(launch_ready) : lowest_one(launch_masked);
  assign launch_room = ({1'b0, drain_count} + {4'b0000, stage_valid} + {4'b0000, out_valid}) < 5'd8;
  assign launch = launch_room & (launch_ready != '0);
  assign launch_pair = launch & ((launch_pick & launch_paired) != '0);

  // A leader that pairs in this cycle has its partner's index in match_index, not yet in its entry.
  always_comb begin
    launch_partner = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (launch_pick[entry]) begin
        launch_partner = launch_partner | (pair_pick[entry] ? match_index : entry_partner[entry]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      launch_mask <= '0;
    end else if (launch) begin
      launch_mask <= launch_wrap ? above_lowest(launch_ready) : above_lowest(launch_masked);
    end
  end

  // OUTPUT STAGE CONTROL
  logic                  stage_paired;
  logic [ENTRIES-1:0]    stage_leader;                  // one-hot
  logic [INDEX_BITS-1:0] stage_partner;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_paired <= 1'b0;
    end else begin
      stage_valid <= launch;
      stage_paired <= launch_pair;
    end
  end

  always_ff @(posedge clk) begin
    stage_leader <= launch_pick;
    stage_partner <= launch_partner;
  end

  // ENTRY CONTROL
  // The leader is freed when it launches; its follower one cycle later, once its code has been read.
  logic [ENTRIES-1:0] leader_free;
  logic [ENTRIES-1:0] follower_free;

  assign leader_free = launch ? launch_pick : '0;

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_control
    assign follower_free[entry] = stage_valid & stage_paired & (stage_partner == INDEX_BITS'(entry));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_valid[entry] <= 1'b0;
        entry_pending[entry] <= 1'b0;
        entry_paired[entry] <= 1'b0;
        entry_follower[entry] <= 1'b0;
        entry_expired[entry] <= 1'b0;
      end else if (allocate[entry]) begin
        entry_valid[entry] <= 1'b1;
        entry_pending[entry] <= 1'b1;
        entry_paired[entry] <= 1'b0;
        entry_follower[entry] <= 1'b0;
        entry_expired[entry] <= 1'b0;
      end else begin
        if (leader_free[entry] | follower_free[entry]) begin
          entry_valid[entry] <= 1'b0;
        end
        if (match_valid & match_entry[entry]) begin
          entry_pending[entry] <= 1'b0;
          entry_follower[entry] <= pair_found;
        end
        if (pair_pick[entry]) begin
          entry_paired[entry] <= 1'b1;
        end
        if (entry_single[entry]) begin
          entry_expired[entry] <= (entry_age[entry] >= timeout);
        end
      end
    end

    // The age restarts at every allocation, so it needs no reset.
    always_ff @(posedge clk) begin
      if (allocate[entry]) begin
        entry_age[entry] <= '0;
      end else if (entry_single[entry]) begin
        entry_age[entry] <= entry_age[entry] + 8'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (pair_pick[entry]) begin
        entry_partner[entry] <= match_index;
      end
    end
  end

  // ENTRY DATA
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_data
    logic                 gated_clk;
    logic [CODE_BITS-1:0] code;
    logic [9:0]           row;
    logic [8:0]           column;
    logic                 half;
    logic                 frame;

    rfc_clock_gate u_gate (
      .clk         (clk),
      .enable      (allocate[entry]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      code <= in_code;
      row <= in_row;
      column <= in_column[9:1];
      half <= in_column[0];
      frame <= in_frame;
    end

    assign entry_code[entry] = code;
    assign entry_row[entry] = row;
    assign entry_column[entry] = column;
    assign entry_half[entry] = half;
    assign entry_frame[entry] = frame;
  end

  // OUTPUT WORD
  // Leader and follower are selected together and steered by their own half bit.
  logic [ENTRIES-1:0]   word_entry;
  logic [CODE_BITS-1:0] even_code;
  logic [CODE_BITS-1:0] odd_code;
  logic                 leader_half;
  logic [9:0]           leader_row;
  logic [8:0]           leader_column;
  logic                 leader_frame;

  assign word_entry = stage_leader | follower_free;

  always_comb begin
    even_code = '0;
    odd_code = '0;
    leader_half = 1'b0;
    leader_row = '0;
    leader_column = '0;
    leader_frame = 1'b0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (word_entry[entry] & !entry_half[entry]) begin
        even_code = even_code | entry_code[entry];
      end
      if (word_entry[entry] & entry_half[entry]) begin
        odd_code = odd_code | entry_code[entry];
      end
      if (stage_leader[entry]) begin
        leader_half = leader_half | entry_half[entry];
        leader_row = leader_row | entry_row[entry];
        leader_column = leader_column | entry_column[entry];
        leader_frame = leader_frame | entry_frame[entry];
      end
    end
  end

  // OUTPUT REGISTER
  logic output_clk;

  rfc_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (stage_valid),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= stage_valid;
    end
  end

  always_ff @(posedge output_clk) begin
    out_word <= {odd_code, even_code};
    out_halves <= stage_paired ? 2'b11 : {leader_half, !leader_half};
    out_row <= leader_row;
    out_column <= leader_column;
    out_frame <= leader_frame;
  end

  assign flush_event = stage_valid & !stage_paired;

  // CREDITS AND OCCUPANCY
  // Credits leave with the launch. The follower's entry is freed a cycle later, long before a
  // block sent on its credit can reach the packer. The count drops when a word leaves the
  // output stage, a cycle after its leader was freed.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_credit <= '0;
      entry_count <= '0;
    end else begin
      wb_credit <= launch ? (launch_pair ? 2'd2 : 2'd1) : 2'd0;
      entry_count <= entry_count + {4'b0000, in_valid} - {4'b0000, stage_valid} - {4'b0000, stage_valid & stage_paired};
    end
  end

endmodule
