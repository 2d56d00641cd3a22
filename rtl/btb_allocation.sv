// Allocation path and first level

module btb_allocation
  import btb_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        core_rst_n,
  input  logic                        scan_en,
  input  logic                        allocate_enable,
  input  logic                        level2_enable,

  // retire records
  input  logic [1:0]                  retire_valid,
  input  logic [2*RECORD_W-1:0]       retire_record,
  output logic                        retire_ready,

  // promotions from the second level
  input  logic                        promote_valid,
  input  logic [L1_SET_W-1:0]         promote_set,
  input  logic [L1_TAG_W-1:0]         promote_tag,
  input  logic [CONTEXT_W-1:0]        promote_context,
  input  logic [1:0]                  promote_slot_valid,
  input  logic [2*OFFSET_W-1:0]       promote_offset,
  input  logic [2*TYPE_W-1:0]         promote_type,
  input  logic [2*TARGET_W-1:0]       promote_target,
  input  logic [USEFUL_W-1:0]         promote_usefulness,

  // first-level lookup and hit update
  input  logic                        level1_lookup_read,
  input  logic [L1_SET_W-1:0]         level1_lookup_set,
  output logic [L1_WAYS*L1_WAY_W-1:0] level1_lookup_data,
  output logic [L1_WAYS-1:0]          level1_lookup_way_valid,
  input  logic                        level1_hit_update,
  input  logic [L1_SET_W-1:0]         level1_hit_set,
  input  logic                        level1_hit_way,

  // bank operations, one valid bit for each bank
  output logic [BANKS-1:0]            demote_valid,
  output logic [BANK_SET_W-1:0]       demote_set,
  output logic [PTAG_W-1:0]           demote_ptag,
  output logic [CONTEXT_W-1:0]        demote_context,
  output logic [1:0]                  demote_slot_valid,
  output logic [2*OFFSET_W-1:0]       demote_offset,
  output logic [2*TYPE_W-1:0]         demote_type,
  output logic [2*TARGET_W-1:0]       demote_target,
  output logic [USEFUL_W-1:0]         demote_usefulness,
  output logic [BANKS-1:0]            invalidate_valid,
  output logic [BANK_SET_W-1:0]       invalidate_set,
  output logic [PTAG_W-1:0]           invalidate_ptag,
  output logic [CONTEXT_W-1:0]        invalidate_context,

  // events
  output logic                        event_allocation,
  output logic [1:0]                  event_tracker_drops,
  output logic [1:0]                  event_coalesce_merges,
  output logic                        event_demotion,
  output logic                        event_promotion,
  output logic                        event_retire_stall
);

  // coalescing buffer to tracker
  logic                        block_valid;
  logic                        block_ready;
  logic [L1_SET_W-1:0]         block_set;
  logic [L1_TAG_W-1:0]         block_tag;
  logic [CONTEXT_W-1:0]        block_context;
  logic [1:0]                  block_slot_valid;
  logic [2*OFFSET_W-1:0]       block_offset;
  logic [2*TYPE_W-1:0]         block_type;
  logic [2*TARGET_W-1:0]       block_target;

  // tracker to allocation pipeline
  logic                        new_head_valid;
  logic [3:0]                  new_head_index;
  logic [L1_SET_W-1:0]         new_head_set;
  logic                        new_pop;
  logic                        promote_head_valid;
  logic [3:0]                  promote_head_index;
  logic [L1_SET_W-1:0]         promote_head_set;
  logic                        promote_pop;
  logic [3:0]                  read_index;
  logic [L1_TAG_W-1:0]         read_tag;
  logic [CONTEXT_W-1:0]        read_context;
  logic [1:0]                  read_slot_valid;
  logic [2*OFFSET_W-1:0]       read_offset;
  logic [2*TYPE_W-1:0]         read_type;
  logic [2*TARGET_W-1:0]       read_target;
  logic [USEFUL_W-1:0]         read_usefulness;
  logic                        release_valid;
  logic [3:0]                  release_index;

  // allocation pipeline to first level
  logic                        victim_read;
  logic [L1_SET_W-1:0]         victim_set;
  logic [L1_WAYS*L1_WAY_W-1:0] victim_data;
  logic [L1_WAYS-1:0]          victim_way_valid;
  logic                        victim_lru;
  logic [L1_SET_W-1:0]         usefulness_set;
  logic [L1_WAYS*USEFUL_W-1:0] usefulness;
  logic                        write_valid;
  logic [L1_SET_W-1:0]         write_set;
  logic                        write_way;
  logic [WAY_USED_W-1:0]       write_entry;
  logic [USEFUL_W-1:0]         write_usefulness;
  logic                        write_keep_usefulness;

  btb_coalesce u_coalesce (
    .clk                (clk),
    .rst_n              (rst_n),
    .core_rst_n         (core_rst_n),
    .scan_en            (scan_en),
    .allocate_enable    (allocate_enable),
    .retire_valid       (retire_valid),
    .retire_record      (retire_record),
    .retire_ready       (retire_ready),
    .leave_valid        (block_valid),
    .leave_ready        (block_ready),
    .leave_set          (block_set),
    .leave_tag          (block_tag),
    .leave_context      (block_context),
    .leave_slot_valid   (block_slot_valid),
    .leave_offset       (block_offset),
    .leave_type         (block_type),
    .leave_target       (block_target),
    .event_merges       (event_coalesce_merges),
    .event_retire_stall (event_retire_stall)
  );

  btb_tracker u_tracker (
    .clk                (clk),
    .core_rst_n         (core_rst_n),
    .scan_en            (scan_en),
    .new_valid          (block_valid),
    .new_ready          (block_ready),
    .new_set            (block_set),
    .new_tag            (block_tag),
    .new_context        (block_context),
    .new_slot_valid     (block_slot_valid),
    .new_offset         (block_offset),
    .new_type           (block_type),
    .new_target         (block_target),
    .promote_valid      (promote_valid),
    .promote_set        (promote_set),
    .promote_tag        (promote_tag),
    .promote_context    (promote_context),
    .promote_slot_valid (promote_slot_valid),
    .promote_offset     (promote_offset),
    .promote_type       (promote_type),
    .promote_target     (promote_target),
    .promote_usefulness (promote_usefulness),
    .new_head_valid     (new_head_valid),
    .new_head_index     (new_head_index),
    .new_head_set       (new_head_set),
    .new_pop            (new_pop),
    .promote_head_valid (promote_head_valid),
    .promote_head_index (promote_head_index),
    .promote_head_set   (promote_head_set),
    .promote_pop        (promote_pop),
    .read_index         (read_index),
    .read_tag           (read_tag),
    .read_context       (read_context),
    .read_slot_valid    (read_slot_valid),
    .read_offset        (read_offset),
    .read_type          (read_type),
    .read_target        (read_target),
    .read_usefulness    (read_usefulness),
    .release_valid      (release_valid),
    .release_index      (release_index),
    .event_drops        (event_tracker_drops)
  );

  btb_allocate u_allocate (
    .clk                   (clk),
    .core_rst_n            (core_rst_n),
    .scan_en               (scan_en),
    .level2_enable         (level2_enable),
    .new_head_valid        (new_head_valid),
    .new_head_index        (new_head_index),
    .new_head_set          (new_head_set),
    .new_pop               (new_pop),
    .promote_head_valid    (promote_head_valid),
    .promote_head_index    (promote_head_index),
    .promote_head_set      (promote_head_set),
    .promote_pop           (promote_pop),
    .read_index            (read_index),
    .read_tag              (read_tag),
    .read_context          (read_context),
    .read_slot_valid       (read_slot_valid),
    .read_offset           (read_offset),
    .read_type             (read_type),
    .read_target           (read_target),
    .read_usefulness       (read_usefulness),
    .release_valid         (release_valid),
    .release_index         (release_index),
    .victim_read           (victim_read),
    .victim_set            (victim_set),
    .victim_data           (victim_data),
    .victim_way_valid      (victim_way_valid),
    .victim_lru            (victim_lru),
    .usefulness_set        (usefulness_set),
    .usefulness            (usefulness),
    .write_valid           (write_valid),
    .write_set             (write_set),
    .write_way             (write_way),
    .write_entry           (write_entry),
    .write_usefulness      (write_usefulness),
    .write_keep_usefulness (write_keep_usefulness),
    .demote_valid          (demote_valid),
    .demote_set            (demote_set),
    .demote_ptag           (demote_ptag),
    .demote_context        (demote_context),
    .demote_slot_valid     (demote_slot_valid),
    .demote_offset         (demote_offset),
    .demote_type           (demote_type),
    .demote_target         (demote_target),
    .demote_usefulness     (demote_usefulness),
    .invalidate_valid      (invalidate_valid),
    .invalidate_set        (invalidate_set),
    .invalidate_ptag       (invalidate_ptag),
    .invalidate_context    (invalidate_context),
    .event_allocation      (event_allocation),
    .event_demotion        (event_demotion),
    .event_promotion       (event_promotion)
  );

  btb_level1 u_level1 (
    .clk                   (clk),
    .core_rst_n            (core_rst_n),
    .scan_en               (scan_en),
    .lookup_read           (level1_lookup_read),
    .lookup_set            (level1_lookup_set),
    .lookup_data           (level1_lookup_data),
    .lookup_way_valid      (level1_lookup_way_valid),
    .hit_update            (level1_hit_update),
    .hit_set               (level1_hit_set),
    .hit_way               (level1_hit_way),
    .victim_read           (victim_read),
    .victim_set            (victim_set),
    .victim_data           (victim_data),
    .victim_way_valid      (victim_way_valid),
    .victim_lru            (victim_lru),
    .usefulness_set        (usefulness_set),
    .usefulness            (usefulness),
    .write_valid           (write_valid),
    .write_set             (write_set),
    .write_way             (write_way),
    .write_entry           (write_entry),
    .write_usefulness      (write_usefulness),
    .write_keep_usefulness (write_keep_usefulness)
  );

endmodule
