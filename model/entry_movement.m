-- Entry movement between the levels

const
  WAYS: 2;
  BANK_WAYS: 2;
  QUEUE_DEPTH: 2;
  TRACKER_SIZE: 2;

type
  Tag: 0..1;
  Context: 0..1;
  Way: 0..WAYS-1;
  BankWay: 0..BANK_WAYS-1;
  QueueIndex: 0..QUEUE_DEPTH-1;
  QueueCount: 0..QUEUE_DEPTH;
  TrackerIndex: 0..TRACKER_SIZE-1;
  Kind: enum { NewBlock, Promotion };
  Operation: enum { Demote, Invalidate };

  Entry: record
    valid: boolean;
    tag: Tag;
    context: Context;
  end;

  Request: record
    valid: boolean;
    kind: Kind;
    tag: Tag;
    context: Context;
  end;

  QueueEntry: record
    operation: Operation;
    tag: Tag;
    context: Context;
  end;

var
  level1: array [Way] of Entry;
  bank: array [BankWay] of Entry;
  queue: array [QueueIndex] of QueueEntry;
  queue_count: QueueCount;
  tracker: array [TrackerIndex] of Request;
  level2_enable: boolean;
  live: array [Tag] of array [Context] of boolean;

-- One first-level set, one bank set and three identities: two contexts share tag 0.
function IsBlock(t: Tag; c: Context): boolean;
begin
  return !(t = 1 & c = 1);
end;

function Matches(e: Entry; t: Tag; c: Context): boolean;
begin
  return e.valid & e.tag = t & e.context = c;
end;

function Level1Copies(t: Tag; c: Context): 0..WAYS;
var n: 0..WAYS;
begin
  n := 0;
  for w: Way do
    if Matches(level1[w], t, c) then n := n + 1; endif;
  end;
  return n;
end;

function BankCopies(t: Tag; c: Context): 0..BANK_WAYS;
var n: 0..BANK_WAYS;
begin
  n := 0;
  for w: BankWay do
    if Matches(bank[w], t, c) then n := n + 1; endif;
  end;
  return n;
end;

function Queued(op: Operation; t: Tag; c: Context): boolean;
begin
  return exists i: QueueIndex do
    i < queue_count & queue[i].operation = op & queue[i].tag = t & queue[i].context = c
  endexists;
end;

function Tracked(t: Tag; c: Context): boolean;
begin
  return exists i: TrackerIndex do
    tracker[i].valid & tracker[i].tag = t & tracker[i].context = c
  endexists;
end;

function TrackerFull(): boolean;
begin
  return forall i: TrackerIndex do tracker[i].valid endforall;
end;

-- Kept when the first level holds the block or the bank will hold it once the queue drains
function Kept(t: Tag; c: Context): boolean;
var in_bank: boolean;
begin
  in_bank := BankCopies(t, c) > 0;
  for i: QueueIndex do
    if i < queue_count & queue[i].tag = t & queue[i].context = c then
      in_bank := queue[i].operation = Demote;
    endif;
  end;
  return Level1Copies(t, c) > 0 | in_bank;
end;

-- Record an accepted loss (counted drop, eviction, discard)
procedure Accept(t: Tag; c: Context);
begin
  live[t][c] := Kept(t, c);
end;

procedure Enqueue(op: Operation; t: Tag; c: Context);
begin
  queue[queue_count].operation := op;
  queue[queue_count].tag := t;
  queue[queue_count].context := c;
  queue_count := queue_count + 1;
end;

procedure Insert(kind: Kind; t: Tag; c: Context);
var done: boolean;
begin
  done := false;
  for i: TrackerIndex do
    if !done & !tracker[i].valid then
      tracker[i].valid := true;
      tracker[i].kind := kind;
      tracker[i].tag := t;
      tracker[i].context := c;
      done := true;
    endif;
  end;
end;

startstate "reset"
begin
  for w: Way do
    level1[w].valid := false;
    undefine level1[w].tag;
    undefine level1[w].context;
  end;
  for w: BankWay do
    bank[w].valid := false;
    undefine bank[w].tag;
    undefine bank[w].context;
  end;
  undefine queue;
  queue_count := 0;
  for i: TrackerIndex do
    tracker[i].valid := false;
    undefine tracker[i].kind;
    undefine tracker[i].tag;
    undefine tracker[i].context;
  end;
  level2_enable := true;
  for t: Tag do
    for c: Context do
      live[t][c] := false;
    end;
  end;
end;

-- Toggle the second level
rule "level2 toggle"
  true
==>
begin
  level2_enable := !level2_enable;
end;

ruleset t: Tag; c: Context do

  -- Retire a new block
  -- A full tracker holds the block back in the coalescing buffer, so the rule waits.
  rule "new block"
    IsBlock(t, c) & (Tracked(t, c) | !TrackerFull())
  ==>
  begin
    if !Tracked(t, c) then
      Insert(NewBlock, t, c);
    endif;
  end;

  -- Offer a promotion from a bank hit
  -- The first level is not consulted, because an allocation can write the block
  -- between the lookup's first-level read and its bank result.
  rule "bank hit"
    IsBlock(t, c) & level2_enable & BankCopies(t, c) > 0
  ==>
  begin
    if !Tracked(t, c) & !TrackerFull() then
      Insert(Promotion, t, c);
    endif;
  end;

end;

-- Allocate one tracked block
ruleset i: TrackerIndex; victim: Way do
  rule "allocate"
    tracker[i].valid
  ==>
  var t: Tag;
      c: Context;
      w: Way;
      present: boolean;
      old: Entry;
      has_invalid: boolean;
      first_invalid: Way;
  begin
    t := tracker[i].tag;
    c := tracker[i].context;

    -- check presence
    present := false;
    switch Level1Copies(t, c)
      case 0:
      case 1:
        present := true;
        for x: Way do
          if Matches(level1[x], t, c) then w := x; endif;
        end;
      else
        error "allocation finds two copies in the first level";
    endswitch;

    -- choose victim
    -- The LRU bit changes on every hit, so any valid way can be the LRU way.
    if !present then
      has_invalid := false;
      for x: Way do
        if !has_invalid & !level1[x].valid then
          has_invalid := true;
          first_invalid := x;
        endif;
      end;
      if has_invalid then
        w := first_invalid;
      else
        w := victim;
      endif;
    endif;

    -- write the way
    old := level1[w];
    level1[w].valid := true;
    level1[w].tag := t;
    level1[w].context := c;
    live[t][c] := true;

    -- send invalidate ahead of demotion
    if tracker[i].kind = Promotion then
      if queue_count < QUEUE_DEPTH then
        Enqueue(Invalidate, t, c);
      endif;
    endif;
    if !present & old.valid then
      if old.tag = t & old.context = c then
        error "victim is the allocated block";
      endif;
      if level2_enable & queue_count < QUEUE_DEPTH then
        Enqueue(Demote, old.tag, old.context);
      else
        Accept(old.tag, old.context);
      endif;
    endif;

    tracker[i].valid := false;
    undefine tracker[i].kind;
    undefine tracker[i].tag;
    undefine tracker[i].context;
  end;
end;

-- Apply the oldest queued operation in a free cycle
ruleset victim: BankWay do
  rule "bank write"
    queue_count > 0
  ==>
  var head: QueueEntry;
      w: BankWay;
      found: boolean;
      has_invalid: boolean;
      old: Entry;
  begin
    head := queue[0];

    -- find the block
    found := false;
    switch BankCopies(head.tag, head.context)
      case 0:
      case 1:
        found := true;
        for x: BankWay do
          if Matches(bank[x], head.tag, head.context) then w := x; endif;
        end;
      else
        error "bank operation finds two copies";
    endswitch;

    -- choose way
    -- Usefulness and PLRU are not modeled, so any valid way can be replaced.
    has_invalid := false;
    if !found then
      for x: BankWay do
        if !has_invalid & !bank[x].valid then
          has_invalid := true;
          w := x;
        endif;
      end;
      if !has_invalid then w := victim; endif;
    endif;

    -- update the set
    switch head.operation
      case Demote:
        old := bank[w];
        bank[w].valid := true;
        bank[w].tag := head.tag;
        bank[w].context := head.context;
        if !found & old.valid then
          Accept(old.tag, old.context);
        endif;
      case Invalidate:
        if found then
          bank[w].valid := false;
          undefine bank[w].tag;
          undefine bank[w].context;
        endif;
    endswitch;

    -- pop the head
    for x: QueueIndex do
      if x + 1 < queue_count then
        queue[x] := queue[x + 1];
      endif;
    end;
    undefine queue[queue_count - 1];
    queue_count := queue_count - 1;
  end;
end;

-- One copy in each level
invariant "one first-level copy"
  forall t: Tag do forall c: Context do
    Level1Copies(t, c) <= 1
  endforall endforall;

invariant "one bank copy"
  forall t: Tag do forall c: Context do
    BankCopies(t, c) <= 1
  endforall endforall;

invariant "one tracker entry"
  forall i: TrackerIndex do forall j: TrackerIndex do
    i = j | !tracker[i].valid | !tracker[j].valid
    | tracker[i].tag != tracker[j].tag | tracker[i].context != tracker[j].context
  endforall endforall;

-- Every demotion is written or counted
invariant "no block lost"
  forall t: Tag do forall c: Context do
    !live[t][c] | Kept(t, c)
  endforall endforall;

-- Freedom from deadlock
liveness "queue drains"
  queue_count = 0;

liveness "tracker drains"
  forall i: TrackerIndex do !tracker[i].valid endforall;
