// Write queue load of each bank

module btb_queue_probe (
  input logic       clk,
  input logic       rst_n,
  input logic       demote_valid,
  input logic       invalidate_valid,
  input logic       event_demote_dropped,
  input logic       event_invalidate_dropped,
  input logic [3:0] event_queue_occupancy
);

  longint demotions;
  longint demote_drops;
  longint invalidates;
  longint invalidate_drops;
  longint full_cycles;
  longint cycles;
  int     peak;
  bit     counting;

  function automatic void report(string when);
    $display("queue: %m %s: %0d cycles, %0d demotions, %0d dropped, %0d invalidates, %0d dropped, peak %0d, full in %0d cycles",
             when, cycles, demotions, demote_drops, invalidates, invalidate_drops, peak, full_cycles);
  endfunction

  // count from the end of each core reset to the start of the next, and report each stretch
  always @(posedge clk) begin
    if (!rst_n) begin
      if (counting) begin
        report("until a core reset");
      end
      counting = 1'b0;
      demotions = 0;
      demote_drops = 0;
      invalidates = 0;
      invalidate_drops = 0;
      full_cycles = 0;
      cycles = 0;
      peak = 0;
    end else begin
      counting = 1'b1;
      cycles++;
      demotions += longint'(demote_valid);
      demote_drops += longint'(event_demote_dropped);
      invalidates += longint'(invalidate_valid);
      invalidate_drops += longint'(event_invalidate_dropped);
      if (int'(event_queue_occupancy) > peak) begin
        peak = int'(event_queue_occupancy);
      end
      if (event_queue_occupancy == 4'd12) begin
        full_cycles++;
      end
    end
  end

  final begin
    if (counting) begin
      report("until the end");
    end
  end

endmodule

bind btb_bank btb_queue_probe u_queue_probe (.*);
