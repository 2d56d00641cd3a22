// Four-state reset testbench

`timescale 1ps/1ps

// Integrated clock gate, behavioural
module ICGx1_ASAP7_75t_R (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable_latched;

  // pass the enable while the clock is low
  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latched <= ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule

module btb_fourstate_tb;

  localparam int CLK_HIGH_PS   = 555;
  localparam int CLK_LOW_PS    = 556;
  localparam int PCLK_HALF_PS  = 5000;
  localparam int PCLK_START_PS = 3217;

  localparam int RESET_PCLK_EDGES  = 4;
  localparam int FIRST_TRAFFIC     = 400;
  localparam int SECOND_RESET      = 8;
  localparam int SECOND_TRAFFIC    = 400;
  localparam int FILL_START        = 60;
  localparam int APB_WAIT_LIMIT    = 40;

  logic           clk;
  logic           rst_n;
  logic           pclk;
  logic           presetn;
  logic           fetch_lookup_valid;
  logic [47:0]    fetch_lookup;
  logic [127:0]   fetch_result;
  logic [1:0]     retire_valid;
  logic [223:0]   retire_record;
  logic           retire_ready;
  logic [511:0]   fill_in_data;
  logic [63:0]    fill_in_ctrl;
  logic [511:0]   fill_out_data;
  logic [63:0]    fill_out_ctrl;
  logic           apb_psel;
  logic           apb_penable;
  logic           apb_pwrite;
  logic [11:0]    apb_paddr;
  logic [31:0]    apb_pwdata;
  logic [31:0]    apb_prdata;
  logic           apb_pready;
  logic           apb_pslverr;
  logic           scan_en;
  logic [10:0]    scan_in;
  logic [10:0]    scan_out;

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

  // Drive every input from time zero, so that only the design's own state can be unknown.
  initial begin
    clk                = 1'b0;
    pclk               = 1'b0;
    rst_n              = 1'b0;
    presetn            = 1'b0;
    fetch_lookup_valid = 1'b0;
    fetch_lookup       = '0;
    retire_valid       = '0;
    retire_record      = '0;
    fill_in_data       = '0;
    fill_in_ctrl       = '0;
    apb_psel           = 1'b0;
    apb_penable        = 1'b0;
    apb_pwrite         = 1'b0;
    apb_paddr          = '0;
    apb_pwdata         = '0;
    scan_en            = 1'b0;
    scan_in            = '0;
  end

  // run the clocks
  initial begin
    #(CLK_LOW_PS);
    forever begin
      clk = 1'b1;
      #(CLK_HIGH_PS);
      clk = 1'b0;
      #(CLK_LOW_PS);
    end
  end

  initial begin
    #(PCLK_START_PS);
    forever begin
      pclk = 1'b1;
      #(PCLK_HALF_PS);
      pclk = 1'b0;
      #(PCLK_HALF_PS);
    end
  end

  // count the edges
  int clk_edge;
  int pclk_edge;
  int core_reset_edge;
  int apb_reset_edge;
  bit core_armed;
  bit apb_armed;
  int errors;

  initial begin
    clk_edge        = 0;
    pclk_edge       = 0;
    core_reset_edge = -1;
    apb_reset_edge  = -1;
    core_armed      = 1'b0;
    apb_armed       = 1'b0;
    errors          = 0;
  end

  function automatic bit unknown128(input logic [127:0] value);
    return (^value) === 1'bx;
  endfunction

  task automatic miss(input string text);
    errors++;
    if (errors <= 20) begin
      $display("fourstate: FAIL at %0t ps: %s", $time, text);
    end
  endtask

  // check the core outputs at every clk edge
  int  level1_results;
  int  level2_results;
  int  idle_dirty;
  int  invalid_slot_unknown;
  int  records_taken;
  int  beats_forwarded;
  int  first_beat_edge;
  int  fill_unknown_edges;
  bit  in_second_reset;
  int  second_reset_checks;

  initial begin
    level1_results       = 0;
    level2_results       = 0;
    idle_dirty           = 0;
    invalid_slot_unknown = 0;
    records_taken        = 0;
    beats_forwarded      = 0;
    first_beat_edge      = -1;
    fill_unknown_edges   = 0;
    in_second_reset      = 1'b0;
    second_reset_checks  = 0;
  end

  always @(posedge clk) begin
    clk_edge++;

    if (core_armed) begin
      if (in_second_reset) begin
        second_reset_checks++;
      end

      if (retire_ready !== 1'b0 && retire_ready !== 1'b1) begin
        miss($sformatf("retire_ready is %b at clk edge %0d", retire_ready, clk_edge));
      end

      if (fetch_result[0] !== 1'b0 && fetch_result[0] !== 1'b1) begin
        miss($sformatf("fetch_result hit is %b at clk edge %0d", fetch_result[0], clk_edge));
      end else if (fetch_result[0] === 1'b1) begin
        if (unknown128(fetch_result)) begin
          if (fetch_result[127] === 1'b0 && (^fetch_result[71:0]) !== 1'bx) begin
            invalid_slot_unknown++;
          end
          miss($sformatf("fetch_result has unknown bits with hit 1 at clk edge %0d (slot 1 valid %b, bits 127:72 %b)",
                         clk_edge, fetch_result[127], fetch_result[127:72]));
        end else if (fetch_result[1]) begin
          level2_results++;
        end else begin
          level1_results++;
        end
      end else if (fetch_result[127:1] !== '0) begin
        idle_dirty++;
      end

      if (first_beat_edge < 0 && ((^fill_out_data) === 1'bx || (^fill_out_ctrl[63:1]) === 1'bx)) begin
        fill_unknown_edges++;
      end

      if (fill_out_ctrl[0] !== 1'b0 && fill_out_ctrl[0] !== 1'b1) begin
        miss($sformatf("fill_out_ctrl valid is %b at clk edge %0d", fill_out_ctrl[0], clk_edge));
      end else if (fill_out_ctrl[0] === 1'b1) begin
        beats_forwarded++;
        if (first_beat_edge < 0) begin
          first_beat_edge = clk_edge;
          $display("fourstate: first fill beat forwarded at clk edge %0d", clk_edge);
        end
      end

      // The payload holds the last beat, so it is unknown until a beat has been forwarded.
      if (first_beat_edge >= 0 && ((^fill_out_data) === 1'bx || (^fill_out_ctrl[63:1]) === 1'bx)) begin
        miss($sformatf("fill_out payload unknown after the first beat at clk edge %0d", clk_edge));
      end

      if (retire_ready === 1'b1) begin
        records_taken += retire_valid[0] + retire_valid[1];
      end
    end

    // arm from the first edge that samples rst_n low
    if (!core_armed && rst_n === 1'b0) begin
      core_reset_edge = clk_edge;
      core_armed      = 1'b1;
      $display("fourstate: rst_n sampled low at clk edge %0d, core checks start at the next edge", clk_edge);
    end
  end

  // check the APB outputs at every pclk edge
  int apb_done;
  int apb_errors;
  int apb_wait;

  initial begin
    apb_done   = 0;
    apb_errors = 0;
    apb_wait   = 0;
  end

  always @(posedge pclk) begin
    pclk_edge++;

    if (apb_armed) begin
      if (apb_pready !== 1'b0 && apb_pready !== 1'b1) begin
        miss($sformatf("apb_pready is %b at pclk edge %0d", apb_pready, pclk_edge));
      end else if (apb_psel === 1'b1 && apb_penable === 1'b1) begin
        if (apb_pready === 1'b1) begin
          apb_done++;
          apb_wait = 0;
          if (apb_pslverr !== 1'b0 && apb_pslverr !== 1'b1) begin
            miss($sformatf("apb_pslverr is %b at pclk edge %0d", apb_pslverr, pclk_edge));
          end else if (apb_pslverr === 1'b1) begin
            apb_errors++;
          end
          if ((^apb_prdata) === 1'bx) begin
            miss($sformatf("apb_prdata is %h at pclk edge %0d (address %h)", apb_prdata, pclk_edge, apb_paddr));
          end
        end else begin
          apb_wait++;
          if (apb_wait == APB_WAIT_LIMIT) begin
            miss($sformatf("APB access to %h waits %0d pclk cycles", apb_paddr, APB_WAIT_LIMIT));
          end
        end
      end
    end

    if (!apb_armed && presetn === 1'b0) begin
      apb_reset_edge = pclk_edge;
      apb_armed      = 1'b1;
      $display("fourstate: presetn sampled low at pclk edge %0d, APB checks start at the next edge", pclk_edge);
    end
  end

  // Pick blocks from a small pool of four first-level sets with four tags each, so that ways are replaced,
  // victims are demoted and some lookups hit in the second level.
  integer seed;
  bit     traffic;

  initial begin
    seed    = 32'h5eed_0b7b;
    traffic = 1'b0;
  end

  function automatic logic [41:0] pool_block(input int pick);
    logic [3:0] tag;
    logic [5:0] set;
    tag = 4'(pick[3:2]);
    set = 6'(pick[1:0]) + 6'd8;
    return {32'h0003_a5c1, tag, set};
  endfunction

  function automatic logic [111:0] make_record(input int pick, input int offset, input int kind, input int context_id);
    logic [47:0] address;
    logic [47:0] target;
    address = {pool_block(pick), 4'(offset), 2'b00};
    target  = {16'h00b7, 32'($random(seed))};
    return {11'b0, 2'(context_id), 3'(kind), target, address};
  endfunction

  // drive the core traffic between edges
  always @(negedge clk) begin
    if (traffic) begin
      fetch_lookup_valid <= ($random(seed) & 3) != 0;
      fetch_lookup       <= {pool_block($random(seed) & 15), 4'($random(seed)), 2'($random(seed) & 1)};

      retire_valid  <= 2'($random(seed));
      retire_record <= {make_record($random(seed) & 15, $random(seed) & 15, ($random(seed) & 32'h7fff) % 6,
                                    $random(seed) & 1),
                        make_record($random(seed) & 15, $random(seed) & 15, ($random(seed) & 32'h7fff) % 6,
                                    $random(seed) & 1)};

      if (clk_edge >= core_reset_edge + FILL_START) begin
        fill_in_ctrl <= {$random(seed), 31'($random(seed)), ($random(seed) & 3) == 0};
        for (int word = 0; word < 16; word++) begin
          fill_in_data[32*word +: 32] <= $random(seed);
        end
      end
    end else begin
      fetch_lookup_valid <= 1'b0;
      retire_valid       <= '0;
      fill_in_ctrl[0]    <= 1'b0;
    end
  end

  // drive APB accesses, one after another
  bit       apb_traffic;
  bit       apb_running;
  int       apb_started;

  initial begin
    apb_traffic = 1'b0;
    apb_running = 1'b0;
    apb_started = 0;
  end

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data);
    int wait_cycles;

    @(negedge pclk);
    apb_psel    <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite  <= write;
    apb_paddr   <= address;
    apb_pwdata  <= data;
    @(negedge pclk);
    apb_penable <= 1'b1;
    wait_cycles = 0;
    do begin
      @(posedge pclk);
      wait_cycles++;
    end while (apb_pready !== 1'b1 && wait_cycles < 2 * APB_WAIT_LIMIT);
    @(negedge pclk);
    apb_psel    <= 1'b0;
    apb_penable <= 1'b0;
    apb_pwrite  <= 1'b0;
  endtask

  // Read every counter in turn, with control accesses, a counter write and an unmapped read among them.
  logic [11:0] apb_addresses [0:15];
  bit          apb_writes    [0:15];

  initial begin
    apb_addresses[0]  = 12'h000;  apb_writes[0]  = 1'b0;
    apb_addresses[1]  = 12'h010;  apb_writes[1]  = 1'b0;
    apb_addresses[2]  = 12'h000;  apb_writes[2]  = 1'b1;
    apb_addresses[3]  = 12'h100;  apb_writes[3]  = 1'b0;
    apb_addresses[4]  = 12'h014;  apb_writes[4]  = 1'b0;
    apb_addresses[5]  = 12'h010;  apb_writes[5]  = 1'b1;
    apb_addresses[6]  = 12'h018;  apb_writes[6]  = 1'b0;
    apb_addresses[7]  = 12'h01c;  apb_writes[7]  = 1'b0;
    apb_addresses[8]  = 12'h020;  apb_writes[8]  = 1'b0;
    apb_addresses[9]  = 12'h024;  apb_writes[9]  = 1'b0;
    apb_addresses[10] = 12'h028;  apb_writes[10] = 1'b0;
    apb_addresses[11] = 12'h02c;  apb_writes[11] = 1'b0;
    apb_addresses[12] = 12'h030;  apb_writes[12] = 1'b0;
    apb_addresses[13] = 12'h034;  apb_writes[13] = 1'b0;
    apb_addresses[14] = 12'h038;  apb_writes[14] = 1'b0;
    apb_addresses[15] = 12'h000;  apb_writes[15] = 1'b0;
  end

  // Run the accesses in a loop. Control writes set 0xf, so every enable stays on.
  initial begin
    wait (apb_traffic);
    apb_running = 1'b1;
    while (apb_traffic) begin
      apb_access(apb_writes[apb_started % 16], apb_addresses[apb_started % 16], 32'h0000_000f);
      apb_started++;
    end
    apb_running = 1'b0;
  end

  // run the sequence
  initial begin
    $display("fourstate: resets low from time 0, clk %0d ps, pclk %0d ps", CLK_HIGH_PS + CLK_LOW_PS,
             2 * PCLK_HALF_PS);

    // release the APB reset after a few pclk edges
    wait (apb_armed);
    repeat (RESET_PCLK_EDGES - 1) @(posedge pclk);
    @(negedge pclk);
    presetn = 1'b1;
    $display("fourstate: presetn released at %0t ps after pclk edge %0d", $time, pclk_edge);

    // release the core reset a little later, off the pclk grid
    repeat (7) @(negedge clk);
    rst_n = 1'b1;
    $display("fourstate: rst_n released at %0t ps after clk edge %0d", $time, clk_edge);

    // start the traffic
    traffic     = 1'b1;
    apb_traffic = 1'b1;
    repeat (FIRST_TRAFFIC) @(negedge clk);
    $display("fourstate: %0d clk edges of traffic, %0d level-1 and %0d level-2 results, %0d records, %0d beats, %0d APB accesses",
             FIRST_TRAFFIC, level1_results, level2_results, records_taken, beats_forwarded, apb_done);

    // reset the core in mid-traffic
    rst_n           = 1'b0;
    in_second_reset = 1'b1;
    $display("fourstate: second core reset at %0t ps after clk edge %0d, traffic continues", $time, clk_edge);
    repeat (SECOND_RESET) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    in_second_reset = 1'b0;
    $display("fourstate: rst_n released at %0t ps after clk edge %0d", $time, clk_edge);

    repeat (SECOND_TRAFFIC) @(negedge clk);
    traffic     = 1'b0;
    apb_traffic = 1'b0;
    wait (!apb_running);
    repeat (10) @(negedge clk);

    // summarize
    $display("fourstate: checked %0d clk edges from edge %0d and %0d pclk edges from edge %0d",
             clk_edge - core_reset_edge, core_reset_edge + 1, pclk_edge - apb_reset_edge, apb_reset_edge + 1);
    $display("fourstate: %0d level-1 and %0d level-2 results, %0d records taken, %0d fill beats",
             level1_results, level2_results, records_taken, beats_forwarded);
    $display("fourstate: %0d APB accesses completed, %0d with pslverr", apb_done, apb_errors);
    $display("fourstate: %0d clk edges checked during the second core reset", second_reset_checks);
    $display("fourstate: note: fill_out_data and fill_out_ctrl[63:1] unknown on %0d checked edges before the first beat",
             fill_unknown_edges);
    if (invalid_slot_unknown != 0) begin
      $display("fourstate: %0d hit words were unknown only in the fields of an invalid slot 1", invalid_slot_unknown);
    end
    if (idle_dirty != 0) begin
      $display("fourstate: note: fetch_result[127:1] not zero or unknown with hit 0 on %0d edges", idle_dirty);
    end

    // Fail when a check never saw the case it checks.
    if (level1_results == 0 || level2_results == 0) begin
      miss("the traffic gave no level-1 or no level-2 result, so the result word went unchecked");
    end
    if (beats_forwarded == 0) begin
      miss("no fill beat was forwarded");
    end
    if (apb_done < 8 || apb_errors == 0) begin
      miss("too few APB accesses completed, or none with pslverr");
    end
    if (second_reset_checks < SECOND_RESET) begin
      miss("the second core reset was not checked");
    end

    if (errors == 0) begin
      $display("fourstate: PASS");
    end else begin
      $display("fourstate: FAIL with %0d errors", errors);
    end
    $finish;
  end

endmodule
