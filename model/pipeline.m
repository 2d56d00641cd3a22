-- Tracker, allocation and bank queue pipelines

const
  WAYS: 2;
  BANK_WAYS: 2;
  QUEUE_DEPTH: 2;
  TRACKER_SIZE: 2;

type
  Block: scalarset(3);
  Way: 0..WAYS-1;
  BankWay: 0..BANK_WAYS-1;
  QueueIndex: 0..QUEUE_DEPTH-1;
  QueueCount: 0..QUEUE_DEPTH;
  TrackerIndex: 0..TRACKER_SIZE-1;
  TrackerCount: 0..TRACKER_SIZE;
  Kind: enum { NewBlock, Promotion };
  Operation: enum { Demote, Invalidate };
  Occupancy: enum { Free, Held, Taken };

  Entry: record
    valid: boolean;
    block: Block;
  end;

  Set: array [Way] of Entry;
  BankSet: array [BankWay] of Entry;

  Allocation: record
    valid: boolean;
    kind: Kind;
    block: Block;
    way: Way;
    present: boolean;
    victim: Entry;
  end;

  -- A held entry belongs to a block in the second cycle of its compare.
  TrackerEntry: record
    state: Occupancy;
    block: Block;
  end;

  Candidate: record
    valid: boolean;
    block: Block;
  end;

  Decision: record
    valid: boolean;
    index: TrackerIndex;
    match: array [TrackerIndex] of boolean;
    same: boolean;
  end;

  WaitingOrder: record
    count: TrackerCount;
    index: array [TrackerIndex] of TrackerIndex;
  end;

  QueueEntry: record
    operation: Operation;
    block: Block;
  end;

var
  candidate_new: Candidate;
  decide_new: Decision;
  decide_promote: Decision;
  tracker: array [TrackerIndex] of TrackerEntry;
  waiting: array [Kind] of WaitingOrder;
  level1: Set;
  pending: Allocation;
  compare_stage: Allocation;
  write_stage: Allocation;
  bank: BankSet;
  queue: array [QueueIndex] of QueueEntry;
  queue_count: QueueCount;
  read_done: boolean;
  bank_read: BankSet;
  live: array [Block] of boolean;

function Level1Copies(s: Set; b: Block): 0..WAYS;
var n: 0..WAYS;
begin
  n := 0;
  for w: Way do
    if s[w].valid then
      if s[w].block = b then n := n + 1; endif;
    endif;
  end;
  return n;
end;

function BankCopies(s: BankSet; b: Block): 0..BANK_WAYS;
var n: 0..BANK_WAYS;
begin
  n := 0;
  for w: BankWay do
    if s[w].valid then
      if s[w].block = b then n := n + 1; endif;
    endif;
  end;
  return n;
end;

-- Kept when the first level holds the block or the bank will hold it once the queue drains
function Kept(b: Block): boolean;
var in_bank: boolean;
begin
  in_bank := BankCopies(bank, b) > 0;
  for i: QueueIndex do
    if i < queue_count then
      if queue[i].block = b then
        in_bank := queue[i].operation = Demote;
      endif;
    endif;
  end;
  return Level1Copies(level1, b) > 0 | in_bank;
end;

procedure Accept(b: Block);
begin
  live[b] := Kept(b);
end;

procedure Empty(var a: Allocation);
begin
  a.valid := false;
  undefine a.kind;
  undefine a.block;
  undefine a.way;
  undefine a.present;
  undefine a.victim;
end;

procedure EmptyCandidate(var c: Candidate);
begin
  c.valid := false;
  undefine c.block;
end;

procedure EmptyDecision(var d: Decision);
begin
  d.valid := false;
  undefine d.index;
  undefine d.match;
  undefine d.same;
end;

procedure FreeEntry(i: TrackerIndex);
begin
  tracker[i].state := Free;
  undefine tracker[i].block;
end;

function TrackerCopies(b: Block): TrackerCount;
var n: TrackerCount;
begin
  n := 0;
  for i: TrackerIndex do
    if tracker[i].state = Taken then
      if tracker[i].block = b then n := n + 1; endif;
    endif;
  end;
  return n;
end;

-- Complete a registered compare with the entries valid now, and check it against a full compare.
function Found(d: Decision): boolean;
var found: boolean;
    full: boolean;
begin
  found := false;
  full := false;
  for i: TrackerIndex do
    if tracker[i].state = Taken then
      if d.match[i] then found := true; endif;
      if tracker[i].block = tracker[d.index].block then full := true; endif;
    endif;
  end;
  if found != full then
    error "registered compare differs from the compare with every entry";
  endif;
  return found | d.same;
end;

procedure Push(k: Kind; i: TrackerIndex);
begin
  waiting[k].index[waiting[k].count] := i;
  waiting[k].count := waiting[k].count + 1;
end;

procedure Pop(k: Kind);
begin
  for x: TrackerIndex do
    if x + 1 < waiting[k].count then waiting[k].index[x] := waiting[k].index[x + 1]; endif;
  end;
  undefine waiting[k].index[waiting[k].count - 1];
  waiting[k].count := waiting[k].count - 1;
end;

-- One clock edge of the tracker
-- The inputs are the contents of the candidate registers in this cycle. A block goes from its
-- register into a free entry and registers its compare with every taken entry. In the next cycle it
-- is inserted, or dropped if a registered match is still valid. Only a new block that waits for room
-- stays in its register, so the state keeps no other candidate.
procedure TrackerClock(new_offer: Candidate; promote_offer: Candidate; promote_turn: boolean;
                       release: Allocation);
var new_candidate: Candidate;
    free_count: TrackerCount;
    low: TrackerIndex;
    high: TrackerIndex;
    contest: boolean;
    new_go: boolean;
    promote_room: boolean;
    promote_go: boolean;
    new_found: boolean;
    promote_found: boolean;
    next_new: Decision;
    next_promote: Decision;
begin
  new_candidate := new_offer;
  if candidate_new.valid then new_candidate := candidate_new; endif;

  -- find free entries, new blocks from the bottom and promotions from the top
  free_count := 0;
  undefine low;
  undefine high;
  for i: TrackerIndex do
    if tracker[i].state = Free then
      if free_count = 0 then low := i; endif;
      high := i;
      free_count := free_count + 1;
    endif;
  end;

  -- share the last free entry
  -- The design takes turns. The model lets either go first.
  contest := free_count = 1 & new_candidate.valid & promote_offer.valid;
  new_go := new_candidate.valid & free_count > 0 & !(contest & promote_turn);
  promote_room := free_count > 0 & !(contest & !promote_turn);
  promote_go := promote_offer.valid & promote_room;

  -- register the compares with every taken entry
  EmptyDecision(next_new);
  if new_go then
    next_new.valid := true;
    next_new.index := low;
    for i: TrackerIndex do
      next_new.match[i] := false;
      if tracker[i].state != Free then
        next_new.match[i] := tracker[i].block = new_candidate.block;
      endif;
    end;
    next_new.same := false;
  endif;
  EmptyDecision(next_promote);
  if promote_go then
    next_promote.valid := true;
    next_promote.index := high;
    for i: TrackerIndex do
      next_promote.match[i] := false;
      if tracker[i].state != Free then
        next_promote.match[i] := tracker[i].block = promote_offer.block;
      endif;
    end;

    -- A new block goes ahead of a promotion of the same block in the same cycle.
    next_promote.same := false;
    if new_candidate.valid then
      next_promote.same := new_candidate.block = promote_offer.block;
    endif;
  endif;

  -- decide the blocks that went at the last edge
  new_found := false;
  promote_found := false;
  if decide_new.valid then new_found := Found(decide_new); endif;
  if decide_promote.valid then promote_found := Found(decide_promote); endif;

  -- free the entry of the block written at this edge, the only one that holds it
  if release.valid then
    for i: TrackerIndex do
      if tracker[i].state = Taken then
        if tracker[i].block = release.block then FreeEntry(i); endif;
      endif;
    end;
  endif;

  -- insert or drop
  if decide_new.valid then
    if new_found then
      FreeEntry(decide_new.index);
    else
      tracker[decide_new.index].state := Taken;
      Push(NewBlock, decide_new.index);
    endif;
  endif;
  if decide_promote.valid then
    if promote_found then
      FreeEntry(decide_promote.index);
    else
      tracker[decide_promote.index].state := Taken;
      Push(Promotion, decide_promote.index);
    endif;
  endif;

  -- hold the entries of the blocks that go
  if new_go then
    tracker[low].state := Held;
    tracker[low].block := new_candidate.block;
  endif;
  if promote_go then
    tracker[high].state := Held;
    tracker[high].block := promote_offer.block;
  endif;
  -- A match with an entry that is free after this edge is never read, so it is cleared.
  for i: TrackerIndex do
    if tracker[i].state = Free then
      if next_new.valid then next_new.match[i] := false; endif;
      if next_promote.valid then next_promote.match[i] := false; endif;
    endif;
  end;
  decide_new := next_new;
  decide_promote := next_promote;

  -- keep a new block that waits
  EmptyCandidate(candidate_new);
  if new_candidate.valid & !new_go then
    candidate_new := new_candidate;
  endif;
end;

-- One clock edge
-- The LRU bit changes on every first-level hit, so lru_way stands for its value in the read cycle
-- when no earlier write to the set is forwarded. Usefulness and PLRU are not modeled, so bank_victim
-- picks the bank way to replace.
procedure Clock(new_offer: Candidate; promote_offer: Candidate; prefer: Kind; promote_turn: boolean;
                busy: boolean; lru_way: Way; bank_victim: BankWay);
var old_level1: Set;
    old_count: QueueCount;
    old_write: Allocation;
    take: Kind;
    seen: Set;
    overwritten: array [Way] of boolean;
    lru: Way;
    sent: array [0..1] of QueueEntry;
    sent_count: 0..2;
    accepted: 0..2;
    w: BankWay;
    found: boolean;
    has_invalid: boolean;
    evicted: Entry;
    head: QueueEntry;
begin
  old_level1 := level1;
  old_count := queue_count;
  old_write := write_stage;
  sent_count := 0;
  undefine sent;
  undefine evicted;
  evicted.valid := false;

  -- write both copies
  if write_stage.valid then
    if write_stage.victim.valid then
      if Level1Copies(old_level1, write_stage.victim.block) = 0 then
        error "demotion of a block that has left the first level";
      endif;
    endif;
    level1[write_stage.way].valid := true;
    level1[write_stage.way].block := write_stage.block;
    live[write_stage.block] := true;

    -- send invalidate ahead of demotion
    if write_stage.kind = Promotion then
      sent[sent_count].operation := Invalidate;
      sent[sent_count].block := write_stage.block;
      sent_count := sent_count + 1;
    endif;
    if write_stage.victim.valid then
      sent[sent_count].operation := Demote;
      sent[sent_count].block := write_stage.victim.block;
      sent_count := sent_count + 1;
    endif;
  endif;

  -- advance compare stage
  write_stage := compare_stage;

  -- read victim copy and choose the way
  -- The read sees the set as it was before this edge, so it misses the write at this edge and the
  -- write of the allocation that has just entered the write stage. Both are forwarded, the later one
  -- last, with their valid bits and the LRU bit that points away from the written way.
  Empty(compare_stage);
  if pending.valid then
    seen := old_level1;
    lru := lru_way;
    for x: Way do overwritten[x] := false; end;
    if old_write.valid then
      seen[old_write.way].valid := true;
      seen[old_write.way].block := old_write.block;
      overwritten[old_write.way] := true;
      lru := 1 - old_write.way;
    endif;
    if write_stage.valid then
      seen[write_stage.way].valid := true;
      seen[write_stage.way].block := write_stage.block;
      overwritten[write_stage.way] := true;
      lru := 1 - write_stage.way;
    endif;

    -- The design checks presence only in the ways that no forwarded write overwrites.
    compare_stage := pending;
    compare_stage.present := false;
    for x: Way do
      if seen[x].valid then
        if seen[x].block = pending.block then
          if overwritten[x] then
            error "allocation finds its block in a way that an earlier allocation writes";
          endif;
          compare_stage.present := true;
          compare_stage.way := x;
        endif;
      endif;
    end;
    if compare_stage.present then
      compare_stage.victim.valid := false;
    else
      if !seen[0].valid then
        compare_stage.way := 0;
      elsif !seen[1].valid then
        compare_stage.way := 1;
      else
        compare_stage.way := lru;
      endif;
      compare_stage.victim := seen[compare_stage.way];

      -- The design takes a victim from the register file or the copy of the write at this edge only.
      if write_stage.valid then
        if compare_stage.way = write_stage.way then
          error "victim in the way that the write stage writes";
        endif;
      endif;
    endif;
    Empty(pending);
  endif;

  -- take the oldest waiting block of either kind
  -- The turn of new blocks on every second edge is left free, so either kind can go first.
  if !pending.valid & (waiting[NewBlock].count > 0 | waiting[Promotion].count > 0) then
    if waiting[prefer].count > 0 then
      take := prefer;
    elsif prefer = NewBlock then
      take := Promotion;
    else
      take := NewBlock;
    endif;
    pending.valid := true;
    pending.kind := take;
    pending.block := tracker[waiting[take].index[0]].block;
    Pop(take);
  endif;

  -- advance the tracker, which frees the entry of the block written at this edge
  TrackerClock(new_offer, promote_offer, promote_turn, old_write);

  -- read the bank set in a free cycle
  if !busy & queue_count > 0 & !read_done then
    bank_read := bank;
    read_done := true;

  -- write the bank set in a later free cycle
  elsif !busy & read_done then
    head := queue[0];
    found := false;
    has_invalid := false;
    switch BankCopies(bank_read, head.block)
      case 0:
      case 1:
        found := true;
        for x: BankWay do
          if bank_read[x].valid then
            if bank_read[x].block = head.block then w := x; endif;
          endif;
        end;
      else
        error "bank operation finds two copies";
    endswitch;
    if !found then
      for x: BankWay do
        if !has_invalid & !bank_read[x].valid then
          has_invalid := true;
          w := x;
        endif;
      end;
      if !has_invalid then w := bank_victim; endif;
    endif;

    -- write every way from the copy read earlier
    -- The tag macro has no write mask, so the write also restores the ways it does not change.
    bank := bank_read;
    if head.operation = Demote then
      if !found then evicted := bank_read[w]; endif;
      bank[w].valid := true;
      bank[w].block := head.block;
    elsif found then
      bank[w].valid := false;
      undefine bank[w].block;
    endif;

    -- pop the head
    for x: QueueIndex do
      if x + 1 < queue_count then queue[x] := queue[x + 1]; endif;
    end;
    undefine queue[queue_count - 1];
    queue_count := queue_count - 1;
    read_done := false;
    undefine bank_read;
  endif;

  -- queue arrivals
  -- Fullness is judged on the count before this edge, so a leaving entry does not make room.
  accepted := 0;
  for i: 0..1 do
    if i < sent_count then
      if old_count + accepted < QUEUE_DEPTH then
        queue[queue_count] := sent[i];
        queue_count := queue_count + 1;
        accepted := accepted + 1;
      elsif sent[i].operation = Demote then
        Accept(sent[i].block);
      endif;
    endif;
  end;

  -- account a bank replacement
  if evicted.valid then
    Accept(evicted.block);
  endif;
end;

startstate "reset"
begin
  EmptyCandidate(candidate_new);
  EmptyDecision(decide_new);
  EmptyDecision(decide_promote);
  for i: TrackerIndex do
    FreeEntry(i);
  end;
  for k: Kind do
    waiting[k].count := 0;
    undefine waiting[k].index;
  end;
  for w: Way do
    level1[w].valid := false;
    undefine level1[w].block;
  end;
  Empty(pending);
  Empty(compare_stage);
  Empty(write_stage);
  for w: BankWay do
    bank[w].valid := false;
    undefine bank[w].block;
  end;
  undefine queue;
  queue_count := 0;
  read_done := false;
  undefine bank_read;
  for b: Block do live[b] := false; end;
end;

-- A free input that cannot change the next state keeps its first value, which saves rules and
-- loses no state.
function LruMatters(): boolean;
begin
  if !pending.valid | compare_stage.valid | write_stage.valid then return false; endif;
  return level1[0].valid & level1[1].valid & Level1Copies(level1, pending.block) = 0;
end;

function VictimMatters(): boolean;
begin
  if !read_done then return false; endif;
  if queue[0].operation != Demote then return false; endif;
  return BankCopies(bank_read, queue[0].block) = 0 & bank_read[0].valid & bank_read[1].valid;
end;

function InputsMatter(prefer: Kind; lru_way: Way; bank_victim: BankWay): boolean;
begin
  if prefer = Promotion then
    if waiting[NewBlock].count = 0 | waiting[Promotion].count = 0 then return false; endif;
  endif;
  if lru_way != 0 & !LruMatters() then return false; endif;
  if bank_victim != 0 & !VictimMatters() then return false; endif;
  return true;
end;

-- The last free entry is shared only when both kinds want it.
function Contest(new_offered: boolean): boolean;
var free_count: TrackerCount;
begin
  free_count := 0;
  for i: TrackerIndex do
    if tracker[i].state = Free then free_count := free_count + 1; endif;
  end;
  return free_count = 1 & (candidate_new.valid | new_offered);
end;

-- A new block offered while one waits stays in the coalescing buffer, which is the same as no offer.
function NewReady(): boolean;
begin
  return !candidate_new.valid;
end;

-- Inputs of a cycle: a block leaving the coalescing buffer, a promotion from a bank hit, the
-- allocation and tracker turns, the LRU bit and the bank replacement choice
-- Lookups in the bank are left out, so every cycle is free for the queue. With them the model
-- runs past five minutes.
ruleset block: Block; prefer: Kind; promote_turn: boolean; lru_way: Way; bank_victim: BankWay do
  rule "clock with new block"
    NewReady() & InputsMatter(prefer, lru_way, bank_victim) & !promote_turn
  ==>
  var offer: Candidate;
      none: Candidate;
  begin
    offer.valid := true;
    offer.block := block;
    EmptyCandidate(none);
    Clock(offer, none, prefer, false, false, lru_way, bank_victim);
  end;

  rule "clock with promotion"
    InputsMatter(prefer, lru_way, bank_victim) & (!promote_turn | Contest(false))
  ==>
  var offer: Candidate;
      none: Candidate;
  begin
    offer.valid := true;
    offer.block := block;
    EmptyCandidate(none);
    Clock(none, offer, prefer, promote_turn, false, lru_way, bank_victim);
  end;
end;

ruleset block: Block; prefer: Kind; promote_turn: boolean; lru_way: Way; bank_victim: BankWay do
  rule "clock with new block and promotion"
    NewReady() & InputsMatter(prefer, lru_way, bank_victim) & (!promote_turn | Contest(true))
  ==>
  var new_offer: Candidate;
      promote_offer: Candidate;
  begin
    new_offer.valid := true;
    new_offer.block := block;
    promote_offer.valid := true;
    promote_offer.block := block;
    Clock(new_offer, promote_offer, prefer, promote_turn, false, lru_way, bank_victim);
  end;
end;

ruleset prefer: Kind; lru_way: Way; bank_victim: BankWay do
  rule "clock"
    InputsMatter(prefer, lru_way, bank_victim)
  ==>
  var none: Candidate;
  begin
    EmptyCandidate(none);
    Clock(none, none, prefer, false, false, lru_way, bank_victim);
  end;
end;

-- One copy in each level and in the tracker
invariant "one tracker copy"
  forall b: Block do TrackerCopies(b) <= 1 endforall;

invariant "one first-level copy"
  forall b: Block do Level1Copies(level1, b) <= 1 endforall;

invariant "one bank copy"
  forall b: Block do BankCopies(bank, b) <= 1 endforall;

-- Every demotion is written or counted
invariant "no block lost"
  forall b: Block do !live[b] | Kept(b) endforall;

-- Freedom from deadlock
liveness "everything drains"
  queue_count = 0 & !candidate_new.valid & !decide_new.valid & !decide_promote.valid
  & (forall i: TrackerIndex do tracker[i].state = Free endforall)
  & !pending.valid & !compare_stage.valid & !write_stage.valid;
