// Second-level bank

module btb_bank
  import btb_pkg::*;
#(
  parameter int WRITE_QUEUE_DEPTH = 12
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  // scan_in is connected when the chains are stitched
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [1:0]  scan_out,

  input  logic        lookup_valid,
  input  logic [7:0]  lookup_set,
  input  logic [19:0] lookup_ptag,
  input  logic [1:0]  lookup_context,

  output logic        result_hit,
  output logic [1:0]  result_slot_valid,
  output logic [7:0]  result_offset,
  output logic [5:0]  result_type,
  output logic [95:0] result_target,
  output logic [1:0]  result_usefulness,

  input  logic        demote_valid,
  input  logic [7:0]  demote_set,
  input  logic [19:0] demote_ptag,
  input  logic [1:0]  demote_context,
  input  logic [1:0]  demote_slot_valid,
  input  logic [7:0]  demote_offset,
  input  logic [5:0]  demote_type,
  input  logic [95:0] demote_target,
  input  logic [1:0]  demote_usefulness,

  input  logic        invalidate_valid,
  input  logic [7:0]  invalidate_set,
  input  logic [19:0] invalidate_ptag,
  input  logic [1:0]  invalidate_context,

  output logic        event_demote_dropped,
  output logic        event_invalidate_dropped,
  output logic [3:0]  event_queue_occupancy
);

  logic                  read_valid;
  logic [BANK_SET_W-1:0] read_set;
  logic                  set_written;

  logic                  head_valid;
  logic                  head_demote;
  logic [BANK_SET_W-1:0] head_set;
  logic [PTAG_W-1:0]     head_ptag;
  logic [CONTEXT_W-1:0]  head_context;
  logic [1:0]            head_slot_valid;
  logic [7:0]            head_offset;
  logic [5:0]            head_type;
  logic [95:0]           head_target;
  logic [USEFUL_W-1:0]   head_usefulness;
  logic                  pop;

  logic [BANK_SET_W-1:0] update_set;
  logic                  update_tag_enable;
  logic                  update_tag_write;
  logic [127:0]          update_tag_data;
  logic                  update_replace_enable;
  logic                  update_replace_write;
  logic [10:0]           update_replace_data;
  logic [L2_WAYS-1:0]    update_target_write;
  logic [127:0]          update_target_data;
  logic                  mark_valid;

  logic [BANK_SET_W-1:0] memory_set;
  logic [127:0]          tag_word;
  logic [511:0]          target_word;
  // Bits 31:11 of the replacement word are written as zero and never read.
  // verilator lint_off UNUSEDSIGNAL
  logic [31:0]           replace_word;
  // verilator lint_on UNUSEDSIGNAL

  // tie off the chains until stitching
  assign scan_out = '0;

  // lookup and result
  btb_bank_lookup u_lookup (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .lookup_valid      (lookup_valid),
    .lookup_set        (lookup_set),
    .lookup_ptag       (lookup_ptag),
    .lookup_context    (lookup_context),
    .read_valid        (read_valid),
    .read_set          (read_set),
    .tag_word          (tag_word),
    .target_word       (target_word),
    .replace_word      (replace_word[7:0]),
    .set_written       (set_written),
    .result_hit        (result_hit),
    .result_slot_valid (result_slot_valid),
    .result_offset     (result_offset),
    .result_type       (result_type),
    .result_target     (result_target),
    .result_usefulness (result_usefulness)
  );

  // write queue
  btb_bank_queue #(
    .WRITE_QUEUE_DEPTH (WRITE_QUEUE_DEPTH)
  ) u_queue (
    .clk                      (clk),
    .rst_n                    (rst_n),
    .scan_en                  (scan_en),
    .demote_valid             (demote_valid),
    .demote_set               (demote_set),
    .demote_ptag              (demote_ptag),
    .demote_context           (demote_context),
    .demote_slot_valid        (demote_slot_valid),
    .demote_offset            (demote_offset),
    .demote_type              (demote_type),
    .demote_target            (demote_target),
    .demote_usefulness        (demote_usefulness),
    .invalidate_valid         (invalidate_valid),
    .invalidate_set           (invalidate_set),
    .invalidate_ptag          (invalidate_ptag),
    .invalidate_context       (invalidate_context),
    .head_valid               (head_valid),
    .head_demote              (head_demote),
    .head_set                 (head_set),
    .head_ptag                (head_ptag),
    .head_context             (head_context),
    .head_slot_valid          (head_slot_valid),
    .head_offset              (head_offset),
    .head_type                (head_type),
    .head_target              (head_target),
    .head_usefulness          (head_usefulness),
    .pop                      (pop),
    .event_demote_dropped     (event_demote_dropped),
    .event_invalidate_dropped (event_invalidate_dropped),
    .event_queue_occupancy    (event_queue_occupancy)
  );

  // queued operations in free cycles
  btb_bank_update u_update (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .free            (!read_valid),
    .head_valid      (head_valid),
    .head_demote     (head_demote),
    .head_set        (head_set),
    .head_ptag       (head_ptag),
    .head_context    (head_context),
    .head_slot_valid (head_slot_valid),
    .head_offset     (head_offset),
    .head_type       (head_type),
    .head_target     (head_target),
    .head_usefulness (head_usefulness),
    .pop             (pop),
    .memory_set      (update_set),
    .tag_enable      (update_tag_enable),
    .tag_write       (update_tag_write),
    .tag_data        (update_tag_data),
    .replace_enable  (update_replace_enable),
    .replace_write   (update_replace_write),
    .replace_data    (update_replace_data),
    .target_write    (update_target_write),
    .target_data     (update_target_data),
    .tag_word        (tag_word),
    .replace_word    (replace_word[10:0]),
    .set_written     (set_written),
    .mark_valid      (mark_valid)
  );

  // give the memory port to the lookup first
  assign memory_set = read_valid ? read_set : update_set;

  btb_bank_written u_written (
    .clk          (clk),
    .rst_n        (rst_n),
    .read_set     (memory_set),
    .read_written (set_written),
    .mark_valid   (mark_valid),
    .mark_set     (update_set)
  );

  // memories
  btb_ram_256x128 u_tag_ram (
    .clk     (clk),
    .ce_in   (read_valid | update_tag_enable),
    .we_in   (update_tag_write),
    .addr_in (memory_set),
    .wd_in   (update_tag_data),
    .rd_out  (tag_word)
  );

  for (genvar way = 0; way < L2_WAYS; way++) begin : g_target
    btb_ram_256x128 u_target_ram (
      .clk     (clk),
      .ce_in   (read_valid | update_target_write[way]),
      .we_in   (update_target_write[way]),
      .addr_in (memory_set),
      .wd_in   (update_target_data),
      .rd_out  (target_word[128*way +: 128])
    );
  end

  btb_ram_256x32 u_replace_ram (
    .clk     (clk),
    .ce_in   (read_valid | update_replace_enable),
    .we_in   (update_replace_write),
    .addr_in (memory_set),
    .wd_in   ({21'b0, update_replace_data}),
    .rd_out  (replace_word)
  );

endmodule
