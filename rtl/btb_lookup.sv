// Lookup pipeline

module btb_lookup
  import btb_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                core_rst_n,

  // enables, already synchronized
  input  logic                                lookup_enable,
  input  logic                                level2_enable,
  input  logic                                promote_enable,

  // fetch
  input  logic                                fetch_lookup_valid,
  input  logic [LOOKUP_W-1:0]                 fetch_lookup,
  output logic [RESULT_W-1:0]                 fetch_result,

  // first-level lookup copy and hit update
  output logic                                level1_lookup_read,
  output logic [L1_SET_W-1:0]                 level1_lookup_set,
  input  logic [L1_WAYS*L1_WAY_W-1:0]         level1_lookup_data,
  input  logic [L1_WAYS-1:0]                  level1_lookup_way_valid,
  output logic                                level1_hit_update,
  output logic [L1_SET_W-1:0]                 level1_hit_set,
  output logic                                level1_hit_way,

  // second-level banks
  output logic [BANKS-1:0]                    bank_lookup_valid,
  output logic [BANK_SET_W-1:0]               bank_lookup_set,
  output logic [PTAG_W-1:0]                   bank_lookup_ptag,
  output logic [CONTEXT_W-1:0]                bank_lookup_context,
  input  logic [BANKS-1:0]                    bank_result_hit,
  input  logic [BANKS-1:0][1:0]               bank_result_slot_valid,
  input  logic [BANKS-1:0][2*OFFSET_W-1:0]    bank_result_offset,
  input  logic [BANKS-1:0][2*TYPE_W-1:0]      bank_result_type,
  input  logic [BANKS-1:0][2*TARGET_W-1:0]    bank_result_target,
  input  logic [BANKS-1:0][USEFUL_W-1:0]      bank_result_usefulness,

  // promotion offer
  output logic                                promote_valid,
  output logic [L1_SET_W-1:0]                 promote_set,
  output logic [L1_TAG_W-1:0]                 promote_tag,
  output logic [CONTEXT_W-1:0]                promote_context,
  output logic [1:0]                          promote_slot_valid,
  output logic [2*OFFSET_W-1:0]               promote_offset,
  output logic [2*TYPE_W-1:0]                 promote_type,
  output logic [2*TARGET_W-1:0]               promote_target,
  output logic [USEFUL_W-1:0]                 promote_usefulness,

  // events
  output logic                                event_lookup,
  output logic                                event_level1_hit,
  output logic                                event_level2_hit
);

  localparam int PAYLOAD_W = RESULT_W - RESULT_SEQ;

  // find the bank of the incoming lookup
  logic [1:0] fetch_bank;

  assign fetch_bank = fetch_lookup[LOOKUP_BLOCK +: 2] ^ fetch_lookup[LOOKUP_BLOCK+2 +: 2];

  // number every lookup from the pin reset
  logic [SEQ_W-1:0] sequence_q;
  logic             lookup_event_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sequence_q <= '0;
    end else if (fetch_lookup_valid) begin
      sequence_q <= sequence_q + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    lookup_event_q <= rst_n & fetch_lookup_valid;
  end

  // register the lookup at edge 1
  logic                 stage1_valid_q;
  logic [BANKS-1:0]     stage1_bank_q;
  logic [LOOKUP_W-1:0]  stage1_lookup_q;
  logic [SEQ_W-1:0]     stage1_seq_q;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      stage1_valid_q <= 1'b0;
      stage1_bank_q  <= '0;
    end else begin
      stage1_valid_q <= fetch_lookup_valid & lookup_enable;
      for (int bank = 0; bank < BANKS; bank++) begin
        stage1_bank_q[bank] <= fetch_lookup_valid & lookup_enable & level2_enable & (fetch_bank == bank[1:0]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_lookup_valid) begin
      stage1_lookup_q <= fetch_lookup;
      stage1_seq_q    <= sequence_q;
    end
  end

  // fold the tag and address both levels
  logic [BLOCK_W-1:0]   stage1_block;
  logic [PTAG_W-1:0]    stage1_ptag;

  assign stage1_block = stage1_lookup_q[LOOKUP_BLOCK +: BLOCK_W];
  assign stage1_ptag  = stage1_block[29:10] ^ {8'b0, stage1_block[41:30]};

  assign level1_lookup_read  = stage1_valid_q;
  assign level1_lookup_set   = stage1_block[L1_SET_W-1:0];

  assign bank_lookup_valid   = stage1_bank_q;
  assign bank_lookup_set     = stage1_block[9:2];
  assign bank_lookup_ptag    = stage1_ptag;
  assign bank_lookup_context = stage1_lookup_q[LOOKUP_CONTEXT +: CONTEXT_W];

  // carry the lookup to edge 2
  logic                  stage2_valid_q;
  logic [BANKS-1:0]      stage2_bank_q;
  logic [L1_SET_W-1:0]   stage2_set_q;
  logic [L1_TAG_W-1:0]   stage2_tag_q;
  logic [CONTEXT_W-1:0]  stage2_context_q;
  logic [START_W-1:0]    stage2_start_q;
  logic [SEQ_W-1:0]      stage2_seq_q;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      stage2_valid_q <= 1'b0;
      stage2_bank_q  <= '0;
    end else begin
      stage2_valid_q <= stage1_valid_q;
      stage2_bank_q  <= stage1_bank_q;
    end
  end

  always_ff @(posedge clk) begin
    stage2_set_q     <= stage1_block[L1_SET_W-1:0];
    stage2_tag_q     <= {stage1_block[9:6], stage1_ptag};
    stage2_context_q <= stage1_lookup_q[LOOKUP_CONTEXT +: CONTEXT_W];
    stage2_start_q   <= stage1_lookup_q[LOOKUP_START +: START_W];
    stage2_seq_q     <= stage1_seq_q;
  end

  // register both ways of the set at edge 3
  logic                  stage3_valid_q;
  logic [BANKS-1:0]      stage3_bank_q;
  logic [L1_SET_W-1:0]   stage3_set_q;
  logic [L1_TAG_W-1:0]   stage3_tag_q;
  logic [CONTEXT_W-1:0]  stage3_context_q;
  logic [START_W-1:0]    stage3_start_q;
  logic [SEQ_W-1:0]      stage3_seq_q;
  logic [L1_WAYS-1:0]    stage3_way_valid_q;
  logic [WAY_USED_W-1:0] stage3_way_q [L1_WAYS];

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      stage3_valid_q <= 1'b0;
      stage3_bank_q  <= '0;
    end else begin
      stage3_valid_q <= stage2_valid_q;
      stage3_bank_q  <= stage2_bank_q;
    end
  end

  always_ff @(posedge clk) begin
    stage3_set_q       <= stage2_set_q;
    stage3_tag_q       <= stage2_tag_q;
    stage3_context_q   <= stage2_context_q;
    stage3_start_q     <= stage2_start_q;
    stage3_seq_q       <= stage2_seq_q;
    stage3_way_valid_q <= level1_lookup_way_valid;
    for (int way = 0; way < L1_WAYS; way++) begin
      stage3_way_q[way] <= level1_lookup_data[way*L1_WAY_W +: WAY_USED_W];
    end
  end

  // compare tag and context in both ways
  logic [L1_WAYS-1:0]    way_hit;
  logic                  level1_hit;
  logic                  level1_way;
  logic [WAY_USED_W-1:0] hit_entry;

  always_comb begin
    for (int way = 0; way < L1_WAYS; way++) begin
      way_hit[way] = stage3_valid_q
                   & stage3_way_valid_q[way]
                   & (stage3_way_q[way][WAY_TAG +: L1_TAG_W] == stage3_tag_q)
                   & (stage3_way_q[way][WAY_CONTEXT +: CONTEXT_W] == stage3_context_q);
    end
  end

  // Way 0 wins if both ways match, which a correct first level never holds.
  assign level1_hit = |way_hit;
  assign level1_way = ~way_hit[0];
  assign hit_entry  = way_hit[0] ? stage3_way_q[0] : stage3_way_q[1];

  logic [PAYLOAD_W-1:0] level1_payload;

  assign level1_payload = {
    hit_entry[WAY_SLOT_VALID + 1],
    hit_entry[WAY_OFFSET1 +: OFFSET_W],
    hit_entry[WAY_TYPE1 +: TYPE_W],
    hit_entry[WAY_TARGET1 +: TARGET_W],
    hit_entry[WAY_SLOT_VALID],
    hit_entry[WAY_OFFSET0 +: OFFSET_W],
    hit_entry[WAY_TYPE0 +: TYPE_W],
    hit_entry[WAY_TARGET0 +: TARGET_W],
    stage3_start_q,
    stage3_context_q,
    stage3_seq_q
  };

  // register the first-level outcome at edge 4
  logic                  stage4_hit_q;
  logic                  stage4_way_q;
  logic [BANKS-1:0]      stage4_bank_q;
  logic [L1_SET_W-1:0]   stage4_set_q;
  logic [L1_TAG_W-1:0]   stage4_tag_q;
  logic [CONTEXT_W-1:0]  stage4_context_q;
  logic [START_W-1:0]    stage4_start_q;
  logic [SEQ_W-1:0]      stage4_seq_q;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      stage4_hit_q  <= 1'b0;
      stage4_bank_q <= '0;
    end else begin
      stage4_hit_q  <= level1_hit;
      stage4_bank_q <= stage3_bank_q;
    end
  end

  always_ff @(posedge clk) begin
    stage4_way_q     <= level1_way;
    stage4_set_q     <= stage3_set_q;
    stage4_tag_q     <= stage3_tag_q;
    stage4_context_q <= stage3_context_q;
    stage4_start_q   <= stage3_start_q;
    stage4_seq_q     <= stage3_seq_q;
  end

  // update usefulness and LRU of the hit way
  assign level1_hit_update = stage4_hit_q;
  assign level1_hit_set    = stage4_set_q;
  assign level1_hit_way    = stage4_way_q;
  assign event_level1_hit  = stage4_hit_q;

  // carry the lookup while the bank answers
  logic                  stage5_hit_q;
  logic [BANKS-1:0]      stage5_bank_q;
  logic [L1_SET_W-1:0]   stage5_set_q;
  logic [L1_TAG_W-1:0]   stage5_tag_q;
  logic [CONTEXT_W-1:0]  stage5_context_q;
  logic [START_W-1:0]    stage5_start_q;
  logic [SEQ_W-1:0]      stage5_seq_q;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      stage5_hit_q  <= 1'b0;
      stage5_bank_q <= '0;
    end else begin
      stage5_hit_q  <= stage4_hit_q;
      stage5_bank_q <= stage4_bank_q;
    end
  end

  always_ff @(posedge clk) begin
    stage5_set_q     <= stage4_set_q;
    stage5_tag_q     <= stage4_tag_q;
    stage5_context_q <= stage4_context_q;
    stage5_start_q   <= stage4_start_q;
    stage5_seq_q     <= stage4_seq_q;
  end

  // take the result of the bank that got the lookup
  logic                  bank_hit;
  logic [1:0]            bank_slot_valid;
  logic [2*OFFSET_W-1:0] bank_offset;
  logic [2*TYPE_W-1:0]   bank_type;
  logic [2*TARGET_W-1:0] bank_target;
  logic [USEFUL_W-1:0]   bank_usefulness;

  always_comb begin
    bank_hit        = 1'b0;
    bank_slot_valid = '0;
    bank_offset     = '0;
    bank_type       = '0;
    bank_target     = '0;
    bank_usefulness = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      if (stage5_bank_q[bank]) begin
        bank_hit        = bank_hit        | bank_result_hit[bank];
        bank_slot_valid = bank_slot_valid | bank_result_slot_valid[bank];
        bank_offset     = bank_offset     | bank_result_offset[bank];
        bank_type       = bank_type       | bank_result_type[bank];
        bank_target     = bank_target     | bank_result_target[bank];
        bank_usefulness = bank_usefulness | bank_result_usefulness[bank];
      end
    end
  end

  // register both outcomes at edge 6
  logic                  stage6_level2_hit_q;
  logic                  stage6_level1_hit_q;
  logic [1:0]            stage6_slot_valid_q;
  logic [2*OFFSET_W-1:0] stage6_offset_q;
  logic [2*TYPE_W-1:0]   stage6_type_q;
  logic [2*TARGET_W-1:0] stage6_target_q;
  logic [USEFUL_W-1:0]   stage6_usefulness_q;
  logic [L1_SET_W-1:0]   stage6_set_q;
  logic [L1_TAG_W-1:0]   stage6_tag_q;
  logic [CONTEXT_W-1:0]  stage6_context_q;
  logic [START_W-1:0]    stage6_start_q;
  logic [SEQ_W-1:0]      stage6_seq_q;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      stage6_level2_hit_q <= 1'b0;
      stage6_level1_hit_q <= 1'b0;
    end else begin
      stage6_level2_hit_q <= bank_hit;
      stage6_level1_hit_q <= stage5_hit_q;
    end
  end

  always_ff @(posedge clk) begin
    stage6_slot_valid_q <= bank_slot_valid;
    stage6_offset_q     <= bank_offset;
    stage6_type_q       <= bank_type;
    stage6_target_q     <= bank_target;
    stage6_usefulness_q <= bank_usefulness;
    stage6_set_q        <= stage5_set_q;
    stage6_tag_q        <= stage5_tag_q;
    stage6_context_q    <= stage5_context_q;
    stage6_start_q      <= stage5_start_q;
    stage6_seq_q        <= stage5_seq_q;
  end

  // drop a second-level hit where the first level also hit
  logic                 level2_present;
  logic [PAYLOAD_W-1:0] level2_payload;

  assign level2_present = stage6_level2_hit_q & ~stage6_level1_hit_q;

  assign level2_payload = {
    stage6_slot_valid_q[1],
    stage6_offset_q[OFFSET_W +: OFFSET_W],
    stage6_type_q[TYPE_W +: TYPE_W],
    stage6_target_q[TARGET_W +: TARGET_W],
    stage6_slot_valid_q[0],
    stage6_offset_q[0 +: OFFSET_W],
    stage6_type_q[0 +: TYPE_W],
    stage6_target_q[0 +: TARGET_W],
    stage6_start_q,
    stage6_context_q,
    stage6_seq_q
  };

  // merge results onto the port
  btb_result_merge u_result_merge (
    .clk                (clk),
    .rst_n              (rst_n),
    .core_rst_n         (core_rst_n),
    .promote_enable     (promote_enable),
    .level1_hit         (level1_hit),
    .level1_payload     (level1_payload),
    .level2_present     (level2_present),
    .level2_payload     (level2_payload),
    .level2_set         (stage6_set_q),
    .level2_tag         (stage6_tag_q),
    .level2_usefulness  (stage6_usefulness_q),
    .fetch_result       (fetch_result),
    .promote_valid      (promote_valid),
    .promote_set        (promote_set),
    .promote_tag        (promote_tag),
    .promote_usefulness (promote_usefulness),
    .event_level2_hit   (event_level2_hit)
  );

  // take the other promotion fields from the result register
  assign promote_context    = fetch_result[RESULT_CONTEXT +: CONTEXT_W];
  assign promote_slot_valid = {fetch_result[RESULT_SLOT1 + SLOT_VALID], fetch_result[RESULT_SLOT0 + SLOT_VALID]};
  assign promote_offset     = {fetch_result[RESULT_SLOT1 + SLOT_OFFSET +: OFFSET_W], fetch_result[RESULT_SLOT0 + SLOT_OFFSET +: OFFSET_W]};
  assign promote_type       = {fetch_result[RESULT_SLOT1 + SLOT_TYPE +: TYPE_W], fetch_result[RESULT_SLOT0 + SLOT_TYPE +: TYPE_W]};
  assign promote_target     = {fetch_result[RESULT_SLOT1 + SLOT_TARGET +: TARGET_W], fetch_result[RESULT_SLOT0 + SLOT_TARGET +: TARGET_W]};

  assign event_lookup = lookup_event_q;

endmodule
