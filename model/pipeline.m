-- Allocation and bank queue pipelines

const
  WAYS: 2;
  BANK_WAYS: 2;
  QUEUE_DEPTH: 2;

type
  Block: scalarset(3);
  Way: 0..WAYS-1;
  BankWay: 0..BANK_WAYS-1;
  QueueIndex: 0..QUEUE_DEPTH-1;
  QueueCount: 0..QUEUE_DEPTH;
  Kind: enum { NewBlock, Promotion };
  Operation: enum { Demote, Invalidate };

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

  QueueEntry: record
    operation: Operation;
    block: Block;
  end;

var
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

-- One clock edge
-- The LRU bit changes on every first-level hit, so lru_way stands for its value in the read cycle.
-- Usefulness and PLRU are not modeled, so bank_victim picks the bank way to replace.
procedure Clock(arrival: Allocation; busy: boolean; lru_way: Way; bank_victim: BankWay);
var old_level1: Set;
    old_count: QueueCount;
    held: boolean;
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
  sent_count := 0;
  undefine sent;
  undefine evicted;
  evicted.valid := false;

  -- check the same-set hold
  -- Every allocation up to and including the one writing in this cycle holds the read back,
  -- because the register file returns the old word when one address is read and written together.
  held := compare_stage.valid | write_stage.valid;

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
  -- The read sees the set as it was before this edge, so a write in the same cycle is missed.
  Empty(compare_stage);
  if pending.valid & !held then
    compare_stage := pending;
    compare_stage.present := false;
    for x: Way do
      if old_level1[x].valid then
        if old_level1[x].block = pending.block then
          compare_stage.present := true;
          compare_stage.way := x;
        endif;
      endif;
    end;
    if compare_stage.present then
      compare_stage.victim.valid := false;
    else
      if !old_level1[0].valid then
        compare_stage.way := 0;
      elsif !old_level1[1].valid then
        compare_stage.way := 1;
      else
        compare_stage.way := lru_way;
      endif;
      compare_stage.victim := old_level1[compare_stage.way];
    endif;
    Empty(pending);
  endif;

  -- accept a new allocation
  -- An allocation offered while the entry is still held stays in the tracker.
  if arrival.valid & !pending.valid then
    pending := arrival;
  endif;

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

-- Inputs of a cycle: an allocation from the tracker, a lookup in the bank input register (busy),
-- the LRU bit and the bank replacement choice
ruleset kind: Kind; block: Block; busy: boolean; lru_way: Way; bank_victim: BankWay do
  rule "clock with allocation"
    true
  ==>
  var arrival: Allocation;
  begin
    Empty(arrival);
    arrival.valid := true;
    arrival.kind := kind;
    arrival.block := block;
    Clock(arrival, busy, lru_way, bank_victim);
  end;
end;

ruleset busy: boolean; lru_way: Way; bank_victim: BankWay do
  rule "clock"
    true
  ==>
  var arrival: Allocation;
  begin
    Empty(arrival);
    Clock(arrival, busy, lru_way, bank_victim);
  end;
end;

-- One copy in each level
invariant "one first-level copy"
  forall b: Block do Level1Copies(level1, b) <= 1 endforall;

invariant "one bank copy"
  forall b: Block do BankCopies(bank, b) <= 1 endforall;

-- Every demotion is written or counted
invariant "no block lost"
  forall b: Block do !live[b] | Kept(b) endforall;

-- Freedom from deadlock
liveness "queue drains"
  queue_count = 0;

liveness "allocations drain"
  !pending.valid & !compare_stage.valid & !write_stage.valid;
