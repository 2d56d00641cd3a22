// APB registers and counter read handshake

module btb_apb
  import btb_pkg::*;
(
  // APB domain
  input  logic                  pclk,
  input  logic                  presetn,
  input  logic                  apb_psel,
  input  logic                  apb_penable,
  input  logic                  apb_pwrite,
  input  logic [APB_ADDR_W-1:0] apb_paddr,
  // only bits 3:0 are ever written
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]           apb_pwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]           apb_prdata,
  output logic                  apb_pready,
  output logic                  apb_pslverr,

  // core domain
  input  logic                  clk,
  input  logic                  core_rst_n,
  output logic                  lookup_enable,
  output logic                  allocate_enable,
  output logic                  promote_enable,
  output logic                  level2_enable,
  output logic [3:0]            counter_select,
  input  logic [31:0]           counter_value
);

  typedef enum logic [1:0] {
    READ_IDLE,
    READ_REQUEST,
    READ_RELEASE,
    READ_DONE
  } read_state_t;

  // handshake signals of the core side
  logic        request_sync;
  logic        read_open_sync;
  logic        acknowledge_q;
  logic        reset_seen_q;
  logic        reset_flag_q;
  logic [31:0] counter_hold_q;
  logic        counter_copy;
  logic        counter_release;

  // decode the access; the counters fill every word from LOOKUPS to QUEUE_PEAK
  logic access;
  logic control_access;
  logic counter_access;
  logic counter_read;

  assign access         = apb_psel & apb_penable;
  assign control_access = access & (apb_paddr == REG_CONTROL);
  assign counter_access = access
                        & (apb_paddr >= REG_LOOKUPS)
                        & (apb_paddr <= REG_QUEUE_PEAK)
                        & (apb_paddr[1:0] == 2'b00);
  assign counter_read   = counter_access & ~apb_pwrite;

  // write the control register
  logic [3:0] control_q;

  always_ff @(posedge pclk) begin
    if (!presetn) begin
      control_q <= 4'hf;
    end else if (control_access && apb_pwrite) begin
      control_q <= apb_pwdata[3:0];
    end
  end

  // run the APB side of the counter read
  read_state_t read_state_q;
  logic        request_q;
  logic        read_open_q;
  logic [3:0]  select_q;
  logic [31:0] read_data_q;
  logic        read_error_q;
  logic        acknowledge_sync;
  logic        request_start;

  // A new request waits for the acknowledge of the last one to fall, which an APB reset in mid-handshake leaves high.
  assign request_start = (read_state_q == READ_IDLE) & counter_read & ~acknowledge_sync;

  always_ff @(posedge pclk) begin
    if (!presetn) begin
      read_state_q <= READ_IDLE;
      request_q    <= 1'b0;
      read_open_q  <= 1'b0;
    end else begin
      case (read_state_q)
        READ_IDLE: begin
          if (request_start) begin
            read_state_q <= READ_REQUEST;
            request_q    <= 1'b1;
            read_open_q  <= 1'b1;
          end
        end
        READ_REQUEST: begin
          if (acknowledge_sync) begin
            read_state_q <= READ_RELEASE;
            request_q    <= 1'b0;
          end
        end
        READ_RELEASE: begin
          if (!acknowledge_sync) begin
            read_state_q <= READ_DONE;
            read_open_q  <= 1'b0;
          end
        end
        default: begin
          read_state_q <= READ_IDLE;
        end
      endcase
    end
  end

  // hold the counter address for the core side
  always_ff @(posedge pclk) begin
    if (request_start) begin
      select_q <= apb_paddr[5:2];
    end
  end

  // take the value while the acknowledge is high and the reset report once it has fallen
  always_ff @(posedge pclk) begin
    if (read_state_q == READ_REQUEST && acknowledge_sync) begin
      read_data_q <= counter_hold_q;
    end
  end

  always_ff @(posedge pclk) begin
    if (read_state_q == READ_RELEASE && !acknowledge_sync) begin
      read_error_q <= reset_flag_q;
    end
  end

  assign counter_select = select_q;

  // The acknowledge synchronizer resets high, so after an APB reset no request starts until the core side is seen idle.
  btb_sync2 #(
    .RESET_VALUE (1'b1)
  ) u_acknowledge_sync (
    .clk      (pclk),
    .rst_n    (presetn),
    .async_in (acknowledge_q),
    .sync_out (acknowledge_sync)
  );

  // answer the access
  logic read_done;

  assign read_done   = (read_state_q == READ_DONE) & counter_read;
  assign apb_pready  = presetn & (~counter_read | read_done);
  assign apb_pslverr = presetn & access & (~(control_access | counter_access) | (read_done & read_error_q));

  always_comb begin
    apb_prdata = '0;
    if (control_access && !apb_pwrite) begin
      apb_prdata = {28'b0, control_q};
    end else if (read_done && !read_error_q) begin
      apb_prdata = read_data_q;
    end
  end

  // The request synchronizers have no reset, so the acknowledge follows the request straight out of a core reset.
  // The open read rises with the request and falls after the acknowledge, so the core side sees it high from the edge
  // at which the acknowledge rises until the acknowledge has fallen, even when its first stage resolves an edge late.
  btb_sync2 #(
    .RESET_VALUE (1'b0)
  ) u_read_open_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in (read_open_q),
    .sync_out (read_open_sync)
  );

  btb_sync2 #(
    .RESET_VALUE (1'b0)
  ) u_request_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in (request_q),
    .sync_out (request_sync)
  );

  assign counter_copy    = core_rst_n & request_sync & ~acknowledge_q;
  assign counter_release = core_rst_n & ~request_sync & acknowledge_q;

  // The acknowledge never rises during a core reset, so a read that meets one ends after it with the report.
  // It holds there while the APB side keeps a read open, so that the release and the report follow the reset.
  // It falls there when no read is open, so that an acknowledge left high at power-up is never taken for a
  // release, which would clear the report of the power-up reset.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      reset_seen_q  <= 1'b1;
      acknowledge_q <= acknowledge_q & read_open_sync;
    end else begin
      acknowledge_q <= request_sync;
      if (counter_release) begin
        reset_seen_q <= 1'b0;
      end
    end
  end

  // copy the counter and the reset report, never reset
  always_ff @(posedge clk) begin
    if (counter_copy) begin
      counter_hold_q <= counter_value;
    end
  end

  always_ff @(posedge clk) begin
    if (counter_release) begin
      reset_flag_q <= reset_seen_q;
    end
  end

  // synchronize the enables into the core domain
  btb_sync2 #(
    .RESET_VALUE (1'b1)
  ) u_lookup_sync (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .async_in (control_q[CONTROL_LOOKUP]),
    .sync_out (lookup_enable)
  );

  btb_sync2 #(
    .RESET_VALUE (1'b1)
  ) u_allocate_sync (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .async_in (control_q[CONTROL_ALLOCATE]),
    .sync_out (allocate_enable)
  );

  btb_sync2 #(
    .RESET_VALUE (1'b1)
  ) u_promote_sync (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .async_in (control_q[CONTROL_PROMOTE]),
    .sync_out (promote_enable)
  );

  btb_sync2 #(
    .RESET_VALUE (1'b1)
  ) u_level2_sync (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .async_in (control_q[CONTROL_LEVEL2]),
    .sync_out (level2_enable)
  );

endmodule
