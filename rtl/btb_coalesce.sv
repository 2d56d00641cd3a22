// Retire coalescing buffer

module btb_coalesce
  import btb_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  core_rst_n,
  input  logic                  scan_en,
  input  logic                  allocate_enable,

  // retire records
  input  logic [1:0]            retire_valid,
  // address bits 1:0 and the reserved field are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2*RECORD_W-1:0] retire_record,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                  retire_ready,

  // leaving entry
  output logic                  leave_valid,
  input  logic                  leave_ready,
  output logic [L1_SET_W-1:0]   leave_set,
  output logic [L1_TAG_W-1:0]   leave_tag,
  output logic [CONTEXT_W-1:0]  leave_context,
  output logic [1:0]            leave_slot_valid,
  output logic [2*OFFSET_W-1:0] leave_offset,
  output logic [2*TYPE_W-1:0]   leave_type,
  output logic [2*TARGET_W-1:0] leave_target,

  // events
  output logic [1:0]            event_merges,
  output logic                  event_retire_stall
);

  localparam int ENTRIES = 8;
  localparam int INDEX_W = $clog2(ENTRIES);
  localparam int KEY_W = L1_TAG_W + L1_SET_W + CONTEXT_W;
  localparam int SLOT_DATA_W = OFFSET_W + TYPE_W + TARGET_W;
  localparam int AGE_W = 3;

  // An entry is picked at age six and leaves in the next cycle, its eighth.
  localparam logic [AGE_W-1:0] AGE_LIMIT = 3'd6;

  // The oldest entry leaves early once fewer than this many are free, which is
  // the room two more cycles of two records can take.
  localparam int ROOM = 4;

  typedef logic [KEY_W-1:0] key_t;
  typedef logic [SLOT_DATA_W-1:0] slot_t;

  logic                               discard;
  logic [1:0]                         transfer;
  logic [1:0]                         kept;
  logic                               record_clk;
  logic [1:0]                         record_valid;
  key_t [1:0]                         record_key;
  slot_t [1:0]                        record_slot;

  logic [ENTRIES-1:0]                 entry_valid;
  key_t [ENTRIES-1:0]                 entry_key;
  logic [ENTRIES-1:0][1:0]            entry_slot_valid;
  slot_t [ENTRIES-1:0]                entry_slot_zero;
  slot_t [ENTRIES-1:0]                entry_slot_one;
  logic [ENTRIES-1:0][AGE_W-1:0]      age;
  logic [ENTRIES-1:0][ENTRIES-1:0]    older;

  logic [1:0][ENTRIES-1:0]            hit;
  logic                               pair;
  logic                               same_offset;
  logic                               create_first;
  logic                               create_second;
  logic [ENTRIES-1:0]                 free;
  logic [ENTRIES-1:0]                 low_free;
  logic [ENTRIES-1:0]                 high_free;
  logic [ENTRIES-1:0]                 fresh_first;
  logic [ENTRIES-1:0]                 fresh_second;

  logic [ENTRIES-1:0]                 full;
  logic [ENTRIES-1:0]                 aged;
  logic [INDEX_W:0]                   free_count;
  logic                               need_room;
  logic [ENTRIES-1:0]                 candidate;
  logic [ENTRIES-1:0]                 oldest;
  logic [ENTRIES-1:0]                 pick;
  logic [ENTRIES-1:0]                 leave;
  key_t                               leave_key;
  logic [1:0]                         leave_slot_valid_mux;
  slot_t                              leave_slot_zero;
  slot_t                              leave_slot_one;

  logic [1:0]                         created_count;
  logic [4:0]                         room;
  logic                               room_enough;
  logic [1:0]                         merge_count;
  logic                               ready_next;

  // record input register
  assign transfer = retire_valid & {2{retire_ready}};
  assign kept = transfer & {2{!discard}};

  btb_clock_gate u_record_gate (
    .clk       (clk),
    .enable    (retire_ready),
    .scan_en   (scan_en),
    .gated_clk (record_clk)
  );

  for (genvar r = 0; r < 2; r++) begin : g_record
    localparam int BASE = RECORD_W * r;

    logic [BLOCK_W-1:0] block;

    assign block = retire_record[BASE+RECORD_ADDRESS+6 +: BLOCK_W];

    // Key each record by first-level tag, set and context, so that records of
    // blocks that alias merge into one entry.
    always_ff @(posedge record_clk) begin
      record_key[r] <= {block[29:10] ^ {8'b0, block[41:30]}, block[9:0], retire_record[BASE+RECORD_CONTEXT +: CONTEXT_W]};
      record_slot[r] <= {retire_record[BASE+RECORD_ADDRESS+2 +: OFFSET_W],
                         retire_record[BASE+RECORD_TYPE +: TYPE_W],
                         retire_record[BASE+RECORD_TARGET +: TARGET_W]};
    end
  end

  // Records taken while allocation is off are dropped here, with the enable
  // that was used when retire_ready was computed.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      record_valid <= '0;
      discard <= 1'b0;
    end else begin
      record_valid <= kept;
      discard <= !allocate_enable;
    end
  end

  // match records against entries and each other
  for (genvar r = 0; r < 2; r++) begin : g_match
    for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
      assign hit[r][i] = record_valid[r] && entry_valid[i] && !leave[i] && entry_key[i] == record_key[r];
    end
  end

  assign pair = record_valid[0] && record_valid[1] && record_key[0] == record_key[1];
  assign same_offset = record_slot[0][SLOT_OFFSET +: OFFSET_W] == record_slot[1][SLOT_OFFSET +: OFFSET_W];
  assign create_first = record_valid[0] && !(|hit[0]);
  assign create_second = record_valid[1] && !(|hit[1]) && !pair;

  // pick free entries from both ends
  assign free = ~entry_valid;

  always_comb begin
    low_free = '0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (free[i]) begin
        low_free = '0;
        low_free[i] = 1'b1;
      end
    end
  end

  always_comb begin
    high_free = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (free[i]) begin
        high_free = '0;
        high_free[i] = 1'b1;
      end
    end
  end

  assign fresh_first = low_free & {ENTRIES{create_first}};
  assign fresh_second = high_free & {ENTRIES{create_second}};

  // entries
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic  entry_clk;
    logic  fresh;
    logic  take_second;
    logic  take_first;
    logic  keep_zero;
    logic  keep_one;
    logic  first_behind;
    slot_t slot_zero;
    slot_t slot_one;
    key_t  key_q;
    slot_t [1:0] slot_q;
    logic [1:0] slot_valid_q;

    // Record 1 is the younger, so it takes slot 0 and record 0 follows it.
    // A free entry is written whether or not its record creates an entry, so
    // that only the valid bit waits for the compare.
    assign fresh = fresh_first[i] || fresh_second[i];
    assign take_second = entry_valid[i] ? hit[1][i] : (high_free[i] || (low_free[i] && pair));
    assign take_first = entry_valid[i] ? hit[0][i] : low_free[i];
    assign slot_zero = entry_slot_zero[i];
    assign slot_one = entry_slot_one[i];

    // keep older slots whose offsets differ from every incoming one
    assign keep_zero = entry_valid[i] && entry_slot_valid[i][0]
                       && !(take_second && slot_zero[SLOT_OFFSET +: OFFSET_W] == record_slot[1][SLOT_OFFSET +: OFFSET_W])
                       && !(take_first && slot_zero[SLOT_OFFSET +: OFFSET_W] == record_slot[0][SLOT_OFFSET +: OFFSET_W]);
    assign keep_one = entry_valid[i] && entry_slot_valid[i][1]
                      && !(take_second && slot_one[SLOT_OFFSET +: OFFSET_W] == record_slot[1][SLOT_OFFSET +: OFFSET_W])
                      && !(take_first && slot_one[SLOT_OFFSET +: OFFSET_W] == record_slot[0][SLOT_OFFSET +: OFFSET_W]);
    assign first_behind = take_second && take_first && !same_offset;

    btb_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (entry_valid[i] ? (hit[0][i] || hit[1][i]) : ((low_free[i] && record_valid[0]) || (high_free[i] && record_valid[1]))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    // A merging record carries the entry's own key, so no hold path is needed.
    always_ff @(posedge entry_clk) begin
      key_q <= take_second ? record_key[1] : record_key[0];
      slot_q[0] <= take_second ? record_slot[1] : record_slot[0];
      slot_q[1] <= first_behind ? record_slot[0] : (keep_zero ? slot_zero : slot_one);
      slot_valid_q <= {first_behind || keep_zero || keep_one, 1'b1};
    end

    assign entry_key[i] = key_q;
    assign entry_slot_zero[i] = slot_q[0];
    assign entry_slot_one[i] = slot_q[1];
    assign entry_slot_valid[i] = slot_valid_q;

    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        entry_valid[i] <= 1'b0;
      end else begin
        entry_valid[i] <= (entry_valid[i] && !leave[i]) || fresh;
      end
    end

    always_ff @(posedge clk) begin
      if (fresh) begin
        age[i] <= '0;
      end else if (age[i] != AGE_LIMIT) begin
        age[i] <= age[i] + 1'b1;
      end
    end

    // older[i][j] is set when entry i was created before entry j
    for (genvar j = 0; j < ENTRIES; j++) begin : g_older
      if (j == i) begin : g_self
        assign older[i][j] = 1'b1;
      end else begin : g_other
        always_ff @(posedge clk) begin
          if (fresh) begin
            older[i][j] <= fresh_first[i] && fresh_second[j];
          end else if (fresh_first[j] || fresh_second[j]) begin
            older[i][j] <= 1'b1;
          end
        end
      end
    end
  end

  // count free entries
  always_comb begin
    free_count = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      free_count = free_count + (INDEX_W + 1)'(free[i]);
    end
  end

  // choose the entry that leaves
  for (genvar i = 0; i < ENTRIES; i++) begin : g_leave
    assign full[i] = entry_slot_valid[i][0] && entry_slot_valid[i][1];
    assign aged[i] = age[i] == AGE_LIMIT;
    assign candidate[i] = entry_valid[i] && !leave[i] && (full[i] || aged[i] || need_room);
    assign oldest[i] = candidate[i] && (&(~candidate | older[i]));
  end

  // The leaving entry is picked one cycle ahead to keep the age compare out of
  // the merge path.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      pick <= '0;
    end else begin
      pick <= oldest;
    end
  end

  // A record for a leaving entry opens a new one, so a block that retires
  // every cycle cannot hold its entry back.
  assign leave_valid = |pick;
  assign leave = pick & {ENTRIES{leave_ready}};

  always_comb begin
    leave_key = '0;
    leave_slot_valid_mux = '0;
    leave_slot_zero = '0;
    leave_slot_one = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      leave_key = leave_key | (entry_key[i] & {KEY_W{pick[i]}});
      leave_slot_valid_mux = leave_slot_valid_mux | (entry_slot_valid[i] & {2{pick[i]}});
      leave_slot_zero = leave_slot_zero | (entry_slot_zero[i] & {SLOT_DATA_W{pick[i]}});
      leave_slot_one = leave_slot_one | (entry_slot_one[i] & {SLOT_DATA_W{pick[i]}});
    end
  end

  // split the leaving entry into first-level fields
  assign leave_set = leave_key[CONTEXT_W +: L1_SET_W];
  assign leave_tag = {leave_key[CONTEXT_W+6 +: 4], leave_key[CONTEXT_W+10 +: PTAG_W]};
  assign leave_context = leave_key[0 +: CONTEXT_W];
  assign leave_slot_valid = leave_slot_valid_mux;
  assign leave_offset = {leave_slot_one[SLOT_OFFSET +: OFFSET_W], leave_slot_zero[SLOT_OFFSET +: OFFSET_W]};
  assign leave_type = {leave_slot_one[SLOT_TYPE +: TYPE_W], leave_slot_zero[SLOT_TYPE +: TYPE_W]};
  assign leave_target = {leave_slot_one[SLOT_TARGET +: TARGET_W], leave_slot_zero[SLOT_TARGET +: TARGET_W]};

  // Ready for the next edge needs two free entries beyond whatever the records
  // taken on this edge may create, counting the worst case for them.
  assign created_count = 2'(create_first) + 2'(create_second);
  assign room = {1'b0, free_count} + 5'(|leave) - 5'(created_count);

  // The retire_valid term is kept last because of its input delay.
  always_comb begin
    case (kept)
      2'b00:   room_enough = room >= 5'd2;
      2'b11:   room_enough = room >= 5'd4;
      default: room_enough = room >= 5'd3;
    endcase
  end

  assign ready_next = !allocate_enable || !core_rst_n || room_enough;

  // Register the room decision to keep the entry count out of the leave path.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      need_room <= 1'b0;
    end else begin
      need_room <= room < 5'(ROOM);
    end
  end

  // rst_n is taken raw so that ready falls on the first edge of a reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retire_ready <= 1'b0;
    end else begin
      retire_ready <= ready_next;
    end
  end

  // events
  assign merge_count = 2'(hit[0] != '0) + 2'((hit[1] != '0) || pair);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      event_merges <= '0;
      event_retire_stall <= 1'b0;
    end else begin
      event_merges <= merge_count;
      event_retire_stall <= rst_n && retire_valid != '0 && !retire_ready;
    end
  end

endmodule
