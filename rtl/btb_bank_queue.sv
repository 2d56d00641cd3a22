// Bank write queue

module btb_bank_queue
  import btb_pkg::*;
#(
  parameter int WRITE_QUEUE_DEPTH = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // arrivals
  input  logic                  demote_valid,
  input  logic [BANK_SET_W-1:0] demote_set,
  input  logic [PTAG_W-1:0]     demote_ptag,
  input  logic [CONTEXT_W-1:0]  demote_context,
  input  logic [1:0]            demote_slot_valid,
  input  logic [7:0]            demote_offset,
  input  logic [5:0]            demote_type,
  input  logic [95:0]           demote_target,
  input  logic [USEFUL_W-1:0]   demote_usefulness,

  input  logic                  invalidate_valid,
  input  logic [BANK_SET_W-1:0] invalidate_set,
  input  logic [PTAG_W-1:0]     invalidate_ptag,
  input  logic [CONTEXT_W-1:0]  invalidate_context,

  // oldest operation, held until popped
  output logic                  head_valid,
  output logic                  head_demote,
  output logic [BANK_SET_W-1:0] head_set,
  output logic [PTAG_W-1:0]     head_ptag,
  output logic [CONTEXT_W-1:0]  head_context,
  output logic [1:0]            head_slot_valid,
  output logic [7:0]            head_offset,
  output logic [5:0]            head_type,
  output logic [95:0]           head_target,
  output logic [USEFUL_W-1:0]   head_usefulness,
  input  logic                  pop,

  output logic                  event_demote_dropped,
  output logic                  event_invalidate_dropped,
  output logic [3:0]            event_queue_occupancy
);

  localparam int DEPTH     = WRITE_QUEUE_DEPTH;
  localparam int INDEX_W   = $clog2(DEPTH);

  // slots and counter, carried by a demotion only
  localparam int PAYLOAD_W = 2 + 8 + 6 + 96 + USEFUL_W;

  logic                  demote_clk;
  logic                  demote_arrival;
  logic [BANK_SET_W-1:0] demote_arrival_set;
  logic [PTAG_W-1:0]     demote_arrival_ptag;
  logic [CONTEXT_W-1:0]  demote_arrival_context;
  logic [PAYLOAD_W-1:0]  demote_arrival_payload;

  logic                  invalidate_clk;
  logic                  invalidate_arrival;
  logic [BANK_SET_W-1:0] invalidate_arrival_set;
  logic [PTAG_W-1:0]     invalidate_arrival_ptag;
  logic [CONTEXT_W-1:0]  invalidate_arrival_context;

  logic [3:0]            occupancy;
  logic [INDEX_W-1:0]    tail;
  logic [INDEX_W-1:0]    tail_next;
  logic [INDEX_W-1:0]    head;
  logic                  accept_invalidate;
  logic                  accept_demote;
  logic [3:0]            accepted;

  logic [DEPTH-1:0]      entry_load;
  logic [DEPTH-1:0]      entry_load_invalidate;
  logic [DEPTH-1:0]      entry_clk;
  logic                  entry_demote  [DEPTH];
  logic [BANK_SET_W-1:0] entry_set     [DEPTH];
  logic [PTAG_W-1:0]     entry_ptag    [DEPTH];
  logic [CONTEXT_W-1:0]  entry_context [DEPTH];
  logic [PAYLOAD_W-1:0]  entry_payload [DEPTH];

  function automatic logic [INDEX_W-1:0] next_index(input logic [INDEX_W-1:0] index);
    if (index == INDEX_W'(DEPTH - 1)) begin
      return '0;
    end
    return index + 1'b1;
  endfunction

  // register the arrivals
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      demote_arrival     <= 1'b0;
      invalidate_arrival <= 1'b0;
    end else begin
      demote_arrival     <= demote_valid;
      invalidate_arrival <= invalidate_valid;
    end
  end

  btb_clock_gate u_demote_gate (
    .clk       (clk),
    .enable    (demote_valid),
    .scan_en   (scan_en),
    .gated_clk (demote_clk)
  );

  always_ff @(posedge demote_clk) begin
    demote_arrival_set     <= demote_set;
    demote_arrival_ptag    <= demote_ptag;
    demote_arrival_context <= demote_context;
    demote_arrival_payload <= {demote_usefulness, demote_target, demote_type, demote_offset, demote_slot_valid};
  end

  btb_clock_gate u_invalidate_gate (
    .clk       (clk),
    .enable    (invalidate_valid),
    .scan_en   (scan_en),
    .gated_clk (invalidate_clk)
  );

  always_ff @(posedge invalidate_clk) begin
    invalidate_arrival_set     <= invalidate_set;
    invalidate_arrival_ptag    <= invalidate_ptag;
    invalidate_arrival_context <= invalidate_context;
  end

  // Judge room on the occupancy before the edge, so an entry that leaves at this edge makes no room yet.
  assign accept_invalidate = invalidate_arrival & (occupancy < 4'(DEPTH));
  assign accept_demote     = demote_arrival & ((occupancy + 4'(accept_invalidate)) < 4'(DEPTH));
  assign accepted          = 4'(accept_invalidate) + 4'(accept_demote);

  // place the invalidate ahead of the demotion
  assign tail_next = next_index(tail);

  always_comb begin
    for (int index = 0; index < DEPTH; index++) begin
      entry_load_invalidate[index] = accept_invalidate & (tail == INDEX_W'(index));
      entry_load[index]            = ((accept_invalidate | accept_demote) & (tail == INDEX_W'(index)))
                                   | (accept_invalidate & accept_demote & (tail_next == INDEX_W'(index)));
    end
  end

  // write the entries
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    btb_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (entry_load[index]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[index])
    );

    logic                  demote;
    logic [BANK_SET_W-1:0] set;
    logic [PTAG_W-1:0]     ptag;
    logic [CONTEXT_W-1:0]  context_id;
    logic [PAYLOAD_W-1:0]  payload;

    always_ff @(posedge entry_clk[index]) begin
      if (entry_load_invalidate[index]) begin
        demote     <= 1'b0;
        set        <= invalidate_arrival_set;
        ptag       <= invalidate_arrival_ptag;
        context_id <= invalidate_arrival_context;
      end else begin
        demote     <= 1'b1;
        set        <= demote_arrival_set;
        ptag       <= demote_arrival_ptag;
        context_id <= demote_arrival_context;
      end
      payload <= demote_arrival_payload;
    end

    assign entry_demote[index]  = demote;
    assign entry_set[index]     = set;
    assign entry_ptag[index]    = ptag;
    assign entry_context[index] = context_id;
    assign entry_payload[index] = payload;
  end

  // move the pointers and count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail      <= '0;
      head      <= '0;
      occupancy <= '0;
    end else begin
      if (accept_invalidate & accept_demote) begin
        tail <= next_index(tail_next);
      end else if (accept_invalidate | accept_demote) begin
        tail <= tail_next;
      end
      if (pop) begin
        head <= next_index(head);
      end
      occupancy <= occupancy + accepted - 4'(pop);
    end
  end

  // flag the drops
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_demote_dropped     <= 1'b0;
      event_invalidate_dropped <= 1'b0;
    end else begin
      event_demote_dropped     <= demote_arrival & !accept_demote;
      event_invalidate_dropped <= invalidate_arrival & !accept_invalidate;
    end
  end

  assign event_queue_occupancy = occupancy;

  // read the oldest entry
  assign head_valid   = occupancy != '0;
  assign head_demote  = entry_demote[head];
  assign head_set     = entry_set[head];
  assign head_ptag    = entry_ptag[head];
  assign head_context = entry_context[head];
  assign {head_usefulness, head_target, head_type, head_offset, head_slot_valid} = entry_payload[head];

endmodule
