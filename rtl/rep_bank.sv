module rep_bank
  import rep_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,
  input  logic                          s0_valid,
  input  logic                          s1_valid,
  input  logic [TABLES-1:0][6:0]        read_word,
  input  logic [TABLES-1:0]             read_half,
  input  logic [TABLES-1:0]             read_enable,
  input  logic [TABLES-1:0][18:0]       read_tag,
  input  logic                          s1_noalias,
  input  logic [2:0]                    threshold,
  input  logic                          sweep_active,
  input  logic [6:0]                    sweep_word,
  input  write_t [TABLES-1:0][COMMITS-1:0] write_bus,
  output logic [6:0]                    s2_distance,
  output record_t                       s2_record
);

  logic                    s1_clk;
  logic                    s2_clk;
  logic [TABLES-1:0]       s1_issue;
  logic [TABLES-1:0]       s1_collision;
  logic [TABLES-1:0]       s1_forward;
  logic [TABLES-1:0]       s1_forward_hit;
  logic [TABLES-1:0][1:0]  s1_forward_useful;
  logic [TABLES-1:0][2:0]  s1_forward_confidence;
  logic [TABLES-1:0][6:0]  s1_forward_distance;
  logic [TABLES-1:0]       s1_half;
  logic [TABLES-1:0][18:0] s1_tag;
  logic [TABLES-1:0]       hit;
  logic [TABLES-1:0]       confident;
  entry_t [TABLES-1:0]     entry;
  logic [TABLES-1:0][1:0]  useful;
  logic [1:0]              provider;
  logic [6:0]              distance;
  logic [2:0]              confidence;
  logic                    predicted;

  rep_cg u_s1_cg (
    .clk     (clk),
    .enable  (s0_valid | rst),
    .scan_en (scan_en),
    .gclk    (s1_clk)
  );

  rep_cg u_s2_cg (
    .clk     (clk),
    .enable  (s1_valid | rst),
    .scan_en (scan_en),
    .gclk    (s2_clk)
  );

  for (genvar k = 0; k < TABLES; k++) begin : g_table
    logic [1:0]  select;
    write_t      chosen;
    logic [31:0] half_mask;
    logic        write_enable;
    logic [6:0]  write_word;
    logic [63:0] write_data;
    logic [63:0] write_mask;
    logic [63:0] read_data;
    logic        own_entry;
    entry_t      stored;
    logic        sound;
    logic        intact;
    logic        stored_hit;
    logic        forwarded;
    logic        collided;

    // write port, the sweep ahead of training
    assign select[0] = write_bus[k][0].valid & (write_bus[k][0].lane == 3'(LANE));
    assign select[1] = write_bus[k][1].valid & (write_bus[k][1].lane == 3'(LANE));
    assign chosen = select[1] ? write_bus[k][1] : write_bus[k][0];
    assign half_mask = chosen.useful_only ? 32'h6000_0000 : 32'hffff_ffff;

    assign write_enable = sweep_active | (|select);
    assign write_word = sweep_active ? sweep_word : chosen.word;
    assign write_data = sweep_active ? '0 : {chosen.entry, chosen.entry};
    assign write_mask = sweep_active ? '1 : chosen.half ? {half_mask, 32'b0} : {32'b0, half_mask};

    rep_ram u_ram (
      .clk          (clk),
      .rst          (rst),
      .scan_en      (scan_en),
      .read_enable  (read_enable[k]),
      .read_word    (read_word[k]),
      .read_data    (read_data),
      .write_enable (write_enable),
      .write_word   (write_word),
      .write_data   (write_data),
      .write_mask   (write_mask)
    );

    // s1: lookup state and collision
    // a lookup of the entry that a full training write stores takes that entry, since an entry trained in every
    // cycle would otherwise never be found
    assign own_entry = !sweep_active & (|select) & !chosen.useful_only & (chosen.word == read_word[k]) &
                       (chosen.half == read_half[k]);

    always_ff @(posedge s1_clk) begin
      s1_issue[k] <= read_enable[k];
      s1_collision[k] <= write_enable & (write_word == read_word[k]) & !own_entry;
      s1_forward[k] <= own_entry;
      s1_half[k] <= read_half[k];
      s1_tag[k] <= read_tag[k];
    end

    // the written entry's tag is compared here, so that s2 keeps only the fields that it selects
    always_ff @(posedge s1_clk) begin
      s1_forward_hit[k] <= (chosen.entry.tag == read_tag[k]) & (chosen.entry.distance != '0);
      s1_forward_useful[k] <= chosen.entry.useful;
      s1_forward_confidence[k] <= chosen.entry.confidence;
      s1_forward_distance[k] <= chosen.entry.distance;
    end

    // s2: half select, parity and tag
    assign stored = s1_half[k] ? read_data[63:32] : read_data[31:0];
    assign forwarded = s1_issue[k] & s1_forward[k];
    assign sound = s1_issue[k] & !s1_collision[k] & !s1_forward[k];
    assign intact = sound & (parity_of(stored) == stored.parity);
    assign stored_hit = intact & (stored.tag == s1_tag[k]) & (stored.distance != '0);
    assign hit[k] = stored_hit | (forwarded & s1_forward_hit[k]);

    // a collided lookup reports useful 1, which keeps training from allocating into a word that writes of its other
    // entry keep busy. a lookup that fails parity still reports 0, because that entry can be replaced.
    assign collided = s1_issue[k] & s1_collision[k];
    assign useful[k] = forwarded ? s1_forward_useful[k] : intact ? stored.useful : {1'b0, collided};
    assign entry[k] = '{parity: 1'b0, useful: useful[k],
                        confidence: s1_forward[k] ? s1_forward_confidence[k] : stored.confidence,
                        distance: s1_forward[k] ? s1_forward_distance[k] : stored.distance, tag: s1_tag[k]};
    assign confident[k] = entry[k].confidence >= threshold;
  end

  // provider is the longest history that hits; each table meets the threshold ahead of the select
  always_comb begin
    provider = 2'd0;
    distance = '0;
    confidence = '0;
    predicted = 1'b0;
    for (int k = 0; k < TABLES; k++) begin
      if (hit[k]) begin
        provider = 2'(k + 1);
        distance = entry[k].distance;
        confidence = entry[k].confidence;
        predicted = confident[k];
      end
    end
  end

  // a noalias lane gets no distance, but its record is filled so that its commit trains the provider
  always_ff @(posedge s2_clk) begin
    s2_distance <= predicted & !s1_noalias ? distance : 7'd0;
    s2_record <= '{useful: useful, confidence: confidence, distance: distance, provider: provider};
  end

endmodule
