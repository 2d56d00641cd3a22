// Dollarbird-BTB testbench

`timescale 1ns/1ps

module btb_tb;

  import btb_pkg::*;
  import btb_model::*;

  typedef enum int {
    EXPECT_ANY,
    EXPECT_MISS,
    EXPECT_LEVEL1,
    EXPECT_LEVEL2,
    EXPECT_HIT
  } expectation_t;

  typedef struct {
    block_t       block;
    logic [3:0]   start;
    context_t     context_id;
    expectation_t expectation;
    slot_pair_t   slots;
    int           id;
    longint       at_edge;
  } lookup_request_t;

  typedef struct {
    bit              active;
    bit              answered;
    lookup_request_t request;
    longint          sample_edge;
    result_t         result;
    longint          answer_edge;
  } lookup_track_t;

  typedef struct {
    logic [1:0]  valid;
    record_t     record0;
    record_t     record1;
    logic [10:0] reserved0;
    logic [10:0] reserved1;
    longint      at_edge;
  } beat_t;

  typedef struct {
    logic [511:0] data;
    logic [63:0]  ctrl;
  } fill_beat_t;

  typedef struct {
    bit          write;
    logic [11:0] address;
    logic [31:0] data;
    int          idle_before;
  } apb_request_t;

  typedef struct {
    logic [31:0] data;
    logic        error;
    bit          aborted;
    int          wait_cycles;
    longint      start_edge;
    longint      end_edge;
    realtime     end_time;
  } apb_response_t;

  typedef struct {
    logic [31:0] lookups;
    logic [31:0] level1_hits;
    logic [31:0] level2_hits;
    logic [31:0] allocations;
    logic [31:0] tracker_drops;
    logic [31:0] coalesce_merges;
    logic [31:0] demotions;
    logic [31:0] promotions;
    logic [31:0] queue_drops;
    logic [31:0] retire_stalls;
    logic [31:0] queue_peak;
  } counters_t;

  // design ports

  logic                     clk;
  logic                     pclk;
  logic                     rst_n;
  logic                     presetn;
  logic                     fetch_lookup_valid;
  logic [LOOKUP_W-1:0]      fetch_lookup;
  logic [RESULT_W-1:0]      fetch_result;
  logic [1:0]               retire_valid;
  logic [2*RECORD_W-1:0]    retire_record;
  logic                     retire_ready;
  logic [FILL_DATA_W-1:0]   fill_in_data;
  logic [FILL_CTRL_W-1:0]   fill_in_ctrl;
  logic [FILL_DATA_W-1:0]   fill_out_data;
  logic [FILL_CTRL_W-1:0]   fill_out_ctrl;
  logic                     apb_psel;
  logic                     apb_penable;
  logic                     apb_pwrite;
  logic [APB_ADDR_W-1:0]    apb_paddr;
  logic [31:0]              apb_pwdata;
  logic [31:0]              apb_prdata;
  logic                     apb_pready;
  logic                     apb_pslverr;
  logic                     scan_en;
  logic [SCAN_CHAINS-1:0]   scan_in;
  logic [SCAN_CHAINS-1:0]   scan_out;

  btb_top dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .pclk               (pclk),
    .presetn            (presetn),
    .fetch_lookup_valid (fetch_lookup_valid),
    .fetch_lookup       (fetch_lookup),
    .fetch_result       (fetch_result),
    .retire_valid       (retire_valid),
    .retire_record      (retire_record),
    .retire_ready       (retire_ready),
    .fill_in_data       (fill_in_data),
    .fill_in_ctrl       (fill_in_ctrl),
    .fill_out_data      (fill_out_data),
    .fill_out_ctrl      (fill_out_ctrl),
    .apb_psel           (apb_psel),
    .apb_penable        (apb_penable),
    .apb_pwrite         (apb_pwrite),
    .apb_paddr          (apb_paddr),
    .apb_pwdata         (apb_pwdata),
    .apb_prdata         (apb_prdata),
    .apb_pready         (apb_pready),
    .apb_pslverr        (apb_pslverr),
    .scan_en            (scan_en),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  // run settings

  real    period_ns;
  string  test_name;
  int     seed;
  int     errors;
  longint watchdog_ns;

  // reference model

  btb_reference  reference;
  btb_sequential model;

  // core-side bench state

  longint          edge_count;
  event            edge_done;
  bit              core_armed;
  bit              reset_low_previous;
  int              reset_hold;
  int              core_resets;
  longint          reset_edges [$];
  realtime         reset_times [$];
  bit              report_required;
  bit              report_optional;
  longint          last_read_end;
  longint          reset_release_edge;
  logic [SEQ_W-1:0] next_sequence;
  lookup_track_t   tracks [256];
  int              open_sequences [$];
  longint          last_answered_edge;
  bit              port_busy [64];
  lookup_request_t lookup_queue [$];
  lookup_request_t driven_lookup;
  beat_t           retire_queue [$];
  beat_t           offered_beat;
  bit              offered_valid;
  longint          accepted_edge;
  longint          accepted_edges [$];
  fill_beat_t      fill_queue [$];

  // traffic generators
  int              lookup_mode;
  int              retire_mode;
  int              fill_mode;
  int              lookup_percent;
  block_t          filler_block;
  int              promotion_every;
  int              avoid_set;
  int              filler_period;
  int              retire_percent;
  int              rate_sets [$];
  int              rate_records;

  // observation totals since the last core reset
  longint          lookups_seen;
  longint          level1_results;
  longint          level2_results;
  longint          stall_cycles;
  longint          records_accepted;
  longint          records_since_reset;
  bit              enables_changed;
  longint          lookups_history [4096];

  // latency figures over results that met no other result
  int              level1_latency_worst;
  int              level2_latency_worst;
  int              level1_latency_samples;
  int              level2_latency_samples;

  // outcome of lookups by test identifier
  int              outcome_level [int];
  slot_pair_t      outcome_slots [int];
  int              outcome_latency [int];
  longint          outcome_edge [int];

  // expectations that hold over a window
  bit              expect_ready_high;
  bit              trace_results;
  bit              expect_no_results;
  int              late_level1_worst;

  // fill observation
  logic [FILL_DATA_W-1:0] fill_data_previous;
  logic [FILL_CTRL_W-1:0] fill_ctrl_previous;
  logic [FILL_DATA_W-1:0] fill_data_held;
  logic [FILL_CTRL_W-1:1] fill_ctrl_held;
  bit                     fill_held_known;
  longint                 fill_out_beats;

  // APB bench state
  bit              apb_armed;
  int              apb_reset_hold;
  apb_request_t    apb_queue [$];
  apb_response_t   apb_responses [$];
  int              apb_state;
  apb_request_t    apb_current;
  int              apb_idle_count;
  int              apb_wait_count;
  longint          apb_start_edge;
  logic [31:0]     control_expected;

  // pools of blocks
  logic [BLOCK_W-1:0] identity_owner [logic [29:0]];
  record_t         recent_records [$];
  block_t          pool_blocks [$];
  context_t        pool_contexts [$];

  // records of the busy bank run, and one in every neighbour_every of them for bank 1
  int              neighbour_every;
  int              busy_records;
  block_t          busy_blocks [$];
  block_t          neighbour_blocks [$];

  localparam int APB_IDLE   = 0;
  localparam int APB_SETUP  = 1;
  localparam int APB_ACCESS = 2;

  localparam int MODE_OFF       = 0;
  localparam int MODE_WORKLOAD  = 1;
  localparam int MODE_RANDOM    = 2;
  localparam int MODE_BUSY_BANK = 3;
  localparam int MODE_PROMOTION = 4;
  localparam int MODE_FILL      = 5;
  localparam int MODE_FILLER    = 6;
  localparam int MODE_NEW_BLOCKS = 7;

  // clocks

  initial begin
    period_ns = 1.111;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Start pclk at an odd phase so that its edges drift across clk edges.
  initial begin
    pclk = 1'b0;
    #3.7;
    forever #5.0 pclk = ~pclk;
  end

  // messages

  function automatic void fail(string text);
    errors++;
    $display("ERROR edge %0d: %s", edge_count, text);
    if (errors >= 20) begin
      $display("too many errors");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void note(string text);
    $display("[%0d] %s", edge_count, text);
  endfunction

  // random values

  function automatic logic [47:0] random48();
    return {$urandom(), $urandom()};
  endfunction

  // Codes 6 and 7 are unused but stored as given, so they are drawn too.
  function automatic logic [2:0] random_kind();
    return 3'($urandom());
  endfunction

  // Make a block whose low ten bits are given, unique in identity among the blocks of this run.
  function automatic block_t fresh_block(int low_bits = -1);
    block_t block;
    logic [29:0] identity;
    forever begin
      block = BLOCK_W'(random48());
      if (low_bits >= 0) begin
        block[9:0] = 10'(low_bits);
      end
      identity = {block[9:0], fold_ptag(block)};
      if (!identity_owner.exists(identity)) begin
        identity_owner[identity] = block;
        return block;
      end
    end
  endfunction

  // Draw a new block outside the first-level set that a run keeps for itself.
  function automatic block_t workload_block();
    int set;
    set = $urandom_range(0, 63);
    while (set == avoid_set) begin
      set = $urandom_range(0, 63);
    end
    return fresh_block(($urandom_range(0, 15) << 6) | set);
  endfunction

  // Low ten bits for a block of a given bank, first-level set and bank set bits 9:6.
  function automatic int low_bits_for(int bank, int level1_set_index, int high_bits = 0);
    int low;
    low = (high_bits << 6) | level1_set_index;
    low = (low & ~3) | (((low >> 2) ^ bank) & 3);
    return low;
  endfunction

  function automatic record_t make_record(block_t block, context_t context_id, int offset = -1);
    record_t record;
    record.block      = block;
    record.context_id = context_id;
    record.offset     = (offset < 0) ? 4'($urandom_range(0, 15)) : 4'(offset);
    record.target     = random48();
    record.kind       = random_kind();
    return record;
  endfunction

  function automatic slot_pair_t one_slot(record_t record);
    slot_pair_t slots;
    slots = empty_slots();
    slots[0] = record_slot(record);
    return slots;
  endfunction

  // core-side monitor

  always @(posedge clk) begin
    edge_count++;
    core_monitor();
    -> edge_done;
  end

  function automatic void core_monitor();
    bit reset_now;
    reset_now = (rst_n == 1'b0);
    if (core_armed) begin
      check_result_port();
      check_retire_port(reset_now);
      check_fill_port();
    end
    close_lookups();
    if (reset_now) begin
      enter_reset();
    end else begin
      if (reset_low_previous) begin
        reset_release_edge = edge_count;
      end
      sample_lookup();
      sample_retire();
    end
    lookups_history[edge_count % 4096] = lookups_seen;
    sample_fill();
    reset_low_previous = reset_now;
  endfunction

  function automatic void enter_reset();
    if (!reset_low_previous) begin
      core_resets++;
      reset_edges.push_back(edge_count);
      reset_times.push_back($realtime);
    end
    core_armed = 1'b1;
    next_sequence = '0;
    foreach (tracks[i]) begin
      tracks[i].active = 1'b0;
    end
    open_sequences.delete();
    reference.clear();
    lookups_seen = 0;
    level1_results = 0;
    level2_results = 0;
    stall_cycles = 0;
    records_since_reset = 0;
    enables_changed = 1'b0;
    // A record offered at the first reset edge transfers and is discarded.
    if (retire_valid != 2'b00 && retire_ready) begin
      accepted_edge = edge_count;
    end
  endfunction

  function automatic void check_result_port();
    result_t result;
    int slot_index;
    port_busy[edge_count % 64] = 1'b0;
    result = unpack_result(fetch_result);
    if (reset_low_previous) begin
      if (fetch_result !== '0) begin
        fail("fetch_result not all 0 during core reset");
      end
      return;
    end
    if (fetch_result[RESULT_HIT] !== 1'b1) begin
      if (fetch_result !== '0) begin
        fail($sformatf("result word %h not zero while hit is 0", fetch_result));
      end
      return;
    end
    port_busy[edge_count % 64] = 1'b1;
    if (trace_results) begin
      note($sformatf("result %0d level %0d", result.sequence_number, result.level + 1));
    end
    if (expect_no_results) begin
      fail($sformatf("result for sequence %0d while lookups are disabled", result.sequence_number));
    end
    slot_index = result.sequence_number;
    if (!tracks[slot_index].active || tracks[slot_index].answered) begin
      fail($sformatf("result with sequence %0d matches no waiting lookup", result.sequence_number));
      return;
    end
    check_answer(tracks[slot_index], result);
    tracks[slot_index].answered = 1'b1;
    tracks[slot_index].result = result;
    tracks[slot_index].answer_edge = edge_count;
  endfunction

  function automatic void check_answer(lookup_track_t track, result_t result);
    int latency;
    string reason;
    latency = int'(edge_count - track.sample_edge);
    if (result.context_id !== track.request.context_id || result.start !== track.request.start) begin
      fail($sformatf("result %0d carries context %0d start %0d, lookup had %0d and %0d", result.sequence_number,
                     result.context_id, result.start, track.request.context_id, track.request.start));
    end
    if (result.level) begin
      if (latency != 7) begin
        fail($sformatf("second-level result %0d after %0d cycles, not 7", result.sequence_number, latency));
      end
    end else begin
      if (latency < 4 || latency > 7) begin
        fail($sformatf("first-level result %0d after %0d cycles", result.sequence_number, latency));
      end
      for (longint e = track.sample_edge + 4; e < edge_count; e++) begin
        if (!port_busy[e % 64]) begin
          fail($sformatf("first-level result %0d waited while the port was idle in cycle %0d", result.sequence_number,
                         int'(e - track.sample_edge)));
        end
      end
      if (track.sample_edge <= last_answered_edge) begin
        fail($sformatf("first-level result %0d leaves after a younger lookup's first-level result",
                       result.sequence_number));
      end
      last_answered_edge = track.sample_edge;
      if (latency - 4 > late_level1_worst) begin
        late_level1_worst = latency - 4;
      end
    end
    reason = reference.check_slots(track.request.block, track.request.context_id, result.slots, track.sample_edge);
    if (reason != "") begin
      fail($sformatf("result %0d level %0d: %s", result.sequence_number, result.level + 1, reason));
    end
    if (result.level) begin
      level2_results++;
    end else begin
      level1_results++;
    end
  endfunction

  // Close every lookup whose cycle 7 has passed and judge it against its expectation.
  function automatic void close_lookups();
    while (open_sequences.size() > 0 && tracks[open_sequences[0]].sample_edge + 7 <= edge_count) begin
      lookup_track_t track;
      int index;
      int level;
      index = open_sequences.pop_front();
      track = tracks[index];
      tracks[index].active = 1'b0;
      level = track.answered ? (track.result.level ? 2 : 1) : 0;
      judge_lookup(track, level);
    end
  endfunction

  function automatic void judge_lookup(lookup_track_t track, int level);
    string where;
    bit contended;
    int latency;
    where = $sformatf("lookup of block %h context %0d at edge %0d", track.request.block, track.request.context_id,
                      track.sample_edge);
    latency = track.answered ? int'(track.answer_edge - track.sample_edge) : 0;
    case (track.request.expectation)
      EXPECT_MISS: begin
        if (level != 0) begin
          fail($sformatf("%s hit at level %0d, expected a miss", where, level));
        end
      end
      EXPECT_LEVEL1, EXPECT_LEVEL2, EXPECT_HIT: begin
        if (level == 0) begin
          fail($sformatf("%s missed, expected %s", where, slots_text(track.request.slots)));
        end else begin
          if (track.request.expectation == EXPECT_LEVEL1 && level != 1) begin
            fail($sformatf("%s hit at level 2, expected level 1", where));
          end
          if (track.request.expectation == EXPECT_LEVEL2 && level != 2) begin
            fail($sformatf("%s hit at level 1, expected level 2", where));
          end
          if (!same_slots(track.result.slots, track.request.slots)) begin
            fail($sformatf("%s returned %s, expected %s", where, slots_text(track.result.slots),
                           slots_text(track.request.slots)));
          end
        end
      end
      default: begin
      end
    endcase
    if (track.answered) begin
      contended = 1'b0;
      for (longint e = track.sample_edge + 1; e <= track.sample_edge + 10 && e <= edge_count; e++) begin
        if (e != track.answer_edge && port_busy[e % 64]) begin
          contended = 1'b1;
        end
      end
      if (!contended) begin
        if (level == 1) begin
          level1_latency_samples++;
          level1_latency_worst = (latency > level1_latency_worst) ? latency : level1_latency_worst;
        end else begin
          level2_latency_samples++;
          level2_latency_worst = (latency > level2_latency_worst) ? latency : level2_latency_worst;
        end
      end
    end
    if (track.request.id != 0) begin
      outcome_level[track.request.id] = level;
      outcome_slots[track.request.id] = track.answered ? track.result.slots : empty_slots();
      outcome_latency[track.request.id] = latency;
      outcome_edge[track.request.id] = track.sample_edge;
    end
  endfunction

  function automatic void sample_lookup();
    int index;
    if (fetch_lookup_valid !== 1'b1) begin
      return;
    end
    index = next_sequence;
    if (trace_results) begin
      note($sformatf("lookup %0d block %h context %0d", index, fetch_lookup[LOOKUP_BLOCK +: BLOCK_W],
                     fetch_lookup[LOOKUP_CONTEXT +: 2]));
    end
    if (tracks[index].active) begin
      fail($sformatf("sequence %0d reused while its lookup is open", index));
    end
    tracks[index].active = 1'b1;
    tracks[index].answered = 1'b0;
    tracks[index].request = driven_lookup;
    tracks[index].request.block = fetch_lookup[LOOKUP_BLOCK +: BLOCK_W];
    tracks[index].request.start = fetch_lookup[LOOKUP_START +: 4];
    tracks[index].request.context_id = fetch_lookup[LOOKUP_CONTEXT +: 2];
    tracks[index].sample_edge = edge_count;
    tracks[index].result = '0;
    tracks[index].result.sequence_number = next_sequence;
    open_sequences.push_back(index);
    next_sequence++;
    lookups_seen++;
  endfunction

  function automatic void check_retire_port(bit reset_now);
    if (reset_low_previous && retire_ready !== 1'b0) begin
      fail("retire_ready high during core reset");
    end
    if (reset_release_edge == edge_count - 1 && retire_ready !== 1'b1) begin
      fail("retire_ready not 1 in the cycle after the reset ends");
    end
    if (!reset_low_previous && expect_ready_high && retire_ready !== 1'b1) begin
      fail("retire_ready low while allocation is disabled");
    end
    if (!reset_low_previous && !reset_now && retire_valid != 2'b00 && retire_ready !== 1'b1) begin
      stall_cycles++;
    end
  endfunction

  function automatic void sample_retire();
    record_t records [2];
    if (retire_valid == 2'b00 || retire_ready !== 1'b1) begin
      return;
    end
    accepted_edge = edge_count;
    accepted_edges.push_back(edge_count);
    records[0] = unpack_record(retire_record[RECORD_W-1:0]);
    records[1] = unpack_record(retire_record[2*RECORD_W-1:RECORD_W]);
    for (int i = 0; i < 2; i++) begin
      if (retire_valid[i]) begin
        reference.train(records[i], edge_count);
        records_accepted++;
        records_since_reset++;
      end
    end
  endfunction

  function automatic void check_fill_port();
    logic expected_valid;
    expected_valid = reset_low_previous ? 1'b0 : fill_ctrl_previous[0];
    if (fill_out_ctrl[0] !== expected_valid) begin
      fail($sformatf("fill_out valid %b, expected %b", fill_out_ctrl[0], expected_valid));
    end
    if (fill_out_ctrl[0] === 1'b1) begin
      fill_out_beats++;
    end
    if (expected_valid) begin
      if (fill_out_data !== fill_data_previous || fill_out_ctrl[63:1] !== fill_ctrl_previous[63:1]) begin
        fail("fill_out does not carry the beat of the previous cycle");
      end
    end else if (fill_held_known) begin
      if (fill_out_data !== fill_data_held || fill_out_ctrl[63:1] !== fill_ctrl_held) begin
        fail("fill_out payload changed while idle");
      end
    end
  endfunction

  // Offers during a core reset are not beats, so the payload holds the last real one.
  function automatic void sample_fill();
    if (fill_ctrl_previous[0] && !reset_low_previous) begin
      fill_data_held = fill_data_previous;
      fill_ctrl_held = fill_ctrl_previous[63:1];
      fill_held_known = 1'b1;
    end
    fill_data_previous = fill_in_data;
    fill_ctrl_previous = fill_in_ctrl;
  endfunction

  // core-side driver

  always @(negedge clk) begin
    drive_reset();
    drive_lookup();
    drive_retire();
    drive_fill();
  end

  function automatic void drive_reset();
    if (reset_hold > 0) begin
      rst_n = 1'b0;
      reset_hold--;
    end else begin
      rst_n = 1'b1;
    end
  endfunction

  function automatic void drive_lookup();
    lookup_request_t request;
    bit have;
    have = 1'b0;
    if (lookup_queue.size() > 0 && lookup_queue[0].at_edge <= edge_count + 1) begin
      request = lookup_queue.pop_front();
      have = 1'b1;
    end else if (lookup_mode != MODE_OFF && $urandom_range(1, 100) <= lookup_percent &&
                 (lookup_mode != MODE_FILLER || (edge_count % filler_period) == 0)) begin
      request = generate_lookup();
      have = 1'b1;
    end
    if (have) begin
      driven_lookup = request;
      fetch_lookup_valid = 1'b1;
      fetch_lookup = pack_lookup(request.block, request.start, request.context_id);
    end else begin
      fetch_lookup_valid = 1'b0;
      fetch_lookup = random48();
    end
  endfunction

  function automatic void drive_retire();
    if (offered_valid && accepted_edge == edge_count) begin
      offered_valid = 1'b0;
    end
    if (!offered_valid) begin
      if (retire_queue.size() > 0 && retire_queue[0].at_edge <= edge_count + 1) begin
        offered_beat = retire_queue.pop_front();
        offered_valid = 1'b1;
      end else if (retire_queue.size() == 0 && retire_mode != MODE_OFF && $urandom_range(1, 100) <= retire_percent) begin
        offered_beat = generate_beat();
        offered_valid = offered_beat.valid != 2'b00;
      end
    end
    if (offered_valid) begin
      retire_valid = offered_beat.valid;
      retire_record[RECORD_W-1:0] = pack_record(offered_beat.record0, offered_beat.reserved0, 2'($urandom()));
      retire_record[2*RECORD_W-1:RECORD_W] = pack_record(offered_beat.record1, offered_beat.reserved1, 2'($urandom()));
    end else begin
      retire_valid = 2'b00;
      retire_record = {random48(), random48(), random48(), random48(), random48()};
    end
  endfunction

  function automatic void drive_fill();
    fill_beat_t beat;
    if (fill_queue.size() > 0) begin
      beat = fill_queue.pop_front();
    end else begin
      for (int i = 0; i < 16; i++) begin
        beat.data[32*i +: 32] = $urandom();
      end
      beat.ctrl = {$urandom(), $urandom()};
      beat.ctrl[0] = (fill_mode == MODE_FILL) ? ($urandom_range(0, 1) == 1) : 1'b0;
    end
    fill_in_data = beat.data;
    fill_in_ctrl = beat.ctrl;
  endfunction

  // traffic generation

  function automatic lookup_request_t generate_lookup();
    lookup_request_t request;
    int pick;
    request.expectation = EXPECT_ANY;
    request.slots = empty_slots();
    request.id = 0;
    request.at_edge = 0;
    request.start = 4'($urandom_range(0, 15));
    request.context_id = 2'd0;
    case (lookup_mode)
      MODE_WORKLOAD: begin
        if (recent_records.size() > 0 && $urandom_range(1, 100) <= 70) begin
          pick = recent_records.size() - 1 - int'($urandom_range(0, (recent_records.size() > 200) ? 199 :
                                                                   recent_records.size() - 1));
          request.block = recent_records[pick].block;
          request.context_id = recent_records[pick].context_id;
        end else begin
          request.block = fresh_block();
          request.context_id = 2'($urandom_range(0, 1));
        end
      end
      MODE_BUSY_BANK, MODE_RANDOM: begin
        pick = $urandom_range(0, pool_blocks.size() - 1);
        request.block = pool_blocks[pick];
        request.context_id = (lookup_mode == MODE_RANDOM) ? 2'($urandom_range(0, 3)) : pool_contexts[pick];
      end
      MODE_FILLER: begin
        request.block = filler_block;
      end
      MODE_NEW_BLOCKS: begin
        request.block = fresh_block();
        request.context_id = 2'($urandom_range(0, 3));
      end
      MODE_PROMOTION: begin
        request.block = fresh_block();
        if (pool_blocks.size() > 0 && (edge_count % promotion_every) == 0) begin
          request.block = pool_blocks.pop_front();
        end
      end
      default: begin
        request.block = fresh_block();
      end
    endcase
    return request;
  endfunction

  function automatic beat_t generate_beat();
    beat_t beat;
    record_t records [2];
    beat.at_edge = 0;
    beat.reserved0 = 11'($urandom());
    beat.reserved1 = 11'($urandom());
    beat.valid = 2'b11;
    for (int i = 0; i < 2; i++) begin
      case (retire_mode)
        MODE_WORKLOAD: begin
          if (recent_records.size() > 8 && $urandom_range(1, 100) <= 20) begin
            record_t earlier;
            earlier = recent_records[recent_records.size() - 1 - $urandom_range(0, 7)];
            records[i] = make_record(earlier.block, earlier.context_id);
          end else begin
            records[i] = make_record(workload_block(), 2'($urandom_range(0, 1)));
          end
        end
        MODE_BUSY_BANK: begin
          if (neighbour_every > 0 && busy_records % neighbour_every == neighbour_every - 1) begin
            int k;
            k = neighbour_blocks.size();
            records[i] = make_record(fresh_block(low_bits_for(1, 4 * (k % 16), (k / 16) % 16)), 2'd0);
            neighbour_blocks.push_back(records[i].block);
          end else begin
            records[i] = make_record(fresh_block(low_bits_for(0, $urandom_range(0, 63), $urandom_range(0, 15))),
                                     2'd0);
            busy_blocks.push_back(records[i].block);
          end
          busy_records++;
        end
        MODE_NEW_BLOCKS: begin
          if (i == 0) begin
            int set;
            set = rate_sets[rate_records % rate_sets.size()];
            records[0] = make_record(fresh_block(($urandom_range(0, 15) << 6) | set), 2'($urandom_range(0, 3)));
            rate_records++;
          end else begin
            records[1] = make_record(BLOCK_W'(random48()), 2'd0);
            beat.valid[1] = 1'b0;
          end
        end
        MODE_RANDOM: begin
          int pick;
          pick = $urandom_range(0, pool_blocks.size() - 1);
          records[i] = make_record(pool_blocks[pick], 2'($urandom_range(0, 3)), 2 * $urandom_range(0, 3));
          if ($urandom_range(0, 3) == 0) begin
            beat.valid[i] = 1'b0;
          end
        end
        default: begin
          records[i] = make_record(fresh_block(), 2'd0);
        end
      endcase
      if (beat.valid[i]) begin
        recent_records.push_back(records[i]);
      end
    end
    while (recent_records.size() > 1024) begin
      void'(recent_records.pop_front());
    end
    beat.record0 = records[0];
    beat.record1 = records[1];
    return beat;
  endfunction

  // APB monitor and driver

  always @(posedge pclk) begin
    apb_monitor();
  end

  function automatic void apb_monitor();
    bit reset_now;
    reset_now = (presetn == 1'b0);
    if (apb_armed) begin
      if (reset_now && apb_pready !== 1'b0) begin
        fail($sformatf("apb_pready high during APB reset (psel %b penable %b)", apb_psel, apb_penable));
      end
      if (apb_state == APB_ACCESS && !reset_now && apb_pready === 1'b1) begin
        apb_response_t response;
        response.data = apb_prdata;
        response.error = apb_pslverr;
        response.aborted = 1'b0;
        response.wait_cycles = apb_wait_count;
        response.start_edge = apb_start_edge;
        response.end_edge = edge_count;
        response.end_time = $realtime;
        apb_responses.push_back(response);
        apb_state = APB_IDLE;
        check_register_access(response);
      end else if (apb_state == APB_ACCESS) begin
        apb_wait_count++;
      end else if (apb_state == APB_SETUP && !reset_now) begin
        apb_state = APB_ACCESS;
        apb_start_edge = edge_count;
      end
    end
    if (reset_now) begin
      apb_armed = 1'b1;
      control_expected = 32'hf;
      if (apb_state != APB_IDLE) begin
        apb_response_t response;
        response.data = '0;
        response.error = 1'b0;
        response.aborted = 1'b1;
        response.wait_cycles = apb_wait_count;
        response.start_edge = apb_start_edge;
        response.end_edge = edge_count;
        response.end_time = $realtime;
        apb_responses.push_back(response);
        apb_state = APB_IDLE;
      end
    end
  endfunction

  // Hold every completed access to the register map, whoever issued it.
  function automatic void check_register_access(apb_response_t response);
    bit counter;
    counter = apb_current.address inside {REG_LOOKUPS, REG_LEVEL1_HITS, REG_LEVEL2_HITS, REG_ALLOCATIONS,
                                          REG_TRACKER_DROPS, REG_COALESCE_MERGES, REG_DEMOTIONS, REG_PROMOTIONS,
                                          REG_QUEUE_DROPS, REG_RETIRE_STALLS, REG_QUEUE_PEAK};
    if (apb_current.address == REG_CONTROL) begin
      if (response.wait_cycles != 0 || response.error !== 1'b0) begin
        fail($sformatf("control access with %0d wait states and pslverr %b", response.wait_cycles, response.error));
      end
      if (!apb_current.write && response.data !== control_expected) begin
        fail($sformatf("control reads %h, expected %h", response.data, control_expected));
      end
      if (apb_current.write) begin
        control_expected = {28'b0, apb_current.data[3:0]};
        if (apb_current.data[3:0] != 4'hf) begin
          enables_changed = 1'b1;
        end
      end
    end else if (counter) begin
      if (apb_current.write && (response.wait_cycles != 0 || response.error !== 1'b0)) begin
        fail($sformatf("counter write with %0d wait states and pslverr %b", response.wait_cycles, response.error));
      end
      if (!apb_current.write && apb_current.address == REG_QUEUE_PEAK && response.data[31:4] !== '0) begin
        fail($sformatf("queue peak reads %h", response.data));
      end
    end else begin
      if (response.wait_cycles != 0 || response.error !== 1'b1) begin
        fail($sformatf("unmapped access to %h with %0d wait states and pslverr %b", apb_current.address,
                       response.wait_cycles, response.error));
      end
      if (!apb_current.write && response.data !== '0) begin
        fail($sformatf("unmapped read of %h returned %h", apb_current.address, response.data));
      end
    end
  endfunction

  always @(negedge pclk) begin
    apb_drive();
  end

  function automatic void apb_drive();
    if (apb_reset_hold > 0) begin
      presetn = 1'b0;
      apb_reset_hold--;
    end else begin
      presetn = 1'b1;
    end
    if (apb_state == APB_IDLE && apb_queue.size() > 0 && presetn) begin
      if (apb_idle_count < apb_queue[0].idle_before) begin
        apb_idle_count++;
      end else begin
        apb_current = apb_queue.pop_front();
        apb_idle_count = 0;
        apb_wait_count = 0;
        apb_state = APB_SETUP;
      end
    end
    case (apb_state)
      APB_SETUP: begin
        apb_psel = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite = apb_current.write;
        apb_paddr = apb_current.address;
        apb_pwdata = apb_current.write ? apb_current.data : $urandom();
      end
      APB_ACCESS: begin
        apb_penable = 1'b1;
      end
      default: begin
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        apb_pwrite = 1'($urandom());
        apb_paddr = 12'($urandom());
        apb_pwdata = $urandom();
      end
    endcase
  endfunction

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output apb_response_t response, input int idle_before = 0);
    apb_request_t request;
    int index;
    request.write = write;
    request.address = address;
    request.data = data;
    request.idle_before = idle_before;
    index = apb_responses.size();
    apb_queue.push_back(request);
    while (apb_responses.size() <= index) begin
      @(posedge pclk);
    end
    response = apb_responses[index];
  endtask

  // Start a transfer without waiting for it; wait_background collects its response.
  int background_index;

  task automatic background_transfer(input bit write, input logic [11:0] address);
    apb_request_t request;
    request.write = write;
    request.address = address;
    request.data = $urandom();
    request.idle_before = 0;
    background_index = apb_responses.size();
    apb_queue.push_back(request);
  endtask

  task automatic wait_background(output apb_response_t response);
    while (apb_responses.size() <= background_index) begin
      @(posedge pclk);
    end
    response = apb_responses[background_index];
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input bit expect_error = 1'b0);
    apb_response_t response;
    apb_transfer(1'b1, address, data, response);
    if (response.aborted) begin
      fail($sformatf("APB write to %h aborted", address));
    end else if (response.error !== expect_error) begin
      fail($sformatf("APB write to %h gave pslverr %b", address, response.error));
    end
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output logic error);
    apb_response_t response;
    apb_transfer(1'b0, address, '0, response);
    if (response.aborted) begin
      fail($sformatf("APB read of %h aborted", address));
    end
    data = response.data;
    error = response.error;
  endtask

  // Write the control register and wait until the core domain has taken the enables.
  task automatic set_control(input logic [3:0] enables);
    logic [31:0] value;
    logic error;
    apb_write(REG_CONTROL, {28'b0, enables});
    apb_read(REG_CONTROL, value, error);
    if (error !== 1'b0 || value !== {28'b0, enables}) begin
      fail($sformatf("control reads %h with pslverr %b after writing %h", value, error, enables));
    end
    model.lookup_enable = enables[CONTROL_LOOKUP];
    model.allocate_enable = enables[CONTROL_ALLOCATE];
    model.promote_enable = enables[CONTROL_PROMOTE];
    model.level2_enable = enables[CONTROL_LEVEL2];
    step(8);
  endtask

  // Judge the outcome of a counter read by the rule of the report flag. A reset before the setup
  // phase and not yet reported must be reported now. A reset during the read may be reported by this
  // read or, when the copy came first, by the next one.
  function automatic void judge_counter_read(logic [11:0] address, apb_response_t response);
    bit between;
    bit during;
    bit must;
    bit may;
    between = 1'b0;
    during = 1'b0;
    foreach (reset_edges[i]) begin
      if (reset_edges[i] > last_read_end && reset_edges[i] < response.start_edge) begin
        between = 1'b1;
      end
      if (reset_edges[i] >= response.start_edge && reset_edges[i] <= response.end_edge) begin
        during = 1'b1;
      end
    end
    must = report_required || between;
    may = must || report_optional || during;
    if (must && response.error !== 1'b1) begin
      fail($sformatf("counter read of %h after an unreported core reset ended without pslverr", address));
    end
    if (!may && response.error !== 1'b0) begin
      fail($sformatf("counter read of %h ended with pslverr without a core reset", address));
    end
    if (response.error === 1'b1 && response.data !== '0) begin
      fail($sformatf("counter read of %h with pslverr returned %h, not 0", address, response.data));
    end
    if (!during && response.wait_cycles > 15) begin
      fail($sformatf("counter read of %h took %0d wait states", address, response.wait_cycles));
    end
    if (response.error === 1'b1) begin
      report_optional = during && (must || report_optional);
      report_required = 1'b0;
    end else begin
      report_required = during;
      report_optional = 1'b0;
    end
    last_read_end = response.end_edge;
  endfunction

  task automatic read_counter(input logic [11:0] address, output logic [31:0] value, output logic error);
    apb_response_t response;
    apb_transfer(1'b0, address, '0, response);
    if (response.aborted) begin
      fail($sformatf("counter read of %h aborted", address));
    end
    judge_counter_read(address, response);
    value = response.data;
    error = response.error;
  endtask

  // Read a counter's value, once more if the read reports a core reset.
  task automatic read_value(input logic [11:0] address, output logic [31:0] value);
    logic error;
    read_counter(address, value, error);
    if (error) begin
      read_counter(address, value, error);
    end
  endtask

  task automatic read_counters(output counters_t counters);
    logic [31:0] values [11];
    for (int i = 0; i < 11; i++) begin
      read_value(REG_LOOKUPS + 12'(4 * i), values[i]);
    end
    counters.lookups = values[0];
    counters.level1_hits = values[1];
    counters.level2_hits = values[2];
    counters.allocations = values[3];
    counters.tracker_drops = values[4];
    counters.coalesce_merges = values[5];
    counters.demotions = values[6];
    counters.promotions = values[7];
    counters.queue_drops = values[8];
    counters.retire_stalls = values[9];
    counters.queue_peak = values[10];
  endtask

  function automatic string counters_text(counters_t counters);
    return $sformatf("lookups %0d hits %0d/%0d allocations %0d tracker drops %0d merges %0d demotions %0d promotions %0d queue drops %0d stalls %0d peak %0d",
                     counters.lookups, counters.level1_hits, counters.level2_hits, counters.allocations,
                     counters.tracker_drops, counters.coalesce_merges, counters.demotions, counters.promotions,
                     counters.queue_drops, counters.retire_stalls, counters.queue_peak);
  endfunction

  // Compare the counters that the bench can count itself. Traffic must be quiet.
  task automatic check_observed_counters(input string where);
    counters_t counters;
    read_counters(counters);
    note($sformatf("%s: %s", where, counters_text(counters)));
    if (counters.lookups != 32'(lookups_seen)) begin
      fail($sformatf("%s: lookups counter %0d, bench saw %0d", where, counters.lookups, lookups_seen));
    end
    if (counters.level1_hits != 32'(level1_results)) begin
      fail($sformatf("%s: level-1 hits counter %0d, bench saw %0d results", where, counters.level1_hits,
                     level1_results));
    end
    if (counters.level2_hits != 32'(level2_results)) begin
      fail($sformatf("%s: level-2 hits counter %0d, bench saw %0d results", where, counters.level2_hits,
                     level2_results));
    end
    if (counters.retire_stalls != 32'(stall_cycles)) begin
      fail($sformatf("%s: retire stalls counter %0d, bench saw %0d", where, counters.retire_stalls, stall_cycles));
    end
    check_accounting(where, counters);
  endtask

  // With every enable set since the last core reset, each accepted record joins an entry or opens one,
  // each entry is written or dropped by the tracker, and each second-level result is a promotion that
  // is written or dropped. A new block is never dropped for lack of room, so none may vanish.
  function automatic void check_accounting(string where, counters_t counters);
    longint arrived;
    longint settled;
    if (enables_changed) begin
      return;
    end
    arrived = records_since_reset - longint'(counters.coalesce_merges) + longint'(counters.level2_hits);
    settled = longint'(counters.allocations) + longint'(counters.promotions) + longint'(counters.tracker_drops);
    note($sformatf("%s: %0d records, %0d merges and %0d second-level hits against %0d allocations, %0d promotions and %0d tracker drops",
                   where, records_since_reset, counters.coalesce_merges, counters.level2_hits, counters.allocations,
                   counters.promotions, counters.tracker_drops));
    if (arrived != settled) begin
      fail($sformatf("%s: %0d new blocks and promotions arrived at the tracker but %0d were written or dropped", where,
                     arrived, settled));
    end
  endfunction

  // Count the ways of a block's bank set in the model that hold its ptag and context.
  function automatic int level2_matches(block_t block, context_t context_id);
    int count;
    int bank;
    int set_index;
    bank = bank_of(block);
    set_index = bank_set(block);
    count = 0;
    for (int w = 0; w < L2_WAYS; w++) begin
      if (model.level2[bank][set_index][w].valid && model.level2[bank][set_index][w].ptag == fold_ptag(block) &&
          model.level2[bank][set_index][w].context_id == context_id) begin
        count++;
      end
    end
    return count;
  endfunction

  // The bank returns the lowest matching way, which is the block's only way as long as no two valid ways
  // of a set hold one ptag and context. Check that over the model's bank contents.
  function automatic void check_level2_identities(string where);
    int duplicates;
    duplicates = 0;
    for (int b = 0; b < BANKS; b++) begin
      for (int s = 0; s < 256; s++) begin
        for (int w = 0; w < L2_WAYS; w++) begin
          for (int v = w + 1; v < L2_WAYS; v++) begin
            if (model.level2[b][s][w].valid && model.level2[b][s][v].valid &&
                model.level2[b][s][w].ptag == model.level2[b][s][v].ptag &&
                model.level2[b][s][w].context_id == model.level2[b][s][v].context_id) begin
              duplicates++;
              if (duplicates <= 3) begin
                fail($sformatf("%s: bank %0d set %0d holds ptag %h context %0d in ways %0d and %0d", where, b, s,
                               model.level2[b][s][w].ptag, model.level2[b][s][w].context_id, w, v));
              end
            end
          end
        end
      end
    end
  endfunction

  // sequencing helpers

  task automatic step(input int count = 1);
    repeat (count) @(edge_done);
  endtask

  task automatic core_reset(input int edges);
    reset_hold = edges;
  endtask

  task automatic apb_reset(input int edges);
    apb_reset_hold = edges;
  endtask

  function automatic void issue_lookup(input block_t block, input context_t context_id, input expectation_t expectation,
                              input slot_pair_t slots, input int id = 0, input longint at_edge = 0);
    lookup_request_t request;
    request.block = block;
    request.context_id = context_id;
    request.start = 4'($urandom_range(0, 15));
    request.expectation = expectation;
    request.slots = slots;
    request.id = id;
    request.at_edge = at_edge;
    lookup_queue.push_back(request);
  endfunction

  // Look a block up and expect what the sequential model predicts.
  function automatic btb_sequential::outcome_t predicted_lookup(input block_t block, input context_t context_id,
                                                                input int id = 0);
    btb_sequential::outcome_t outcome;
    if (level2_matches(block, context_id) > 1) begin
      fail($sformatf("block %h context %0d matches %0d ways of its bank set", block, context_id,
                     level2_matches(block, context_id)));
    end
    outcome = model.lookup(block, context_id);
    case (outcome.level)
      1: issue_lookup(block, context_id, EXPECT_LEVEL1, outcome.slots, id);
      2: issue_lookup(block, context_id, EXPECT_LEVEL2, outcome.slots, id);
      default: issue_lookup(block, context_id, EXPECT_MISS, empty_slots(), id);
    endcase
    return outcome;
  endfunction

  // Look a block up alone and wait for its outcome.
  task automatic probe(input block_t block, input context_t context_id, input int id = 0);
    btb_sequential::outcome_t outcome;
    outcome = predicted_lookup(block, context_id, id);
    step(12);
    if (outcome.level == 2 && model.promote_enable) begin
      step(40);
    end
  endtask

  task automatic offer(input record_t record0, input bit two = 1'b0, input record_t record1 = '0,
                       input longint at_edge = 0);
    beat_t beat;
    beat.valid = two ? 2'b11 : 2'b01;
    beat.record0 = record0;
    beat.record1 = record1;
    beat.reserved0 = 11'($urandom());
    beat.reserved1 = 11'($urandom());
    beat.at_edge = at_edge;
    retire_queue.push_back(beat);
  endtask

  // Offer one record alone on one lane of the retire port.
  task automatic offer_lane(input record_t record, input int lane, input longint at_edge = 0);
    beat_t beat;
    beat.valid = (lane == 1) ? 2'b10 : 2'b01;
    beat.record0 = (lane == 1) ? make_record(fresh_block(), 2'd0) : record;
    beat.record1 = (lane == 1) ? record : make_record(fresh_block(), 2'd0);
    beat.reserved0 = 11'($urandom());
    beat.reserved1 = 11'($urandom());
    beat.at_edge = at_edge;
    retire_queue.push_back(beat);
  endtask

  // Retire records of one block as one coalesced entry and let the allocation finish.
  task automatic train(input record_queue_t records, input int settle = 40);
    for (int i = 0; i < records.size(); i += 2) begin
      if (i + 1 < records.size()) begin
        offer(records[i], 1'b1, records[i + 1]);
      end else begin
        offer(records[i]);
      end
    end
    model.retire(records);
    step(settle);
  endtask

  task automatic train_one(input record_t record, input int settle = 40);
    record_queue_t records;
    records.push_back(record);
    train(records, settle);
  endtask

  // Keep a block's bank busy with lookups of another block in it, every cycle or every other cycle.
  task automatic occupy_bank(input block_t block, input int period);
    filler_block = fresh_block(int'(block[9:0]) ^ 10'h030);
    filler_period = period;
    lookup_percent = 100;
    lookup_mode = MODE_FILLER;
  endtask

  task automatic release_bank(input int settle = 100);
    lookup_mode = MODE_OFF;
    step(settle);
  endtask

  task automatic wait_quiet(input int extra = 12);
    while (lookup_queue.size() != 0 || retire_queue.size() != 0 || offered_valid) begin
      step();
    end
    step(extra);
  endtask

  task automatic stop_traffic();
    lookup_mode = MODE_OFF;
    retire_mode = MODE_OFF;
    wait_quiet(60);
  endtask

  task automatic power_up();
    note($sformatf("test %s seed %0d", test_name, seed));
    core_reset(12);
    apb_reset(3);
    step(14);
    wait (presetn === 1'b1);
    step(4);
    expect_error_read();
  endtask

  // Read a counter that must report the last core reset.
  task automatic expect_error_read();
    logic [31:0] value;
    logic error;
    read_counter(REG_LOOKUPS, value, error);
    if (error !== 1'b1) begin
      fail("first counter read after a core reset ended without pslverr");
    end
  endtask

  function automatic int rate_per_kcycle(logic [31:0] first, logic [31:0] last, longint edges);
    return int'((longint'(last - first) * 1000) / edges);
  endfunction

  // run selection

  // Each run starts from its own initial block, so that the simulator compiles every run apart.
  bit started;

  initial begin
    initialise();
    started = 1'b1;
    fork
      watchdog();
    join_none
    if (!(test_name inside {"workload", "latency", "random", "busy_bank", "fill", "usefulness", "reset_core",
                            "contexts", "apb_reset", "slots", "promotion", "same_set", "aliasing", "same_set_rate",
                            "reset_during_read"})) begin
      fail($sformatf("unknown test %s", test_name));
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "workload") begin
      test_workload();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "latency") begin
      test_latency();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "random") begin
      test_random();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "busy_bank") begin
      test_busy_bank();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "fill") begin
      test_fill();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "usefulness") begin
      test_usefulness();
      finish_run();
    end
  end

  // Sign-off allows twelve runs, so the runs reset_core, contexts and same_set also carry the test
  // closest to their subject. Each of these can still run alone by its own name.
  initial begin
    wait (started);
    if (test_name == "reset_core") begin
      test_reset_core();
      test_reset_during_read();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "contexts") begin
      test_contexts();
      test_aliasing();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "apb_reset") begin
      test_apb_reset();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "slots") begin
      test_slots();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "promotion") begin
      test_promotion();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "same_set") begin
      test_same_set();
      test_same_set_rate();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "aliasing") begin
      test_aliasing();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "same_set_rate") begin
      test_same_set_rate();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "reset_during_read") begin
      test_reset_during_read();
      finish_run();
    end
  end

  // Give up once the run's simulated time passes its limit, which each run may set.
  task automatic watchdog();
    while ($realtime < real'(watchdog_ns)) begin
      #1000.0;
    end
    fail($sformatf("watchdog after %0d ns", watchdog_ns));
    $display("BENCH FAIL");
    $finish;
  endtask

  task automatic initialise();
    test_name = "workload";
    seed = 1;
    watchdog_ns = 60000;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    errors = 0;
    started = 1'b0;
    reference = new();
    reference.clear();
    model = new();
    edge_count = 0;
    core_armed = 1'b0;
    reset_low_previous = 1'b0;
    reset_hold = 0;
    core_resets = 0;
    report_required = 1'b0;
    report_optional = 1'b0;
    last_read_end = -1;
    reset_release_edge = 0;
    next_sequence = '0;
    foreach (tracks[i]) begin
      tracks[i].active = 1'b0;
      tracks[i].answered = 1'b0;
    end
    last_answered_edge = -1;
    foreach (port_busy[i]) begin
      port_busy[i] = 1'b0;
    end
    offered_valid = 1'b0;
    accepted_edge = -1;
    lookup_mode = MODE_OFF;
    retire_mode = MODE_OFF;
    fill_mode = MODE_OFF;
    lookup_percent = 100;
    filler_block = '0;
    filler_period = 1;
    promotion_every = 2;
    avoid_set = -1;
    retire_percent = 100;
    rate_records = 0;
    neighbour_every = 0;
    busy_records = 0;
    lookups_seen = 0;
    level1_results = 0;
    level2_results = 0;
    stall_cycles = 0;
    records_accepted = 0;
    records_since_reset = 0;
    enables_changed = 1'b0;
    level1_latency_worst = 0;
    level2_latency_worst = 0;
    level1_latency_samples = 0;
    level2_latency_samples = 0;
    expect_ready_high = 1'b0;
    trace_results = $test$plusargs("trace");
    expect_no_results = 1'b0;
    late_level1_worst = 0;
    fill_data_previous = '0;
    fill_ctrl_previous = '0;
    fill_data_held = '0;
    fill_ctrl_held = '0;
    fill_held_known = 1'b0;
    fill_out_beats = 0;
    apb_armed = 1'b0;
    apb_reset_hold = 0;
    apb_state = APB_IDLE;
    apb_idle_count = 0;
    apb_wait_count = 0;
    control_expected = 32'hf;
    rst_n = 1'b0;
    presetn = 1'b0;
    fetch_lookup_valid = 1'b0;
    fetch_lookup = '0;
    retire_valid = 2'b00;
    retire_record = '0;
    fill_in_data = '0;
    fill_in_ctrl = '0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    scan_en = 1'b0;
    scan_in = '0;
  endtask

  task automatic finish_run();
    stop_traffic();
    check_level2_identities("end of run");
    if (open_sequences.size() != 0) begin
      fail("lookups still open at the end");
    end
    note($sformatf("%0d lookups, %0d level-1 and %0d level-2 results, %0d records accepted", lookups_seen,
                   level1_results, level2_results, records_accepted));
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // runs

  // sustained workload

  task automatic test_workload();
    logic [31:0] first;
    logic [31:0] last;
    logic [31:0] peak;
    logic [31:0] drops;
    longint first_edge;
    longint last_edge;
    int rate;
    watchdog_ns = 20000;
    power_up();
    note("workload: lookups every cycle, two records offered every cycle");
    lookup_mode = MODE_WORKLOAD;
    retire_mode = MODE_WORKLOAD;
    fill_mode = MODE_FILL;
    step(500);
    read_value(REG_ALLOCATIONS, first);
    first_edge = edge_count;
    note("workload: measuring");
    step(3000);
    read_value(REG_ALLOCATIONS, last);
    last_edge = edge_count;
    read_value(REG_QUEUE_PEAK, peak);
    read_value(REG_QUEUE_DROPS, drops);
    rate = rate_per_kcycle(first, last, last_edge - first_edge);
    note($sformatf("workload: %0d allocations in %0d cycles", last - first, last_edge - first_edge));
    $display("FIGURE allocations_per_kcycle %0d", rate);
    $display("FIGURE queue_peak %0d", peak);
    $display("FIGURE queue_drops %0d", drops);
    if (rate < 500) begin
      fail($sformatf("allocation rate %0d per 1000 cycles is below 500", rate));
    end
    fill_mode = MODE_OFF;
    stop_traffic();
    check_observed_counters("workload");
  endtask

  // Expected latency of each lookup in a run of consecutive lookups that meets an idle port: a
  // second-level result takes its cycle 7, first-level results leave oldest first in every other cycle.
  function automatic void port_schedule(int levels [$], output int latency [$]);
    int waiting [$];
    latency.delete();
    foreach (levels[k]) begin
      latency.push_back(0);
    end
    for (int t = 0; t < levels.size() + 12; t++) begin
      if (t >= 4 && t - 4 < levels.size() && levels[t - 4] == 1) begin
        waiting.push_back(t - 4);
      end
      if (t >= 7 && t - 7 < levels.size() && levels[t - 7] == 2) begin
        latency[t - 7] = 7;
      end else if (waiting.size() > 0) begin
        int k;
        k = waiting.pop_front();
        latency[k] = t - k;
      end
    end
  endfunction

  // Issue consecutive lookups with ids from first_id and check each latency against the port schedule.
  task automatic burst(input block_t blocks [$], input int first_id);
    int levels [$];
    int latency [$];
    foreach (blocks[i]) begin
      btb_sequential::outcome_t outcome;
      if (blocks[i] == '0) begin
        issue_lookup(fresh_block(), 2'd0, EXPECT_MISS, empty_slots(), first_id + i);
        levels.push_back(0);
      end else begin
        outcome = predicted_lookup(blocks[i], 2'd0, first_id + i);
        levels.push_back(outcome.level);
      end
    end
    port_schedule(levels, latency);
    wait_quiet(20);
    foreach (blocks[i]) begin
      if (levels[i] != 0 && outcome_latency[first_id + i] != latency[i]) begin
        fail($sformatf("lookup %0d of the burst took %0d cycles, expected %0d", i, outcome_latency[first_id + i],
                       latency[i]));
      end
    end
  endtask

  // latency without contention, and a burst of second-level hits ahead of first-level hits

  task automatic test_latency();
    block_t level1_blocks [$];
    block_t level2_blocks [$];
    block_t burst_level1 [$];
    block_t sequence_blocks [$];
    watchdog_ns = 20000;
    power_up();
    set_control(4'b1011);
    note("latency: training");
    for (int s = 0; s < 8; s++) begin
      level1_blocks.push_back(fresh_block(8 * s + 1));
      train_one(make_record(level1_blocks[s], 2'd0));
    end
    for (int k = 0; k < 6; k++) begin
      block_t blocks [3];
      for (int j = 0; j < 3; j++) begin
        blocks[j] = fresh_block(((j + 1) << 6) | (8 * k + 4));
        train_one(make_record(blocks[j], 2'd0, j), 30);
      end
      level2_blocks.push_back(blocks[0]);
      burst_level1.push_back(blocks[1]);
      burst_level1.push_back(blocks[2]);
    end
    step(40);
    note("latency: lookups one at a time");
    foreach (level1_blocks[i]) begin
      probe(level1_blocks[i], 2'd0);
    end
    foreach (level2_blocks[i]) begin
      probe(level2_blocks[i], 2'd0);
    end
    if (level1_latency_samples == 0 || level2_latency_samples == 0) begin
      fail("no uncontended result at one of the levels");
    end
    if (level1_latency_worst != 4 || level2_latency_worst != 7) begin
      fail($sformatf("uncontended latency %0d and %0d cycles, expected 4 and 7", level1_latency_worst,
                     level2_latency_worst));
    end
    note("latency: six second-level hits, then twelve first-level hits");
    late_level1_worst = 0;
    sequence_blocks = level2_blocks;
    foreach (burst_level1[i]) begin
      sequence_blocks.push_back(burst_level1[i]);
    end
    burst(sequence_blocks, 100);
    if (late_level1_worst != 3) begin
      fail($sformatf("the burst delayed first-level results by at most %0d cycles, expected 3", late_level1_worst));
    end
    note("latency: three second-level hits, three first-level hits, a miss, first-level hits");
    sequence_blocks.delete();
    for (int i = 0; i < 3; i++) begin
      sequence_blocks.push_back(level2_blocks[i]);
    end
    for (int i = 0; i < 3; i++) begin
      sequence_blocks.push_back(level1_blocks[i]);
    end
    sequence_blocks.push_back('0);
    for (int i = 3; i < 8; i++) begin
      sequence_blocks.push_back(level1_blocks[i]);
    end
    burst(sequence_blocks, 200);
    note("latency: alternating levels");
    sequence_blocks.delete();
    for (int i = 0; i < 6; i++) begin
      sequence_blocks.push_back(level2_blocks[i]);
      sequence_blocks.push_back(level1_blocks[i]);
      if (i % 2 == 0) begin
        sequence_blocks.push_back('0);
      end
    end
    burst(sequence_blocks, 300);
    note("latency: first-level hits after the queue has drained");
    for (int i = 0; i < 4; i++) begin
      probe(level1_blocks[i], 2'd0, 400 + i);
      if (outcome_latency[400 + i] != 4) begin
        fail($sformatf("first-level hit after the bursts took %0d cycles", outcome_latency[400 + i]));
      end
    end
    $display("FIGURE level1_latency_cycles %0d", level1_latency_worst);
    $display("FIGURE level2_latency_cycles %0d", level2_latency_worst);
    check_observed_counters("latency");
  endtask

  // random traffic against the reference model

  task automatic test_random();
    block_t sets_pool [$];
    int operations;
    watchdog_ns = 80000;
    power_up();
    note("random: one operation at a time against the sequential model");
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int j = 0; j < 8; j++) begin
        sets_pool.push_back(fresh_block(low_bits_for(bank, 7 + 13 * bank, $urandom_range(0, 1))));
      end
    end
    operations = 400;
    for (int i = 0; i < operations; i++) begin
      int pick;
      context_t context_id;
      pick = $urandom_range(0, sets_pool.size() - 1);
      context_id = 2'($urandom_range(0, 3) == 0 ? 1 : 0);
      if ($urandom_range(1, 100) <= 40) begin
        record_queue_t records;
        records.push_back(make_record(sets_pool[pick], context_id, $urandom_range(0, 3)));
        if ($urandom_range(0, 2) == 0) begin
          records.push_back(make_record(sets_pool[pick], context_id, $urandom_range(0, 3)));
        end
        train(records, 30);
        repeat ($urandom_range(0, 3)) begin
          probe(sets_pool[pick], context_id);
        end
      end else if ($urandom_range(1, 100) <= 6) begin
        logic [3:0] enables;
        enables = 4'b1111;
        case ($urandom_range(0, 5))
          0: enables[CONTROL_PROMOTE] = 1'b0;
          1: enables[CONTROL_LEVEL2] = 1'b0;
          2: enables[CONTROL_ALLOCATE] = 1'b0;
          3: enables[CONTROL_LOOKUP] = 1'b0;
          default: begin
          end
        endcase
        set_control(enables);
      end else begin
        void'(predicted_lookup(sets_pool[pick], context_id));
        step(30);
      end
    end
    set_control(4'b1111);
    check_observed_counters("random sequential");
    check_model_counters("random sequential");
    note($sformatf("random: bank placements by same block %0d, invalid way %0d, zero counter %0d, ageing %0d",
                   model.placements[0], model.placements[1], model.placements[2], model.placements[3]));
    note("random: mixed traffic");
    pool_blocks = sets_pool;
    for (int i = 0; i < 20; i++) begin
      pool_blocks.push_back(fresh_block());
    end
    lookup_mode = MODE_RANDOM;
    lookup_percent = 80;
    retire_mode = MODE_RANDOM;
    retire_percent = 40;
    fill_mode = MODE_FILL;
    for (int i = 0; i < 6; i++) begin
      logic [31:0] value;
      step(400);
      read_value(REG_LEVEL2_HITS, value);
      if (value > 32'(level2_results)) begin
        fail($sformatf("level-2 hits counter %0d ahead of the %0d results seen", value, level2_results));
      end
      apb_write(REG_CONTROL, {28'b0, 1'b1, 1'($urandom_range(0, 1)), 1'b1, 1'b1});
    end
    apb_write(REG_CONTROL, 32'hf);
    fill_mode = MODE_OFF;
    stop_traffic();
    check_observed_counters("random");
    if (level1_results < 100 || level2_results < 10) begin
      fail($sformatf("random traffic gave only %0d and %0d hits", level1_results, level2_results));
    end
  endtask

  // one bank busy with lookups every cycle while retire offers two records a cycle

  task automatic test_busy_bank();
    logic [31:0] first;
    logic [31:0] last;
    longint first_edge;
    longint last_edge;
    counters_t counters;
    int rate;
    watchdog_ns = 150000;
    power_up();
    note("busy_bank: training the loop blocks of bank 0");
    for (int i = 0; i < 4; i++) begin
      pool_blocks.push_back(fresh_block(low_bits_for(0, 4 * i + 1, 0)));
      pool_contexts.push_back(2'd0);
      train_one(make_record(pool_blocks[i], 2'd0));
    end
    for (int i = 0; i < 4; i++) begin
      pool_blocks.push_back(fresh_block(low_bits_for(0, 4 * i + 33, 1)));
      pool_contexts.push_back(2'd0);
    end
    lookup_mode = MODE_BUSY_BANK;
    step(20);
    note("busy_bank: retire two records a cycle, all for bank 0");
    retire_mode = MODE_BUSY_BANK;
    step(300);
    read_value(REG_ALLOCATIONS, first);
    first_edge = edge_count;
    step(2500);
    read_value(REG_ALLOCATIONS, last);
    last_edge = edge_count;
    rate = rate_per_kcycle(first, last, last_edge - first_edge);
    note($sformatf("busy_bank: %0d allocations per 1000 cycles", rate));
    if (rate < 500) begin
      fail($sformatf("allocation rate %0d per 1000 cycles with a busy bank is below 500", rate));
    end
    retire_mode = MODE_OFF;
    wait_quiet(80);
    read_counters(counters);
    note($sformatf("busy_bank: %s", counters_text(counters)));
    if (counters.queue_peak < 4 || counters.queue_peak > 12) begin
      fail($sformatf("queue peak %0d outside the allowed depth", counters.queue_peak));
    end
    if (counters.queue_drops == 0) begin
      fail("no dropped queue operation counted");
    end
    if (counters.queue_drops != counters.demotions - counters.queue_peak) begin
      fail($sformatf("%0d demotions into a bank with no free cycle and a queue of %0d, but %0d drops counted",
                     counters.demotions, counters.queue_peak, counters.queue_drops));
    end
    if (counters.promotions != 0 || counters.level2_hits != 0) begin
      fail("second-level hits in a bank that never had a free cycle");
    end
    stop_traffic();
    check_observed_counters("busy_bank");
    busy_bank_neighbour(int'(counters.queue_peak));
    note("busy_bank: a core reset to start the directed cases from empty levels");
    core_reset(4);
    step(10);
    model.clear();
    expect_error_read();
    for (int bank = 0; bank < BANKS; bank++) begin
      one_place_left(int'(counters.queue_peak), bank);
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      note($sformatf("busy_bank: a core reset, then a full queue from every place of its ring in bank %0d", bank));
      core_reset(4);
      step(10);
      model.clear();
      expect_error_read();
      full_queue_ring(int'(counters.queue_peak), bank);
    end
  endtask

  // Keep bank 0 busy with lookups while one record in eight goes to bank 1, then look every retired block
  // up with promotion off. Bank 0 writes nothing until the lookups stop, so its full queue is written then
  // and every later demotion is dropped: a bank 0 block must be lost exactly when a drop was counted.
  // Bank 1 has free cycles and must lose none.
  task automatic busy_bank_neighbour(input int depth);
    logic [31:0] first;
    logic [31:0] last;
    longint first_edge;
    longint last_edge;
    counters_t counters;
    logic [3:0] enables;
    block_t blocks [2][$];
    int found [2][3];
    int first_id;
    int rate;
    int sent [2];
    note("busy_bank: a core reset, then lookups in bank 0 while one record in eight goes to bank 1");
    core_reset(4);
    step(10);
    model.clear();
    expect_error_read();
    busy_blocks.delete();
    neighbour_blocks.delete();
    busy_records = 0;
    neighbour_every = 8;
    lookup_mode = MODE_BUSY_BANK;
    step(20);
    retire_mode = MODE_BUSY_BANK;
    step(300);
    read_value(REG_ALLOCATIONS, first);
    first_edge = edge_count;
    step(1500);
    read_value(REG_ALLOCATIONS, last);
    last_edge = edge_count;
    rate = rate_per_kcycle(first, last, last_edge - first_edge);
    retire_mode = MODE_OFF;
    wait_quiet(60);
    neighbour_every = 0;
    release_bank(100);
    read_counters(counters);
    note($sformatf("busy_bank with bank 1: %s", counters_text(counters)));
    if (rate < 500) begin
      fail($sformatf("allocation rate %0d per 1000 cycles with bank 0 busy and bank 1 free is below 500", rate));
    end
    if (counters.tracker_drops != 0 || counters.coalesce_merges != 0 || counters.promotions != 0) begin
      fail("tracker drops, merges or promotions among distinct new blocks");
    end
    if (counters.queue_drops == 0) begin
      fail("no demotion dropped in bank 0 with no free cycle");
    end

    // look every block up with promotion off, so that no lookup moves one
    enables = 4'b1111;
    enables[CONTROL_PROMOTE] = 1'b0;
    set_control(enables);
    blocks[0] = busy_blocks;
    blocks[1] = neighbour_blocks;
    first_id = 100000;
    for (int bank = 0; bank < 2; bank++) begin
      foreach (blocks[bank][i]) begin
        issue_lookup(blocks[bank][i], 2'd0, EXPECT_ANY, empty_slots(), first_id + 10000 * bank + i);
      end
    end
    wait_quiet(12);
    set_control(4'b1111);

    // count the blocks of each bank that missed, hit in the first level and hit in the second
    for (int bank = 0; bank < 2; bank++) begin
      found[bank] = '{0, 0, 0};
      foreach (blocks[bank][i]) begin
        if (!outcome_level.exists(first_id + 10000 * bank + i)) begin
          fail($sformatf("no outcome for the lookup of bank %0d block %h", bank, blocks[bank][i]));
        end else begin
          found[bank][outcome_level[first_id + 10000 * bank + i]]++;
        end
      end
      sent[bank] = found[bank][0] + found[bank][2];
      note($sformatf("busy_bank with bank 1: bank %0d blocks: %0d retired, %0d in the first level, %0d in the second, %0d lost",
                     bank, blocks[bank].size(), found[bank][1], found[bank][2], found[bank][0]));
    end

    // judge the drops
    if (found[1][0] != 0) begin
      fail($sformatf("%0d blocks of bank 1 lost while only bank 0 was busy", found[1][0]));
    end
    if (32'(found[0][0]) != counters.queue_drops) begin
      fail($sformatf("%0d blocks of bank 0 lost but %0d queue drops counted", found[0][0], counters.queue_drops));
    end
    if (found[0][2] != depth) begin
      fail($sformatf("%0d blocks of bank 0 written, expected the %0d of its full queue", found[0][2], depth));
    end
    if (counters.demotions != 32'(sent[0] + sent[1])) begin
      fail($sformatf("%0d demotions counted, but %0d blocks left the first level", counters.demotions,
                     sent[0] + sent[1]));
    end
    note($sformatf("busy_bank with bank 1: bank 0 got %0d demotions and dropped %0d, bank 1 got %0d and dropped none, %0d allocations per 1000 cycles",
                   sent[0], counters.queue_drops, sent[1], rate));
    check_observed_counters("busy_bank with bank 1");
  endtask

  // Fill a busy bank's queue to one place short of full, then let a promotion send an invalidate and a
  // demotion to it at one edge: the invalidate is kept and the demotion dropped.
  task automatic one_place_left(input int depth, input int bank);
    block_t promoted;
    block_t victim;
    block_t other;
    block_t fillers [$];
    int low;
    logic [31:0] drops_before;
    logic [31:0] value;
    note($sformatf("busy_bank: bank %0d, one place left in a queue of %0d for an invalidate and a demotion", bank,
                   depth));
    low = low_bits_for(bank, 9 + 16 * (bank % 2), 2 + bank);
    promoted = fresh_block(low);
    victim = fresh_block(low);
    other = fresh_block(low);
    train_one(make_record(promoted, 2'd0, 1));
    train_one(make_record(victim, 2'd0, 2));
    train_one(make_record(other, 2'd0, 3));
    for (int j = 0; j < depth + 1; j++) begin
      fillers.push_back(fresh_block(low_bits_for(bank, 25 + 16 * (bank % 2), j)));
    end
    train(make_pair(fillers[0], 2'd0, 4, 5));
    train(make_pair(fillers[1], 2'd0, 4, 5));
    read_value(REG_QUEUE_DROPS, drops_before);
    occupy_bank(promoted, 1);
    step(10);
    for (int j = 2; j < depth + 1; j++) begin
      train(make_pair(fillers[j], 2'd0, 4, 5), 20);
    end
    void'(predicted_lookup(promoted, 2'd0));
    model.invalidate(victim, 2'd0);
    step(40);
    release_bank(200);
    read_value(REG_QUEUE_DROPS, value);
    if (value - drops_before != 1) begin
      fail($sformatf("%0d queue drops, expected the one demotion", value - drops_before));
    end
    probe(promoted, 2'd0);
    probe(victim, 2'd0);
    probe(other, 2'd0);
    foreach (fillers[j]) begin
      probe(fillers[j], 2'd0);
    end
  endtask

  // Place of the head in the queue ring of the bank under test. Every accepted operation leaves the ring
  // once, and every block since the last core reset lies in that bank.
  function automatic int ring_head(input int depth, input int drops);
    return int'((model.demotions + model.promotions - 32'(drops)) % depth);
  endfunction

  // Fill one bank's queue once from every place of its ring: demotions up to two places short of full, a
  // promotion whose invalidate and demotion take the last two places, and a promotion whose invalidate
  // and demotion are both dropped. Then every queued block must be found, and exactly two drops counted.
  task automatic full_queue_ring(input int depth, input int bank);
    bit covered [int];
    int drops;
    int first_set;
    int second_set;
    int filler_set;
    int spare_set;
    logic [31:0] counted;
    first_set = 4;
    second_set = 8;
    filler_set = 12;
    spare_set = 16;
    drops = 0;
    while (covered.size() < depth) begin
      block_t promoted [2];
      block_t victim [2];
      block_t kept [2];
      block_t queued [$];
      block_t checked [$];
      int head;
      int target;
      int sets [2];
      btb_sequential::level2_way_t saved_ways [2][L2_WAYS];
      logic [2:0] saved_plru [2];
      logic [31:0] drops_before;
      logic [31:0] value;

      // put one promoted block of each pair in the bank, its victim next in line in the first level
      for (int k = 0; k < 2; k++) begin
        int set_index;
        set_index = (k == 0) ? first_set : second_set;
        promoted[k] = fresh_block(low_bits_for(bank, set_index, $urandom_range(0, 15)));
        victim[k] = fresh_block(low_bits_for(bank, set_index, $urandom_range(0, 15)));
        kept[k] = fresh_block(low_bits_for(bank, set_index, $urandom_range(0, 15)));
        train_one(make_record(promoted[k], 2'd0, 1), 30);
        train_one(make_record(victim[k], 2'd0, 2), 30);
        train_one(make_record(kept[k], 2'd0, 3), 30);
      end

      // fill the filler set, so that every later filler demotes one block
      for (int j = 0; j < 2; j++) begin
        queued.push_back(fresh_block(low_bits_for(bank, filler_set, $urandom_range(0, 15))));
        train_one(make_record(queued[j], 2'd0, 6), 30);
      end

      // move the head to the nearest place not yet covered
      head = ring_head(depth, drops);
      target = -1;
      for (int distance = 0; distance < depth && target < 0; distance++) begin
        if (!covered.exists((head + distance) % depth)) begin
          target = (head + distance) % depth;
        end
      end
      while (head != target) begin
        train_one(make_record(fresh_block(low_bits_for(bank, spare_set, $urandom_range(0, 15))), 2'd0, 7), 30);
        head = ring_head(depth, drops);
      end
      covered[target] = 1'b1;
      note($sformatf("busy_bank: bank %0d queue filled from place %0d of %0d", bank, target, depth));

      // queue demotions in the busy bank, then the first promotion's pair
      read_value(REG_QUEUE_DROPS, drops_before);
      occupy_bank(promoted[0], 1);
      step(10);
      for (int j = 0; j < depth - 2; j++) begin
        block_t filler;
        filler = fresh_block(low_bits_for(bank, filler_set, j % 16));
        queued.push_back(filler);
        train(make_pair(filler, 2'd0, 4, 5), 20);
      end
      void'(predicted_lookup(promoted[0], 2'd0));
      step(40);

      // The second pair meets a full queue, so the bank keeps the promoted block and never gets the
      // victim. Undo both in the model.
      sets[0] = bank_set(promoted[1]);
      sets[1] = bank_set(victim[1]);
      for (int k = 0; k < 2; k++) begin
        saved_ways[k] = model.level2[bank][sets[k]];
        saved_plru[k] = model.plru[bank][sets[k]];
      end
      void'(predicted_lookup(promoted[1], 2'd0));
      for (int k = 1; k >= 0; k--) begin
        model.level2[bank][sets[k]] = saved_ways[k];
        model.plru[bank][sets[k]] = saved_plru[k];
      end
      step(40);
      release_bank(100);

      // check the drops and every block of the round
      read_value(REG_QUEUE_DROPS, value);
      drops += 2;
      if (value - drops_before != 2) begin
        fail($sformatf("full queue from place %0d: %0d queue drops, expected the second invalidate and demotion",
                       target, value - drops_before));
      end
      set_control(4'b1011);
      checked = queued;
      for (int k = 0; k < 2; k++) begin
        checked.push_back(promoted[k]);
        checked.push_back(victim[k]);
        checked.push_back(kept[k]);
      end
      foreach (checked[i]) begin
        void'(predicted_lookup(checked[i], 2'd0));
        step(2);
      end
      wait_quiet(12);
      set_control(4'b1111);
    end
    read_value(REG_QUEUE_DROPS, counted);
    if (counted != 32'(drops)) begin
      fail($sformatf("%0d queue drops counted over the ring, expected %0d", counted, drops));
    end
    check_model_counters($sformatf("busy_bank ring of bank %0d", bank));
    check_observed_counters($sformatf("busy_bank ring of bank %0d", bank));
  endtask

  // fill-bus stage

  task automatic test_fill();
    longint beats_before;
    watchdog_ns = 20000;
    power_up();
    note("fill: one beat, then idle");
    beats_before = fill_out_beats;
    push_fill_beats(1, 1'b1);
    push_fill_beats(12, 1'b0);
    step(16);
    if (fill_out_beats - beats_before != 1) begin
      fail($sformatf("one beat in gave %0d valid cycles out", fill_out_beats - beats_before));
    end
    note("fill: one beat, then a core reset during idle");
    beats_before = fill_out_beats;
    push_fill_beats(1, 1'b1);
    push_fill_beats(3, 1'b0);
    step(3);
    core_reset(4);
    push_fill_beats(10, 1'b0);
    step(14);
    if (fill_out_beats - beats_before != 1) begin
      fail($sformatf("one beat around a reset gave %0d valid cycles out", fill_out_beats - beats_before));
    end
    note("fill: a stream of beats through a core reset");
    push_fill_beats(30, 1'b1);
    step(10);
    core_reset(5);
    step(24);
    push_fill_beats(4, 1'b0);
    step(6);
    note("fill: random traffic");
    beats_before = fill_out_beats;
    fill_mode = MODE_FILL;
    lookup_mode = MODE_WORKLOAD;
    lookup_percent = 30;
    step(1500);
    fill_mode = MODE_OFF;
    step(4);
    if (fill_out_beats - beats_before < 600) begin
      fail($sformatf("only %0d beats passed", fill_out_beats - beats_before));
    end
    lookup_mode = MODE_OFF;
    expect_error_read();
  endtask

  task automatic push_fill_beats(input int count, input bit valid);
    fill_beat_t beat;
    repeat (count) begin
      for (int i = 0; i < 16; i++) begin
        beat.data[32*i +: 32] = $urandom();
      end
      beat.ctrl = {$urandom(), $urandom()};
      beat.ctrl[0] = valid;
      fill_queue.push_back(beat);
    end
  endtask

  // usefulness decides the bank victim

  task automatic test_usefulness();
    counters_t counters;
    watchdog_ns = 40000;
    power_up();
    set_control(4'b1011);
    for (int bank = 0; bank < BANKS; bank++) begin
      usefulness_in_bank(low_bits_for(bank, 37, 10), bank);
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      zero_counter_order(bank);
    end
    note("usefulness: first-level LRU and hits in every set");
    for (int set = 0; set < L1_SETS; set++) begin
      block_t blocks [3];
      for (int j = 0; j < 3; j++) begin
        blocks[j] = fresh_block(((j + 4) << 6) | set);
      end
      train(make_pair(blocks[0], 2'd0, 1, 2), 20);
      train(make_pair(blocks[1], 2'd0, 3, 4), 20);
      probe(blocks[0], 2'd0);
      train(make_pair(blocks[2], 2'd0, 5, 6), 20);
      probe(blocks[0], 2'd0);
      probe(blocks[2], 2'd0);
      probe(blocks[1], 2'd0);
    end
    read_counters(counters);
    if (counters.demotions != model.demotions || counters.allocations != model.allocations) begin
      fail($sformatf("%0d demotions and %0d allocations counted, expected %0d and %0d", counters.demotions,
                     counters.allocations, model.demotions, model.allocations));
    end
    set_control(4'b1111);
    check_model_counters("usefulness");
    check_observed_counters("usefulness");
  endtask

  // In one bank set: three blocks hit three times and one never hit fill the set, and a demotion must
  // replace the one never hit. Then every way is useful and a demotion ages the set.
  task automatic usefulness_in_bank(input int low, input int bank);
    block_t hot [3];
    block_t zero_block;
    block_t x_block;
    block_t y_block;
    block_t d_block;
    block_t w_block;
    block_t v_block;
    block_t u_block;
    int id;
    foreach (hot[i]) begin
      hot[i] = fresh_block(low);
    end
    zero_block = fresh_block(low);
    x_block = fresh_block(low);
    y_block = fresh_block(low);
    d_block = fresh_block(low);
    w_block = fresh_block(low);
    v_block = fresh_block(low);
    u_block = fresh_block(low);
    id = 1000 * (bank + 1);
    note($sformatf("usefulness: bank %0d, three blocks hit three times each, one block never hit", bank));
    train_one(make_record(hot[0], 2'd0, 1));
    train_one(make_record(hot[1], 2'd0, 2));
    repeat (3) begin
      probe(hot[0], 2'd0);
    end
    repeat (3) begin
      probe(hot[1], 2'd0);
    end
    train_one(make_record(hot[2], 2'd0, 3));
    repeat (3) begin
      probe(hot[2], 2'd0);
    end
    train_one(make_record(zero_block, 2'd0, 4));
    train_one(make_record(x_block, 2'd0, 5));
    train_one(make_record(y_block, 2'd0, 6));
    note($sformatf("usefulness: bank %0d, the bank set is full, one more demotion", bank));
    train_one(make_record(d_block, 2'd0, 7));
    probe(zero_block, 2'd0, id + 1);
    for (int i = 0; i < 3; i++) begin
      probe(hot[i], 2'd0, id + 2 + i);
    end
    probe(x_block, 2'd0, id + 5);
    if (outcome_level[id + 1] != 0) begin
      fail("the zero-usefulness block survived");
    end
    for (int i = 0; i < 3; i++) begin
      if (outcome_level[id + 2 + i] != 2) begin
        fail($sformatf("hot block %0d did not survive the demotion into its full set", i));
      end
    end
    if (outcome_level[id + 5] != 2) begin
      fail("the demoted block is not in the second level");
    end
    note($sformatf("usefulness: bank %0d, every way useful, the set ages", bank));
    repeat (2) begin
      probe(d_block, 2'd0);
    end
    probe(y_block, 2'd0);
    train_one(make_record(w_block, 2'd0, 8));
    train_one(make_record(v_block, 2'd0, 9));
    train_one(make_record(u_block, 2'd0, 10));
    foreach (hot[i]) begin
      probe(hot[i], 2'd0);
    end
    probe(x_block, 2'd0);
    probe(y_block, 2'd0);
    probe(d_block, 2'd0);
    probe(w_block, 2'd0);
    probe(v_block, 2'd0);
    probe(u_block, 2'd0);
  endtask

  // Four blocks never hit fill a bank set in way order, so every counter is 0 and the PLRU bits point at
  // way 0. The next demotion must replace way 0, and the one after it way 2.
  task automatic zero_counter_order(input int bank);
    block_t blocks [8];
    int low;
    int id;
    low = low_bits_for(bank, 45, 3);
    id = 7000 + 100 * bank;
    note($sformatf("usefulness: bank %0d, a set of counters at zero replaced in PLRU order", bank));
    foreach (blocks[i]) begin
      blocks[i] = fresh_block(low);
      train_one(make_record(blocks[i], 2'd0, i + 1));
    end
    foreach (blocks[i]) begin
      probe(blocks[i], 2'd0, id + i);
    end
    if (outcome_level[id] != 0 || outcome_level[id + 2] != 0) begin
      fail($sformatf("bank %0d: the blocks of ways 0 and 2 should have been replaced, found at levels %0d and %0d",
                     bank, outcome_level[id], outcome_level[id + 2]));
    end
    if (outcome_level[id + 1] != 2 || outcome_level[id + 3] != 2) begin
      fail($sformatf("bank %0d: the blocks of ways 1 and 3 should have stayed, found at levels %0d and %0d", bank,
                     outcome_level[id + 1], outcome_level[id + 3]));
    end
  endtask

  // core reset in mid-traffic

  task automatic test_reset_core();
    apb_response_t response;
    block_t trained_blocks [$];
    block_t fresh [3];
    record_t first_record;
    block_t late_block;
    longint release_edge;
    logic [31:0] value;
    watchdog_ns = 20000;
    power_up();
    note("reset_core: training before the reset");
    for (int i = 0; i < 6; i++) begin
      trained_blocks.push_back(fresh_block(((i % 3) << 6) | 9));
      train_one(make_record(trained_blocks[i], 2'd0), 30);
    end
    foreach (trained_blocks[i]) begin
      probe(trained_blocks[i], 2'd0);
    end
    note("reset_core: traffic, then a reset in the middle of it");
    pool_blocks = trained_blocks;
    lookup_mode = MODE_RANDOM;
    retire_mode = MODE_WORKLOAD;
    fill_mode = MODE_FILL;
    step(200);
    late_block = fresh_block();
    offer(make_record(late_block, 2'd0, 3));
    step(3);
    core_reset(7);
    release_edge = edge_count + 8;
    step(5);
    lookup_mode = MODE_OFF;
    retire_mode = MODE_OFF;
    fill_mode = MODE_OFF;
    offered_valid = 1'b0;
    retire_queue.delete();
    model.clear();
    first_record = make_record(fresh_block(), 2'd0, 6);
    issue_lookup(fresh_block(), 2'd0, EXPECT_MISS, empty_slots(), 0, release_edge);
    offer(first_record, 1'b0, '0, release_edge);
    model.retire('{first_record});
    step(2);
    if (edge_count >= release_edge) begin
      fail("bench lost the first cycle after reset");
    end
    step(40);
    note("reset_core: lookups after the reset");
    void'(predicted_lookup(first_record.block, 2'd0));
    void'(predicted_lookup(late_block, 2'd0));
    foreach (trained_blocks[i]) begin
      void'(predicted_lookup(trained_blocks[i], 2'd0));
    end
    wait_quiet(12);
    note("reset_core: first allocations after the reset");
    for (int i = 0; i < 2; i++) begin
      fresh[i] = fresh_block((i << 6) | 9);
      train_one(make_record(fresh[i], 2'd0, i));
    end
    read_value(REG_DEMOTIONS, value);
    if (value != 0) begin
      fail($sformatf("%0d demotions after two allocations into an empty set", value));
    end
    fresh[2] = fresh_block((2 << 6) | 9);
    train_one(make_record(fresh[2], 2'd0, 2));
    read_value(REG_DEMOTIONS, value);
    if (value != 1) begin
      fail($sformatf("%0d demotions after the third allocation into a set, expected 1", value));
    end
    for (int i = 0; i < 3; i++) begin
      probe(fresh[i], 2'd0);
    end
    note("reset_core: lookups numbered while lookups are disabled");
    set_control(4'b1110);
    model.lookup_enable = 1'b0;
    expect_no_results = 1'b1;
    for (int i = 0; i < 300; i++) begin
      issue_lookup(fresh[i % 3], 2'd0, EXPECT_MISS, empty_slots());
    end
    wait_quiet(10);
    expect_no_results = 1'b0;
    set_control(4'b1111);
    for (int i = 0; i < 3; i++) begin
      probe(fresh[i], 2'd0);
    end
    check_observed_counters("reset_core");
    note("reset_core: a reset while a record waits to be coalesced");
    late_block = fresh_block();
    offer(make_record(late_block, 2'd0, 1));
    step(4);
    core_reset(3);
    step(40);
    model.clear();
    probe(late_block, 2'd0);
    probe(fresh[0], 2'd0);
    note("reset_core: a four-cycle reset during a counter read");
    expect_error_read();
    issue_lookup(fresh_block(), 2'd0, EXPECT_MISS, empty_slots());
    step(12);
    background_transfer(1'b0, REG_LOOKUPS);
    while (apb_state != APB_ACCESS) begin
      step();
    end
    step(1);
    core_reset(4);
    wait_background(response);
    judge_counter_read(REG_LOOKUPS, response);
    if (response.error === 1'b0 && response.data != 1) begin
      fail($sformatf("counter read across a reset returned %0d without pslverr", response.data));
    end
    step(20);
    read_value(REG_LOOKUPS, value);
    if (value != 0) begin
      fail($sformatf("lookups counter %0d after a reset with no lookup", value));
    end
  endtask

  // counter reads that meet a core reset

  // A reset that begins more than this many pclk cycles before a read completes must be reported by that
  // read. Only a reset closer to the completion may be left to the next read (Interface, Accesses).
  localparam int  REPORT_WINDOW = 4;
  localparam real PCLK_NS       = 10.0;

  string read_reset_cases [string];
  int    read_reset_counts [string];

  function automatic void read_reset_issue(string kind, string where);
    if (!read_reset_counts.exists(kind)) begin
      read_reset_counts[kind] = 0;
      read_reset_cases[kind] = where;
    end else if (read_reset_counts[kind] < 12) begin
      read_reset_cases[kind] = {read_reset_cases[kind], ", ", where};
    end
    read_reset_counts[kind]++;
  endfunction

  // Judge a value read without an error against the bench's own count over the edges of the copy.
  function automatic bit plausible_count(logic [31:0] value, longint first_edge, longint last_edge);
    return longint'(value) >= lookups_history[first_edge % 4096] && longint'(value) <= lookups_history[last_edge % 4096];
  endfunction

  // Read LOOKUPS with rst_n at 0 for hold edges from about delay edges into the read's access phase, then
  // read once more. Exactly one of the read in progress at the reset and the read after it must report
  // the reset, with pslverr 1 and prdata 0, after the reset ends. No further read is made, so the next
  // case starts right after a read that may have reported, and a report flag that outlives its read
  // shows there as an error without a reset.
  task automatic read_reset_case(input int delay, input int hold, inout realtime latest_left);
    apb_response_t responses [$];
    apb_response_t response;
    int resets_before;
    int in_progress;
    int reporter;
    longint begin_edge;
    longint end_edge;
    realtime begin_time;
    string where;
    string summary;
    step($urandom_range(12, 20));
    resets_before = reset_edges.size();

    // start a read and the reset inside it
    background_transfer(1'b0, REG_LOOKUPS);
    while (apb_state != APB_ACCESS) begin
      step();
    end
    step(delay);
    core_reset(hold);
    wait_background(response);
    responses.push_back(response);

    // read on until the read in progress at the reset and the one after it have completed
    in_progress = -1;
    begin_edge = 0;
    while (in_progress < 0 || responses.size() < in_progress + 2) begin
      if (reset_edges.size() > resets_before) begin
        begin_edge = reset_edges[resets_before];
        foreach (responses[i]) begin
          if (in_progress < 0 && responses[i].end_edge >= begin_edge) begin
            in_progress = i;
          end
        end
      end
      if (in_progress < 0 || responses.size() < in_progress + 2) begin
        background_transfer(1'b0, REG_LOOKUPS);
        wait_background(response);
        responses.push_back(response);
      end
    end
    reporter = -1;
    if (responses[in_progress].error === 1'b1) begin
      reporter = in_progress;
    end else if (responses[in_progress + 1].error === 1'b1) begin
      reporter = in_progress + 1;
    end
    while (reset_hold > 0 || rst_n !== 1'b1) begin
      step();
    end
    step(2);
    end_edge = reset_release_edge;
    begin_time = reset_times[resets_before];
    where = $sformatf("hold %0d delay %0d", hold, delay);

    // judge each read
    summary = "";
    foreach (responses[i]) begin
      apb_response_t r;
      r = responses[i];
      summary = {summary, $sformatf("; read %0d %s at %0.1f ns", i + 1,
                                    (r.error === 1'b1) ? "pslverr" : $sformatf("%0d", r.data),
                                    r.end_time - begin_time)};
      if (r.aborted) begin
        read_reset_issue("a read was abandoned", where);
      end
      if ((r.end_edge < begin_edge || r.start_edge > end_edge) && r.wait_cycles > 15) begin
        read_reset_issue("a read away from the reset took more than 16 pclk cycles", where);
      end
      if (i < in_progress) begin
        if (r.error === 1'b1) begin
          read_reset_issue("a read before the reset ended with pslverr", where);
        end else if (!plausible_count(r.data, r.start_edge, r.end_edge)) begin
          read_reset_issue("a read before the reset returned a count that LOOKUPS never held", where);
        end
      end else if (i == reporter) begin
        if (r.data !== '0) begin
          read_reset_issue("a read with pslverr returned data", where);
        end
        if (r.end_edge < end_edge) begin
          read_reset_issue("a read with pslverr completed before the reset ended", where);
        end
      end else if (reporter >= 0 && i > reporter) begin
        if (r.error === 1'b1) begin
          read_reset_issue("one reset was reported twice", where);
        end else if (!plausible_count(r.data, r.start_edge, r.end_edge)) begin
          read_reset_issue("a read after the report returned a count that LOOKUPS never held", where);
        end
      end else if (i == in_progress) begin
        if (r.start_edge >= begin_edge) begin
          read_reset_issue("the first read after a reset did not report it", where);
        end else begin
          if (!plausible_count(r.data, r.start_edge, begin_edge - 1)) begin
            read_reset_issue("the read in progress returned a count that LOOKUPS did not hold before the reset", where);
          end
          if (r.end_time - begin_time > REPORT_WINDOW * PCLK_NS) begin
            read_reset_issue($sformatf("a reset more than %0d pclk cycles before the completion was left to the next read",
                                       REPORT_WINDOW), where);
          end
          if (r.end_time - begin_time > latest_left) begin
            latest_left = r.end_time - begin_time;
          end
        end
      end
    end
    if (reporter < 0) begin
      read_reset_issue("neither the read in progress nor the next one reported the reset", where);
    end
    note($sformatf("reset_during_read: %s: reset %0d edges into read 1%s", where, begin_edge - responses[0].start_edge,
                   summary));

    // leave the report flags as the reads left them
    last_read_end = responses[$].end_edge;
    report_required = 1'b0;
    report_optional = 1'b0;
  endtask

  task automatic test_reset_during_read();
    realtime latest_left;
    watchdog_ns = longint'($realtime) + 60000;
    power_up();
    read_reset_cases.delete();
    read_reset_counts.delete();
    latest_left = 0.0;
    filler_block = fresh_block();
    filler_period = 1;
    lookup_percent = 100;
    lookup_mode = MODE_FILLER;
    step(20);
    note("reset_during_read: a 3-edge core reset 0 to 84 edges into a LOOKUPS read");
    for (int delay = 0; delay <= 84; delay++) begin
      read_reset_case(delay, 3, latest_left);
    end
    note("reset_during_read: a core reset of 30 to 120 edges across the read");
    for (int delay = 0; delay <= 84; delay += 3) begin
      read_reset_case(delay, $urandom_range(30, 120), latest_left);
    end
    lookup_mode = MODE_OFF;
    wait_quiet(12);
    note($sformatf("reset_during_read: resets left to the next read began at most %0.1f ns before the read completed",
                   latest_left));
    foreach (read_reset_counts[kind]) begin
      string more;
      more = "";
      if (read_reset_counts[kind] > 12) begin
        more = ", ...";
      end
      fail($sformatf("reset_during_read: %s in %0d cases (%s%s)", kind, read_reset_counts[kind],
                     read_reset_cases[kind], more));
    end
    check_observed_counters("reset_during_read");
  endtask

  // contexts in one block

  task automatic test_contexts();
    block_t shared;
    block_t second;
    block_t others [3];
    record_t records [4];
    watchdog_ns = 20000;
    power_up();
    shared = fresh_block(10'h133);
    note("contexts: two contexts train one block and offset in one cycle");
    records[0] = make_record(shared, 2'd0, 3);
    records[1] = make_record(shared, 2'd1, 3);
    offer(records[0], 1'b1, records[1]);
    model.retire('{records[0]});
    model.retire('{records[1]});
    step(40);
    for (int c = 0; c < 4; c++) begin
      probe(shared, 2'(c));
    end
    note("contexts: a third context in the same set");
    records[2] = make_record(shared, 2'd2, 5);
    train_one(records[2]);
    for (int c = 0; c < 4; c++) begin
      probe(shared, 2'(c));
    end
    note("contexts: records of two contexts in consecutive cycles");
    second = fresh_block(10'h0c7);
    records[0] = make_record(second, 2'd0, 1);
    records[1] = make_record(second, 2'd1, 2);
    offer(records[0]);
    offer(records[1]);
    model.retire('{records[0]});
    model.retire('{records[1]});
    step(40);
    for (int c = 0; c < 4; c++) begin
      probe(second, 2'(c));
    end
    note("contexts: both contexts demoted, then promoted one at a time");
    for (int i = 0; i < 3; i++) begin
      others[i] = fresh_block(10'h133 ^ ((i + 1) << 6));
      train_one(make_record(others[i], 2'd3, 2), 30);
    end
    step(20);
    for (int round = 0; round < 2; round++) begin
      for (int c = 0; c < 4; c++) begin
        probe(shared, 2'(c));
        step(20);
      end
    end
    for (int c = 0; c < 4; c++) begin
      probe(others[0], 2'(c));
    end
    check_model_counters("contexts");
    check_observed_counters("contexts");
  endtask

  task automatic check_model_counters(input string where);
    counters_t counters;
    check_level2_identities(where);
    read_counters(counters);
    if (counters.allocations != model.allocations || counters.demotions != model.demotions ||
        counters.promotions != model.promotions) begin
      fail($sformatf("%s: counted %0d allocations, %0d demotions and %0d promotions, expected %0d, %0d and %0d",
                     where, counters.allocations, counters.demotions, counters.promotions, model.allocations,
                     model.demotions, model.promotions));
    end
    if (counters.coalesce_merges != model.merges || counters.tracker_drops != model.tracker_drops) begin
      fail($sformatf("%s: counted %0d coalescing merges and %0d tracker drops, expected %0d and %0d", where,
                     counters.coalesce_merges, counters.tracker_drops, model.merges, model.tracker_drops));
    end
  endtask

  // records of one block through aliasing addresses

  // Change block[41:30] and block[21:10] by one value, which leaves the set, the folded tag and so the
  // block's identity as they were.
  function automatic block_t alias_of(block_t block, logic [11:0] change);
    block_t other;
    other = block;
    other[41:30] = block[41:30] ^ change;
    other[21:10] = block[21:10] ^ change;
    return other;
  endfunction

  function automatic logic [11:0] random_change();
    return 12'($urandom_range(1, 4095));
  endfunction

  // Offer two records, the second distance cycles after the first (0 for one edge, record 1 the younger),
  // and after 200 idle cycles look up both blocks and compare the counters with the model.
  task automatic alias_case(input string name, input record_t first, input record_t second, input int distance,
                            input int lanes [2], inout logic [31:0] counts [$], inout int id);
    logic [11:0] addresses [$] = '{REG_ALLOCATIONS, REG_TRACKER_DROPS, REG_COALESCE_MERGES};
    logic [31:0] later [$];
    int added [3];
    int expected [3];
    bit one_block;
    longint start_edge;
    string problems;
    record_t records [2];
    btb_sequential::outcome_t outcome [2];
    one_block = block_identity(first.block) == block_identity(second.block) && first.context_id == second.context_id;
    note($sformatf("aliasing: %s, blocks %h and %h, contexts %0d and %0d, offsets %0d and %0d, %0d cycles apart",
                   name, first.block, second.block, first.context_id, second.context_id, first.offset, second.offset,
                   distance));

    // offer the records
    accepted_edges.delete();
    start_edge = edge_count + 4;
    if (distance == 0) begin
      offer(first, 1'b1, second, start_edge);
    end else begin
      offer_lane(first, lanes[0], start_edge);
      offer_lane(second, lanes[1], start_edge + distance);
    end
    if (one_block) begin
      model.retire('{first, second});
      expected = '{1, 0, 1};
    end else begin
      model.retire('{first});
      model.retire('{second});
      expected = '{2, 0, 0};
    end
    wait_quiet(200);
    if (accepted_edges.size() != ((distance == 0) ? 1 : 2) || accepted_edges[0] != start_edge ||
        (distance != 0 && accepted_edges[1] != start_edge + distance)) begin
      fail($sformatf("aliasing: %s: records accepted at %p, offered from %0d", name, accepted_edges, start_edge));
    end

    // look up both blocks
    records = '{first, second};
    for (int r = 0; r < 2; r++) begin
      outcome[r] = model.lookup(records[r].block, records[r].context_id);
      issue_lookup(records[r].block, records[r].context_id, EXPECT_ANY, empty_slots(), id + r);
      step(10);
    end
    wait_quiet(12);
    problems = "";
    for (int r = 0; r < 2; r++) begin
      if (outcome_level[id + r] != outcome[r].level || !same_slots(outcome_slots[id + r], outcome[r].slots)) begin
        problems = {problems, $sformatf("; lookup of %h gave level %0d %s, expected level %0d %s", records[r].block,
                                        outcome_level[id + r], slots_text(outcome_slots[id + r]), outcome[r].level,
                                        slots_text(outcome[r].slots))};
      end
    end
    id += 2;

    // compare the counters
    read_some(addresses, later);
    foreach (added[c]) begin
      added[c] = int'(later[c] - counts[c]);
    end
    counts = later;
    if (added[0] != expected[0] || added[1] != expected[1] || added[2] != expected[2]) begin
      problems = {problems, $sformatf("; ALLOCATIONS +%0d, TRACKER_DROPS +%0d, COALESCE_MERGES +%0d, expected +%0d, +%0d and +%0d",
                                      added[0], added[1], added[2], expected[0], expected[1], expected[2])};
    end
    if (problems != "") begin
      fail($sformatf("aliasing: %s%s", name, problems));
    end
  endtask

  task automatic test_aliasing();
    logic [11:0] addresses [$] = '{REG_ALLOCATIONS, REG_TRACKER_DROPS, REG_COALESCE_MERGES};
    logic [31:0] counts [$];
    int sets [$];
    int lanes [2];
    int id;
    block_t block;
    block_t other;
    record_t first;
    record_t second;
    watchdog_ns = longint'($realtime) + 30000;
    power_up();
    model = new();
    for (int s = 0; s < 64; s++) begin
      if (s != 20) begin
        sets.push_back(s);
      end
    end
    sets.shuffle();
    sets.push_front(20);
    id = 7000;
    read_some(addresses, counts);

    // check the construction once
    block = fresh_block((3 << 6) | 20);
    other = alias_of(block, 12'h5a3);
    if (other == block || level1_set(other) != 20 || level1_tag(other) != level1_tag(block)) begin
      fail($sformatf("aliasing: %h and %h do not alias", block, other));
    end

    // report's case, then the second record 1 to 4 cycles later
    for (int distance = 0; distance <= 4; distance++) begin
      if (distance > 0) begin
        block = fresh_block(($urandom_range(0, 15) << 6) | sets[0]);
      end
      other = alias_of(block, random_change());
      first = make_record(block, 2'd1, 2);
      first.kind = 3'd1;
      second = make_record(other, 2'd1, 9);
      second.kind = 3'd5;
      lanes = '{0, 0};
      alias_case($sformatf("set %0d", sets[0]), first, second, distance, lanes, counts, id);
      if (distance == 0 && outcome_level[id - 2] == 1) begin
        note($sformatf("aliasing: the report's case hit with slot 0 at offset %0d and slot 1 %s",
                       outcome_slots[id - 2][0].offset,
                       outcome_slots[id - 2][1].valid ? $sformatf("at offset %0d", outcome_slots[id - 2][1].offset)
                                                      : "empty"));
      end
      void'(sets.pop_front());
    end

    // random aliasing values, sets, contexts, offsets, lanes and order
    for (int n = 0; n < 12; n++) begin
      context_t context_id;
      block = fresh_block(($urandom_range(0, 15) << 6) | sets[0]);
      other = alias_of(block, random_change());
      context_id = 2'($urandom_range(0, 3));
      if ($urandom_range(0, 1)) begin
        first = make_record(block, context_id);
        second = make_record(other, context_id);
      end else begin
        first = make_record(other, context_id);
        second = make_record(block, context_id);
      end
      lanes = '{$urandom_range(0, 1), $urandom_range(0, 1)};
      alias_case($sformatf("random case %0d in set %0d", n, sets[0]), first, second, $urandom_range(0, 4), lanes,
                 counts, id);
      void'(sets.pop_front());
    end

    // blocks that must stay apart: another context, a changed tag, a changed block[9:6]
    for (int n = 0; n < 3; n++) begin
      block = fresh_block((5 << 6) | sets[0]);
      other = alias_of(block, random_change());
      first = make_record(block, 2'd1, 2);
      second = make_record(other, 2'd1, 9);
      case (n)
        0: second.context_id = 2'd2;
        1: second.block = block ^ {random_change(), 30'b0};
        default: second.block[9:6] = block[9:6] ^ 4'h4;
      endcase
      lanes = '{0, 1};
      alias_case($sformatf("separate blocks %0d in set %0d", n, sets[0]), first, second, 3 * (n % 2), lanes,
                 counts, id);
      void'(sets.pop_front());
    end
    check_model_counters("aliasing");
    check_observed_counters("aliasing");
  endtask

  // APB reset, core reset under a counter read, and the enables

  task automatic test_apb_reset();
    block_t enable_blocks [4];
    int unsigned demotions_expected;
    int offsets [6] = '{-3, 0, 2, 4, 7, 11};
    logic [11:0] unmapped [10] = '{12'h004, 12'h008, 12'h00c, 12'h03c, 12'h040, 12'h110, 12'h810, 12'hffc,
                                   12'h011, 12'h001};
    block_t kept;
    block_t discarded [$];
    record_t restart_records [3];
    logic [31:0] value;
    logic [31:0] earlier;
    logic error;
    apb_response_t response;
    longint accepted_before;
    longint release_edge;
    watchdog_ns = 30000;
    power_up();
    kept = fresh_block();
    train_one(make_record(kept, 2'd0, 4));
    probe(kept, 2'd0);
    note("apb_reset: register map");
    apb_write(REG_CONTROL, 32'hfffffff5);
    apb_read(REG_CONTROL, value, error);
    apb_write(REG_CONTROL, 32'h0000000f);
    foreach (unmapped[i]) begin
      apb_transfer(1'b0, unmapped[i], '0, response);
      apb_transfer(1'b1, unmapped[i], $urandom(), response);
    end
    apb_transfer(1'b1, REG_LOOKUPS, 32'h12345678, response);
    apb_transfer(1'b1, REG_ALLOCATIONS, 32'h0, response);
    step(200);
    read_value(REG_LOOKUPS, value);
    if (value != 32'(lookups_seen)) begin
      fail($sformatf("lookups counter %0d after a write to it, bench saw %0d", value, lookups_seen));
    end
    read_value(REG_ALLOCATIONS, value);
    if (value != 1) begin
      fail($sformatf("allocations counter %0d after a write to it, expected 1", value));
    end
    note("apb_reset: short core resets around counter reads");
    foreach (offsets[i]) begin
      longint seen;
      seen = lookups_seen;
      issue_lookup(fresh_block(), 2'd0, EXPECT_MISS, empty_slots());
      step(12);
      seen = lookups_seen;
      if (offsets[i] < 0) begin
        core_reset(4);
        background_transfer(1'b0, REG_LOOKUPS);
      end else begin
        background_transfer(1'b0, REG_LOOKUPS);
        while (apb_state != APB_ACCESS) begin
          step();
        end
        step(offsets[i]);
        core_reset(4);
      end
      wait_background(response);
      judge_counter_read(REG_LOOKUPS, response);
      if (response.error === 1'b0 && response.data != 32'(seen)) begin
        fail($sformatf("counter read without pslverr around a reset returned %0d, expected %0d", response.data,
                       seen));
      end
      if (response.error === 1'b1 && response.end_edge <= reset_release_edge) begin
        fail("counter read that met a core reset completed before the reset ended");
      end
      note($sformatf("apb_reset: reset %0d cycles into a read, pslverr %b", offsets[i], response.error));
      step(20);
      read_value(REG_LOOKUPS, value);
      if (value != 32'(lookups_seen)) begin
        fail($sformatf("lookups counter %0d after the reset, bench saw %0d", value, lookups_seen));
      end
    end
    note("apb_reset: a counter read while the core is held in reset");
    core_reset(60);
    step(3);
    apb_transfer(1'b0, REG_LOOKUPS, '0, response);
    judge_counter_read(REG_LOOKUPS, response);
    if (response.error !== 1'b1 || response.end_edge <= reset_release_edge) begin
      fail($sformatf("counter read during a core reset ended at edge %0d with pslverr %b", response.end_edge,
                     response.error));
    end
    step(20);
    kept = fresh_block();
    avoid_set = level1_set(kept);
    train_one(make_record(kept, 2'd0, 4));
    note("apb_reset: an APB reset in mid-traffic, access in the first cycle after it");
    set_control(4'b1011);
    pool_blocks.delete();
    pool_contexts.delete();
    pool_blocks.push_back(kept);
    lookup_mode = MODE_RANDOM;
    lookup_percent = 50;
    retire_mode = MODE_WORKLOAD;
    retire_percent = 60;
    step(100);
    read_value(REG_ALLOCATIONS, earlier);
    accepted_before = records_accepted;
    background_transfer(1'b0, REG_ALLOCATIONS);
    while (apb_state != APB_ACCESS) begin
      step();
    end
    step(2);
    apb_reset(3);
    wait_background(response);
    if (!response.aborted) begin
      fail("a counter read completed across an APB reset");
    end
    apb_transfer(1'b0, REG_CONTROL, '0, response);
    if (response.aborted || response.error !== 1'b0 || response.data !== 32'hf || response.wait_cycles != 0) begin
      fail($sformatf("control reads %h with pslverr %b in the first cycle after an APB reset", response.data,
                     response.error));
    end
    model.promote_enable = 1'b1;
    step(200);
    read_value(REG_ALLOCATIONS, value);
    if (value == earlier || records_accepted == accepted_before) begin
      fail("retire stopped after an APB reset");
    end
    note("apb_reset: an APB reset with a counter read in the first cycle after it");
    apb_reset(2);
    read_value(REG_LOOKUPS, value);
    note("apb_reset: an APB reset with an access one cycle after it");
    apb_reset(2);
    apb_transfer(1'b1, REG_CONTROL, 32'h7, response, 1);
    if (response.aborted || response.error !== 1'b0) begin
      fail("control write after an APB reset failed");
    end
    apb_transfer(1'b0, REG_CONTROL, '0, response);
    apb_write(REG_CONTROL, 32'hf);
    step(100);
    stop_traffic();
    probe(kept, 2'd0);
    check_observed_counters("apb_reset");
    note("apb_reset: lookups while lookups are disabled keep their numbers and change no state");
    for (int j = 0; j < 4; j++) begin
      enable_blocks[j] = fresh_block(10'h3c6);
    end
    train_one(make_record(enable_blocks[0], 2'd0, 1));
    train_one(make_record(enable_blocks[1], 2'd0, 2));
    set_control(4'b1110);
    expect_no_results = 1'b1;
    for (int i = 0; i < 40; i++) begin
      issue_lookup(enable_blocks[0], 2'd0, EXPECT_MISS, empty_slots());
    end
    wait_quiet(10);
    expect_no_results = 1'b0;
    set_control(4'b1111);
    train_one(make_record(enable_blocks[2], 2'd0, 3));
    probe(enable_blocks[1], 2'd0);
    probe(enable_blocks[2], 2'd0);
    note("apb_reset: second level disabled");
    read_value(REG_DEMOTIONS, earlier);
    demotions_expected = model.demotions;
    set_control(4'b0111);
    probe(enable_blocks[0], 2'd0);
    train_one(make_record(enable_blocks[3], 2'd0, 4));
    probe(enable_blocks[1], 2'd0);
    read_value(REG_DEMOTIONS, value);
    if (value - earlier != model.demotions - demotions_expected) begin
      fail($sformatf("%0d demotions with the second level disabled, expected %0d", value - earlier,
                     model.demotions - demotions_expected));
    end
    set_control(4'b1111);
    for (int j = 0; j < 4; j++) begin
      probe(enable_blocks[j], 2'd0);
    end
    note("apb_reset: allocation disabled");
    set_control(4'b1101);
    read_value(REG_ALLOCATIONS, earlier);
    expect_ready_high = 1'b1;
    for (int i = 0; i < 100; i++) begin
      record_t pair [2];
      for (int j = 0; j < 2; j++) begin
        pair[j] = make_record(fresh_block(), 2'd0);
        discarded.push_back(pair[j].block);
      end
      offer(pair[0], 1'b1, pair[1]);
    end
    wait_quiet(200);
    read_value(REG_ALLOCATIONS, value);
    if (value != earlier) begin
      fail($sformatf("%0d allocations while allocation was disabled", value - earlier));
    end
    read_value(REG_COALESCE_MERGES, value);
    for (int i = 0; i < 20; i++) begin
      issue_lookup(discarded[10 * i], 2'd0, EXPECT_MISS, empty_slots());
    end
    wait_quiet(12);
    note("apb_reset: records right after a core reset while allocation is disabled");
    core_reset(3);
    release_edge = edge_count + 4;
    for (int i = 0; i < 3; i++) begin
      restart_records[i] = make_record(fresh_block(), 2'd0, i);
    end
    offer(restart_records[0], 1'b0, '0, release_edge + 1);
    offer(restart_records[1], 1'b0, '0, release_edge + 2);
    offer(restart_records[2], 1'b0, '0, release_edge + 10);
    wait_quiet(200);
    expect_ready_high = 1'b0;
    for (int i = 0; i < 2; i++) begin
      issue_lookup(restart_records[i].block, 2'd0, EXPECT_LEVEL1, one_slot(restart_records[i]));
    end
    issue_lookup(restart_records[2].block, 2'd0, EXPECT_MISS, empty_slots());
    wait_quiet(12);
    set_control(4'b1111);
    kept = fresh_block();
    train_one(make_record(kept, 2'd0, 9));
    probe(kept, 2'd0);
    expect_error_read();
    counter_snapshot_cases();
  endtask

  // Read LOOKUPS while a lookup is sampled at every edge. The copy is taken at an edge during the read, so
  // the value lies between the count at the setup edge and the count at the completing edge.
  task automatic counter_snapshot_cases();
    note("apb_reset: LOOKUPS read while it counts every cycle");
    filler_block = fresh_block();
    filler_period = 1;
    lookup_percent = 100;
    lookup_mode = MODE_FILLER;
    step(20);
    for (int i = 0; i < 8; i++) begin
      apb_response_t response;
      longint low;
      longint high;
      apb_transfer(1'b0, REG_LOOKUPS, '0, response, i);
      judge_counter_read(REG_LOOKUPS, response);
      low = lookups_history[response.start_edge % 4096];
      high = lookups_history[response.end_edge % 4096];
      if (response.aborted || response.error !== 1'b0) begin
        fail("LOOKUPS read under lookups ended with an error");
      end else if (longint'(response.data) < low || longint'(response.data) > high) begin
        fail($sformatf("LOOKUPS read %0d, but the count was %0d at the setup edge and %0d at the last edge",
                       response.data, low, high));
      end else begin
        note($sformatf("apb_reset: LOOKUPS read %0d, between %0d at the setup edge and %0d at the last edge",
                       response.data, low, high));
      end
    end
    lookup_mode = MODE_OFF;
    wait_quiet(12);
  endtask

  // slot merge rule

  task automatic test_slots();
    block_t block;
    block_t pair_block;
    block_t next_block;
    block_t level2_block;
    record_t first;
    record_t second;
    record_t third;
    watchdog_ns = 20000;
    power_up();
    block = fresh_block(10'h011);
    note("slots: a present block learns a second branch");
    train_one(make_record(block, 2'd1, 2));
    probe(block, 2'd1);
    train_one(make_record(block, 2'd1, 7));
    probe(block, 2'd1);
    note("slots: a third offset replaces by the merge rule");
    train_one(make_record(block, 2'd1, 9));
    probe(block, 2'd1);
    note("slots: a known offset takes the new target");
    train_one(make_record(block, 2'd1, 7));
    probe(block, 2'd1);
    note("slots: two records of one branch in one cycle");
    pair_block = fresh_block(10'h012);
    first = make_record(pair_block, 2'd0, 5);
    second = make_record(pair_block, 2'd0, 5);
    offer(first, 1'b1, second);
    model.retire('{first, second});
    step(40);
    probe(pair_block, 2'd0);
    note("slots: two records of one branch in consecutive cycles");
    next_block = fresh_block(10'h013);
    first = make_record(next_block, 2'd0, 4);
    second = make_record(next_block, 2'd0, 4);
    offer(first);
    offer(second);
    model.retire('{first, second});
    step(40);
    probe(next_block, 2'd0);
    note("slots: two new branches in one cycle on a present block");
    first = make_record(block, 2'd1, 1);
    second = make_record(block, 2'd1, 12);
    offer(first, 1'b1, second);
    model.retire('{first, second});
    step(40);
    probe(block, 2'd1);
    note("slots: a branch added while the block is in the second level");
    level2_block = fresh_block(10'h021);
    train(make_pair(level2_block, 2'd0, 3, 8));
    train_one(make_record(fresh_block(10'h061), 2'd0, 1));
    train_one(make_record(fresh_block(10'h0a1), 2'd0, 1));
    step(20);
    train_one(make_record(level2_block, 2'd0, 11));
    probe(level2_block, 2'd0);
    train_one(make_record(fresh_block(10'h0e1), 2'd0, 1));
    train_one(make_record(fresh_block(10'h121), 2'd0, 1));
    step(20);
    probe(level2_block, 2'd0);
    note("slots: a waiting entry joined by two records in one cycle");
    for (int k = 0; k < 4; k++) begin
      next_block = fresh_block(10'h014 + k);
      first = make_record(next_block, 2'd0, k);
      second = make_record(next_block, 2'd0, k ^ 8);
      third = make_record(next_block, 2'd0, (k < 2) ? k : k ^ 8);
      offer(first);
      offer(second, 1'b1, third);
      model.retire('{first, second, third});
      step(40);
      probe(next_block, 2'd0);
    end
    full_entry_cases();
    check_model_counters("slots");
  endtask

  // An entry whose two slots are taken is joined, before it leaves, by a new target for slot 0's offset,
  // each record alone on one lane in consecutive cycles. Slot 1 must stay. The two offsets differ in
  // one bit, which the merge compare must still tell apart.
  task automatic full_entry_cases();
    int offsets [4][2] = '{'{0, 8}, '{13, 5}, '{2, 3}, '{4, 6}};
    for (int lane = 0; lane < 2; lane++) begin
      foreach (offsets[p]) begin
        block_t block;
        record_t older;
        record_t younger;
        record_t again;
        longint start_edge;
        note($sformatf("slots: a full entry joined on lane %0d, offsets %0d and %0d", lane, offsets[p][0],
                       offsets[p][1]));
        block = fresh_block(10'h0f0 + 10'(4 * lane + p));
        older = make_record(block, 2'd0, offsets[p][1]);
        younger = make_record(block, 2'd0, offsets[p][0]);
        again = make_record(block, 2'd0, offsets[p][0]);
        accepted_edges.delete();
        start_edge = edge_count + 4;
        offer_lane(older, lane, start_edge);
        offer_lane(younger, lane, start_edge + 1);
        offer_lane(again, lane, start_edge + 2);
        model.retire('{older, younger, again});
        step(40);
        if (accepted_edges.size() != 3 || accepted_edges[0] != start_edge || accepted_edges[2] != start_edge + 2) begin
          fail($sformatf("full entry on lane %0d: records accepted at %p, offered from %0d", lane, accepted_edges,
                         start_edge));
        end
        probe(block, 2'd0);
      end
    end
  endtask

  function automatic record_queue_t make_pair(block_t block, context_t context_id, int offset0, int offset1);
    record_queue_t records;
    records.push_back(make_record(block, context_id, offset0));
    records.push_back(make_record(block, context_id, offset1));
    return records;
  endfunction

  // Queue-order cases: each builds a queue in a busy bank and checks the sets after the queue drains.
  task automatic promotion_queue_cases();
    block_t b_block;
    block_t blocks [6];
    logic [31:0] value;
    int low;
    note("promotion: promote a block, evict it again before its bank drains");
    low = 10'h0d3;
    b_block = fresh_block(low);
    for (int j = 0; j < 4; j++) begin
      blocks[j] = fresh_block(low);
    end
    train_one(make_record(b_block, 2'd0, 1));
    train_one(make_record(blocks[0], 2'd0, 2));
    train_one(make_record(blocks[1], 2'd0, 3));
    occupy_bank(b_block, 1);
    step(10);
    void'(predicted_lookup(b_block, 2'd0));
    step(40);
    train(make_pair(blocks[2], 2'd0, 4, 5), 30);
    train(make_pair(blocks[3], 2'd0, 6, 7), 30);
    release_bank();
    probe(b_block, 2'd0);
    for (int j = 0; j < 4; j++) begin
      probe(blocks[j], 2'd0);
    end
    note("promotion: a demotion and then an invalidate into one bank set, single free cycles");
    low = 10'h1e5;
    for (int j = 0; j < 4; j++) begin
      blocks[j] = fresh_block(low);
    end
    train_one(make_record(blocks[0], 2'd0, 1));
    train_one(make_record(blocks[1], 2'd0, 2));
    train_one(make_record(blocks[2], 2'd0, 3));
    occupy_bank(blocks[0], 1);
    step(10);
    train(make_pair(blocks[3], 2'd0, 4, 5), 30);
    void'(predicted_lookup(blocks[0], 2'd0));
    step(40);
    occupy_bank(blocks[0], 2);
    step(100);
    release_bank();
    for (int j = 0; j < 4; j++) begin
      probe(blocks[j], 2'd0);
    end
    note("promotion: a block in both levels, then demoted again");
    low = 10'h2a9;
    b_block = fresh_block(low);
    for (int j = 0; j < 4; j++) begin
      blocks[j] = fresh_block(low);
    end
    train_one(make_record(b_block, 2'd0, 1));
    train_one(make_record(blocks[0], 2'd0, 2));
    occupy_bank(b_block, 1);
    step(10);
    train(make_pair(blocks[1], 2'd0, 3, 4), 30);
    train_one(make_record(b_block, 2'd0, 9), 30);
    release_bank();
    probe(b_block, 2'd0);
    train(make_pair(blocks[2], 2'd0, 5, 6), 30);
    train(make_pair(blocks[3], 2'd0, 7, 8), 30);
    step(40);
    probe(b_block, 2'd0);
    probe(blocks[0], 2'd0);
    probe(blocks[1], 2'd0);
    probe(blocks[2], 2'd0);
    probe(blocks[3], 2'd0);
    read_value(REG_QUEUE_DROPS, value);
    if (value != 0) begin
      fail($sformatf("%0d queue drops in the queue-order cases", value));
    end
    check_model_counters("promotion queue cases");
  endtask

  // promotions at the tracker

  localparam int PAIR_DROPPED = 0;
  localparam int PAIR_KEPT    = 1;
  localparam int PAIR_SEEN    = 2;

  localparam int MEET_NEW_SEEN           = 0;
  localparam int MEET_NEW_FIRST          = 1;
  localparam int MEET_PROMOTION_DROPPED  = 2;
  localparam int MEET_NEW_DROPPED        = 3;
  localparam int MEET_PROMOTION_FIRST    = 4;

  // Put one block into the second level of each given set: the block, then two others that evict it.
  task automatic preload_level2(input int sets [$], output block_t blocks [$], output slot_pair_t slots [$],
                                input int first_round = 0);
    block_t round_blocks [$];
    blocks.delete();
    slots.delete();
    for (int r = 0; r < 3; r++) begin
      round_blocks.delete();
      foreach (sets[i]) begin
        round_blocks.push_back(fresh_block(((r + first_round) << 6) | sets[i]));
      end
      foreach (round_blocks[i]) begin
        record_queue_t records;
        records = make_pair(round_blocks[i], 2'd0, 2 * r + 1, 2 * r + 2);
        offer(records[0], 1'b1, records[1]);
        model.retire(records);
        if (r == 0) begin
          blocks.push_back(round_blocks[i]);
          slots.push_back(coalesce(records));
        end
      end
      wait_quiet(40);
    end
  endtask

  // A promotion reaches the tracker a fixed time after its lookup, so two lookups d cycles apart give
  // promotions d cycles apart. Against a new block, the offset where the drop moves from the promotion
  // to the new block is the one where both sat in their candidate registers in the same cycle.
  task automatic tracker_promotion_cases(output int new_drops);
    string pair_names [3] = '{"second promotion dropped", "both promoted", "second lookup hit level 1"};
    string meet_names [5] = '{"lookup saw the new block", "new block written first", "promotion dropped",
                              "new block dropped", "promotion written first"};
    logic [11:0] addresses [$] = '{REG_LEVEL2_HITS, REG_PROMOTIONS, REG_TRACKER_DROPS, REG_ALLOCATIONS};
    logic [31:0] earlier [$];
    logic [31:0] later [$];
    int sets [$];
    block_t blocks [$];
    slot_pair_t bank_slots [$];
    int outcomes [int];
    int last_code;
    int first_offset;
    int added [4];
    new_drops = 0;

    // preload
    note("promotion: blocks into the second level for the tracker cases");
    for (int s = 0; s < 64 && sets.size() < 45; s++) begin
      if (!(s inside {19, 37, 41})) begin
        sets.push_back(s);
      end
    end
    preload_level2(sets, blocks, bank_slots);
    check_model_counters("tracker preload");

    // two promotions of one block
    note("promotion: two second-level hits of one block, 1 to 10 cycles apart");
    read_some(addresses, earlier);
    for (int d = 1; d <= 10; d++) begin
      block_t block;
      longint start_edge;
      int first_id;
      int second_id;
      block = blocks[d - 1];
      first_id = 3000 + 2 * d;
      second_id = first_id + 1;
      start_edge = edge_count + 4;
      issue_lookup(block, 2'd0, EXPECT_ANY, empty_slots(), first_id, start_edge);
      issue_lookup(block, 2'd0, EXPECT_ANY, empty_slots(), second_id, start_edge + d);
      wait_quiet(60);
      if (outcome_edge[first_id] != start_edge || outcome_edge[second_id] != start_edge + d) begin
        fail($sformatf("distance %0d: lookups sampled at %0d and %0d", d, outcome_edge[first_id],
                       outcome_edge[second_id]));
      end
      read_some(addresses, later);
      foreach (added[c]) begin
        added[c] = int'(later[c] - earlier[c]);
      end
      earlier = later;

      // classify by the lookups and counters
      void'(model.lookup(block, 2'd0));
      if (outcome_level[first_id] != 2) begin
        outcomes[d] = -1;
        fail($sformatf("distance %0d: the first lookup hit level %0d, not 2", d, outcome_level[first_id]));
      end else if (outcome_level[second_id] == 2 && added[0] == 2 && added[1] == 1 && added[2] == 1 && added[3] == 0) begin
        outcomes[d] = PAIR_DROPPED;
        model.tracker_drops++;
      end else if (outcome_level[second_id] == 2 && added[0] == 2 && added[1] == 2 && added[2] == 0 && added[3] == 0) begin
        outcomes[d] = PAIR_KEPT;
        model.allocate(block, 2'd0, bank_slots[d - 1], 1'b1, '0);
      end else if (outcome_level[second_id] == 1 && added[0] == 1 && added[1] == 1 && added[2] == 0 && added[3] == 0) begin
        outcomes[d] = PAIR_SEEN;
        void'(model.lookup(block, 2'd0));
      end else begin
        outcomes[d] = -1;
        fail($sformatf("distance %0d: second lookup at level %0d, %0d level-2 hits, %0d promotions, %0d tracker drops, %0d allocations",
                       d, outcome_level[second_id], added[0], added[1], added[2], added[3]));
      end
      note($sformatf("promotion: lookups %0d cycles apart, %s", d, (outcomes[d] >= 0) ? pair_names[outcomes[d]] : "unclassified"));
      probe(block, 2'd0);
    end

    // judge the order of the outcomes
    last_code = PAIR_DROPPED;
    first_offset = 0;
    for (int d = 1; d <= 10; d++) begin
      if (outcomes[d] < last_code) begin
        fail($sformatf("lookups %0d cycles apart: %s after %s at a shorter distance", d,
                       (outcomes[d] >= 0) ? pair_names[outcomes[d]] : "unclassified", pair_names[last_code]));
      end else begin
        last_code = outcomes[d];
      end
      if (outcomes[d] == PAIR_KEPT && first_offset == 0) begin
        first_offset = d;
      end
    end
    for (int d = 1; d <= 2; d++) begin
      if (outcomes[d] != PAIR_DROPPED) begin
        fail($sformatf("a promotion %0d cycles after the same promotion was not dropped by the tracker", d));
      end
    end
    if (first_offset == 0) begin
      fail("no second promotion was kept between the drops and the level-1 hits");
    end else begin
      note($sformatf("promotion: a second promotion is kept from %0d cycles apart", first_offset));
    end
    check_model_counters("promotion pairs");

    // a promotion and a new block of the same block
    note("promotion: a second-level hit and a new block of the same block, -14 to +14 cycles apart");
    for (int o = -14; o <= 14; o++) begin
      block_t block;
      record_queue_t records;
      slot_pair_t new_slots;
      slot_pair_t final_slots;
      longint lookup_edge;
      int id;
      int index;
      bit saved;
      index = o + 24;
      block = blocks[index];
      records = make_pair(block, 2'd0, 7, 8);
      new_slots = coalesce(records);
      id = 3100 + index;
      accepted_edges.delete();
      lookup_edge = edge_count + 20;
      issue_lookup(block, 2'd0, EXPECT_ANY, empty_slots(), id, lookup_edge);
      offer(records[0], 1'b1, records[1], lookup_edge + o);
      wait_quiet(60);
      issue_lookup(block, 2'd0, EXPECT_ANY, empty_slots(), id + 100);
      wait_quiet(12);
      final_slots = outcome_slots[id + 100];
      if (accepted_edges.size() != 1 || accepted_edges[0] != lookup_edge + o || outcome_edge[id] != lookup_edge) begin
        fail($sformatf("offset %0d: lookup sampled at %0d and beat accepted at %p, planned %0d and %0d", o,
                       outcome_edge[id], accepted_edges, lookup_edge, lookup_edge + o));
      end
      read_some(addresses, later);
      foreach (added[c]) begin
        added[c] = int'(later[c] - earlier[c]);
      end
      earlier = later;

      // classify by the lookup, the counters and the slots left
      if (outcome_level[id] == 1 && added[0] == 0 && added[1] == 0 && added[2] == 0 && added[3] == 1) begin
        outcomes[o] = MEET_NEW_SEEN;
        model.retire(records);
        void'(model.lookup(block, 2'd0));
      end else if (outcome_level[id] == 2 && added[0] == 1 && added[1] == 1 && added[2] == 0 && added[3] == 1 &&
                   same_slots(final_slots, bank_slots[index])) begin
        outcomes[o] = MEET_NEW_FIRST;
        model.retire(records);
        model.allocate(block, 2'd0, bank_slots[index], 1'b1, '0);
      end else if (outcome_level[id] == 2 && added[0] == 1 && added[1] == 0 && added[2] == 1 && added[3] == 1) begin
        outcomes[o] = MEET_PROMOTION_DROPPED;
        saved = model.promote_enable;
        model.promote_enable = 1'b0;
        void'(model.lookup(block, 2'd0));
        model.promote_enable = saved;
        model.retire(records);
        model.tracker_drops++;
      end else if (outcome_level[id] == 2 && added[0] == 1 && added[1] == 1 && added[2] == 1 && added[3] == 0) begin
        outcomes[o] = MEET_NEW_DROPPED;
        new_drops++;
        void'(model.lookup(block, 2'd0));
        model.merges++;
        model.tracker_drops++;
      end else if (outcome_level[id] == 2 && added[0] == 1 && added[1] == 1 && added[2] == 0 && added[3] == 1 &&
                   same_slots(final_slots, merge_slots(new_slots, bank_slots[index]))) begin
        outcomes[o] = MEET_PROMOTION_FIRST;
        void'(model.lookup(block, 2'd0));
        model.retire(records);
      end else begin
        outcomes[o] = -1;
        fail($sformatf("offset %0d: lookup at level %0d, %0d level-2 hits, %0d promotions, %0d tracker drops, %0d allocations, slots %s",
                       o, outcome_level[id], added[0], added[1], added[2], added[3], slots_text(final_slots)));
      end
      note($sformatf("promotion: new block %0d cycles after the lookup, %s", o,
                     (outcomes[o] >= 0) ? meet_names[outcomes[o]] : "unclassified"));
      probe(block, 2'd0);
    end

    // judge the order of the outcomes
    last_code = MEET_NEW_SEEN;
    first_offset = 99;
    for (int o = -14; o <= 14; o++) begin
      if (outcomes[o] < last_code) begin
        fail($sformatf("new block %0d cycles after the lookup: %s after %s at an earlier offset", o,
                       (outcomes[o] >= 0) ? meet_names[outcomes[o]] : "unclassified", meet_names[last_code]));
      end else begin
        last_code = outcomes[o];
      end
      if (outcomes[o] == MEET_NEW_DROPPED && first_offset == 99) begin
        first_offset = o;
      end
    end
    foreach (meet_names[c]) begin
      int count;
      count = 0;
      for (int o = -14; o <= 14; o++) begin
        count += (outcomes[o] == c) ? 1 : 0;
      end
      note($sformatf("promotion: %0d offsets with %s", count, meet_names[c]));
      if (count == 0 && c != MEET_NEW_FIRST) begin
        fail($sformatf("no offset gave %s", meet_names[c]));
      end
    end
    if (first_offset != 99) begin
      note($sformatf("promotion: the promotion is dropped up to %0d cycles, the new block from %0d", first_offset - 1,
                     first_offset));
    end
    check_model_counters("promotion against new block");

    // two promotions of different blocks in the tracker at once
    note("promotion: second-level hits of two blocks, 1 to 3 cycles apart");
    for (int d = 1; d <= 3; d++) begin
      block_t pair [2];
      longint start_edge;
      start_edge = edge_count + 4;
      for (int j = 0; j < 2; j++) begin
        btb_sequential::outcome_t outcome;
        pair[j] = blocks[37 + 2 * d + j];
        outcome = model.lookup(pair[j], 2'd0);
        issue_lookup(pair[j], 2'd0, EXPECT_LEVEL2, outcome.slots, 0, start_edge + j * d);
      end
      wait_quiet(60);
      probe(pair[0], 2'd0);
      probe(pair[1], 2'd0);
    end
    check_model_counters("promotions of two blocks");
  endtask

  // New blocks of one first-level set are written one at a time, so they fill the tracker and keep
  // retire_ready low, while a second-level hit arrives every cycle. Each entry that frees is wanted by
  // both kinds, and promotions must still get some of them. Every new block must be written, and every
  // promotion counted as written must be found in the first level. A second-level hit promotes its
  // block and demotes a victim, so the new blocks are looked up far apart.
  task automatic tracker_contest_case();
    logic [11:0] addresses [$] = '{REG_ALLOCATIONS, REG_PROMOTIONS, REG_TRACKER_DROPS, REG_LEVEL2_HITS,
                                   REG_COALESCE_MERGES, REG_QUEUE_DROPS};
    int new_count = 64;
    int contest_set = 61;
    int window = 44;
    logic [31:0] earlier [$];
    logic [31:0] later [$];
    int added [6];
    int missing;
    int sets [$];
    block_t promoted [$];
    slot_pair_t bank_slots [$];
    block_t new_blocks [$];
    slot_pair_t new_slots [$];
    longint start_edge;
    int ready_low;
    int found [3];
    note("promotion: blocks into the second level for the contest case");
    for (int s = 0; s < 60; s++) begin
      sets.push_back(s);
    end
    preload_level2(sets, promoted, bank_slots, 4);

    // offer the new blocks two a beat, then look the bank blocks up one a cycle
    note($sformatf("promotion: %0d new blocks of set %0d against %0d second-level hits", new_count, contest_set,
                   window));
    read_some(addresses, earlier);
    accepted_edges.delete();
    start_edge = edge_count + 4;
    for (int k = 0; k < new_count; k += 2) begin
      record_t pair [2];
      for (int j = 0; j < 2; j++) begin
        new_blocks.push_back(fresh_block((((k + j) % 16) << 6) | contest_set));
        pair[j] = make_record(new_blocks[$], 2'd0);
        new_slots.push_back(one_slot(pair[j]));
      end
      offer(pair[0], 1'b1, pair[1], start_edge);
    end
    promoted = promoted[0:window-1];
    bank_slots = bank_slots[0:window-1];
    foreach (promoted[i]) begin
      issue_lookup(promoted[i], 2'd0, EXPECT_LEVEL2, bank_slots[i], 0, start_edge + 24 + i);
    end
    while (edge_count < start_edge + 24) begin
      step();
    end
    ready_low = 0;
    foreach (promoted[i]) begin
      ready_low += (retire_ready === 1'b0) ? 1 : 0;
      step();
    end
    wait_quiet(200);
    read_some(addresses, later);
    foreach (added[c]) begin
      added[c] = int'(later[c] - earlier[c]);
    end
    note($sformatf("promotion: retire_ready low in %0d of %0d lookup cycles, last beat taken %0d cycles after the last lookup; %0d allocations, %0d promotions, %0d tracker drops, %0d second-level hits",
                   ready_low, window, accepted_edges[$] - (start_edge + 24 + window), added[0], added[1], added[2],
                   added[3]));
    if (accepted_edges[$] <= start_edge + 24 + window || ready_low < window / 2) begin
      fail("the new blocks did not keep the tracker full while the second-level hits arrived");
    end
    if (added[0] != new_count || added[4] != 0) begin
      fail($sformatf("%0d of %0d new blocks written, with %0d merges", added[0], new_count, added[4]));
    end
    if (added[3] != window || added[1] + added[2] != added[3]) begin
      fail($sformatf("%0d second-level hits of %0d lookups, %0d promotions and %0d tracker drops", added[3],
                     window, added[1], added[2]));
    end
    if (added[1] == 0) begin
      fail("no promotion was written while new blocks waited for the last free tracker entries");
    end

    // find every block: promoted ones in the first level, dropped ones still in the bank
    found = '{0, 0, 0};
    foreach (promoted[i]) begin
      issue_lookup(promoted[i], 2'd0, EXPECT_HIT, bank_slots[i], 6000 + i);
      step(12);
    end
    wait_quiet(60);
    foreach (promoted[i]) begin
      found[outcome_level[6000 + i]]++;
    end
    if (found[1] != added[1] || found[2] != added[2]) begin
      fail($sformatf("%0d promotions and %0d tracker drops counted, but %0d blocks found in level 1 and %0d in level 2",
                     added[1], added[2], found[1], found[2]));
    end

    // Every victim of set 61 goes to one bank, nearly one a cycle, which its write queue cannot take, so
    // a new block may be missing from both levels, but only where a queue drop was counted.
    missing = 0;
    foreach (new_blocks[k]) begin
      issue_lookup(new_blocks[k], 2'd0, EXPECT_ANY, empty_slots(), 6100 + k);
      step(40);
    end
    wait_quiet(60);
    foreach (new_blocks[k]) begin
      if (outcome_level[6100 + k] == 0) begin
        missing++;
      end else if (!same_slots(outcome_slots[6100 + k], new_slots[k])) begin
        fail($sformatf("new block %h of the contest holds %s, expected %s", new_blocks[k],
                       slots_text(outcome_slots[6100 + k]), slots_text(new_slots[k])));
      end
    end
    note($sformatf("promotion: %0d of %0d new blocks missing from both levels, %0d queue drops", missing, new_count,
                   added[5]));
    if (missing > added[5]) begin
      fail($sformatf("%0d new blocks of the contest missing from both levels, but only %0d queue drops", missing,
                     added[5]));
    end
  endtask

  // promotions against new allocations

  task automatic test_promotion();
    logic [31:0] first;
    logic [31:0] last;
    longint first_edge;
    longint last_edge;
    counters_t counters;
    counters_t earlier;
    int rate;
    int new_drops;
    watchdog_ns = 80000;
    power_up();
    promotion_queue_cases();
    tracker_promotion_cases(new_drops);
    tracker_contest_case();
    note("promotion: preloading blocks into the second level");
    for (int i = 0; i < 2600; i += 2) begin
      record_t pair [2];
      for (int j = 0; j < 2; j++) begin
        pair[j] = make_record(fresh_block((i + j) % 1024), 2'd0);
        pool_blocks.push_back(pair[j].block);
      end
      offer(pair[0], 1'b1, pair[1]);
    end
    wait_quiet(100);
    read_counters(earlier);
    note($sformatf("promotion: %s", counters_text(earlier)));
    note("promotion: second-level hits and misses, two records a cycle");
    lookup_mode = MODE_PROMOTION;
    retire_mode = MODE_PROMOTION;
    step(200);
    read_value(REG_ALLOCATIONS, first);
    read_value(REG_TRACKER_DROPS, earlier.tracker_drops);
    first_edge = edge_count;
    step(1600);
    read_value(REG_ALLOCATIONS, last);
    read_value(REG_TRACKER_DROPS, counters.tracker_drops);
    last_edge = edge_count;
    rate = rate_per_kcycle(first, last, last_edge - first_edge);
    note($sformatf("promotion: %0d allocations per 1000 cycles, %0d tracker drops", rate,
                   counters.tracker_drops - earlier.tracker_drops));
    if (rate < 500) begin
      fail($sformatf("allocation rate %0d per 1000 cycles under promotions is below 500", rate));
    end
    if (counters.tracker_drops == earlier.tracker_drops) begin
      fail("no promotion was dropped although the tracker was full");
    end
    note("promotion: fewer records");
    read_value(REG_PROMOTIONS, earlier.promotions);
    retire_percent = 35;
    step(200);
    read_value(REG_ALLOCATIONS, first);
    first_edge = edge_count;
    step(1200);
    read_value(REG_ALLOCATIONS, last);
    last_edge = edge_count;
    rate = rate_per_kcycle(first, last, last_edge - first_edge);
    if (rate < 500) begin
      fail($sformatf("allocation rate %0d per 1000 cycles under promotions is below 500", rate));
    end
    note($sformatf("promotion: %0d allocations per 1000 cycles", rate));
    note("promotion: a second-level hit every cycle, two records a cycle");
    promotion_every = 1;
    retire_percent = 100;
    step(100);
    read_value(REG_ALLOCATIONS, first);
    first_edge = edge_count;
    step(800);
    read_value(REG_ALLOCATIONS, last);
    last_edge = edge_count;
    rate = rate_per_kcycle(first, last, last_edge - first_edge);
    stop_traffic();
    read_counters(counters);
    note($sformatf("promotion: %0d allocations per 1000 cycles; %s", rate, counters_text(counters)));
    if (rate < 500) begin
      fail($sformatf("allocation rate %0d per 1000 cycles under promotions is below 500", rate));
    end
    if (counters.promotions == earlier.promotions) begin
      fail("no promotion written");
    end
    if (counters.level2_hits + 32'(new_drops) != counters.promotions + counters.tracker_drops) begin
      fail($sformatf("%0d second-level hits but %0d promotions and %0d tracker drops, %0d of new blocks",
                     counters.level2_hits, counters.promotions, counters.tracker_drops, new_drops));
    end
    check_observed_counters("promotion");
  endtask

  // Read the counters that the tracker cases compare, in the order of the given addresses.
  task automatic read_some(input logic [11:0] addresses [$], output logic [31:0] values [$]);
    values.delete();
    foreach (addresses[i]) begin
      logic [31:0] value;
      read_value(addresses[i], value);
      values.push_back(value);
    end
  endtask

  // one block retired twice as full entries at the tracker

  localparam int TWICE_MERGED  = 0;
  localparam int TWICE_DROPPED = 1;
  localparam int TWICE_KEPT    = 2;

  // Each beat fills both slots, so its entry leaves the coalescing buffer without waiting, and from two
  // cycles apart the copies reach the tracker as far apart as their beats. At one cycle the second beat
  // still finds the first entry and joins it. Lookups every cycle show when each copy is written.
  task automatic tracker_twice_cases();
    string names [3] = '{"merged", "dropped", "kept"};
    logic [11:0] addresses [$] = '{REG_ALLOCATIONS, REG_TRACKER_DROPS, REG_COALESCE_MERGES};
    logic [31:0] earlier [$];
    logic [31:0] later [$];
    int outcomes [int];
    int visible [int];
    int last_dropped;
    int first_kept;
    note("same_set: one block retired twice as full entries, 1 to 10 cycles apart");
    core_reset(4);
    step(10);
    model.clear();
    expect_error_read();
    read_some(addresses, earlier);
    for (int k = 1; k <= 10; k++) begin
      block_t block;
      record_queue_t first;
      record_queue_t second;
      record_queue_t both;
      slot_pair_t first_slots;
      slot_pair_t kept_slots;
      longint start_edge;
      int first_seen;
      int second_seen;
      int added [3];
      block = fresh_block(((k % 16) << 6) | (k + 2));
      first = make_pair(block, 2'd0, 1, 2);
      second = make_pair(block, 2'd0, 3, 4);
      both = {first, second};
      first_slots = coalesce(first);
      kept_slots = merge_slots(coalesce(second), first_slots);

      // offer both beats and look the block up every cycle
      accepted_edges.delete();
      start_edge = edge_count + 4;
      offer(first[0], 1'b1, first[1], start_edge);
      offer(second[0], 1'b1, second[1], start_edge + k);
      for (int i = 0; i < 48; i++) begin
        issue_lookup(block, 2'd0, EXPECT_ANY, empty_slots(), 1000 + 100 * k + i, start_edge + i);
      end
      wait_quiet(20);
      if (accepted_edges.size() != 2 || accepted_edges[0] != start_edge || accepted_edges[1] != start_edge + k) begin
        fail($sformatf("distance %0d: beats accepted at %p, offered at %0d and %0d", k, accepted_edges, start_edge,
                       start_edge + k));
      end

      // find the first lookup that saw each copy
      first_seen = -1;
      second_seen = -1;
      for (int i = 0; i < 48; i++) begin
        int id;
        id = 1000 + 100 * k + i;
        if (outcome_edge[id] != start_edge + i) begin
          fail($sformatf("distance %0d: lookup %0d sampled at %0d, not %0d", k, i, outcome_edge[id], start_edge + i));
        end
        if (outcome_level[id] == 1 && first_seen < 0) begin
          first_seen = i;
        end
        if (outcome_level[id] == 1 && second_seen < 0 && same_slots(outcome_slots[id], kept_slots)) begin
          second_seen = i;
        end
      end

      // classify by the counters
      read_some(addresses, later);
      foreach (added[c]) begin
        added[c] = int'(later[c] - earlier[c]);
      end
      earlier = later;
      if (added[0] == 1 && added[1] == 1 && added[2] == 2) begin
        outcomes[k] = TWICE_DROPPED;
        model.retire(first);
        model.merges++;
        model.tracker_drops++;
      end else if (added[0] == 2 && added[1] == 0 && added[2] == 2) begin
        outcomes[k] = TWICE_KEPT;
        model.retire(first);
        model.retire(second);
      end else if (added[0] == 1 && added[1] == 0 && added[2] == 3) begin
        outcomes[k] = TWICE_MERGED;
        model.retire(both);
      end else begin
        outcomes[k] = -1;
        fail($sformatf("distance %0d: %0d allocations, %0d tracker drops and %0d merges for two copies", k, added[0],
                       added[1], added[2]));
      end
      visible[k] = first_seen;
      note($sformatf("same_set: distance %0d %s, first copy seen by the lookup %0d cycles after its beat%s", k,
                     (outcomes[k] >= 0) ? names[outcomes[k]] : "unclassified", first_seen,
                     (second_seen >= 0) ? $sformatf(", later copy %0d cycles after the first", second_seen - first_seen)
                                        : ""));

      // check what the lookups saw against the outcome
      if (first_seen < 0) begin
        fail($sformatf("distance %0d: no lookup within 48 cycles saw the block", k));
      end else if (outcomes[k] == TWICE_KEPT) begin
        if (second_seen - first_seen != k) begin
          fail($sformatf("distance %0d: the kept copy was seen %0d cycles after the first, not %0d", k,
                         second_seen - first_seen, k));
        end
      end else if (outcomes[k] == TWICE_DROPPED && second_seen >= 0) begin
        fail($sformatf("distance %0d: the dropped copy's slots were seen", k));
      end
      probe(block, 2'd0);
    end

    // judge the order of the outcomes
    last_dropped = 0;
    first_kept = 0;
    for (int k = 1; k <= 10; k++) begin
      if (k > 1 && outcomes[k] < outcomes[k - 1]) begin
        fail($sformatf("distance %0d %s after distance %0d %s", k, names[outcomes[k]], k - 1,
                       names[outcomes[k - 1]]));
      end
      if (outcomes[k] == TWICE_DROPPED) begin
        last_dropped = k;
      end
      if (outcomes[k] == TWICE_KEPT && first_kept == 0) begin
        first_kept = k;
      end
    end
    for (int k = 1; k <= 2; k++) begin
      if (outcomes[k] == TWICE_KEPT) begin
        fail($sformatf("a copy %0d cycles after the same block was allocated again", k));
      end
    end
    if (last_dropped == 0) begin
      fail("no later copy was dropped by the tracker");
    end
    if (first_kept == 0) begin
      fail("no later copy was kept, although the first copy was written");
    end else begin
      note($sformatf("same_set: later copies dropped up to %0d cycles apart, kept from %0d, the first copy seen %0d cycles after its beat",
                     last_dropped, first_kept, visible[first_kept]));
      if (first_kept >= visible[first_kept]) begin
        fail($sformatf("a copy %0d cycles later was needed to be kept, after lookups already saw the first copy", first_kept));
      end
    end
    check_model_counters("tracker twice");
  endtask

  // allocations close together in one set

  task automatic test_same_set();
    int distances [3] = '{1, 2, 3};
    logic [31:0] demotions_before;
    logic [31:0] drops_before;
    logic [31:0] value;
    int single;
    watchdog_ns = 40000;
    power_up();
    set_control(4'b1011);
    foreach (distances[d]) begin
      block_t pair [2];
      record_queue_t records [2];
      int set;
      set = 3 + 5 * d;
      note($sformatf("same_set: two allocations %0d cycles apart into empty set %0d", distances[d], set));
      read_value(REG_DEMOTIONS, demotions_before);
      for (int j = 0; j < 2; j++) begin
        pair[j] = fresh_block((j << 6) | set);
        records[j] = make_pair(pair[j], 2'd0, j, j + 4);
        offer(records[j][0], 1'b1, records[j][1], edge_count + 2 + j * distances[d]);
        model.retire(records[j]);
      end
      wait_quiet(60);
      for (int j = 0; j < 2; j++) begin
        probe(pair[j], 2'd0);
      end
      read_value(REG_DEMOTIONS, value);
      if (value != demotions_before) begin
        fail($sformatf("%0d demotions for two allocations into an empty set", value - demotions_before));
      end
    end
    foreach (distances[d]) begin
      block_t blocks [6];
      slot_pair_t slots [6];
      int set;
      int level_count [3];
      set = 20 + 9 * d;
      read_value(REG_DEMOTIONS, demotions_before);
      note($sformatf("same_set: four allocations %0d cycles apart into full set %0d, hits in between", distances[d],
                     set));
      for (int j = 0; j < 6; j++) begin
        record_queue_t records;
        blocks[j] = fresh_block((j << 6) | set);
        records = make_pair(blocks[j], 2'd0, 2 * j, 2 * j + 1);
        slots[j] = coalesce(records);
        if (j < 2) begin
          train(records);
        end else begin
          offer(records[0], 1'b1, records[1], edge_count + 2 + (j - 2) * distances[d]);
        end
      end
      for (int k = 0; k < 16; k++) begin
        issue_lookup(blocks[k % 2], 2'd0, EXPECT_ANY, empty_slots());
      end
      wait_quiet(60);
      for (int j = 0; j < 6; j++) begin
        issue_lookup(blocks[j], 2'd0, EXPECT_HIT, slots[j], 400 + 10 * d + j);
        step(10);
      end
      wait_quiet(12);
      level_count = '{0, 0, 0};
      for (int j = 0; j < 6; j++) begin
        level_count[outcome_level[400 + 10 * d + j]]++;
      end
      if (level_count[1] != 2 || level_count[2] != 4) begin
        fail($sformatf("after allocations %0d cycles apart: %0d blocks missed, %0d in level 1, %0d in level 2",
                       distances[d], level_count[0], level_count[1], level_count[2]));
      end
      read_value(REG_DEMOTIONS, value);
      if (value - demotions_before != 4) begin
        fail($sformatf("%0d demotions for four allocations into a full set", value - demotions_before));
      end
    end
    note("same_set: one block retired twice, the second record 1 to 20 cycles after the first");
    read_value(REG_DEMOTIONS, demotions_before);
    read_value(REG_TRACKER_DROPS, drops_before);
    single = 0;
    for (int k = 1; k <= 20; k++) begin
      block_t block;
      block_t other;
      record_t first;
      record_t second;
      logic [31:0] merges_before;
      int set;
      set = 39 + k;
      block = fresh_block((1 << 6) | set);
      first = make_record(block, 2'd0, 1);
      second = make_record(block, 2'd0, 2);
      read_value(REG_COALESCE_MERGES, merges_before);
      offer(first, 1'b0, '0, edge_count + 2);
      offer(second, 1'b0, '0, edge_count + 2 + k);
      wait_quiet(60);
      read_value(REG_COALESCE_MERGES, value);
      if (k <= 7 && value - merges_before != 1) begin
        fail($sformatf("second record %0d cycles after the first did not join its waiting entry", k));
      end
      if (k >= 10 && value - merges_before != 0) begin
        fail($sformatf("second record %0d cycles after the first joined an entry that should have left", k));
      end
      issue_lookup(block, 2'd0, EXPECT_ANY, empty_slots(), 500 + k);
      step(12);
      if (outcome_level[500 + k] != 1) begin
        fail($sformatf("block retired twice %0d cycles apart is not in the first level", k));
      end else if (same_slots(outcome_slots[500 + k], one_slot(first))) begin
        single++;
      end else if (!same_slots(outcome_slots[500 + k], coalesce('{first, second}))) begin
        fail($sformatf("block retired twice %0d cycles apart holds %s", k, slots_text(outcome_slots[500 + k])));
      end
      other = fresh_block((2 << 6) | set);
      train_one(make_record(other, 2'd0, 3), 30);
    end
    read_value(REG_DEMOTIONS, value);
    if (value != demotions_before) begin
      fail($sformatf("%0d demotions after one more block in each set, so a set held two copies", value - demotions_before));
    end
    read_value(REG_TRACKER_DROPS, value);
    if (value - drops_before != single) begin
      fail($sformatf("%0d second records lost but %0d tracker drops counted", single, value - drops_before));
    end
    note($sformatf("same_set: %0d of 20 second records met the first in the tracker", single));
    note("same_set: the waiting time of every coalescing entry");
    for (int position = 0; position < 8; position++) begin
      int distances_here [3] = '{6, 7, 11};
      foreach (distances_here[n]) begin
        block_t block;
        record_t first;
        record_t second;
        logic [31:0] merges_before;
        longint start_edge;
        read_value(REG_COALESCE_MERGES, merges_before);
        start_edge = edge_count + 2;
        for (int decoy = 0; decoy < position; decoy++) begin
          offer(make_record(fresh_block(((decoy % 4) << 6) | (60 + n)), 2'd0, 5), 1'b0, '0, start_edge);
          start_edge++;
        end
        block = fresh_block((4 << 6) | (60 + n));
        first = make_record(block, 2'd0, 1);
        second = make_record(block, 2'd0, 2);
        offer(first, 1'b0, '0, start_edge);
        offer(second, 1'b0, '0, start_edge + distances_here[n]);
        wait_quiet(60);
        read_value(REG_COALESCE_MERGES, value);
        if (distances_here[n] <= 7 && value - merges_before != 1) begin
          fail($sformatf("entry behind %0d others: a record %0d cycles later did not join it", position,
                         distances_here[n]));
        end
        if (distances_here[n] >= 10 && value - merges_before != 0) begin
          fail($sformatf("entry behind %0d others: a record %0d cycles later joined it", position, distances_here[n]));
        end
      end
    end
    tracker_twice_cases();
    note("same_set: a core reset, then 128 new blocks at two a cycle into the empty first level");
    core_reset(4);
    step(10);
    model.clear();
    expect_error_read();
    set_control(4'b1111);
    begin
      block_t burst_blocks [$];
      for (int k = 0; k < 64; k++) begin
        record_t pair [2];
        for (int j = 0; j < 2; j++) begin
          burst_blocks.push_back(fresh_block(((j + 8) << 6) | ((k + 32 * j) % 64)));
          pair[j] = make_record(burst_blocks[$], 2'd0);
          model.retire('{pair[j]});
        end
        offer(pair[0], 1'b1, pair[1]);
      end
      wait_quiet(200);
      foreach (burst_blocks[k]) begin
        void'(predicted_lookup(burst_blocks[k], 2'd0));
      end
      wait_quiet(20);
    end
    check_model_counters("same_set burst");
    set_control(4'b1111);
    check_observed_counters("same_set");
  endtask

  // allocation rate with every new block in one, two or three first-level sets

  // Read ALLOCATIONS every 200 to 400 cycles while lookups of missing blocks arrive every cycle and retire
  // offers a record of a new block every cycle, each block in the next set of the rotation. A read copies
  // the counter at an edge between its access phase and its completion, so the cycles from one read's
  // completion to a later read's access phase lie inside the span between their copies. Every pair of
  // reads whose gap holds whole 1,000-cycle windows must show 500 allocations for each of them.
  task automatic rate_in_sets(input int set_count, input int cycles);
    logic [31:0] values [$];
    longint starts [$];
    longint ends [$];
    logic [31:0] base;
    logic [31:0] final_count;
    longint records_before;
    longint traffic_start;
    longint next_read;
    int short_windows;
    int worst_margin;
    string worst;
    rate_sets.delete();
    rate_sets.push_back($urandom_range(0, 63));
    for (int i = 1; i < set_count; i++) begin
      rate_sets.push_back((rate_sets[0] + 23 * i) % 64);
    end
    note($sformatf("same_set_rate: new blocks in sets %p, a lookup every cycle, %0d cycles", rate_sets, cycles));
    read_value(REG_ALLOCATIONS, base);
    records_before = records_since_reset;

    // run the traffic and read ALLOCATIONS
    rate_records = 0;
    lookup_percent = 100;
    retire_percent = 100;
    lookup_mode = MODE_NEW_BLOCKS;
    retire_mode = MODE_NEW_BLOCKS;
    traffic_start = edge_count;
    next_read = traffic_start + $urandom_range(200, 400);
    while (next_read < traffic_start + cycles) begin
      apb_response_t response;
      while (edge_count < next_read) begin
        step();
      end
      apb_transfer(1'b0, REG_ALLOCATIONS, '0, response);
      judge_counter_read(REG_ALLOCATIONS, response);
      if (response.aborted || response.error !== 1'b0) begin
        fail("same_set_rate: ALLOCATIONS read under traffic ended with an error");
      end
      values.push_back(response.data);
      starts.push_back(response.start_edge);
      ends.push_back(response.end_edge);
      next_read = response.start_edge + $urandom_range(200, 400);
    end
    stop_traffic();
    wait_quiet(200);

    // judge every window
    short_windows = 0;
    worst_margin = 1 << 30;
    for (int i = 0; i < values.size(); i++) begin
      for (int j = i + 1; j < values.size(); j++) begin
        longint span;
        int need;
        int got;
        span = starts[j] - ends[i];
        need = 500 * int'(span / 1000);
        got = int'(values[j] - values[i]);
        if (need > 0 && got - need < worst_margin) begin
          worst_margin = got - need;
          worst = $sformatf("%0d allocations from edge %0d to edge %0d (%0d cycles at least), %0d needed", got,
                            ends[i], starts[j], span, need);
        end
        if (got < need) begin
          short_windows++;
        end
      end
    end
    if (worst_margin == 1 << 30) begin
      fail($sformatf("same_set_rate: sets %p: no window of 1000 cycles between the reads", rate_sets));
      return;
    end
    note($sformatf("same_set_rate: sets %p: %0d allocations between the first and the last read, %0d to %0d per 1000 cycles",
                   rate_sets, values[$] - values[0], rate_per_kcycle(values[0], values[$], ends[$] - starts[0]),
                   rate_per_kcycle(values[0], values[$], starts[$] - ends[0])));
    note($sformatf("same_set_rate: sets %p: %0d reads, worst window %s", rate_sets, values.size(), worst));
    if (short_windows > 0) begin
      fail($sformatf("same_set_rate: sets %p: %0d windows below 500 allocations per 1000 cycles, worst %s",
                     rate_sets, short_windows, worst));
    end

    // every record was a new block, so every one must be allocated
    read_value(REG_ALLOCATIONS, final_count);
    if (longint'(final_count - base) != records_since_reset - records_before) begin
      fail($sformatf("same_set_rate: sets %p: %0d records transferred but ALLOCATIONS advanced %0d", rate_sets,
                     records_since_reset - records_before, final_count - base));
    end
  endtask

  task automatic test_same_set_rate();
    watchdog_ns = longint'($realtime) + 40000;
    power_up();
    model = new();
    for (int set_count = 1; set_count <= 3; set_count++) begin
      rate_in_sets(set_count, 6000);
    end
    check_observed_counters("same_set_rate");
  endtask

endmodule
