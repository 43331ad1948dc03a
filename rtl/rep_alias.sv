module rep_alias
  import rep_pkg::*;
#(
  parameter int WIN_DEPTH = 64
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       scan_en,
  input  logic                       alias_enable,
  input  logic                       s2_valid,
  input  logic [5:0]                 s2_lane_valid,
  input  logic [41:0]                s2_distance,
  input  logic [107:0]               s2_record,
  input  logic                       ren_valid,
  input  logic [47:0]                ren_preg,
  input  logic                       ren_recover,
  input  logic [SEQ_BITS-1:0]        ren_recover_seq,
  output logic                       ali_valid,
  output logic [5:0]                 ali_lane_alias,
  output logic [47:0]                ali_preg,
  output logic [META_BITS*LANES-1:0] ali_meta,
  input  logic [7:0]                 cm_dec_valid,
  input  logic [63:0]                cm_dec_preg,
  input  logic [7:0]                 cm_free_valid,
  input  logic [63:0]                cm_free_preg,
  output logic [7:0]                 fl_valid,
  output logic [63:0]                fl_preg
);

  localparam int POS_BITS = $clog2(WIN_DEPTH);

  function automatic logic [2:0] combine(input logic [2:0] first, input logic [2:0] second);
    combine[0] = first[0] | second[0];
    combine[1] = first[1] | second[1] | (first[0] & second[0]);
    combine[2] = first[2] | second[2] | (first[1] & second[0]) | (first[0] & second[1]);
  endfunction

  logic [2:0] s3_rank [6];
  logic [2:0] s3_count;
  logic [5:0] s3_in_group;
  logic [5:0] s3_window;
  logic [5:0] s3_root [6];
  logic [5:0] s3_written [6];
  logic [5:0] s3_filling [6];
  logic [5:0] read_corrected;
  logic [5:0] read_corrected_killed;
  logic [2:0] written_count;
  logic [47:0] s3_read_preg;
  logic [6*POS_BITS-1:0] s3_read_position;
  logic [POS_BITS-1:0] position_ahead;
  logic [47:0] read_preg;
  logic [5:0] read_valid;
  logic s3_accept;

  logic s4_valid;
  logic [5:0] s4_lane_valid;
  logic [2:0] s4_rank [6];
  logic [2:0] s4_count;
  logic [47:0] s4_ren_preg;
  logic [47:0] s4_read_preg;
  logic [5:0] s4_read_corrected;
  logic [5:0] s4_read_corrected_killed;
  logic [5:0] s4_read_valid;
  logic [5:0] s4_written [6];
  logic [5:0] s4_in_group;
  logic [5:0] s4_window;
  logic [5:0] s4_root [6];
  logic [5:0] s4_filling [6];
  logic [107:0] s4_record;
  logic s4_clock;

  logic [5:0] s4_slot_lane [6];
  logic [SEQ_BITS-1:0] sequence_next;
  logic [5:0] written_own;
  logic [7:0] producer_preg [6];
  logic [5:0] producer_valid;
  logic [5:0] window_alias;
  logic [7:0] root_preg [6];
  logic [7:0] final_preg [6];
  logic [5:0] s4_aliased;
  logic [5:0] s4_own;
  logic [5:0] s4_via [6];
  logic [META_BITS*LANES-1:0] s4_meta;

  logic s5_valid;
  logic [5:0] s5_lane_valid;
  logic [5:0] s5_aliased;
  logic [5:0] s5_own;
  logic [47:0] s5_target;
  logic [47:0] s5_ren_preg;
  logic [META_BITS*LANES-1:0] s5_meta;
  logic [5:0] s5_slot_lane [6];
  logic [2:0] s5_count;
  logic [5:0] s5_via [6];
  logic s5_clock;

  logic [47:0] fill_preg;
  logic [5:0] fill_match;
  logic [5:0] refused;
  logic [5:0] redirected;
  logic [47:0] redirect_preg;
  logic [47:0] s5_effective;
  logic [5:0] correct_slots;
  logic [47:0] correct_preg;
  logic [14:0] s5_same;
  logic [11:0] lookup_count;
  logic [5:0] target_named [6];
  logic [5:0] lookup_held;
  logic [5:0] lookup_free;
  logic [5:0] s5_keep;
  logic [47:0] s5_final;
  logic result_enable;
  logic result_clock;
  logic [5:0] result_lane_valid;
  logic [14:0] result_same;
  logic [5:0] result_kept;
  logic [5:0] result_refused;
  logic [5:0] result_cleared;
  logic [5:0] result_slot_lane [6];

  // s3: lane ranks and sources
  // the rank is summed as a tree because it lies on the window read path
  always_comb begin
    for (int lane = 0; lane < 6; lane++) begin
      logic [5:0] lower;
      lower = s2_lane_valid & ((6'd1 << lane) - 6'd1);
      s3_rank[lane] = (3'(lower[0]) + 3'(lower[1])) + (3'(lower[2]) + 3'(lower[3])) + 3'(lower[4]);
    end
    s3_count = s3_rank[5] + 3'(s2_lane_valid[5]);
  end

  always_comb begin
    for (int lane = 0; lane < 6; lane++) begin
      logic [6:0] distance;
      logic predicted;
      logic [5:0] source;
      logic [6:0] offset;
      logic [8:0] base;
      logic [8:0] base_wrapped;
      logic [8:0] position;
      logic [8:0] position_wrapped;

      distance = s2_distance[7*lane +: 7];
      predicted = s2_lane_valid[lane] & (distance != 7'd0);

      source = 6'd0;
      for (int lower = 0; lower < lane; lower++) begin
        source[lower] = predicted & s2_lane_valid[lower] & (7'(s3_rank[lane] - s3_rank[lower]) == distance);
      end
      s3_in_group[lane] = |source;

      offset = distance - 7'(s3_rank[lane]);
      s3_window[lane] = predicted & (distance > 7'(s3_rank[lane])) & (offset <= 7'(WIN_DEPTH));

      // read position, with the rank added last because it settles last
      base = 9'(position_ahead) - 9'(distance);
      base_wrapped = 9'(position_ahead) + 9'(WIN_DEPTH) - 9'(distance);
      position = base + 9'(s3_rank[lane]);
      position_wrapped = base_wrapped + 9'(s3_rank[lane]);
      if (position[8]) begin
        s3_read_position[POS_BITS*lane +: POS_BITS] = POS_BITS'(position_wrapped);
      end
      else begin
        s3_read_position[POS_BITS*lane +: POS_BITS] = POS_BITS'(position);
      end

      // entries of the group now in s4 are written after this read
      for (int written = 0; written < 6; written++) begin
        s3_written[lane][written] = s3_window[lane] & s4_valid & s4_lane_valid[written] & (offset == 7'(s4_count - s4_rank[written]));
      end

      // entries of the group now in s5 are filled at the end of this cycle
      for (int slot = 0; slot < 6; slot++) begin
        s3_filling[lane][slot] = s5_valid & (s5_count > 3'(slot)) & (offset == 7'(written_count) + 7'(s5_count) - 7'(slot));
      end

      // chain root
      s3_root[lane] = 6'd0;
      if (s3_in_group[lane]) begin
        for (int lower = 0; lower < lane; lower++) begin
          s3_root[lane] = s3_root[lane] | ({6{source[lower]}} & s3_root[lower]);
        end
      end
      else begin
        s3_root[lane][lane] = 1'b1;
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < 6; lane++) begin
      logic [7:0] filled;
      filled = 8'd0;
      for (int slot = 0; slot < 6; slot++) begin
        filled = filled | ({8{s3_filling[lane][slot]}} & fill_preg[8*slot +: 8]);
      end
      s3_read_preg[8*lane +: 8] = (|s3_filling[lane]) ? filled : read_preg[8*lane +: 8];
    end
  end

  assign written_count = s4_valid ? s4_count : 3'd0;
  assign s3_accept = s2_valid & ren_valid & ~ren_recover;

  rep_window #(
    .WIN_DEPTH (WIN_DEPTH)
  ) u_window (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .position_ahead   (position_ahead),
    .sequence_next    (sequence_next),
    .advance          (s3_accept),
    .advance_count    (s3_count),
    .read_position    (s3_read_position),
    .read_preg        (read_preg),
    .read_valid       (read_valid),
    .read_corrected        (read_corrected),
    .read_corrected_killed (read_corrected_killed),
    .group_valid      (s4_valid),
    .lane_valid       (s4_lane_valid),
    .ren_preg         (s4_ren_preg),
    .group_count      (s4_count),
    .fill_valid       (s5_valid),
    .fill_count       (s5_count),
    .fill_preg        (fill_preg),
    .fill_match       (fill_match),
    .correct_slots    (correct_slots),
    .correct_preg     (correct_preg),
    .recover          (ren_recover),
    .recover_sequence (ren_recover_seq)
  );

  // s4 registers
  always_ff @(posedge clk) begin
    if (rst) begin
      s4_valid <= 1'b0;
    end
    else begin
      s4_valid <= s3_accept;
    end
  end

  rep_cg u_s4_gate (
    .clk     (clk),
    .enable  (s2_valid | rst),
    .scan_en (scan_en),
    .gclk    (s4_clock)
  );

  always_ff @(posedge s4_clock) begin
    s4_lane_valid <= s2_lane_valid;
    s4_rank <= s3_rank;
    s4_count <= s3_count;
    s4_ren_preg <= ren_preg;
    s4_read_preg <= s3_read_preg;
    s4_read_corrected <= read_corrected;
    s4_read_corrected_killed <= read_corrected_killed;
    s4_read_valid <= read_valid;
    s4_written <= s3_written;
    s4_in_group <= s3_in_group;
    s4_window <= s3_window;
    s4_root <= s3_root;
    s4_filling <= s3_filling;
    s4_record <= s2_record;
  end

  // s4: resolution
  always_comb begin
    for (int slot = 0; slot < 6; slot++) begin
      for (int lane = 0; lane < 6; lane++) begin
        s4_slot_lane[slot][lane] = s4_lane_valid[lane] & (s4_rank[lane] == 3'(slot));
      end
    end
  end

  // producers
  // the group in s5 wrote its entries and applied its invalidation after the s3 read, so both are taken here
  always_comb begin
    // both candidates are compared, so that the redirection only selects
    for (int written = 0; written < 6; written++) begin
      logic own_target;
      logic own_redirect;
      own_target = 1'b0;
      own_redirect = 1'b0;
      for (int lane = 0; lane < 6; lane++) begin
        own_target = own_target | (s4_lane_valid[lane] & (s5_target[8*written +: 8] == s4_ren_preg[8*lane +: 8]));
        own_redirect = own_redirect | (s4_lane_valid[lane] & (redirect_preg[8*written +: 8] == s4_ren_preg[8*lane +: 8]));
      end
      written_own[written] = redirected[written] ? own_redirect : own_target;
    end

    for (int lane = 0; lane < 6; lane++) begin
      logic [7:0] read;
      logic read_own;
      logic read_killed;
      logic [7:0] written_preg;
      logic bypass;
      logic corrected;
      logic [7:0] corrected_preg;

      read = s4_read_preg[8*lane +: 8];
      read_own = 1'b0;
      read_killed = 1'b0;
      written_preg = 8'd0;
      for (int other = 0; other < 6; other++) begin
        read_own = read_own | (s4_lane_valid[other] & (read == s4_ren_preg[8*other +: 8]));
        read_killed = read_killed | (s5_valid & s5_lane_valid[other] & (read == s5_ren_preg[8*other +: 8]));
        written_preg = written_preg | ({8{s4_written[lane][other]}} & s5_effective[8*other +: 8]);
      end

      // an entry read from the fill bypass in s3 whose lane was refused since takes the refused lane's own
      // register, and is killed by what the invalidation compared, the register before the correction
      corrected = |(s4_filling[lane] & correct_slots);
      corrected_preg = 8'd0;
      for (int slot = 0; slot < 6; slot++) begin
        corrected_preg = corrected_preg | ({8{s4_filling[lane][slot]}} & correct_preg[8*slot +: 8]);
      end

      // a read corrected in s3 is killed by what the invalidation compared then, the register before the correction
      bypass = |s4_written[lane];
      producer_preg[lane] = bypass ? written_preg : (corrected ? corrected_preg : read);
      producer_valid[lane] = bypass ? ~(|(s4_written[lane] & written_own)) : (s4_read_valid[lane] & ~read_own &
        ~(s4_read_corrected[lane] ? s4_read_corrected_killed[lane] : read_killed));
    end
  end

  always_comb begin
    for (int lane = 0; lane < 6; lane++) begin
      window_alias[lane] = alias_enable & s4_window[lane] & producer_valid[lane];
      root_preg[lane] = window_alias[lane] ? producer_preg[lane] : s4_ren_preg[8*lane +: 8];
    end

    for (int lane = 0; lane < 6; lane++) begin
      logic chained;
      logic [5:0] root;
      chained = alias_enable & s4_in_group[lane];
      root = 6'd0;
      root[lane] = 1'b1;
      if (chained) begin
        root = s4_root[lane];
      end
      final_preg[lane] = 8'd0;
      s4_via[lane] = 6'd0;
      for (int lower = 0; lower <= lane; lower++) begin
        final_preg[lane] = final_preg[lane] | ({8{root[lower]}} & root_preg[lower]);
        s4_via[lane] = s4_via[lane] | ({6{root[lower] & window_alias[lower]}} & s4_written[lower] & s5_aliased);
      end
      s4_aliased[lane] = chained | window_alias[lane];
      // a chain whose root is unaliased names a ren_preg of the group, which the count check takes as live
      s4_own[lane] = chained & ~(|(root & window_alias));
    end

    for (int lane = 0; lane < 6; lane++) begin
      s4_meta[META_BITS*lane +: META_BITS] = {s4_record[18*lane +: 18], sequence_next + SEQ_BITS'(s4_rank[lane])};
    end
  end

  // s5 registers
  always_ff @(posedge clk) begin
    if (rst) begin
      s5_valid <= 1'b0;
    end
    else begin
      s5_valid <= s4_valid & ~ren_recover;
    end
  end

  rep_cg u_s5_gate (
    .clk     (clk),
    .enable  (s4_valid | rst),
    .scan_en (scan_en),
    .gclk    (s5_clock)
  );

  always_ff @(posedge s5_clock) begin
    s5_lane_valid <= s4_lane_valid;
    s5_aliased <= s4_aliased;
    s5_own <= s4_own;
    s5_ren_preg <= s4_ren_preg;
    s5_meta <= s4_meta;
    s5_slot_lane <= s4_slot_lane;
    s5_count <= s4_count;
    s5_via <= s4_via;
    for (int lane = 0; lane < 6; lane++) begin
      s5_target[8*lane +: 8] <= final_preg[lane];
    end
  end

  // s5: redirection to the own register of a lane refused in the cycle before
  // the result group is the one that was in s5 then, and its refused lanes show their own register on ali_preg
  always_comb begin
    for (int lane = 0; lane < 6; lane++) begin
      refused[lane] = result_refused[lane];
    end
    for (int lane = 0; lane < 6; lane++) begin
      redirected[lane] = |(s5_via[lane] & refused);
      redirect_preg[8*lane +: 8] = 8'd0;
      for (int other = 0; other < 6; other++) begin
        redirect_preg[8*lane +: 8] = redirect_preg[8*lane +: 8] | ({8{s5_via[lane][other]}} & ali_preg[8*other +: 8]);
      end
      s5_effective[8*lane +: 8] = redirected[lane] ? redirect_preg[8*lane +: 8] : s5_target[8*lane +: 8];
    end
  end

  // s5: window fill in order of valid lanes, with the s4 group's invalidation of each filled entry
  always_comb begin
    fill_preg = 48'd0;
    fill_match = 6'd0;
    for (int slot = 0; slot < 6; slot++) begin
      for (int lane = 0; lane < 6; lane++) begin
        fill_preg[8*slot +: 8] = fill_preg[8*slot +: 8] | ({8{s5_slot_lane[slot][lane]}} & s5_effective[8*lane +: 8]);
        fill_match[slot] = fill_match[slot] | (s5_slot_lane[slot][lane] & written_own[lane]);
      end
    end
  end

  // result: refused lanes correct their window entries
  always_comb begin
    correct_slots = 6'd0;
    correct_preg = 48'd0;
    for (int slot = 0; slot < 6; slot++) begin
      for (int lane = 0; lane < 6; lane++) begin
        correct_slots[slot] = correct_slots[slot] | (result_slot_lane[slot][lane] & refused[lane]);
        correct_preg[8*slot +: 8] = correct_preg[8*slot +: 8] | ({8{result_slot_lane[slot][lane]}} & ali_preg[8*lane +: 8]);
      end
    end
  end

  // s5: count check
  // a redirected lane reads the count of its new register, which a squash can leave above 0
  rep_refcnt u_refcnt (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .recover           (ren_recover),
    .result_valid      (ali_valid),
    .result_alias      (ali_lane_alias),
    .result_lane_valid (result_lane_valid),
    .result_preg       (ali_preg),
    .result_same       (result_same),
    .lookup_valid      ({6{s5_valid}} & s5_aliased),
    .lookup_preg       (s5_effective),
    .lookup_count      (lookup_count),
    .lookup_held       (lookup_held),
    .lookup_free       (lookup_free),
    .cm_dec_valid      (cm_dec_valid),
    .cm_dec_preg       (cm_dec_preg),
    .cm_free_valid     (cm_free_valid),
    .cm_free_preg      (cm_free_preg),
    .fl_valid          (fl_valid),
    .fl_preg           (fl_preg)
  );

  // registers of the result against each lane's target
  always_comb begin
    for (int lane = 0; lane < 6; lane++) begin
      for (int result = 0; result < 6; result++) begin
        target_named[lane][result] = ali_preg[8*result +: 8] == s5_target[8*lane +: 8];
      end
    end
  end

  // lane pairs with one register after redirection, in the order (1,0), (2,0), (2,1), (3,0) and so on
  // a redirected lane's new register was allocated to a refused lane of the result, so no s4 target and no kept
  // lane of the result names it, and two lanes redirected through different entries name different registers
  always_comb begin
    for (int lane = 1; lane < 6; lane++) begin
      for (int lower = 0; lower < lane; lower++) begin
        case ({redirected[lane], redirected[lower]})
          2'b00: s5_same[lane*(lane-1)/2 + lower] = s5_target[8*lane +: 8] == s5_target[8*lower +: 8];
          2'b11: s5_same[lane*(lane-1)/2 + lower] = |(s5_via[lane] & s5_via[lower]);
          default: s5_same[lane*(lane-1)/2 + lower] = 1'b0;
        endcase
      end
    end
  end

  // the sum count + results + earlier lanes is only compared with 2, so the names are tallied in unary up to 3
  always_comb begin
    for (int lane = 0; lane < 6; lane++) begin
      logic [11:0] named;
      logic [2:0] pair [6];
      logic [2:0] quad [3];
      logic [2:0] at_least;
      logic [1:0] count;
      logic fits;
      logic clearing;
      logic blocked;

      named = 12'd0;
      clearing = 1'b0;
      for (int lower = 0; lower < lane; lower++) begin
        named[lower] = s5_aliased[lower] & s5_same[lane*(lane-1)/2 + lower];
      end
      for (int result = 0; result < 6; result++) begin
        named[6 + result] = result_kept[result] & ~redirected[lane] & target_named[lane][result];
        clearing = clearing | (result_cleared[result] & target_named[lane][result]);
      end

      for (int i = 0; i < 6; i++) begin
        pair[i] = {1'b0, named[2*i] & named[2*i+1], named[2*i] | named[2*i+1]};
      end
      for (int i = 0; i < 3; i++) begin
        quad[i] = combine(pair[2*i], pair[2*i+1]);
      end
      at_least = combine(combine(quad[0], quad[1]), quad[2]);

      count = lookup_count[2*lane +: 2];
      fits = ((count == 2'd0) & ~at_least[2]) | ((count == 2'd1) & ~at_least[1]) | ((count == 2'd2) & ~at_least[0]);
      // an unaliased lane of the result clears its free bit at the end of this cycle, so it already counts as clear
      blocked = lookup_held[lane] | (lookup_free[lane] & ~clearing);

      // the register of a redirected lane is live, since rename allocated it to the refused lane
      s5_keep[lane] = s5_aliased[lane] & (redirected[lane] | s5_own[lane] | ~blocked) & fits;
      s5_final[8*lane +: 8] = s5_keep[lane] ? s5_effective[8*lane +: 8] : s5_ren_preg[8*lane +: 8];
    end
  end

  // result
  assign result_enable = s5_valid & ~ren_recover;

  // the result's kept, refused and cleared lanes are also registered whole, because ali_valid fans out too far to
  // qualify them at the head of the count check
  always_ff @(posedge clk) begin
    if (rst) begin
      ali_valid <= 1'b0;
      result_kept <= 6'd0;
      result_refused <= 6'd0;
      result_cleared <= 6'd0;
    end
    else begin
      ali_valid <= result_enable;
      result_kept <= {6{result_enable}} & s5_keep;
      result_refused <= {6{result_enable}} & s5_aliased & ~s5_keep;
      result_cleared <= {6{result_enable}} & s5_lane_valid & ~s5_keep;
    end
  end

  rep_cg u_result_gate (
    .clk     (clk),
    .enable  (result_enable | rst),
    .scan_en (scan_en),
    .gclk    (result_clock)
  );

  always_ff @(posedge result_clock) begin
    if (rst) begin
      ali_lane_alias <= 6'd0;
    end
    else begin
      ali_lane_alias <= s5_keep;
    end
  end

  always_ff @(posedge result_clock) begin
    ali_preg <= s5_final;
    ali_meta <= s5_meta;
    result_lane_valid <= s5_lane_valid;
    result_same <= s5_same;
    result_slot_lane <= s5_slot_lane;
  end

endmodule
