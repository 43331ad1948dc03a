module rep_train
  import rep_pkg::*;
#(
  parameter int WIN_DEPTH = 64
) (
  input  logic                            clk,
  input  logic                            rst,
  input  logic                            scan_en,
  input  logic [COMMITS-1:0]              cm_valid,
  input  logic [COMMITS-1:0]              cm_elig,
  input  logic [48*COMMITS-1:0]           cm_pc,
  input  logic [64*COMMITS-1:0]           cm_hist,
  input  logic [3*COMMITS-1:0]            cm_lane,
  input  logic [6*COMMITS-1:0]            cm_dst,
  input  logic [64*COMMITS-1:0]           cm_result,
  input  logic [META_BITS*COMMITS-1:0]    cm_meta,
  input  logic                            train_enable,
  input  logic [TABLES-1:0]               table_mask,
  input  logic                            sweep_active,
  output write_t [TABLES-1:0][COMMITS-1:0] write_bus
);

  localparam int QUEUE_DEPTH = 32;
  localparam int HALF_DEPTH = QUEUE_DEPTH / 2;
  localparam int CANDIDATES = WIN_DEPTH + 1;
  localparam int LEAVES = 1 << $clog2(CANDIDATES);

  typedef struct packed {
    logic        elig;
    logic [47:0] pc;
    logic [63:0] hist;
    logic [2:0]  lane;
    logic [5:0]  dst;
    logic [15:0] hash;
    meta_t       meta;
    logic        nearby;
  } commit_t;

  typedef struct packed {
    logic [2:0]              lane;
    logic [TABLES-1:0][7:0]  index;
    logic [TABLES-1:0][18:0] tag;
    record_t                 record;
    logic                    correct;
    logic [6:0]              nearest;
  } training_t;

  logic [COMMITS-1:0]   t0_valid;
  meta_t                incoming_meta [COMMITS];
  commit_t              t0_commit [COMMITS];
  logic                 t0_pair_recent;
  logic [SEQ_BITS-1:0]  window_newest;
  logic [SEQ_BITS-1:0]  window_newest_next;
  logic [SEQ_BITS-1:0]  pair_lead;
  logic [COMMITS-1:0]   t1_valid;
  training_t            t1_training [COMMITS];
  logic [WIN_DEPTH-1:0] window_valid;
  logic [WIN_DEPTH-1:0] window_recent;
  logic [7:0]           window_seq [WIN_DEPTH];
  logic [SEQ_BITS-9:0]  window_newest_upper;
  logic [15:0]          window_hash [WIN_DEPTH];
  logic                 window_clk;
  logic                 both;
  logic [SEQ_BITS-1:0]  newest_seq;
  logic                 newest_nearby;
  logic [15:0]          newest_hash;
  training_t            queue_even [HALF_DEPTH];
  training_t            queue_odd [HALF_DEPTH];
  logic [QUEUE_DEPTH-1:0] first_pick;
  logic [QUEUE_DEPTH-1:0] second_pick;
  logic [4:0]           tail;
  logic [4:0]           tail_next;
  logic [5:0]           count;
  logic [COMMITS-1:0]   push_ready;
  logic                 push_first;
  logic                 push_second;
  training_t            first_training;
  training_t            even_training;
  training_t            odd_training;
  training_t            drained [COMMITS];
  logic [COMMITS-1:0]   drain;

  // t0: commit registers, with the result folded ahead of the register
  always_ff @(posedge clk)
    t0_valid <= rst ? '0 : cm_valid;

  // t0: whether each commit lies within WIN_DEPTH, either way, of the newest hash window entry that it meets in t1.
  // every valid entry is at most WIN_DEPTH behind that one, so for such a commit the low 8 bits of an entry give its
  // distance while WIN_DEPTH is below 128, and any other commit is too far from every entry. t1 thus compares 8 bits,
  // and only the newest entry keeps its upper bits.
  for (genvar k = 0; k < COMMITS; k++) begin : g_incoming
    assign incoming_meta[k] = cm_meta[META_BITS*k +: META_BITS];
  end

  assign window_newest = {window_newest_upper, window_seq[0]};
  assign window_newest_next = (|t0_valid) ? newest_seq : window_newest;
  assign pair_lead = incoming_meta[1].seq - incoming_meta[0].seq;

  always_ff @(posedge clk)
    t0_pair_recent <= pair_lead <= SEQ_BITS'(WIN_DEPTH);

  for (genvar k = 0; k < COMMITS; k++) begin : g_commit
    logic                commit_clk;
    commit_t             commit;
    logic [SEQ_BITS-1:0] lead;

    assign lead = incoming_meta[k].seq - window_newest_next;

    rep_cg u_commit_cg (
      .clk     (clk),
      .enable  (cm_valid[k] | rst),
      .scan_en (scan_en),
      .gclk    (commit_clk)
    );

    always_ff @(posedge commit_clk) begin
      commit.elig <= cm_elig[k];
      commit.pc <= cm_pc[48*k +: 48];
      commit.hist <= cm_hist[64*k +: 64];
      commit.lane <= cm_lane[3*k +: 3];
      commit.dst <= cm_dst[6*k +: 6];
      commit.hash <= hash_of(cm_result[64*k +: 64]);
      commit.meta <= incoming_meta[k];
      commit.nearby <= (lead <= SEQ_BITS'(WIN_DEPTH)) | (lead >= SEQ_BITS'((1 << SEQ_BITS) - WIN_DEPTH));
    end

    assign t0_commit[k] = commit;
  end

  // t1: match against the hash window and, for slot 1, against slot 0
  for (genvar k = 0; k < COMMITS; k++) begin : g_slot
    logic [CANDIDATES-1:0]   candidate_valid;
    logic [7:0]              candidate_seq [CANDIDATES];
    logic [15:0]             candidate_hash [CANDIDATES];
    logic [CANDIDATES-1:0]   match;
    logic [CANDIDATES-1:0]   at_distance;
    logic [6:0]              gap [CANDIDATES];
    logic [2*LEAVES-1:1]     node_found;
    logic [6:0]              node_distance [1:2*LEAVES-1];
    logic                    correct;
    logic [6:0]              nearest;
    logic [TABLES-1:0][7:0]  index;
    logic [TABLES-1:0][18:0] tag;
    logic                    training_clk;
    training_t               training;

    if (k == 0) begin : g_alone
      assign candidate_valid[0] = 1'b0;
    end else begin : g_paired
      assign candidate_valid[0] = t0_valid[0] & t0_pair_recent;
    end

    assign candidate_seq[0] = t0_commit[0].meta.seq[7:0];
    assign candidate_hash[0] = t0_commit[0].hash;

    for (genvar i = 0; i < WIN_DEPTH; i++) begin : g_window
      assign candidate_valid[i+1] = window_valid[i] & t0_commit[k].nearby;
      assign candidate_seq[i+1] = window_seq[i];
      assign candidate_hash[i+1] = window_hash[i];
    end

    for (genvar i = 0; i < CANDIDATES; i++) begin : g_candidate
      logic [7:0] difference;

      assign difference = t0_commit[k].meta.seq[7:0] - candidate_seq[i];
      assign match[i] = candidate_valid[i] & (candidate_hash[i] == t0_commit[k].hash) & (difference != 8'd0) &
                        (difference <= 8'(WIN_DEPTH));
      assign at_distance[i] = match[i] & (difference == {1'b0, t0_commit[k].meta.record.distance});
      assign gap[i] = difference[6:0];
    end

    assign correct = (t0_commit[k].meta.record.provider != 2'd0) & (|at_distance);

    // nearest match by a priority tree, newest candidate on the left
    for (genvar n = 0; n < LEAVES; n++) begin : g_leaf
      if (n < CANDIDATES) begin : g_used
        assign node_found[LEAVES+n] = match[n];
        assign node_distance[LEAVES+n] = gap[n];
      end else begin : g_spare
        assign node_found[LEAVES+n] = 1'b0;
        assign node_distance[LEAVES+n] = 7'd0;
      end
    end

    for (genvar n = 1; n < LEAVES; n++) begin : g_node
      assign node_found[n] = node_found[2*n] | node_found[2*n+1];
      assign node_distance[n] = node_found[2*n] ? node_distance[2*n] : node_distance[2*n+1];
    end

    assign nearest = node_found[1] ? node_distance[1] : 7'd0;

    for (genvar t = 0; t < TABLES; t++) begin : g_table
      assign index[t] = index_of(t0_commit[k].pc, t0_commit[k].hist, t + 1);
      assign tag[t] = tag_of(t0_commit[k].pc, t0_commit[k].hist, t0_commit[k].dst, t + 1);
    end

    rep_cg u_training_cg (
      .clk     (clk),
      .enable  (t0_valid[k] | rst),
      .scan_en (scan_en),
      .gclk    (training_clk)
    );

    always_ff @(posedge training_clk) begin
      training.lane <= t0_commit[k].lane;
      training.index <= index;
      training.tag <= tag;
      training.record <= t0_commit[k].meta.record;
      training.correct <= correct;
      training.nearest <= nearest;
    end

    assign t1_training[k] = training;
  end

  always_ff @(posedge clk)
    t1_valid <= rst ? '0 : t0_valid & {t0_commit[1].elig, t0_commit[0].elig};

  // hash window, newest at 0, shifted by the number of commits presented
  assign both = &t0_valid;
  assign newest_seq = t0_valid[1] ? t0_commit[1].meta.seq : t0_commit[0].meta.seq;
  assign newest_nearby = t0_valid[1] ? t0_commit[1].nearby : t0_commit[0].nearby;
  assign newest_hash = t0_valid[1] ? t0_commit[1].hash : t0_commit[0].hash;

  rep_cg u_window_cg (
    .clk     (clk),
    .enable  ((|t0_valid) | rst),
    .scan_en (scan_en),
    .gclk    (window_clk)
  );

  // entries more than WIN_DEPTH behind the newest commit are dropped, so that a wrapped sequence number never matches
  for (genvar i = 0; i < WIN_DEPTH; i++) begin : g_age
    logic [7:0] age;

    assign age = newest_seq[7:0] - window_seq[i];
    assign window_recent[i] = window_valid[i] & newest_nearby & (age <= 8'(WIN_DEPTH));
  end

  always_ff @(posedge window_clk) begin
    if (rst)
      window_valid <= '0;
    else if (both)
      window_valid <= {window_recent[WIN_DEPTH-3:0], t0_pair_recent, 1'b1};
    else
      window_valid <= {window_recent[WIN_DEPTH-2:0], 1'b1};
  end

  for (genvar i = 0; i < WIN_DEPTH; i++) begin : g_mark
    if (i == 0) begin : g_newest
      always_ff @(posedge window_clk) begin
        window_seq[i] <= newest_seq[7:0];
        window_newest_upper <= newest_seq[SEQ_BITS-1:8];
        window_hash[i] <= newest_hash;
      end
    end else if (i == 1) begin : g_second
      always_ff @(posedge window_clk) begin
        window_seq[i] <= both ? t0_commit[0].meta.seq[7:0] : window_seq[0];
        window_hash[i] <= both ? t0_commit[0].hash : window_hash[0];
      end
    end else begin : g_older
      always_ff @(posedge window_clk) begin
        window_seq[i] <= both ? window_seq[i-2] : window_seq[i-1];
        window_hash[i] <= both ? window_hash[i-2] : window_hash[i-1];
      end
    end
  end

  // t2: push into the queue
  // even and odd places sit in separate halves, so the two places written or read in a cycle never share a half
  // places drained in this cycle take pushes at its end
  assign push_ready = t1_valid & {COMMITS{train_enable & !sweep_active}};
  assign push_first = (|push_ready) & ((count != 6'(QUEUE_DEPTH)) | drain[0]);
  assign push_second = (&push_ready) & ((count < 6'(QUEUE_DEPTH - 1)) | ((count == 6'(QUEUE_DEPTH - 1)) & drain[0]) |
                                         drain[1]);
  assign tail_next = tail + 5'd1;

  assign first_training = push_ready[0] ? t1_training[0] : t1_training[1];
  assign even_training = tail[0] ? t1_training[1] : first_training;
  assign odd_training = tail[0] ? first_training : t1_training[1];

  for (genvar e = 0; e < HALF_DEPTH; e++) begin : g_entry
    logic write_even;
    logic write_odd;
    logic      even_clk;
    logic      odd_clk;
    training_t even_entry;
    training_t odd_entry;

    assign write_even = (push_first & (tail == 5'(2*e))) | (push_second & (tail_next == 5'(2*e)));
    assign write_odd = (push_first & (tail == 5'(2*e+1))) | (push_second & (tail_next == 5'(2*e+1)));

    rep_cg u_even_cg (
      .clk     (clk),
      .enable  (write_even | rst),
      .scan_en (scan_en),
      .gclk    (even_clk)
    );

    rep_cg u_odd_cg (
      .clk     (clk),
      .enable  (write_odd | rst),
      .scan_en (scan_en),
      .gclk    (odd_clk)
    );

    always_ff @(posedge even_clk)
      even_entry <= even_training;

    always_ff @(posedge odd_clk)
      odd_entry <= odd_training;

    assign queue_even[e] = even_entry;
    assign queue_odd[e] = odd_entry;
  end

  // drain the oldest, and the second oldest when it is for another lane
  // the two places read are kept one-hot, the head and the place after it, because each bit of a binary head
  // pointer selected among all 32 places and needed a buffer tree that took half the cycle
  always_comb begin
    drained[0] = '0;
    drained[1] = '0;
    for (int e = 0; e < HALF_DEPTH; e++) begin
      drained[0] = drained[0] | ({$bits(training_t){first_pick[2*e]}} & queue_even[e]) |
                   ({$bits(training_t){first_pick[2*e+1]}} & queue_odd[e]);
      drained[1] = drained[1] | ({$bits(training_t){second_pick[2*e]}} & queue_even[e]) |
                   ({$bits(training_t){second_pick[2*e+1]}} & queue_odd[e]);
    end
  end

  assign drain[0] = (count != 6'd0) & !sweep_active;
  assign drain[1] = (count > 6'd1) & !sweep_active & (drained[0].lane != drained[1].lane);

  // a sweep holds the queue empty, which also drops what was pushed in the cycle before it
  always_ff @(posedge clk) begin
    if (rst || sweep_active) begin
      tail <= '0;
      count <= '0;
    end else begin
      tail <= tail + 5'(push_first) + 5'(push_second);
      count <= count + 6'(push_first) + 6'(push_second) - 6'(drain[0]) - 6'(drain[1]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst || sweep_active) begin
      first_pick <= QUEUE_DEPTH'(1);
      second_pick <= QUEUE_DEPTH'(2);
    end else if (drain[1]) begin
      first_pick <= {second_pick[QUEUE_DEPTH-2:0], second_pick[QUEUE_DEPTH-1]};
      second_pick <= {second_pick[QUEUE_DEPTH-3:0], second_pick[QUEUE_DEPTH-1:QUEUE_DEPTH-2]};
    end else if (drain[0]) begin
      first_pick <= second_pick;
      second_pick <= {second_pick[QUEUE_DEPTH-2:0], second_pick[QUEUE_DEPTH-1]};
    end
  end

  // table update and write stage, one per drained record
  for (genvar d = 0; d < COMMITS; d++) begin : g_drain
    training_t               item;
    logic                    missed;
    logic                    keep_distance;
    logic [2:0]              owner_confidence;
    logic [TABLES-1:0]       owner;
    logic [TABLES-1:0]       above;
    logic [TABLES-1:0]       free;
    logic [TABLES-1:0]       allocate;
    logic [TABLES-1:0]       age;
    logic [TABLES-1:0]       write;
    entry_t [TABLES-1:0]     entry;
    logic [TABLES-1:0]       stage_write;
    logic [2:0]              stage_lane;
    logic [TABLES-1:0]       stage_useful_only;
    logic [TABLES-1:0][7:0]  stage_index;
    entry_t [TABLES-1:0]     stage_entry;
    logic                    stage_clk;

    assign item = drained[d];
    assign missed = ((item.record.provider == 2'd0) | !item.correct) & (item.nearest != 7'd0);
    assign keep_distance = item.correct | (item.record.confidence != 3'd0);

    always_comb begin
      if (item.correct)
        owner_confidence = item.record.confidence == 3'd7 ? 3'd7 : item.record.confidence + 3'd1;
      else
        owner_confidence = item.record.confidence == 3'd0 ? 3'd0 : item.record.confidence - 3'd1;
    end

    for (genvar t = 0; t < TABLES; t++) begin : g_table
      logic [1:0] useful;
      logic [6:0] distance;
      logic [2:0] confidence;
      entry_t     body;

      assign owner[t] = item.record.provider == 2'(t + 1);
      assign above[t] = item.record.provider < 2'(t + 1);
      assign free[t] = above[t] & table_mask[t] & (item.record.useful[t] == 2'd0);
      if (t == 0) begin : g_first
        assign allocate[t] = missed & free[t];
      end else begin : g_later
        assign allocate[t] = missed & free[t] & !(|free[t-1:0]);
      end
      assign age[t] = missed & !(|free) & above[t] & table_mask[t];
      assign write[t] = (owner[t] & table_mask[t]) | allocate[t] | age[t];

      always_comb begin
        if (owner[t] & item.correct)
          useful = item.record.useful[t] == 2'd3 ? 2'd3 : item.record.useful[t] + 2'd1;
        else if (owner[t])
          useful = item.record.useful[t];
        else if (age[t])
          useful = item.record.useful[t] - 2'd1;
        else
          useful = 2'd0;
      end

      assign distance = owner[t] & keep_distance ? item.record.distance : item.nearest;
      assign confidence = owner[t] ? owner_confidence : 3'd0;
      assign body = '{parity: 1'b0, useful: useful, confidence: confidence, distance: distance, tag: item.tag[t]};
      assign entry[t] = '{parity: parity_of(body), useful: useful, confidence: confidence, distance: distance,
                          tag: item.tag[t]};
    end

    always_ff @(posedge clk)
      stage_write <= rst ? '0 : write & {TABLES{drain[d]}};

    rep_cg u_stage_cg (
      .clk     (clk),
      .enable  (drain[d] | rst),
      .scan_en (scan_en),
      .gclk    (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      stage_lane <= item.lane;
      stage_useful_only <= age;
      stage_index <= item.index;
      stage_entry <= entry;
    end

    // write buses; the banks give a sweep priority, which discards a staged write in a sweep cycle
    for (genvar t = 0; t < TABLES; t++) begin : g_bus
      assign write_bus[t][d] = '{valid: stage_write[t], lane: stage_lane, word: stage_index[t][7:1],
                                 half: stage_index[t][0], useful_only: stage_useful_only[t],
                                 entry: stage_entry[t]};
    end
  end

endmodule
