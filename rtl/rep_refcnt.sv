module rep_refcnt (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        recover,
  input  logic        result_valid,
  input  logic [5:0]  result_alias,
  input  logic [5:0]  result_lane_valid,
  input  logic [47:0] result_preg,
  input  logic [14:0] result_same,
  input  logic [5:0]  lookup_valid,
  input  logic [47:0] lookup_preg,
  output logic [11:0] lookup_count,
  output logic [5:0]  lookup_held,
  output logic [5:0]  lookup_free,
  input  logic [7:0]  cm_dec_valid,
  input  logic [63:0] cm_dec_preg,
  input  logic [7:0]  cm_free_valid,
  input  logic [63:0] cm_free_preg,
  output logic [7:0]  fl_valid,
  output logic [63:0] fl_preg
);

  function automatic logic [15:0] decode(input logic [3:0] value);
    decode = 16'd1 << value;
  endfunction

  logic [15:0] merged_decrement;
  logic [15:0] decrement_amount;
  logic [63:0] decrement_preg;
  logic [7:0]  request_valid;
  logic [63:0] request_preg;
  logic decrement_clock;
  logic request_clock;

  logic [5:0]  increment_valid;
  logic [5:0]  clear_valid;
  logic [1:0]  increment_amount [6];
  logic [15:0] increment_upper [6][2];
  logic [15:0] result_lower [6];
  logic [15:0] clear_upper [6];
  logic [15:0] lookup_upper [6];
  logic [15:0] lookup_lower [6];
  logic [15:0] decrement_upper [8][2];
  logic [15:0] decrement_lower [8];
  logic [15:0] request_upper [8];
  logic [15:0] request_lower [8];

  logic [255:0] count_low;
  logic [255:0] count_high;
  logic [255:0] held_all;
  logic [255:0] free_all;
  logic [255:0] lookup_hit [6];

  // merged decrements
  // the first port that names a register carries the number of ports naming it, saturated at 3, and the others
  // carry 0. they are merged in the cycle of the transfer, so that the count update starts from registers.
  always_comb begin
    for (int port = 0; port < 8; port++) begin
      logic first;
      logic [7:0] later;
      logic [27:0] later_pair;
      logic one_later;
      logic two_later;
      first = cm_dec_valid[port];
      later = 8'd0;
      for (int other = 0; other < 8; other++) begin
        if (cm_dec_valid[other] && cm_dec_preg[8*other +: 8] == cm_dec_preg[8*port +: 8]) begin
          if (other < port) begin
            first = 1'b0;
          end
          if (other > port) begin
            later[other] = 1'b1;
          end
        end
      end
      for (int other = 1; other < 8; other++) begin
        for (int lower = 0; lower < other; lower++) begin
          later_pair[other*(other-1)/2 + lower] = later[other] & later[lower];
        end
      end
      one_later = |later;
      two_later = |later_pair;
      merged_decrement[2*port +: 2] = {first & one_later, first & (two_later | ~one_later)};
    end
  end

  // registered decrements and requests
  always_ff @(posedge clk) begin
    if (rst) begin
      decrement_amount <= 16'd0;
      request_valid <= 8'd0;
    end
    else begin
      decrement_amount <= merged_decrement;
      request_valid <= cm_free_valid;
    end
  end

  rep_cg u_decrement_gate (
    .clk     (clk),
    .enable  ((|cm_dec_valid) | rst),
    .scan_en (scan_en),
    .gclk    (decrement_clock)
  );

  always_ff @(posedge decrement_clock) begin
    decrement_preg <= cm_dec_preg;
  end

  rep_cg u_request_gate (
    .clk     (clk),
    .enable  ((|cm_free_valid) | rst),
    .scan_en (scan_en),
    .gclk    (request_clock)
  );

  always_ff @(posedge request_clock) begin
    request_preg <= cm_free_preg;
  end

  // result lanes
  // kept lanes increment their target, and valid lanes left unaliased clear the free bit of their own register
  assign increment_valid = {6{result_valid}} & result_alias;
  assign clear_valid = {6{result_valid}} & result_lane_valid & ~result_alias;

  // merged increments
  // as for decrements, with lane pairs compared in s5. the count check keeps count plus increments at most 3, so
  // two bits are exact.
  always_comb begin
    for (int lane = 0; lane < 6; lane++) begin
      logic first;
      logic [2:0] total;
      first = increment_valid[lane];
      total = 3'd1;
      for (int other = 0; other < lane; other++) begin
        first = first & ~(increment_valid[other] & result_same[lane*(lane-1)/2 + other]);
      end
      for (int other = lane + 1; other < 6; other++) begin
        total = total + 3'(increment_valid[other] & result_same[other*(other-1)/2 + lane]);
      end
      increment_amount[lane] = first ? total[1:0] : 2'd0;
    end
  end

  // predecode
  always_comb begin
    for (int lane = 0; lane < 6; lane++) begin
      for (int bit_index = 0; bit_index < 2; bit_index++) begin
        increment_upper[lane][bit_index] = {16{increment_amount[lane][bit_index]}} & decode(result_preg[8*lane+4 +: 4]);
      end
      clear_upper[lane] = {16{clear_valid[lane]}} & decode(result_preg[8*lane+4 +: 4]);
      result_lower[lane] = decode(result_preg[8*lane +: 4]);
      lookup_upper[lane] = {16{lookup_valid[lane]}} & decode(lookup_preg[8*lane+4 +: 4]);
      lookup_lower[lane] = decode(lookup_preg[8*lane +: 4]);
    end
    for (int port = 0; port < 8; port++) begin
      for (int bit_index = 0; bit_index < 2; bit_index++) begin
        decrement_upper[port][bit_index] = {16{decrement_amount[2*port+bit_index]}} & decode(decrement_preg[8*port+4 +: 4]);
      end
      decrement_lower[port] = decode(decrement_preg[8*port +: 4]);
      request_upper[port] = {16{request_valid[port]}} & decode(request_preg[8*port+4 +: 4]);
      request_lower[port] = decode(request_preg[8*port +: 4]);
    end
  end

  // register groups
  for (genvar group = 0; group < 8; group++) begin : g_group
    logic [1:0]  count [32];
    logic [31:0] held;
    logic [31:0] free;
    logic [31:0] candidate;
    logic [31:0] releasable;
    logic [31:0] releasable_below;
    logic [31:0] release_hot;
    logic [4:0]  release_index;
    logic        touched;
    logic        incremented;
    logic        recover_group;
    logic        group_clock;
    logic [7:0]  released;

    for (genvar index = 0; index < 32; index++) begin : g_register
      localparam int PREG = 32 * group + index;
      localparam int UPPER = PREG / 16;
      localparam int LOWER = PREG % 16;

      logic [1:0] increment;
      logic [1:0] decrement;
      logic [7:0] request_hit;
      logic [5:0] clear_hit;
      logic [5:0] lookup_any;
      logic clearing;
      logic [1:0] raised;
      logic [1:0] lowered;
      logic [1:0] kept;

      always_comb begin
        increment = 2'd0;
        for (int lane = 0; lane < 6; lane++) begin
          for (int bit_index = 0; bit_index < 2; bit_index++) begin
            increment[bit_index] = increment[bit_index] | (increment_upper[lane][bit_index][UPPER] & result_lower[lane][LOWER]);
          end
        end
        decrement = 2'd0;
        for (int port = 0; port < 8; port++) begin
          for (int bit_index = 0; bit_index < 2; bit_index++) begin
            decrement[bit_index] = decrement[bit_index] | (decrement_upper[port][bit_index][UPPER] & decrement_lower[port][LOWER]);
          end
        end
      end

      for (genvar lane = 0; lane < 6; lane++) begin : g_lane
        assign clear_hit[lane] = clear_upper[lane][UPPER] & result_lower[lane][LOWER];
        assign lookup_hit[lane][PREG] = lookup_upper[lane][UPPER] & lookup_lower[lane][LOWER];
        assign lookup_any[lane] = lookup_hit[lane][PREG];
      end

      for (genvar port = 0; port < 8; port++) begin : g_port
        assign request_hit[port] = request_upper[port][UPPER] & request_lower[port][LOWER];
      end

      assign clearing = |clear_hit;

      assign raised = count[index] + increment;
      assign lowered = raised > decrement ? raised - decrement : 2'd0;
      assign kept = count[index] > decrement ? count[index] - decrement : 2'd0;

      assign count_low[PREG] = count[index][0];
      assign count_high[PREG] = count[index][1];
      assign held_all[PREG] = held[index];
      assign free_all[PREG] = free[index];
      assign candidate[index] = held[index] & (count[index] == 2'd0);
      assign releasable[index] = candidate[index] & (increment == 2'd0) & ~(|lookup_any);

      always_ff @(posedge group_clock) begin
        if (rst) begin
          count[index] <= 2'd0;
          held[index] <= 1'b0;
          free[index] <= 1'b1;
        end
        else begin
          count[index] <= recover_group ? kept : lowered;
          held[index] <= (|request_hit) | (held[index] & ~release_hot[index]);
          // the free bit of an unaliased lane is cleared from the result stage, one cycle after s5 decides it, and
          // the count check masks it until then. the clear is applied before a release sets the bit again.
          free[index] <= (free[index] & ~clearing) | release_hot[index];
        end
      end
    end

    // lowest releasable register, through a prefix OR
    always_comb begin
      releasable_below = {releasable[30:0], 1'b0};
      for (int span = 1; span < 32; span = span * 2) begin
        for (int index = 31; index >= span; index--) begin
          releasable_below[index] = releasable_below[index] | releasable_below[index - span];
        end
      end
      release_hot = releasable & ~releasable_below;
      for (int b = 0; b < 5; b++) begin
        logic [31:0] with_bit;
        for (int index = 0; index < 32; index++) begin
          with_bit[index] = index[b];
        end
        release_index[b] = |(release_hot & with_bit);
      end
    end

    // recover arrives late, so it picks between the two finished counts, and only in a group with increments
    always_comb begin
      incremented = 1'b0;
      for (int lane = 0; lane < 6; lane++) begin
        incremented = incremented | (increment_valid[lane] & (result_preg[8*lane+5 +: 3] == 3'(group)));
      end
    end

    assign recover_group = recover & incremented;

    // clock enable of the group
    // a held register with count 0 opens the gate even when a lane blocks its release, which keeps the enable early
    always_comb begin
      logic [21:0] touch;
      for (int lane = 0; lane < 6; lane++) begin
        touch[lane] = (increment_valid[lane] | clear_valid[lane]) & (result_preg[8*lane+5 +: 3] == 3'(group));
      end
      for (int port = 0; port < 8; port++) begin
        touch[6 + port] = (|decrement_amount[2*port +: 2]) & (decrement_preg[8*port+5 +: 3] == 3'(group));
        touch[14 + port] = |request_upper[port][2*group +: 2];
      end
      touched = (|candidate) | (|touch);
    end

    rep_cg u_group_gate (
      .clk     (clk),
      .enable  (touched | rst),
      .scan_en (scan_en),
      .gclk    (group_clock)
    );

    // release port
    always_ff @(posedge clk) begin
      if (rst) begin
        fl_valid[group] <= 1'b0;
      end
      else begin
        fl_valid[group] <= |releasable;
      end
    end

    always_ff @(posedge group_clock) begin
      if (|releasable) begin
        released <= {3'(group), release_index};
      end
    end

    assign fl_preg[8*group +: 8] = released;
  end

  // count check reads
  always_comb begin
    for (int lane = 0; lane < 6; lane++) begin
      lookup_count[2*lane] = |(lookup_hit[lane] & count_low);
      lookup_count[2*lane+1] = |(lookup_hit[lane] & count_high);
      lookup_held[lane] = |(lookup_hit[lane] & held_all);
      lookup_free[lane] = |(lookup_hit[lane] & free_all);
    end
  end

endmodule
