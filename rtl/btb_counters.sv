// Event counters

module btb_counters
  import btb_pkg::*;
(
  input  logic                   clk,
  input  logic                   core_rst_n,

  // events from the lookup pipeline and the allocation path
  input  logic                   event_lookup,
  input  logic                   event_level1_hit,
  input  logic                   event_level2_hit,
  input  logic                   event_allocation,
  input  logic [1:0]             event_tracker_drops,
  input  logic [1:0]             event_coalesce_merges,
  input  logic                   event_demotion,
  input  logic                   event_promotion,
  input  logic                   event_retire_stall,

  // events from the banks
  input  logic [BANKS-1:0]       bank_demote_dropped,
  input  logic [BANKS-1:0]       bank_invalidate_dropped,
  input  logic [BANKS-1:0][3:0]  bank_queue_occupancy,

  // read port, addressed by word
  input  logic [3:0]             read_select,
  output logic [31:0]            read_value
);

  // register the bank events where they arrive from the spine
  logic [BANKS-1:0]      demote_dropped_q;
  logic [BANKS-1:0]      invalidate_dropped_q;
  logic [BANKS-1:0][3:0] occupancy_q;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      demote_dropped_q     <= '0;
      invalidate_dropped_q <= '0;
      occupancy_q          <= '0;
    end else begin
      demote_dropped_q     <= bank_demote_dropped;
      invalidate_dropped_q <= bank_invalidate_dropped;
      occupancy_q          <= bank_queue_occupancy;
    end
  end

  // add up the dropped queue operations and find the fullest queue
  logic [3:0] drop_sum;
  logic [3:0] occupancy_max;

  always_comb begin
    drop_sum      = '0;
    occupancy_max = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      drop_sum = drop_sum + 4'(demote_dropped_q[bank]) + 4'(invalidate_dropped_q[bank]);
      if (occupancy_q[bank] > occupancy_max) begin
        occupancy_max = occupancy_q[bank];
      end
    end
  end

  // register the sum so that the 32-bit add starts from a flop
  logic [3:0] drop_sum_q;
  logic [3:0] occupancy_max_q;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      drop_sum_q      <= '0;
      occupancy_max_q <= '0;
    end else begin
      drop_sum_q      <= drop_sum;
      occupancy_max_q <= occupancy_max;
    end
  end

  // count the events
  logic [31:0] lookups_q;
  logic [31:0] level1_hits_q;
  logic [31:0] level2_hits_q;
  logic [31:0] allocations_q;
  logic [31:0] tracker_drops_q;
  logic [31:0] coalesce_merges_q;
  logic [31:0] demotions_q;
  logic [31:0] promotions_q;
  logic [31:0] queue_drop_count_q;
  logic [31:0] retire_stalls_q;
  logic [3:0]  queue_peak_q;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      lookups_q          <= '0;
      level1_hits_q      <= '0;
      level2_hits_q      <= '0;
      allocations_q      <= '0;
      tracker_drops_q    <= '0;
      coalesce_merges_q  <= '0;
      demotions_q        <= '0;
      promotions_q       <= '0;
      queue_drop_count_q <= '0;
      retire_stalls_q    <= '0;
      queue_peak_q       <= '0;
    end else begin
      lookups_q          <= lookups_q + 32'(event_lookup);
      level1_hits_q      <= level1_hits_q + 32'(event_level1_hit);
      level2_hits_q      <= level2_hits_q + 32'(event_level2_hit);
      allocations_q      <= allocations_q + 32'(event_allocation);
      tracker_drops_q    <= tracker_drops_q + 32'(event_tracker_drops);
      coalesce_merges_q  <= coalesce_merges_q + 32'(event_coalesce_merges);
      demotions_q        <= demotions_q + 32'(event_demotion);
      promotions_q       <= promotions_q + 32'(event_promotion);
      queue_drop_count_q <= queue_drop_count_q + 32'(drop_sum_q);
      retire_stalls_q    <= retire_stalls_q + 32'(event_retire_stall);
      if (occupancy_max_q > queue_peak_q) begin
        queue_peak_q <= occupancy_max_q;
      end
    end
  end

  // select a counter by address bits 5:2
  always_comb begin
    case (read_select)
      REG_LOOKUPS[5:2]:         read_value = lookups_q;
      REG_LEVEL1_HITS[5:2]:     read_value = level1_hits_q;
      REG_LEVEL2_HITS[5:2]:     read_value = level2_hits_q;
      REG_ALLOCATIONS[5:2]:     read_value = allocations_q;
      REG_TRACKER_DROPS[5:2]:   read_value = tracker_drops_q;
      REG_COALESCE_MERGES[5:2]: read_value = coalesce_merges_q;
      REG_DEMOTIONS[5:2]:       read_value = demotions_q;
      REG_PROMOTIONS[5:2]:      read_value = promotions_q;
      REG_QUEUE_DROPS[5:2]:     read_value = queue_drop_count_q;
      REG_RETIRE_STALLS[5:2]:   read_value = retire_stalls_q;
      REG_QUEUE_PEAK[5:2]:      read_value = {28'b0, queue_peak_q};
      default:                  read_value = '0;
    endcase
  end

endmodule
