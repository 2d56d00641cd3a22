// Counter read rule for the APB block and its counter copy mutant

module counter_copy_rule
  import btb_pkg::*;
(
  input logic                  clk,
  input logic                  pclk,
  input logic                  core_rst_n,
  input logic                  presetn_next,
  input logic                  psel_next,
  input logic                  penable_next,
  input logic                  pwrite_next,
  input logic [APB_ADDR_W-1:0] paddr_next,
  input logic [31:0]           apb_pwdata,
  input logic [31:0]           counter_value
);

  localparam int COPIES = 2;

  // Only the bad input of this proof sets this, so that the rule itself must refute it. The invariants
  // and the stability check would fail a few steps earlier.
  localparam bit RULE_ONLY = 1'b0;

  // codes of the APB side's read state
  localparam logic [1:0] READ_IDLE    = 2'd0;
  localparam logic [1:0] READ_REQUEST = 2'd1;
  localparam logic [1:0] READ_RELEASE = 2'd2;
  localparam logic [1:0] READ_DONE    = 2'd3;

  // clk at every step, pclk at half its rate or slower
  clock_toggle u_clock (
    .clk (clk)
  );

  clock_slow u_pclk (
    .clk (pclk)
  );

  // Drive the APB inputs from pclk flops, as a master does. The master is reset with the bus.
  logic                  presetn;
  logic                  apb_psel;
  logic                  apb_penable;
  logic                  apb_pwrite;
  logic [APB_ADDR_W-1:0] apb_paddr;

  always_ff @(posedge pclk) begin
    presetn     <= presetn_next;
    apb_psel    <= presetn_next & psel_next;
    apb_penable <= presetn_next & psel_next & penable_next;
    apb_pwrite  <= pwrite_next;
    apb_paddr   <= paddr_next;
  end

  // the design and the mutant with the same inputs
  logic [COPIES-1:0]       apb_pready;
  logic [COPIES-1:0]       apb_pslverr;
  logic [COPIES-1:0][31:0] apb_prdata;
  logic [COPIES-1:0][3:0]  enables;
  logic [COPIES-1:0][3:0]  counter_select;

  btb_apb u_gold (
    .pclk            (pclk),
    .presetn         (presetn),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata[0]),
    .apb_pready      (apb_pready[0]),
    .apb_pslverr     (apb_pslverr[0]),
    .clk             (clk),
    .core_rst_n      (core_rst_n),
    .lookup_enable   (enables[0][0]),
    .allocate_enable (enables[0][1]),
    .promote_enable  (enables[0][2]),
    .level2_enable   (enables[0][3]),
    .counter_select  (counter_select[0]),
    .counter_value   (counter_value)
  );

  mutant_btb_apb u_gate (
    .pclk            (pclk),
    .presetn         (presetn),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata[1]),
    .apb_pready      (apb_pready[1]),
    .apb_pslverr     (apb_pslverr[1]),
    .clk             (clk),
    .core_rst_n      (core_rst_n),
    .lookup_enable   (enables[1][0]),
    .allocate_enable (enables[1][1]),
    .promote_enable  (enables[1][2]),
    .level2_enable   (enables[1][3]),
    .counter_select  (counter_select[1]),
    .counter_value   (counter_value)
  );

  // handshake registers of both copies
  logic [COPIES-1:0][1:0]  read_state;
  logic [COPIES-1:0]       acknowledge;
  logic [COPIES-1:0]       acknowledge_first;
  logic [COPIES-1:0]       acknowledge_sync;
  logic [COPIES-1:0]       request_sync;
  logic [COPIES-1:0]       counter_copy;
  logic [COPIES-1:0][31:0] counter_hold;
  logic [COPIES-1:0][31:0] read_data;

  assign read_state[0]        = u_gold.read_state_q;
  assign read_state[1]        = u_gate.read_state_q;
  assign acknowledge[0]       = u_gold.acknowledge_q;
  assign acknowledge[1]       = u_gate.acknowledge_q;
  assign acknowledge_first[0] = u_gold.u_acknowledge_sync.first_stage;
  assign acknowledge_first[1] = u_gate.u_acknowledge_sync.first_stage;
  assign acknowledge_sync[0]  = u_gold.acknowledge_sync;
  assign acknowledge_sync[1]  = u_gate.acknowledge_sync;
  assign request_sync[0]      = u_gold.request_sync;
  assign request_sync[1]      = u_gate.request_sync;
  assign counter_copy[0]      = u_gold.counter_copy;
  assign counter_copy[1]      = u_gate.counter_copy;
  assign counter_hold[0]      = u_gold.counter_hold_q;
  assign counter_hold[1]      = u_gate.counter_hold_q;
  assign read_data[0]         = u_gold.read_data_q;
  assign read_data[1]         = u_gate.read_data_q;

  // Keep the APB protocol: a setup phase, then an access phase with the same address until pready.
  always_comb begin
    if (!apb_psel) begin
      assume (!penable_next);
    end
    if (apb_psel && (!apb_penable || !apb_pready[0])) begin
      assume (!presetn_next || (psel_next && penable_next && pwrite_next == apb_pwrite && paddr_next == apb_paddr));
    end
    if (apb_psel && apb_penable && apb_pready[0]) begin
      assume (!penable_next);
    end
  end

  // compare every port but the read data
  always_comb begin
    assert (apb_pready[0] == apb_pready[1]);
    assert (apb_pslverr[0] == apb_pslverr[1]);
    assert (enables[0] == enables[1]);
    assert (counter_select[0] == counter_select[1]);
  end

  // A counter read's window holds the clk edges after its access phase began and before pready rose.
  logic counter_read;
  logic window;

  assign counter_read = apb_psel & apb_penable & ~apb_pwrite
                      & (apb_paddr >= REG_LOOKUPS) & (apb_paddr <= REG_QUEUE_PEAK) & (apb_paddr[1:0] == 2'b00);
  assign window       = counter_read & ~apb_pready[0];

  // Choose one value freely and note whether the counter held it at an edge of the window. Every value
  // that a read can return is covered, because the choice is free.
  logic [31:0] probe;
  logic        probe_seen;

  free_word u_probe (
    .value (probe)
  );

  always_ff @(posedge clk) begin
    if (!counter_read) begin
      probe_seen <= 1'b0;
    end else if (window && counter_value == probe) begin
      probe_seen <= 1'b1;
    end
  end

  // an error-free counter read returns the counter of an edge in its window
  for (genvar copy = 0; copy < COPIES; copy++) begin : g_rule
    always_comb begin
      if (counter_read && apb_pready[copy] && !apb_pslverr[copy] && apb_prdata[copy] == probe) begin
        assert (probe_seen);
      end
    end
  end

  // note the holding register and the acknowledge before every clk edge
  logic [COPIES-1:0][31:0] hold_before;
  logic [COPIES-1:0]       acknowledge_before;

  always_ff @(posedge clk) begin
    hold_before        <= counter_hold;
    acknowledge_before <= acknowledge;
  end

  // note whether the holding register was last loaded at an edge of the current window
  logic [COPIES-1:0] hold_in_window;

  always_ff @(posedge clk) begin
    for (int copy = 0; copy < COPIES; copy++) begin
      if (counter_copy[copy]) begin
        hold_in_window[copy] <= window;
      end else if (!counter_read) begin
        hold_in_window[copy] <= 1'b0;
      end
    end
  end

  if (!RULE_ONLY) begin : g_invariants
    // Compare every register but the holding register and the read data, which the mutant alone
    // changes. Saying so lets the induction close.
    always_comb begin
      assert (u_gold.read_state_q == u_gate.read_state_q);
      assert (u_gold.request_q == u_gate.request_q);
      assert (u_gold.select_q == u_gate.select_q);
      assert (u_gold.read_error_q == u_gate.read_error_q);
      assert (u_gold.control_q == u_gate.control_q);
      assert (u_gold.acknowledge_q == u_gate.acknowledge_q);
      assert (u_gold.reset_seen_q == u_gate.reset_seen_q);
      assert (u_gold.reset_flag_q == u_gate.reset_flag_q);
      assert (u_gold.read_open_q == u_gate.read_open_q);
      assert (u_gold.u_request_sync.first_stage == u_gate.u_request_sync.first_stage);
      assert (u_gold.u_request_sync.sync_out == u_gate.u_request_sync.sync_out);
      assert (u_gold.u_read_open_sync.first_stage == u_gate.u_read_open_sync.first_stage);
      assert (u_gold.u_read_open_sync.sync_out == u_gate.u_read_open_sync.sync_out);
      assert (u_gold.u_acknowledge_sync.first_stage == u_gate.u_acknowledge_sync.first_stage);
      assert (u_gold.u_acknowledge_sync.sync_out == u_gate.u_acknowledge_sync.sync_out);
    end

    // State the handshake against the master. A request starts only once the core side has seen the
    // last one end, and the acknowledge stays high until the request falls.
    always_comb begin
      assert (u_gold.request_q == (read_state[0] == READ_REQUEST));
      assert (u_gold.read_open_q == (read_state[0] == READ_REQUEST || read_state[0] == READ_RELEASE));
      if (presetn && read_state[0] != READ_IDLE) begin
        assert (counter_read);
      end
      if (presetn && read_state[0] == READ_IDLE && !acknowledge_sync[0]) begin
        assert (!acknowledge_first[0]);
      end
      if (presetn && read_state[0] == READ_REQUEST && acknowledge_sync[0]) begin
        assert (acknowledge_first[0]);
      end
      if (presetn && read_state[0] == READ_REQUEST && acknowledge_first[0]) begin
        assert (acknowledge[0]);
      end
      if (presetn && read_state[0] == READ_RELEASE && !acknowledge_sync[0]) begin
        assert (!acknowledge_first[0]);
      end
      if (presetn && read_state[0] == READ_RELEASE && !acknowledge_first[0]) begin
        assert (!acknowledge[0]);
      end
      if (presetn && read_state[0] == READ_DONE) begin
        assert (!acknowledge_sync[0] && !acknowledge_first[0] && !acknowledge[0]);
      end
    end

    // The design copies as the acknowledge rises, the mutant as the synchronized request rises.
    always_comb begin
      if (presetn && read_state[0] == READ_REQUEST && acknowledge[0]) begin
        assert (hold_in_window[0]);
      end
      if (presetn && read_state[1] == READ_REQUEST && (request_sync[1] || acknowledge[1])) begin
        assert (hold_in_window[1]);
      end
    end

    for (genvar copy = 0; copy < COPIES; copy++) begin : g_copy
      // hold the holding register and the read data to the window
      always_comb begin
        if (hold_in_window[copy] && counter_hold[copy] == probe) begin
          assert (probe_seen);
        end
        if (presetn && read_state[copy] == READ_REQUEST && acknowledge_sync[copy]) begin
          assert (hold_in_window[copy]);
        end
        if (presetn && (read_state[copy] == READ_RELEASE || read_state[copy] == READ_DONE)
            && read_data[copy] == probe) begin
          assert (probe_seen);
        end
      end

      // The holding register must stand still while the acknowledge is high, because the APB side
      // samples it then without a synchronizer.
      always_comb begin
        if (acknowledge_before[copy]) begin
          assert (counter_hold[copy] == hold_before[copy]);
        end
      end
    end
  end

  // Reach an error-free read, one that ends with the report, and one at which the two copies return
  // different values.
  always_comb begin
    cover (counter_read && apb_pready[0] && !apb_pslverr[0]);
    cover (counter_read && apb_pready[0] && apb_pslverr[0]);
    cover (counter_read && apb_pready[0] && !apb_pslverr[0] && apb_prdata[0] != apb_prdata[1]);
  end

endmodule
