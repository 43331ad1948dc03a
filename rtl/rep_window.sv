module rep_window
  import rep_pkg::*;
#(
  parameter int WIN_DEPTH = 64,
  localparam int POS_BITS = $clog2(WIN_DEPTH)
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  output logic [POS_BITS-1:0]   position_ahead,
  output logic [SEQ_BITS-1:0]   sequence_next,
  input  logic                  advance,
  input  logic [2:0]            advance_count,
  input  logic [6*POS_BITS-1:0] read_position,
  output logic [47:0]           read_preg,
  output logic [5:0]            read_valid,
  output logic [5:0]            read_corrected,
  output logic [5:0]            read_corrected_killed,
  input  logic                  group_valid,
  input  logic [5:0]            lane_valid,
  input  logic [47:0]           ren_preg,
  input  logic [2:0]            group_count,
  input  logic                  fill_valid,
  input  logic [2:0]            fill_count,
  input  logic [47:0]           fill_preg,
  input  logic [5:0]            fill_match,
  input  logic [5:0]            correct_slots,
  input  logic [47:0]           correct_preg,
  input  logic                  recover,
  input  logic [SEQ_BITS-1:0]   recover_sequence
);

  logic [POS_BITS-1:0] position;
  logic [POS_BITS-1:0] ahead;
  logic [POS_BITS:0]   ahead_sum;
  logic [POS_BITS-1:0] ahead_next;
  logic [POS_BITS-1:0] fill_position;
  logic [POS_BITS-1:0] correct_position;
  logic [WIN_DEPTH-1:0] position_hot;
  logic [WIN_DEPTH-1:0] fill_hot;
  logic [WIN_DEPTH-1:0] correct_hot;
  logic update;

  logic [WIN_DEPTH-1:0] entry_valid;
  logic [WIN_DEPTH-1:0] entry_match;
  logic [WIN_DEPTH-1:0] entry_correct;
  logic [WIN_DEPTH-1:0] entry_correct_match;
  logic [WIN_DEPTH-1:0] claim;
  logic [WIN_DEPTH-1:0] fill_enable;
  logic [WIN_DEPTH-1:0] entry_bit [8];

  logic rewind_pending;
  logic [SEQ_BITS-1:0] rewind_base;
  logic [SEQ_BITS-1:0] discarded;
  logic [SEQ_BITS-1:0] rewind_sequence;
  logic [POS_BITS-1:0] rewind_count;
  logic rewind_all;
  logic [POS_BITS:0] rewind_difference;
  logic rewind_wrap;
  logic [POS_BITS-1:0] rewind_position;
  logic [POS_BITS-1:0] rewound;
  logic [WIN_DEPTH-1:0] rewind_mask;

  logic valid_clock;

  assign update = group_valid & ~recover;

  // pointer of the group in s3
  // it runs one group ahead of the s4 pointer, so that s3 reads the window without waiting for the s4 count
  assign position_ahead = ahead;
  assign ahead_sum = (POS_BITS+1)'(ahead) + (POS_BITS+1)'(advance_count);

  always_comb begin
    ahead_next = POS_BITS'(ahead_sum);
    if (ahead_sum >= (POS_BITS+1)'(WIN_DEPTH)) begin
      ahead_next = POS_BITS'(ahead_sum - (POS_BITS+1)'(WIN_DEPTH));
    end
  end

  always_comb begin
    for (int p = 0; p < WIN_DEPTH; p++) begin
      position_hot[p] = position == POS_BITS'(p);
      fill_hot[p] = fill_position == POS_BITS'(p);
      correct_hot[p] = correct_position == POS_BITS'(p);
    end
  end

  // recovery rewind
  // the rewind is applied in the cycle after ren_recover, which keeps the late input off the pointer arithmetic.
  // that cycle never has a group in s3 or s4, because the recovery dropped them, so nothing sees the delay.
  // the discarded count is taken in the ren_recover cycle, from next as the rewind cycle will hold it, so that the
  // rewind itself has no sequence arithmetic.
  assign rewind_base = rewind_pending ? rewind_sequence : sequence_next;
  assign discarded = rewind_base - recover_sequence;
  assign rewind_difference = {1'b0, position} - {1'b0, rewind_count};
  assign rewind_wrap = rewind_difference[POS_BITS];

  always_comb begin
    rewind_position = rewind_difference[POS_BITS-1:0];
    if (rewind_wrap) begin
      rewind_position = POS_BITS'(rewind_difference + WIN_DEPTH);
    end
  end

  assign rewound = rewind_all ? position : rewind_position;

  always_comb begin
    for (int p = 0; p < WIN_DEPTH; p++) begin
      logic younger;
      logic older;
      younger = POS_BITS'(p) < position;
      older = POS_BITS'(p) >= rewind_position;
      rewind_mask[p] = rewind_all | (rewind_wrap ? (younger | older) : (younger & older));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rewind_pending <= 1'b0;
    end
    else begin
      rewind_pending <= recover;
    end
  end

  always_ff @(posedge clk) begin
    if (recover) begin
      rewind_sequence <= recover_sequence;
      rewind_count <= discarded[POS_BITS-1:0];
      rewind_all <= discarded >= SEQ_BITS'(WIN_DEPTH);
    end
  end

  // pointers and sequence number
  always_ff @(posedge clk) begin
    if (rst) begin
      position <= '0;
      sequence_next <= '0;
    end
    else if (rewind_pending) begin
      position <= rewound;
      sequence_next <= rewind_sequence;
    end
    else if (update) begin
      position <= ahead;
      sequence_next <= sequence_next + SEQ_BITS'(group_count);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ahead <= '0;
    end
    else if (rewind_pending) begin
      ahead <= rewound;
    end
    else if (advance) begin
      ahead <= ahead_next;
    end
  end

  always_ff @(posedge clk) begin
    fill_position <= position;
    correct_position <= fill_position;
  end

  // entries
  // s4 claims the entries of its group in the valid bits, and s5 fills their registers one cycle later.
  // an entry being filled is compared with the s4 group through its slot, and rep_alias gives that compare.

  for (genvar p = 0; p < WIN_DEPTH; p++) begin : g_entry
    logic [5:0] claim_hit;
    logic [5:0] fill_hit;
    logic [7:0] fill_data;
    logic [5:0] correct_hit;
    logic [7:0] correct_data;
    logic entry_clock;
    logic [7:0] stored;
    logic stored_match;

    for (genvar slot = 0; slot < 6; slot++) begin : g_slot
      assign claim_hit[slot] = position_hot[(p - slot + WIN_DEPTH) % WIN_DEPTH] & (group_count > 3'(slot));
      assign fill_hit[slot] = fill_hot[(p - slot + WIN_DEPTH) % WIN_DEPTH] & (fill_count > 3'(slot));
      assign correct_hit[slot] = correct_hot[(p - slot + WIN_DEPTH) % WIN_DEPTH] & correct_slots[slot];
    end

    assign claim[p] = |claim_hit;
    assign fill_enable[p] = fill_valid & (|fill_hit);

    always_comb begin
      fill_data = 8'd0;
      correct_data = 8'd0;
      for (int slot = 0; slot < 6; slot++) begin
        fill_data = fill_data | ({8{fill_hit[slot]}} & fill_preg[8*slot +: 8]);
        correct_data = correct_data | ({8{correct_hit[slot]}} & correct_preg[8*slot +: 8]);
      end
    end

    rep_cg u_entry_gate (
      .clk     (clk),
      .enable  (fill_enable[p] | (|correct_hit) | rst),
      .scan_en (scan_en),
      .gclk    (entry_clock)
    );

    // a refused lane's entry is corrected one cycle after its fill, and a fill never meets a correction
    always_ff @(posedge entry_clock) begin
      stored <= fill_enable[p] ? fill_data : correct_data;
    end

    // a read sees this cycle's correction, and the invalidation compares the register before it
    for (genvar b = 0; b < 8; b++) begin : g_bit
      assign entry_bit[b][p] = (|correct_hit) ? correct_data[b] : stored[b];
    end

    always_comb begin
      stored_match = 1'b0;
      for (int lane = 0; lane < 6; lane++) begin
        stored_match = stored_match | (lane_valid[lane] & (stored == ren_preg[8*lane +: 8]));
      end
    end

    assign entry_match[p] = fill_enable[p] ? |(fill_hit & fill_match) : stored_match;
    assign entry_correct[p] = |correct_hit;
    assign entry_correct_match[p] = (|correct_hit) & stored_match;
  end

  // valid bits
  // recover reaches them only through the gate enable, which keeps its fanout small
  rep_cg u_valid_gate (
    .clk     (clk),
    .enable  (update | rewind_pending | rst),
    .scan_en (scan_en),
    .gclk    (valid_clock)
  );

  always_ff @(posedge valid_clock) begin
    if (rst) begin
      entry_valid <= '0;
    end
    else if (rewind_pending) begin
      entry_valid <= entry_valid & ~rewind_mask;
    end
    else begin
      entry_valid <= claim | (entry_valid & ~entry_match);
    end
  end

  // reads for the group in s3
  // the registers of the group in s5 are filled at the end of the cycle, so rep_alias takes those from fill_preg
  always_comb begin
    for (int lane = 0; lane < 6; lane++) begin
      logic [WIN_DEPTH-1:0] read_hot;
      for (int p = 0; p < WIN_DEPTH; p++) begin
        read_hot[p] = read_position[POS_BITS*lane +: POS_BITS] == POS_BITS'(p);
      end
      for (int b = 0; b < 8; b++) begin
        read_preg[8*lane + b] = |(read_hot & entry_bit[b]);
      end
      read_valid[lane] = |(read_hot & entry_valid);
      read_corrected[lane] = |(read_hot & entry_correct);
      read_corrected_killed[lane] = update & (|(read_hot & entry_correct_match));
    end
  end

endmodule
