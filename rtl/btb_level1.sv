// First-level storage

module btb_level1
  import btb_pkg::*;
(
  input  logic                        clk,
  input  logic                        core_rst_n,
  // No register here is clock-gated, so the test enable has no load.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                        scan_en,
  /* verilator lint_on UNUSEDSIGNAL */

  // lookup copy read
  input  logic                        lookup_read,
  input  logic [L1_SET_W-1:0]         lookup_set,
  output logic [L1_WAYS*L1_WAY_W-1:0] lookup_data,
  output logic [L1_WAYS-1:0]          lookup_way_valid,

  // hit update
  input  logic                        hit_update,
  input  logic [L1_SET_W-1:0]         hit_set,
  input  logic                        hit_way,

  // victim copy read
  input  logic                        victim_read,
  input  logic [L1_SET_W-1:0]         victim_set,
  output logic [L1_WAYS*L1_WAY_W-1:0] victim_data,
  output logic [L1_WAYS-1:0]          victim_way_valid,
  output logic                        victim_lru,

  // usefulness of one set, read without delay
  input  logic [L1_SET_W-1:0]         usefulness_set,
  output logic [L1_WAYS*USEFUL_W-1:0] usefulness,

  // allocation write to both copies
  input  logic                        write_valid,
  input  logic [L1_SET_W-1:0]         write_set,
  input  logic                        write_way,
  input  logic [WAY_USED_W-1:0]       write_entry,
  input  logic [USEFUL_W-1:0]         write_usefulness,
  input  logic                        write_keep_usefulness
);

  localparam int MACRO_W = 64;

  logic [L1_SETS-1:0][L1_WAYS-1:0]               way_valid;
  logic [L1_SETS-1:0]                            lru;
  logic [L1_SETS-1:0][L1_WAYS-1:0][USEFUL_W-1:0] counter;
  logic [L1_WAYS*L1_WAY_W-1:0]                   write_data;
  logic [L1_WAYS*L1_WAY_W-1:0]                   write_mask;

  // per-set state
  for (genvar set = 0; set < L1_SETS; set++) begin : g_set
    logic write_here;
    logic hit_here;

    assign write_here = write_valid && write_set == L1_SET_W'(set);
    assign hit_here = hit_update && hit_set == L1_SET_W'(set);

    // The allocation write owns the LRU bit when both land on one set.
    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        way_valid[set] <= '0;
        lru[set] <= 1'b0;
      end else if (write_here) begin
        way_valid[set][write_way] <= 1'b1;
        lru[set] <= !write_way;
      end else if (hit_here) begin
        lru[set] <= !hit_way;
      end
    end

    for (genvar way = 0; way < L1_WAYS; way++) begin : g_way
      logic write_way_here;
      logic hit_way_here;

      assign write_way_here = write_here && write_way == 1'(way);
      assign hit_way_here = hit_here && hit_way == 1'(way);

      // A write owns the counter in its cycle, even when it keeps the old value.
      always_ff @(posedge clk) begin
        if (!core_rst_n) begin
          counter[set][way] <= '0;
        end else if (write_way_here) begin
          if (!write_keep_usefulness) begin
            counter[set][way] <= write_usefulness;
          end
        end else if (hit_way_here && counter[set][way] != '1) begin
          counter[set][way] <= counter[set][way] + 1'b1;
        end
      end
    end
  end

  // sample valid bits on the edge that reads the macros
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      lookup_way_valid <= '0;
    end else if (lookup_read) begin
      lookup_way_valid <= way_valid[lookup_set];
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      victim_way_valid <= '0;
      victim_lru <= 1'b0;
    end else if (victim_read) begin
      victim_way_valid <= way_valid[victim_set];
      victim_lru <= lru[victim_set];
    end
  end

  assign usefulness = counter[usefulness_set];

  // place the entry in both ways and let the mask pick one
  assign write_data = {L1_WAYS{{(L1_WAY_W - WAY_USED_W){1'b0}}, write_entry}};
  assign write_mask = {{L1_WAY_W{write_way}}, {L1_WAY_W{!write_way}}};

  // lookup and victim copies, five macros each
  for (genvar macro = 0; macro < L1_MACROS; macro++) begin : g_macro
    btb_regfile_64x64 u_lookup (
      .clk           (clk),
      .read_enable   (lookup_read),
      .read_address  (lookup_set),
      .read_data     (lookup_data[MACRO_W*macro +: MACRO_W]),
      .write_enable  (write_valid),
      .write_address (write_set),
      .write_data    (write_data[MACRO_W*macro +: MACRO_W]),
      .write_mask    (write_mask[MACRO_W*macro +: MACRO_W])
    );

    btb_regfile_64x64 u_victim (
      .clk           (clk),
      .read_enable   (victim_read),
      .read_address  (victim_set),
      .read_data     (victim_data[MACRO_W*macro +: MACRO_W]),
      .write_enable  (write_valid),
      .write_address (write_set),
      .write_data    (write_data[MACRO_W*macro +: MACRO_W]),
      .write_mask    (write_mask[MACRO_W*macro +: MACRO_W])
    );
  end

endmodule
