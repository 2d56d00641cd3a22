// Dollarbird-BTB top level

module btb_top
  import btb_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   pclk,
  input  logic                   presetn,

  // fetch
  input  logic                   fetch_lookup_valid,
  input  logic [LOOKUP_W-1:0]    fetch_lookup,
  output logic [RESULT_W-1:0]    fetch_result,

  // retire
  input  logic [1:0]             retire_valid,
  input  logic [2*RECORD_W-1:0]  retire_record,
  output logic                   retire_ready,

  // instruction-fill bus
  input  logic [FILL_DATA_W-1:0] fill_in_data,
  input  logic [FILL_CTRL_W-1:0] fill_in_ctrl,
  output logic [FILL_DATA_W-1:0] fill_out_data,
  output logic [FILL_CTRL_W-1:0] fill_out_ctrl,

  // APB
  input  logic                   apb_psel,
  input  logic                   apb_penable,
  input  logic                   apb_pwrite,
  input  logic [APB_ADDR_W-1:0]  apb_paddr,
  input  logic [31:0]            apb_pwdata,
  output logic [31:0]            apb_prdata,
  output logic                   apb_pready,
  output logic                   apb_pslverr,

  // scan; the top's own chains are stitched after synthesis
  input  logic                   scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // register the core reset
  logic core_rst_n;

  btb_reset u_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .core_rst_n (core_rst_n)
  );

  // registers and enables
  logic        lookup_enable;
  logic        allocate_enable;
  logic        promote_enable;
  logic        level2_enable;
  logic [3:0]  counter_select;
  logic [31:0] counter_value;

  btb_apb u_apb (
    .pclk            (pclk),
    .presetn         (presetn),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .clk             (clk),
    .core_rst_n      (core_rst_n),
    .lookup_enable   (lookup_enable),
    .allocate_enable (allocate_enable),
    .promote_enable  (promote_enable),
    .level2_enable   (level2_enable),
    .counter_select  (counter_select),
    .counter_value   (counter_value)
  );

  // lookup pipeline
  logic                             level1_lookup_read;
  logic [L1_SET_W-1:0]              level1_lookup_set;
  logic [L1_WAYS*L1_WAY_W-1:0]      level1_lookup_data;
  logic [L1_WAYS-1:0]               level1_lookup_way_valid;
  logic                             level1_hit_update;
  logic [L1_SET_W-1:0]              level1_hit_set;
  logic                             level1_hit_way;
  logic [BANKS-1:0]                 bank_lookup_valid;
  logic [BANK_SET_W-1:0]            bank_lookup_set;
  logic [PTAG_W-1:0]                bank_lookup_ptag;
  logic [CONTEXT_W-1:0]             bank_lookup_context;
  logic [BANKS-1:0]                 bank_result_hit;
  logic [BANKS-1:0][1:0]            bank_result_slot_valid;
  logic [BANKS-1:0][2*OFFSET_W-1:0] bank_result_offset;
  logic [BANKS-1:0][2*TYPE_W-1:0]   bank_result_type;
  logic [BANKS-1:0][2*TARGET_W-1:0] bank_result_target;
  logic [BANKS-1:0][USEFUL_W-1:0]   bank_result_usefulness;
  logic                             promote_valid;
  logic [L1_SET_W-1:0]              promote_set;
  logic [L1_TAG_W-1:0]              promote_tag;
  logic [CONTEXT_W-1:0]             promote_context;
  logic [1:0]                       promote_slot_valid;
  logic [2*OFFSET_W-1:0]            promote_offset;
  logic [2*TYPE_W-1:0]              promote_type;
  logic [2*TARGET_W-1:0]            promote_target;
  logic [USEFUL_W-1:0]              promote_usefulness;
  logic                             event_lookup;
  logic                             event_level1_hit;
  logic                             event_level2_hit;

  btb_lookup u_lookup (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .core_rst_n              (core_rst_n),
    .lookup_enable           (lookup_enable),
    .level2_enable           (level2_enable),
    .promote_enable          (promote_enable),
    .fetch_lookup_valid      (fetch_lookup_valid),
    .fetch_lookup            (fetch_lookup),
    .fetch_result            (fetch_result),
    .level1_lookup_read      (level1_lookup_read),
    .level1_lookup_set       (level1_lookup_set),
    .level1_lookup_data      (level1_lookup_data),
    .level1_lookup_way_valid (level1_lookup_way_valid),
    .level1_hit_update       (level1_hit_update),
    .level1_hit_set          (level1_hit_set),
    .level1_hit_way          (level1_hit_way),
    .bank_lookup_valid       (bank_lookup_valid),
    .bank_lookup_set         (bank_lookup_set),
    .bank_lookup_ptag        (bank_lookup_ptag),
    .bank_lookup_context     (bank_lookup_context),
    .bank_result_hit         (bank_result_hit),
    .bank_result_slot_valid  (bank_result_slot_valid),
    .bank_result_offset      (bank_result_offset),
    .bank_result_type        (bank_result_type),
    .bank_result_target      (bank_result_target),
    .bank_result_usefulness  (bank_result_usefulness),
    .promote_valid           (promote_valid),
    .promote_set             (promote_set),
    .promote_tag             (promote_tag),
    .promote_context         (promote_context),
    .promote_slot_valid      (promote_slot_valid),
    .promote_offset          (promote_offset),
    .promote_type            (promote_type),
    .promote_target          (promote_target),
    .promote_usefulness      (promote_usefulness),
    .event_lookup            (event_lookup),
    .event_level1_hit        (event_level1_hit),
    .event_level2_hit        (event_level2_hit)
  );

  // allocation path and first level
  logic [BANKS-1:0]      demote_valid;
  logic [BANK_SET_W-1:0] demote_set;
  logic [PTAG_W-1:0]     demote_ptag;
  logic [CONTEXT_W-1:0]  demote_context;
  logic [1:0]            demote_slot_valid;
  logic [2*OFFSET_W-1:0] demote_offset;
  logic [2*TYPE_W-1:0]   demote_type;
  logic [2*TARGET_W-1:0] demote_target;
  logic [USEFUL_W-1:0]   demote_usefulness;
  logic [BANKS-1:0]      invalidate_valid;
  logic [BANK_SET_W-1:0] invalidate_set;
  logic [PTAG_W-1:0]     invalidate_ptag;
  logic [CONTEXT_W-1:0]  invalidate_context;
  logic                  event_allocation;
  logic [1:0]            event_tracker_drops;
  logic [1:0]            event_coalesce_merges;
  logic                  event_demotion;
  logic                  event_promotion;
  logic                  event_retire_stall;

  btb_allocation u_allocation (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .core_rst_n              (core_rst_n),
    .scan_en                 (scan_en),
    .allocate_enable         (allocate_enable),
    .level2_enable           (level2_enable),
    .retire_valid            (retire_valid),
    .retire_record           (retire_record),
    .retire_ready            (retire_ready),
    .promote_valid           (promote_valid),
    .promote_set             (promote_set),
    .promote_tag             (promote_tag),
    .promote_context         (promote_context),
    .promote_slot_valid      (promote_slot_valid),
    .promote_offset          (promote_offset),
    .promote_type            (promote_type),
    .promote_target          (promote_target),
    .promote_usefulness      (promote_usefulness),
    .level1_lookup_read      (level1_lookup_read),
    .level1_lookup_set       (level1_lookup_set),
    .level1_lookup_data      (level1_lookup_data),
    .level1_lookup_way_valid (level1_lookup_way_valid),
    .level1_hit_update       (level1_hit_update),
    .level1_hit_set          (level1_hit_set),
    .level1_hit_way          (level1_hit_way),
    .demote_valid            (demote_valid),
    .demote_set              (demote_set),
    .demote_ptag             (demote_ptag),
    .demote_context          (demote_context),
    .demote_slot_valid       (demote_slot_valid),
    .demote_offset           (demote_offset),
    .demote_type             (demote_type),
    .demote_target           (demote_target),
    .demote_usefulness       (demote_usefulness),
    .invalidate_valid        (invalidate_valid),
    .invalidate_set          (invalidate_set),
    .invalidate_ptag         (invalidate_ptag),
    .invalidate_context      (invalidate_context),
    .event_allocation        (event_allocation),
    .event_tracker_drops     (event_tracker_drops),
    .event_coalesce_merges   (event_coalesce_merges),
    .event_demotion          (event_demotion),
    .event_promotion         (event_promotion),
    .event_retire_stall      (event_retire_stall)
  );

  // second-level banks
  logic [BANKS-1:0]      bank_demote_dropped;
  logic [BANKS-1:0]      bank_invalidate_dropped;
  logic [BANKS-1:0][3:0] bank_queue_occupancy;

  btb_bank u_bank0 (
    .clk                      (clk),
    .rst_n                    (core_rst_n),
    .scan_en                  (scan_en),
    .scan_in                  (scan_in[1:0]),
    .scan_out                 (scan_out[1:0]),
    .lookup_valid             (bank_lookup_valid[0]),
    .lookup_set               (bank_lookup_set),
    .lookup_ptag              (bank_lookup_ptag),
    .lookup_context           (bank_lookup_context),
    .result_hit               (bank_result_hit[0]),
    .result_slot_valid        (bank_result_slot_valid[0]),
    .result_offset            (bank_result_offset[0]),
    .result_type              (bank_result_type[0]),
    .result_target            (bank_result_target[0]),
    .result_usefulness        (bank_result_usefulness[0]),
    .demote_valid             (demote_valid[0]),
    .demote_set               (demote_set),
    .demote_ptag              (demote_ptag),
    .demote_context           (demote_context),
    .demote_slot_valid        (demote_slot_valid),
    .demote_offset            (demote_offset),
    .demote_type              (demote_type),
    .demote_target            (demote_target),
    .demote_usefulness        (demote_usefulness),
    .invalidate_valid         (invalidate_valid[0]),
    .invalidate_set           (invalidate_set),
    .invalidate_ptag          (invalidate_ptag),
    .invalidate_context       (invalidate_context),
    .event_demote_dropped     (bank_demote_dropped[0]),
    .event_invalidate_dropped (bank_invalidate_dropped[0]),
    .event_queue_occupancy    (bank_queue_occupancy[0])
  );

  btb_bank u_bank1 (
    .clk                      (clk),
    .rst_n                    (core_rst_n),
    .scan_en                  (scan_en),
    .scan_in                  (scan_in[3:2]),
    .scan_out                 (scan_out[3:2]),
    .lookup_valid             (bank_lookup_valid[1]),
    .lookup_set               (bank_lookup_set),
    .lookup_ptag              (bank_lookup_ptag),
    .lookup_context           (bank_lookup_context),
    .result_hit               (bank_result_hit[1]),
    .result_slot_valid        (bank_result_slot_valid[1]),
    .result_offset            (bank_result_offset[1]),
    .result_type              (bank_result_type[1]),
    .result_target            (bank_result_target[1]),
    .result_usefulness        (bank_result_usefulness[1]),
    .demote_valid             (demote_valid[1]),
    .demote_set               (demote_set),
    .demote_ptag              (demote_ptag),
    .demote_context           (demote_context),
    .demote_slot_valid        (demote_slot_valid),
    .demote_offset            (demote_offset),
    .demote_type              (demote_type),
    .demote_target            (demote_target),
    .demote_usefulness        (demote_usefulness),
    .invalidate_valid         (invalidate_valid[1]),
    .invalidate_set           (invalidate_set),
    .invalidate_ptag          (invalidate_ptag),
    .invalidate_context       (invalidate_context),
    .event_demote_dropped     (bank_demote_dropped[1]),
    .event_invalidate_dropped (bank_invalidate_dropped[1]),
    .event_queue_occupancy    (bank_queue_occupancy[1])
  );

  btb_bank u_bank2 (
    .clk                      (clk),
    .rst_n                    (core_rst_n),
    .scan_en                  (scan_en),
    .scan_in                  (scan_in[5:4]),
    .scan_out                 (scan_out[5:4]),
    .lookup_valid             (bank_lookup_valid[2]),
    .lookup_set               (bank_lookup_set),
    .lookup_ptag              (bank_lookup_ptag),
    .lookup_context           (bank_lookup_context),
    .result_hit               (bank_result_hit[2]),
    .result_slot_valid        (bank_result_slot_valid[2]),
    .result_offset            (bank_result_offset[2]),
    .result_type              (bank_result_type[2]),
    .result_target            (bank_result_target[2]),
    .result_usefulness        (bank_result_usefulness[2]),
    .demote_valid             (demote_valid[2]),
    .demote_set               (demote_set),
    .demote_ptag              (demote_ptag),
    .demote_context           (demote_context),
    .demote_slot_valid        (demote_slot_valid),
    .demote_offset            (demote_offset),
    .demote_type              (demote_type),
    .demote_target            (demote_target),
    .demote_usefulness        (demote_usefulness),
    .invalidate_valid         (invalidate_valid[2]),
    .invalidate_set           (invalidate_set),
    .invalidate_ptag          (invalidate_ptag),
    .invalidate_context       (invalidate_context),
    .event_demote_dropped     (bank_demote_dropped[2]),
    .event_invalidate_dropped (bank_invalidate_dropped[2]),
    .event_queue_occupancy    (bank_queue_occupancy[2])
  );

  btb_bank u_bank3 (
    .clk                      (clk),
    .rst_n                    (core_rst_n),
    .scan_en                  (scan_en),
    .scan_in                  (scan_in[7:6]),
    .scan_out                 (scan_out[7:6]),
    .lookup_valid             (bank_lookup_valid[3]),
    .lookup_set               (bank_lookup_set),
    .lookup_ptag              (bank_lookup_ptag),
    .lookup_context           (bank_lookup_context),
    .result_hit               (bank_result_hit[3]),
    .result_slot_valid        (bank_result_slot_valid[3]),
    .result_offset            (bank_result_offset[3]),
    .result_type              (bank_result_type[3]),
    .result_target            (bank_result_target[3]),
    .result_usefulness        (bank_result_usefulness[3]),
    .demote_valid             (demote_valid[3]),
    .demote_set               (demote_set),
    .demote_ptag              (demote_ptag),
    .demote_context           (demote_context),
    .demote_slot_valid        (demote_slot_valid),
    .demote_offset            (demote_offset),
    .demote_type              (demote_type),
    .demote_target            (demote_target),
    .demote_usefulness        (demote_usefulness),
    .invalidate_valid         (invalidate_valid[3]),
    .invalidate_set           (invalidate_set),
    .invalidate_ptag          (invalidate_ptag),
    .invalidate_context       (invalidate_context),
    .event_demote_dropped     (bank_demote_dropped[3]),
    .event_invalidate_dropped (bank_invalidate_dropped[3]),
    .event_queue_occupancy    (bank_queue_occupancy[3])
  );

  // tie the top's own chains until scan insertion
  assign scan_out[SCAN_CHAINS-1:BANKS*BANK_SCAN_CHAINS] = '0;

  // event counters
  btb_counters u_counters (
    .clk                     (clk),
    .core_rst_n              (core_rst_n),
    .event_lookup            (event_lookup),
    .event_level1_hit        (event_level1_hit),
    .event_level2_hit        (event_level2_hit),
    .event_allocation        (event_allocation),
    .event_tracker_drops     (event_tracker_drops),
    .event_coalesce_merges   (event_coalesce_merges),
    .event_demotion          (event_demotion),
    .event_promotion         (event_promotion),
    .event_retire_stall      (event_retire_stall),
    .bank_demote_dropped     (bank_demote_dropped),
    .bank_invalidate_dropped (bank_invalidate_dropped),
    .bank_queue_occupancy    (bank_queue_occupancy),
    .read_select             (counter_select),
    .read_value              (counter_value)
  );

  // fill bus stage
  btb_fill_stage u_fill_stage (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .fill_in_data  (fill_in_data),
    .fill_in_ctrl  (fill_in_ctrl),
    .fill_out_data (fill_out_data),
    .fill_out_ctrl (fill_out_ctrl)
  );

endmodule
