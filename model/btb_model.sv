// Dollarbird-BTB reference model

package btb_model;

  import btb_pkg::*;

  typedef logic [BLOCK_W-1:0]   block_t;
  typedef logic [PTAG_W-1:0]    ptag_t;
  typedef logic [L1_TAG_W-1:0]  level1_tag_t;
  typedef logic [CONTEXT_W-1:0] context_t;
  typedef logic [OFFSET_W-1:0]  offset_t;
  typedef logic [TYPE_W-1:0]    kind_t;
  typedef logic [TARGET_W-1:0]  target_t;
  typedef logic [USEFUL_W-1:0]  usefulness_t;

  // slot as it stands in the result word
  typedef struct packed {
    logic    valid;
    offset_t offset;
    kind_t   kind;
    target_t target;
  } slot_t;

  typedef slot_t [1:0] slot_pair_t;

  typedef struct packed {
    logic             hit;
    logic             level;
    logic [SEQ_W-1:0] sequence_number;
    context_t         context_id;
    logic [3:0]       start;
    slot_pair_t       slots;
  } result_t;

  typedef struct packed {
    block_t   block;
    offset_t  offset;
    target_t  target;
    kind_t    kind;
    context_t context_id;
  } record_t;

  typedef record_t record_queue_t [$];

  // address functions

  function automatic ptag_t fold_ptag(block_t block);
    return block[29:10] ^ {8'b0, block[41:30]};
  endfunction

  function automatic logic [L1_SET_W-1:0] level1_set(block_t block);
    return block[5:0];
  endfunction

  function automatic level1_tag_t level1_tag(block_t block);
    return {block[9:6], fold_ptag(block)};
  endfunction

  function automatic logic [1:0] bank_of(block_t block);
    return block[1:0] ^ block[3:2];
  endfunction

  function automatic logic [BANK_SET_W-1:0] bank_set(block_t block);
    return block[9:2];
  endfunction

  // field packing

  function automatic logic [LOOKUP_W-1:0] pack_lookup(block_t block, logic [3:0] start, context_t context_id);
    return {block, start, context_id};
  endfunction

  function automatic logic [RECORD_W-1:0] pack_record(record_t record, logic [10:0] reserved = '0,
                                                      logic [1:0] low_bits = '0);
    logic [RECORD_W-1:0] word;
    word = '0;
    word[RECORD_ADDRESS +: 48]      = {record.block, record.offset, low_bits};
    word[RECORD_TARGET +: TARGET_W] = record.target;
    word[RECORD_TYPE +: TYPE_W]     = record.kind;
    word[RECORD_CONTEXT +: 2]       = record.context_id;
    word[RECORD_RESERVED +: 11]     = reserved;
    return word;
  endfunction

  function automatic record_t unpack_record(logic [RECORD_W-1:0] word);
    record_t record;
    record.block   = word[RECORD_ADDRESS + 6 +: BLOCK_W];
    record.offset  = word[RECORD_ADDRESS + 2 +: OFFSET_W];
    record.target  = word[RECORD_TARGET +: TARGET_W];
    record.kind    = word[RECORD_TYPE +: TYPE_W];
    record.context_id = word[RECORD_CONTEXT +: 2];
    return record;
  endfunction

  function automatic logic [RESULT_W-1:0] pack_result(result_t result);
    logic [RESULT_W-1:0] word;
    word = '0;
    word[RESULT_HIT]               = result.hit;
    word[RESULT_LEVEL]             = result.level;
    word[RESULT_SEQ +: SEQ_W]      = result.sequence_number;
    word[RESULT_CONTEXT +: 2]      = result.context_id;
    word[RESULT_START +: 4]        = result.start;
    word[RESULT_SLOT0 +: SLOT_W]   = result.slots[0];
    word[RESULT_SLOT1 +: SLOT_W]   = result.slots[1];
    return word;
  endfunction

  function automatic result_t unpack_result(logic [RESULT_W-1:0] word);
    result_t result;
    result.hit      = word[RESULT_HIT];
    result.level    = word[RESULT_LEVEL];
    result.sequence_number = word[RESULT_SEQ +: SEQ_W];
    result.context_id  = word[RESULT_CONTEXT +: 2];
    result.start    = word[RESULT_START +: 4];
    result.slots[0] = word[RESULT_SLOT0 +: SLOT_W];
    result.slots[1] = word[RESULT_SLOT1 +: SLOT_W];
    return result;
  endfunction

  function automatic slot_t record_slot(record_t record);
    slot_t slot;
    slot.valid  = 1'b1;
    slot.offset = record.offset;
    slot.kind   = record.kind;
    slot.target = record.target;
    return slot;
  endfunction

  function automatic slot_pair_t empty_slots();
    slot_pair_t slots;
    slots[0] = '0;
    slots[1] = '0;
    return slots;
  endfunction

  function automatic string slot_text(slot_t slot);
    if (!slot.valid) begin
      return "-";
    end
    return $sformatf("%0d:%0d:%h", slot.offset, slot.kind, slot.target);
  endfunction

  function automatic string slots_text(slot_pair_t slots);
    return {"{", slot_text(slots[0]), " ", slot_text(slots[1]), "}"};
  endfunction

  // Compare slot pairs as the result defines them: the fields of an invalid slot carry nothing.
  function automatic bit same_slots(slot_pair_t a, slot_pair_t b);
    for (int i = 0; i < 2; i++) begin
      if (a[i].valid !== b[i].valid) begin
        return 1'b0;
      end
      if (a[i].valid && a[i] !== b[i]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Slot merge rule: the incoming slots first, then the existing slots whose offsets differ from every
  // incoming one, two at most. The incoming pair is in its own order, slot 0 first.
  function automatic slot_pair_t merge_slots(slot_pair_t incoming, slot_pair_t existing);
    slot_pair_t merged;
    int count;
    merged = empty_slots();
    count = 0;
    for (int i = 0; i < 2; i++) begin
      if (incoming[i].valid && count < 2) begin
        merged[count] = incoming[i];
        count++;
      end
    end
    for (int i = 0; i < 2; i++) begin
      bit clash;
      clash = 1'b0;
      for (int j = 0; j < 2; j++) begin
        if (incoming[j].valid && incoming[j].offset == existing[i].offset) begin
          clash = 1'b1;
        end
      end
      if (existing[i].valid && !clash && count < 2) begin
        merged[count] = existing[i];
        count++;
      end
    end
    return merged;
  endfunction

  // Fold records of one block and context, in arrival order, into one entry's slots.
  function automatic slot_pair_t coalesce(record_queue_t records);
    slot_pair_t slots;
    slots = empty_slots();
    foreach (records[i]) begin
      slot_pair_t incoming;
      incoming = empty_slots();
      incoming[0] = record_slot(records[i]);
      slots = merge_slots(incoming, slots);
    end
    return slots;
  endfunction

  function automatic usefulness_t saturate_increment(usefulness_t value);
    return (value == 2'd3) ? value : value + 2'd1;
  endfunction

  // First-level set and tag, which with the context identify a block to the design
  function automatic logic [9+PTAG_W:0] block_identity(block_t block);
    return {block[9:0], fold_ptag(block)};
  endfunction

  // What a hit may carry: every valid slot was trained for this block's identity, context and offset,
  // with its type and target, before the lookup was sampled and since the last core reset.
  class btb_reference;

    typedef struct {
      kind_t   kind;
      target_t target;
      longint  sample_edge;
    } training_t;

    training_t trained [logic [10+PTAG_W+CONTEXT_W+OFFSET_W-1:0]][$];

    function void clear();
      trained.delete();
    endfunction

    function void train(record_t record, longint sample_edge);
      training_t item;
      item.kind        = record.kind;
      item.target      = record.target;
      item.sample_edge = sample_edge;
      trained[{block_identity(record.block), record.context_id, record.offset}].push_back(item);
    endfunction

    function bit was_trained(block_t block, context_t context_id, slot_t slot, longint before_edge);
      logic [10+PTAG_W+CONTEXT_W+OFFSET_W-1:0] key;
      key = {block_identity(block), context_id, slot.offset};
      if (!trained.exists(key)) begin
        return 1'b0;
      end
      foreach (trained[key][i]) begin
        if (trained[key][i].sample_edge < before_edge && trained[key][i].kind == slot.kind &&
            trained[key][i].target == slot.target) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    // Return an empty string when the slots are possible, else the reason.
    function string check_slots(block_t block, context_t context_id, slot_pair_t slots, longint lookup_edge);
      if (!slots[0].valid) begin
        return "slot 0 of a hit is not valid";
      end
      if (slots[1].valid && slots[1].offset == slots[0].offset) begin
        return "both slots hold one offset";
      end
      for (int i = 0; i < 2; i++) begin
        if (slots[i].valid && !was_trained(block, context_id, slots[i], lookup_edge)) begin
          return $sformatf("slot %0d %s was never trained for block %h context %0d", i, slot_text(slots[i]),
                           block, context_id);
        end
      end
      return "";
    endfunction

  endclass

  // Architectural state of both levels for operations that complete one at a time. It predicts the
  // outcome of each lookup exactly when allocations, demotions and promotions are far apart.
  class btb_sequential;

    typedef struct {
      logic        valid;
      context_t    context_id;
      level1_tag_t tag;
      slot_pair_t  slots;
      usefulness_t usefulness;
    } level1_way_t;

    typedef struct {
      logic        valid;
      context_t    context_id;
      ptag_t       ptag;
      slot_pair_t  slots;
      usefulness_t usefulness;
    } level2_way_t;

    typedef struct {
      int          level;
      slot_pair_t  slots;
    } outcome_t;

    level1_way_t level1 [L1_SETS][L1_WAYS];
    logic        level1_lru [L1_SETS];
    level2_way_t level2 [BANKS][256][L2_WAYS];
    logic [2:0]  plru [BANKS][256];

    bit promote_enable;
    bit level2_enable;
    bit lookup_enable;
    bit allocate_enable;

    int unsigned allocations;
    int unsigned demotions;
    int unsigned promotions;
    int unsigned merges;
    int unsigned tracker_drops;

    // how each bank demotion found its way: same block, invalid, zero counter, aged
    int unsigned placements [4];

    function new();
      clear();
      promote_enable  = 1'b1;
      level2_enable   = 1'b1;
      lookup_enable   = 1'b1;
      allocate_enable = 1'b1;
    endfunction

    function void clear();
      foreach (level1[s, w]) begin
        level1[s][w].valid = 1'b0;
        level1[s][w].usefulness = '0;
      end
      foreach (level1_lru[s]) begin
        level1_lru[s] = 1'b0;
      end
      foreach (level2[b, s, w]) begin
        level2[b][s][w].valid = 1'b0;
        level2[b][s][w].usefulness = '0;
      end
      foreach (plru[b, s]) begin
        plru[b][s] = '0;
      end
      allocations = 0;
      demotions = 0;
      promotions = 0;
      merges = 0;
      tracker_drops = 0;
      placements = '{0, 0, 0, 0};
    endfunction

    // The tree bits: bit 0 picks the pair (0 for ways 0 and 1), bit 1 the way within ways 0 and 1,
    // bit 2 the way within ways 2 and 3. The bits point at the way to replace next.
    function automatic int plru_way(logic [2:0] bits);
      if (!bits[0]) begin
        return bits[1] ? 1 : 0;
      end
      return bits[2] ? 3 : 2;
    endfunction

    function automatic logic [2:0] plru_away(logic [2:0] bits, int way);
      logic [2:0] next;
      next = bits;
      next[0] = (way < 2);
      if (way < 2) begin
        next[1] = (way == 0);
      end else begin
        next[2] = (way == 2);
      end
      return next;
    endfunction

    // Order in which ways are tried for zero usefulness: the PLRU way, its sibling, then the other pair
    // in the order its own bit gives.
    function automatic void plru_order(logic [2:0] bits, output int order [4]);
      int first_pair;
      first_pair = bits[0] ? 2 : 0;
      order[0] = plru_way(bits);
      order[1] = order[0] ^ 1;
      if (first_pair == 0) begin
        order[2] = bits[2] ? 3 : 2;
      end else begin
        order[2] = bits[1] ? 1 : 0;
      end
      order[3] = order[2] ^ 1;
    endfunction

    // Rebuild the placing bits of a block from its first-level set and tag.
    function automatic block_t level1_block(int set, level1_tag_t tag);
      block_t block;
      block = '0;
      block[5:0] = set[5:0];
      block[9:6] = tag[23:20];
      return block;
    endfunction

    function void demote(int set, level1_way_t victim);
      block_t placement;
      int bank;
      int bank_set_index;
      int way;
      int order [4];
      if (!level2_enable) begin
        return;
      end
      demotions++;
      placement = level1_block(set, victim.tag);
      bank = bank_of(placement);
      bank_set_index = bank_set(placement);
      way = -1;
      for (int w = 0; w < L2_WAYS; w++) begin
        if (way < 0 && level2[bank][bank_set_index][w].valid && level2[bank][bank_set_index][w].ptag == victim.tag[19:0] &&
            level2[bank][bank_set_index][w].context_id == victim.context_id) begin
          way = w;
        end
      end
      if (way >= 0) begin
        placements[0]++;
      end
      for (int w = 0; w < L2_WAYS; w++) begin
        if (way < 0 && !level2[bank][bank_set_index][w].valid) begin
          way = w;
          placements[1]++;
        end
      end
      if (way < 0) begin
        plru_order(plru[bank][bank_set_index], order);
        for (int i = 0; i < 4; i++) begin
          if (way < 0 && level2[bank][bank_set_index][order[i]].usefulness == 0) begin
            way = order[i];
            placements[2]++;
          end
        end
      end
      if (way < 0) begin
        for (int w = 0; w < L2_WAYS; w++) begin
          if (level2[bank][bank_set_index][w].usefulness != 0) begin
            level2[bank][bank_set_index][w].usefulness--;
          end
        end
        way = plru_way(plru[bank][bank_set_index]);
        placements[3]++;
      end
      level2[bank][bank_set_index][way].valid      = 1'b1;
      level2[bank][bank_set_index][way].context_id    = victim.context_id;
      level2[bank][bank_set_index][way].ptag       = victim.tag[19:0];
      level2[bank][bank_set_index][way].slots      = victim.slots;
      level2[bank][bank_set_index][way].usefulness = victim.usefulness;
      plru[bank][bank_set_index] = plru_away(plru[bank][bank_set_index], way);
    endfunction

    function void invalidate(block_t block, context_t context_id);
      int bank;
      int bank_set_index;
      bank = bank_of(block);
      bank_set_index = bank_set(block);
      for (int w = 0; w < L2_WAYS; w++) begin
        if (level2[bank][bank_set_index][w].valid && level2[bank][bank_set_index][w].ptag == fold_ptag(block) &&
            level2[bank][bank_set_index][w].context_id == context_id) begin
          level2[bank][bank_set_index][w].valid = 1'b0;
        end
      end
    endfunction

    // Write a block into the first level: a new block (slots from coalescing) or a promotion.
    function void allocate(block_t block, context_t context_id, slot_pair_t slots, bit promotion = 1'b0,
                           usefulness_t usefulness = '0);
      int set;
      int way;
      level1_way_t victim;
      set = level1_set(block);
      way = -1;
      for (int w = 0; w < L1_WAYS; w++) begin
        if (level1[set][w].valid && level1[set][w].tag == level1_tag(block) && level1[set][w].context_id == context_id) begin
          way = w;
        end
      end
      if (promotion) begin
        promotions++;
        invalidate(block, context_id);
      end else begin
        allocations++;
      end
      if (way >= 0) begin
        level1[set][way].slots = merge_slots(slots, level1[set][way].slots);
      end else begin
        if (!level1[set][0].valid) begin
          way = 0;
        end else if (!level1[set][1].valid) begin
          way = 1;
        end else begin
          way = level1_lru[set];
        end
        victim = level1[set][way];
        if (victim.valid) begin
          demote(set, victim);
        end
        level1[set][way].valid      = 1'b1;
        level1[set][way].context_id    = context_id;
        level1[set][way].tag        = level1_tag(block);
        level1[set][way].slots      = slots;
        level1[set][way].usefulness = promotion ? saturate_increment(usefulness) : '0;
      end
      level1_lru[set] = (way == 0);
    endfunction

    // Allocate the entry that a group of records of one block and context coalesces into.
    function void retire(record_queue_t records);
      if (!allocate_enable || records.size() == 0) begin
        return;
      end
      merges += records.size() - 1;
      allocate(records[0].block, records[0].context_id, coalesce(records));
    endfunction

    // Predict a lookup and apply its effects (first-level hit update, promotion).
    function outcome_t lookup(block_t block, context_t context_id);
      outcome_t outcome;
      int set;
      int bank;
      int bank_set_index;
      outcome.level = 0;
      outcome.slots = empty_slots();
      if (!lookup_enable) begin
        return outcome;
      end
      set = level1_set(block);
      for (int w = 0; w < L1_WAYS; w++) begin
        if (outcome.level == 0 && level1[set][w].valid && level1[set][w].tag == level1_tag(block) &&
            level1[set][w].context_id == context_id) begin
          outcome.level = 1;
          outcome.slots = level1[set][w].slots;
          level1[set][w].usefulness = saturate_increment(level1[set][w].usefulness);
          level1_lru[set] = (w == 0);
        end
      end
      if (outcome.level != 0 || !level2_enable) begin
        return outcome;
      end
      bank = bank_of(block);
      bank_set_index = bank_set(block);
      for (int w = 0; w < L2_WAYS; w++) begin
        if (outcome.level == 0 && level2[bank][bank_set_index][w].valid &&
            level2[bank][bank_set_index][w].ptag == fold_ptag(block) &&
            level2[bank][bank_set_index][w].context_id == context_id) begin
          outcome.level = 2;
          outcome.slots = level2[bank][bank_set_index][w].slots;
          if (promote_enable) begin
            allocate(block, context_id, level2[bank][bank_set_index][w].slots, 1'b1,
                     level2[bank][bank_set_index][w].usefulness);
          end
        end
      end
      return outcome;
    endfunction

  endclass

endpackage
