// Bank victim choice and replacement state

module btb_bank_replace
  import btb_pkg::*;
(
  input  logic [L2_WAYS-1:0]          way_valid,
  input  logic [L2_WAYS-1:0]          way_match,
  input  logic [L2_WAYS*USEFUL_W-1:0] usefulness,
  input  logic [2:0]                  plru,
  input  logic [USEFUL_W-1:0]         carried_usefulness,

  output logic [L2_WAYS-1:0]          victim,
  output logic [L2_WAYS*USEFUL_W-1:0] next_usefulness,
  output logic [2:0]                  next_plru
);

  // Tree PLRU bits: plru[0] points at the pair holding the PLRU way (0 for ways 0 and 1, 1 for ways 2 and 3),
  // plru[1] at the PLRU way of pair 0 and plru[2] at that of pair 1. The PLRU order used to look for a counter
  // at zero is: the PLRU way, its sibling, the way that the other pair's bit points at, and that way's sibling.
  logic [1:0]               order [L2_WAYS];
  logic [L2_WAYS-1:0]       way_zero;
  logic                     any_zero;
  logic [1:0]               zero_way;
  logic                     any_invalid;
  logic [1:0]               invalid_way;
  logic                     any_match;
  logic [1:0]               match_way;
  logic [1:0]               victim_way;
  logic                     age;

  // list the ways in PLRU order
  assign order[0] = plru[0] ? {1'b1, plru[2]} : {1'b0, plru[1]};
  assign order[1] = order[0] ^ 2'd1;
  assign order[2] = plru[0] ? {1'b0, plru[1]} : {1'b1, plru[2]};
  assign order[3] = order[2] ^ 2'd1;

  // find the first zero counter in that order
  always_comb begin
    for (int way = 0; way < L2_WAYS; way++) begin
      way_zero[way] = usefulness[USEFUL_W*way +: USEFUL_W] == '0;
    end
  end

  always_comb begin
    any_zero = 1'b0;
    zero_way = order[0];
    for (int rank = L2_WAYS-1; rank >= 0; rank--) begin
      if (way_zero[order[rank]]) begin
        any_zero = 1'b1;
        zero_way = order[rank];
      end
    end
  end

  // find the lowest invalid and the lowest matching way
  always_comb begin
    any_invalid = 1'b0;
    invalid_way = '0;
    any_match   = 1'b0;
    match_way   = '0;
    for (int way = L2_WAYS-1; way >= 0; way--) begin
      if (!way_valid[way]) begin
        any_invalid = 1'b1;
        invalid_way = 2'(way);
      end
      if (way_match[way]) begin
        any_match = 1'b1;
        match_way = 2'(way);
      end
    end
  end

  // choose the victim
  always_comb begin
    age = 1'b0;
    if (any_match) begin
      victim_way = match_way;
    end else if (any_invalid) begin
      victim_way = invalid_way;
    end else if (any_zero) begin
      victim_way = zero_way;
    end else begin
      victim_way = order[0];
      age        = 1'b1;
    end
  end

  always_comb begin
    for (int way = 0; way < L2_WAYS; way++) begin
      victim[way] = victim_way == 2'(way);
    end
  end

  // Age by a plain decrement, because the set ages only when every counter is above zero.
  always_comb begin
    for (int way = 0; way < L2_WAYS; way++) begin
      if (victim[way]) begin
        next_usefulness[USEFUL_W*way +: USEFUL_W] = carried_usefulness;
      end else if (age) begin
        next_usefulness[USEFUL_W*way +: USEFUL_W] = usefulness[USEFUL_W*way +: USEFUL_W] - 1'b1;
      end else begin
        next_usefulness[USEFUL_W*way +: USEFUL_W] = usefulness[USEFUL_W*way +: USEFUL_W];
      end
    end
  end

  // point the tree away from the victim
  always_comb begin
    next_plru    = plru;
    next_plru[0] = !victim_way[1];
    if (victim_way[1]) begin
      next_plru[2] = !victim_way[0];
    end else begin
      next_plru[1] = !victim_way[0];
    end
  end

endmodule
