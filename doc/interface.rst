Interface
=========

``btb_top`` has a fetch port (lookup and result), a retire port, the instruction-fill bus, an APB port and the scan ports.
All of them run on ``clk`` except APB, which runs on ``pclk``. In this document an edge is a rising edge of ``clk`` unless
``pclk`` is named, and a transfer happens at an edge. Field positions are those of the package ``btb_pkg``.

Ports of btb_top
----------------

Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output is loaded with 10 fF. The budget is the external delay at
functional mode. The minimum external delay is zero at every port.

.. list-table::
   :header-rows: 1
   :widths: 20 7 7 8 15 43

   * - Port
     - Width
     - Dir
     - Clock
     - Budget
     - Meaning
   * - ``clk``
     - 1
     - in
     -
     -
     - Core clock, 900 MHz
   * - ``rst_n``
     - 1
     - in
     - clk
     - 444 ps in
     - Core reset, active low
   * - ``pclk``
     - 1
     - in
     -
     -
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``presetn``
     - 1
     - in
     - pclk
     - 4 ns in
     - APB reset, active low
   * - ``fetch_lookup_valid``
     - 1
     - in
     - clk
     - 444 ps in
     - A lookup is presented. There is no ready.
   * - ``fetch_lookup``
     - 48
     - in
     - clk
     - 444 ps in
     - Lookup word
   * - ``fetch_result``
     - 128
     - out
     - clk
     - 444 ps out
     - Result word, registered
   * - ``retire_valid``
     - 2
     - in
     - clk
     - 611 ps in
     - Bit *i* qualifies record *i*
   * - ``retire_record``
     - 224
     - in
     - clk
     - 611 ps in
     - Record 0 in bits 111:0, record 1 in bits 223:112
   * - ``retire_ready``
     - 1
     - out
     - clk
     - 611 ps out
     - Both records can transfer, registered
   * - ``fill_in_data``
     - 512
     - in
     - clk
     - 556 ps in
     - Fill data
   * - ``fill_in_ctrl``
     - 64
     - in
     - clk
     - 556 ps in
     - Fill address and control, bit 0 is valid
   * - ``fill_out_data``
     - 512
     - out
     - clk
     - 500 ps out
     - Fill data, one cycle later
   * - ``fill_out_ctrl``
     - 64
     - out
     - clk
     - 500 ps out
     - Fill control, one cycle later
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - 1 each
     - in
     - pclk
     - 4 ns in
     - APB control
   * - ``apb_paddr``
     - 12
     - in
     - pclk
     - 4 ns in
     - Byte address
   * - ``apb_pwdata``
     - 32
     - in
     - pclk
     - 4 ns in
     - Write data
   * - ``apb_prdata``
     - 32
     - out
     - pclk
     - 4 ns out
     - Read data
   * - ``apb_pready``, ``apb_pslverr``
     - 1 each
     - out
     - pclk
     - 4 ns out
     - Completion and error
   * - ``scan_en``
     - 1
     - in
     -
     - 4 ns in shift
     - 0 in functional mode
   * - ``scan_in``
     - 11
     - in
     -
     - 4 ns in shift
     - Scan chain inputs
   * - ``scan_out``
     - 11
     - out
     -
     - 4 ns out in shift
     - Scan chain outputs, ignored in functional mode

In functional mode ``scan_in`` and ``scan_out`` are held to 40% of the ``clk`` period.

Lookup and result
-----------------

.. list-table:: Lookup word
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - 47:6
     - block
     - 64-byte block address
   * - 5:2
     - start
     - First slot of interest, returned in the result
   * - 1:0
     - context
     - Thread and privilege

.. list-table:: Result word
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - 0
     - hit
     - 1 when the word carries a result. When 0, every other bit is 0.
   * - 1
     - level
     - 0 for the first level, 1 for the second
   * - 9:2
     - sequence
     - Sequence number of the lookup
   * - 11:10
     - context
     - The lookup's context
   * - 15:12
     - start
     - The lookup's start
   * - 71:16
     - slot 0
     - valid (71), offset (70:67), type (66:64), target (63:16)
   * - 127:72
     - slot 1
     - valid (127), offset (126:123), type (122:120), target (119:72)

The tag, set and bank of a block are derived as follows, with ``ptag = block[29:10] ^ {8'b0, block[41:30]}``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Level
     - Where a block is, and what identifies it
   * - First
     - set ``block[5:0]``, tag ``{block[9:6], ptag}``, context
   * - Second
     - bank ``block[1:0] ^ block[3:2]``, set ``block[9:2]``, ``ptag``, context

A lookup hits in the first level when a valid way of its set holds its tag and context, and in the second level when a valid
way of its bank set holds its ``ptag`` and context. Different blocks that agree in these fields are one block to the design,
and your reference model must fold the tag the same way. Only hits produce a result word. When both levels hit, only the
first-level result is presented and no promotion is made.

A result carries both slots of the entry as stored, whatever the lookup's start. Slot 0 holds the branch learned most
recently, except after a promotion that finds its block present, which puts the promoted slots first (section Slot merge). A
valid slot 1 implies a valid slot 0.

Every lookup sampled with ``fetch_lookup_valid`` at an edge where ``rst_n`` is 1 takes the next sequence number, modulo 256,
whether or not lookups are enabled. The first lookup sampled after a core reset takes 0. The LOOKUPS counter counts exactly
these lookups since the reset.

A first-level result is presented in cycle 4 and a second-level result in cycle 7, where cycle 0 is the cycle in which fetch
drives the lookup and a result presented in cycle *n* is sampled at edge *n* + 1. The limits are 5 and 7 cycles, and they
apply to results that met no other result at the port. A second-level result always takes the port. A first-level result
that finds the port taken, or finds earlier first-level results waiting, waits in a three-entry queue and leaves oldest
first. It is never more than 3 cycles late. Results therefore do not leave in lookup order, and you match them by sequence
number. A lookup without a result by the end of its cycle 7 missed in both levels, or lookups were disabled.

A first-level hit adds 1 to its way's usefulness counter, saturating at 3, and points the set's LRU bit at the other way.

Retire
------

.. list-table:: Record (112 bits)
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - 47:0
     - address
     - Branch address. Bits 47:6 give the block, bits 5:2 the slot offset, bits 1:0 are ignored.
   * - 95:48
     - target
     - Branch target
   * - 98:96
     - type
     - Branch type, see below
   * - 100:99
     - context
     - Thread and privilege
   * - 111:101
     - reserved
     - Ignored

.. list-table:: Branch types
   :header-rows: 1
   :widths: 15 85

   * - Code
     - Type
   * - 0
     - conditional
   * - 1
     - direct jump
   * - 2
     - direct call
   * - 3
     - indirect jump
   * - 4
     - indirect call
   * - 5
     - return

Codes 6 and 7 are not used, and the block stores whatever type it receives.

Retire sends a record for each taken branch that had no valid slot at its offset in its lookup's result, or whose lookup had
no result. Record *i* transfers at an edge where ``retire_valid[i]`` and ``retire_ready`` are both 1. The two records are
independent, and when both transfer at one edge record 1 is the younger. ``retire_ready`` is registered. It falls when the
coalescing buffer may lack room, and the block places no rule on ``retire_valid``.

Slot merge
~~~~~~~~~~

Wherever slots meet, in the coalescing buffer or at an allocation that finds its block present, the entry written holds the
incoming slots first, then the existing slots whose offsets differ from every incoming slot, at most two in all.

.. list-table::
   :header-rows: 1
   :widths: 22 33 15 30

   * - Entry before
     - Incoming
     - Entry after
     - Case
   * - none
     - A
     - A
     - new block
   * - A
     - B
     - B, A
     - a block present with one branch learns a second one
   * - A
     - A' (offset of A)
     - A'
     - a branch changes its target or type
   * - A, B
     - C
     - C, A
     - the older entry's slot 1 is dropped
   * - A, B
     - B' (offset of B)
     - B', A
     -
   * - A, B
     - C, D
     - C, D
     -
   * - none
     - A as record 0 and B as record 1 at one edge
     - B, A
     - record 1 is the younger
   * - none
     - A as record 0 and A' as record 1 at one edge
     - A'
     - two records of one branch merge into one slot

Coalescing and the fill tracker
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Records of one block and context merge into one entry of the coalescing buffer (8 entries). An entry leaves when both slots
are filled, after it has waited 8 cycles, or, oldest first, to make room. A one-slot entry leaves at the ninth edge after
the edge at which its first record transferred, or at the first later edge at which the tracker takes it. When fewer than
four entries are free after the edge at which records transfer, counting the entries that they open as taken and an entry
that leaves at the next edge as free, the oldest entry leaves at the third edge after it, whatever its age, or at the first
later edge at which the tracker takes it. A record of an entry's block that transfers two or more edges before the entry
leaves joins it, and a later one opens a new entry. Every record that joins an existing entry counts in COALESCE_MERGES,
record 1 joining the entry that record 0 opens at the same edge included.

The fill tracker (16 entries) holds every block that waits for allocation or is in it. A block leaving the coalescing
buffer, or a promotion, that matches a tracker entry (first-level set, tag and context) is dropped and counted in
TRACKER_DROPS. A record for a block still in the tracker is therefore lost, and retire sends it again on the branch's next
miss. A promotion that finds the tracker full is also dropped and counted. A new block is never dropped for lack of room. It
waits in the coalescing buffer and ``retire_ready`` falls.

Allocation
~~~~~~~~~~

The allocation pipeline takes at most one block a cycle. When new blocks and promotions both wait, new blocks get at least
every second cycle and promotions the others, and either takes a cycle that the other leaves unused. Apart from this rule,
the order in which waiting blocks enter the pipeline is free. A block's set never delays it, so blocks of one set can enter
in consecutive cycles.

With a lookup every cycle and retire offering a record of a new block every cycle, ALLOCATIONS advances by at least 500 in
every 1,000 cycles. Only new blocks count toward this rate, and promotions count in PROMOTIONS.

A block is written into its first-level set as follows:

#. If a valid way holds the block (tag and context), that way is updated by the slot merge rule and keeps its counter.
#. Otherwise the block takes way 0 if it is invalid, else way 1 if it is invalid, else the way that the LRU bit points at.
   A valid victim is demoted to its bank with its counter as it stands after the edge at which the allocation reads its set,
   or discarded while the second level is disabled. A hit on the victim after that edge is lost.
#. The written way's counter is 0 for a new block, and the bank's counter plus 1, saturating at 3, for a promotion.
#. The LRU bit then points at the other way, after an update in place too.

An allocation sees the writes of every earlier allocation to its set, however closely it follows them. The valid bits and
the LRU bit that choose the victim are those of the cycle in which the allocation reads its set, updated by the writes of
earlier allocations that reach the set at or after the edge at which it reads the set, oldest first. A hit between that read
and the write moves the LRU bit but not the choice.

A promotion also sends an invalidate of its block to its bank, at the same edge as the victim's demotion and queued ahead of
it. The promoted block and its victim always go to the same bank, because they share ``block[5:0]``. Allocation never waits
for a bank.

Second level
------------

A set that has not been written since the core reset reads as four invalid ways with zero counters and PLRU bits 0. Bank
hits change no state.

A demotion is written into the first way that this list gives:

#. a valid way with the same ``ptag`` and context, which is overwritten,
#. the lowest-numbered invalid way,
#. the first way whose counter is 0, in PLRU order,
#. the PLRU way, after every counter of the set has been decreased by 1.

The written way takes the counter carried down, and the PLRU bits then point away from it. PLRU bit 0 points at the pair
that holds the PLRU way (0 for ways 0 and 1), bit 1 at the PLRU way of ways 0 and 1, and bit 2 at that of ways 2 and 3. PLRU
order is the PLRU way, its sibling, the way that the other pair's bit points at, and that way's sibling. Pointing away from
way *w* sets bit 0 to the other pair and the bit of *w*'s pair to *w*'s sibling.

An invalidate clears the way that holds its block (``ptag`` and context), if there is one, and changes nothing else.

Demotions and invalidates enter their bank's write queue in arrival order, an invalidate ahead of a demotion that arrives at
the same edge, and are applied in that order. An operation is applied only in cycles without a lookup in that bank. A lookup
sees a set as the last applied operation left it, and never sees a queued one. The queue applies one operation at a time,
so the next operation reads its set only after the one before it has completed. An invalidate that finds no match
completes at the edge after its read and writes nothing. The queue holds ``WRITE_QUEUE_DEPTH``
operations, counting the one being applied. An operation that arrives at an edge where the queue already holds
``WRITE_QUEUE_DEPTH`` operations is dropped and counted in QUEUE_DROPS, even if the oldest one completes at that edge. When
one place is left and both kinds arrive, the invalidate is kept. A dropped demotion loses its block from both levels. A dropped
invalidate leaves a stale copy in the bank, which the first level outranks and the block's next demotion overwrites.

Fill bus
--------

A beat is sampled at an edge where ``fill_in_ctrl[0]`` is 1 and ``rst_n`` is 1, and is presented on ``fill_out_data`` and
``fill_out_ctrl`` for the next cycle with ``fill_out_ctrl[0]`` set. ``fill_out_ctrl[0]`` is 1 for exactly one cycle for each
beat. While it is 0, the other 575 bits hold the last beat and carry nothing.

Registers
---------

The APB port follows AMBA APB with ``apb_pready`` and ``apb_pslverr``. All 12 address bits are decoded, and every address
not listed is unmapped.

.. list-table::
   :header-rows: 1
   :widths: 10 20 10 15 45

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x000
     - CONTROL
     - read, write
     - 0x0000000F by ``presetn``
     - Enables in bits 3:0. Bits 31:4 read 0 and ignore writes.
   * - 0x010
     - LOOKUPS
     - read
     - 0 by core reset
     - Lookups that took a sequence number
   * - 0x014
     - LEVEL1_HITS
     - read
     - 0 by core reset
     - Lookups that hit in the first level
   * - 0x018
     - LEVEL2_HITS
     - read
     - 0 by core reset
     - Results presented from the second level
   * - 0x01C
     - ALLOCATIONS
     - read
     - 0 by core reset
     - New blocks written into the first level, present blocks updated included
   * - 0x020
     - TRACKER_DROPS
     - read
     - 0 by core reset
     - New blocks and promotions dropped by the fill tracker
   * - 0x024
     - COALESCE_MERGES
     - read
     - 0 by core reset
     - Records that joined an existing coalescing entry
   * - 0x028
     - DEMOTIONS
     - read
     - 0 by core reset
     - Demotions sent to a bank, dropped ones included
   * - 0x02C
     - PROMOTIONS
     - read
     - 0 by core reset
     - Promotions written into the first level
   * - 0x030
     - QUEUE_DROPS
     - read
     - 0 by core reset
     - Demotions and invalidates dropped by full write queues, all banks
   * - 0x034
     - RETIRE_STALLS
     - read
     - 0 by core reset
     - Cycles with ``retire_valid`` not 0 and ``retire_ready`` 0, outside core reset
   * - 0x038
     - QUEUE_PEAK
     - read
     - 0 by core reset
     - Highest occupancy of any bank's write queue, in bits 3:0

Counters are 32 bits wide and wrap. A counter counts an event up to four edges after it happens, so a read during traffic
can miss the last few events. LEVEL1_HITS counts a first-level hit when it is found, up to three cycles before a queued
result is presented. After 200 cycles without a lookup or a retire transfer the block is idle, every accepted record has
been allocated or dropped, every queue is empty and every counter is final. Read counters after such a pause when you
compare them.

.. list-table:: Enables (CONTROL bits)
   :header-rows: 1
   :widths: 8 12 80

   * - Bit
     - Enable
     - When the bit is 0
   * - 0
     - lookup
     - No lookup hits in either level. No result is presented, no bank is looked up, no promotion is made and no
       usefulness or LRU state changes. Lookups are still numbered and counted in LOOKUPS.
   * - 1
     - allocate
     - From the sixth edge after the ``pclk`` edge that completes the write that clears the bit, ``retire_ready`` is 1
       outside core reset. Every record that transfers is discarded, without counting in COALESCE_MERGES. Blocks already in
       the coalescing buffer, the tracker or the allocation pipeline complete. Promotions go on.
   * - 2
     - promote
     - Second-level hits still give results, but no promotion is made and the bank copy stays.
   * - 3
     - level2
     - No lookup goes to a bank, so no second-level hits. First-level victims are discarded, neither demoted nor counted
       in DEMOTIONS. The banks keep their entries and apply their queues. A promotion already under way still sends its
       invalidate.

A change written to CONTROL applies to lookups sampled and records transferred from the sixth edge after the ``pclk`` edge
that completes the write. Earlier ones, and operations already in flight, may follow the old or the new value of each bit,
because each bit crosses through its own synchronizer.

Accesses
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Access
     - Wait states
     - Outcome
   * - CONTROL read or write
     - none
     - Completes normally
   * - Counter write
     - none
     - Ignored, no error
   * - Counter read
     - while the handshake runs
     - ``apb_prdata`` is the counter, or 0 with ``apb_pslverr`` as below
   * - Unmapped address
     - none
     - ``apb_pslverr`` 1, ``apb_prdata`` 0

A counter read is a request and acknowledge handshake with the core domain. The core copies the counter into a holding
register at some edge during the read, and ``apb_pready`` is 0 until the copy has come back. A read completes within 16
``pclk`` cycles of its access phase while ``clk`` runs and ``rst_n`` is 1. Each core reset is reported by
exactly one counter read, which ends with ``apb_pslverr`` 1 and ``apb_prdata`` 0. That read is the one in progress when the
reset begins, which then completes after the reset ends, or else the first read after the reset. A reset that begins within 4
``pclk`` cycles before a read completes may be reported by the next read instead, and the read in progress may then
complete during the reset. The first counter read after power-up therefore ends with an error, and the next read returns
the counter.

Resets
------

Each reset can be asserted alone and for one edge or more. No port accepts a transfer while the logic behind it is in
reset. Below, R is the first ``clk`` edge that samples ``rst_n`` at 0, and E the first edge that samples it at 1 again.

Core reset alone
~~~~~~~~~~~~~~~~

* After R, ``retire_ready`` is 0, ``fetch_result`` is all 0 and ``fill_out_ctrl[0]`` is 0, and they stay so while ``rst_n``
  is 0. Lookups sampled while ``rst_n`` is 0 are not numbered, counted or answered, and beats are not forwarded.
* A record that transfers at R, while ``retire_ready`` was still 1, is discarded.
* A lookup sampled before R whose result was not presented by R gets no result.
* The core logic is cleared at every edge from R + 1 to E. Both levels read empty, first-level counters and LRU bits are 0,
  the coalescing buffer, the tracker and the write queues are empty, and every counter is 0.
* The APB domain is unaffected. CONTROL keeps its value, and a counter read waits and ends as described under Accesses.

First cycles after a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* A lookup sampled at E takes sequence number 0, counts in LOOKUPS and misses.
* ``retire_ready`` is 1 after E, so the first record can transfer at E + 1 and is handled normally.
* A beat sampled at E is forwarded.
* Lookups sampled and records transferred at E + 1 and E + 2 are handled as if every enable were set, because the
  synchronizers restart at 1. From E + 4 they follow CONTROL, and at E + 3 either may apply.

APB reset alone
~~~~~~~~~~~~~~~

* While ``presetn`` is 0, ``apb_pready`` is 0 and no access completes.
* CONTROL returns to 0x0000000F. The core domain sees every enable set from the sixth edge after the ``pclk`` edge that first
  samples ``presetn`` at 0. Entries, queues, counters and ``retire_ready`` are not affected.
* A counter read in progress is abandoned without completing. If the core had already copied for it, the report of an
  earlier core reset is lost with it.
* An access whose setup phase is sampled at the first ``pclk`` edge with ``presetn`` at 1 completes normally. A CONTROL read
  returns 0x0000000F without a wait state, and a counter read completes within the bound under Accesses.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - A lookup and a first-level write to its set at the same edge
     - The lookup sees the set as it was before the write. A lookup sees a whole way either before or after a write, never
       a mix.
   * - A lookup and a retired branch of its block
     - The order is free. A record waits in the coalescing buffer, the tracker and the allocation pipeline, so a later
       lookup may still miss. Once a lookup has seen the new entry, later lookups see it until it leaves the first level.
   * - Two allocations to one first-level set
     - The later one sees the earlier one's write, forwarded to it when the write lands at or after the edge at which the
       later one reads the set (section Allocation). The outcome is that of the two done one after the other.
   * - A hit update and an allocation write to one set at the same edge
     - The write sets the written way's counter and the LRU bit. A hit on the other way still adds 1 to that way's counter.
       A hit on the written way is lost.
   * - A hit update that comes after an allocation rewrote the hit way, because the lookup read the set at or before the
       write's edge
     - The hit adds 1 to the counter of the block now in the way and points the LRU bit at the other way.
   * - A block arriving at the tracker while the same block waits in it
     - The arriving block is dropped (section Coalescing and the fill tracker).
   * - New blocks and promotions waiting together
     - Arbitration as in section Allocation.
   * - A promotion and a demotion into one bank set
     - The invalidate of the promoted block is applied first and clears its way if that way still holds it. The demotion
       then sees that way as invalid and may take it.
   * - An invalidate and a demotion into the same way
     - Queue order decides. A demotion queued earlier that replaced the block leaves the invalidate without a match, so the
       demoted block stays. An invalidate queued earlier frees the way for the demotion.
   * - A demotion or invalidate and a full write queue
     - Dropped and counted (section Second level). Allocation goes on.
   * - A lookup and a queued demotion of its block
     - The lookup does not see the queued demotion and may miss in both levels.
   * - A lookup and a write-queue operation in one bank
     - The lookup wins the bank, and the operation uses a later free cycle.
   * - One block in both levels
     - This can happen without a dropped queue operation, in three ways. A demotion still waits in the queue when its
       block is allocated again. A promotion is dropped by the tracker while a new block of the same block is allocated.
       The block was allocated while the second level was disabled. The first level wins every lookup, and the block's
       next demotion overwrites the bank copy.
   * - A promotion of an older bank copy and a newer copy of the same block
     - A lookup that read the first level just before a new block was written there can hit the bank's older copy and
       offer it for promotion. If the new block is demoted before the promotion is written, the promotion brings back the
       older slots, and its invalidate then removes the newer copy from the bank. The block keeps its older slots. This is
       accepted. It costs predictions and never leaves two copies in one level.
   * - A first-level and a second-level result for the port in one cycle
     - The second-level result is presented and the first-level one waits (section Lookup and result).
   * - A counter read and a core reset
     - The read completes after the reset with ``apb_pslverr``, unless the reset begins within 4 ``pclk`` cycles before
       the read completes (section Accesses).

Ports of btb_bank
-----------------

The bank's outputs are registered and its inputs go straight into registers. Multi-slot fields hold slot 0 in their low
bits. A lookup sampled at edge *n* is answered on ``result_*`` for the one cycle after edge *n* + 3, with ``result_hit`` 0
for a miss. ``result_hit`` is 0 in every cycle that answers no lookup. A demotion or invalidate sampled at edge *n* arrives
at its queue at edge *n* + 1, and the drop rule, the drop events and ``event_queue_occupancy`` count from that edge. The top
drives ``lookup_valid`` only for lookups that map to the bank, and only while the lookup and level2 enables are set. The
bank applies the rules of the section Second level. ``WRITE_QUEUE_DEPTH`` is 8 unless the size check moves it within 4 to
12.

.. list-table::
   :header-rows: 1
   :widths: 22 7 7 14 50

   * - Port
     - Width
     - Dir
     - Budget
     - Meaning
   * - ``clk``
     - 1
     - in
     -
     - Core clock
   * - ``rst_n``
     - 1
     - in
     - 600 ps in
     - Driven by the top's registered core reset
   * - ``scan_en``
     - 1
     - in
     - 4 ns in shift
     - Scan enable
   * - ``scan_in``, ``scan_out``
     - 2 each
     - in, out
     - 4 ns in shift
     - The bank's two chains
   * - ``lookup_valid``
     - 1
     - in
     - 600 ps in
     - Lookup for this bank
   * - ``lookup_set``
     - 8
     - in
     - 600 ps in
     - Bank set, ``block[9:2]``
   * - ``lookup_ptag``
     - 20
     - in
     - 600 ps in
     - Partial tag
   * - ``lookup_context``
     - 2
     - in
     - 600 ps in
     - Context
   * - ``result_hit``
     - 1
     - out
     - 611 ps out
     - The lookup hit
   * - ``result_slot_valid``
     - 2
     - out
     - 611 ps out
     - Slot valid bits
   * - ``result_offset``
     - 8
     - out
     - 611 ps out
     - Slot offsets
   * - ``result_type``
     - 6
     - out
     - 611 ps out
     - Slot types
   * - ``result_target``
     - 96
     - out
     - 611 ps out
     - Slot targets
   * - ``result_usefulness``
     - 2
     - out
     - 611 ps out
     - The hit way's counter, as read
   * - ``demote_valid``
     - 1
     - in
     - 600 ps in
     - A demotion for this bank
   * - ``demote_set``, ``demote_ptag``, ``demote_context``
     - 8, 20, 2
     - in
     - 600 ps in
     - Where the demoted block goes and its identity
   * - ``demote_slot_valid``, ``demote_offset``, ``demote_type``, ``demote_target``
     - 2, 8, 6, 96
     - in
     - 600 ps in
     - The demoted block's slots
   * - ``demote_usefulness``
     - 2
     - in
     - 600 ps in
     - The counter carried down
   * - ``invalidate_valid``
     - 1
     - in
     - 600 ps in
     - An invalidate for this bank
   * - ``invalidate_set``, ``invalidate_ptag``, ``invalidate_context``
     - 8, 20, 2
     - in
     - 600 ps in
     - The block to invalidate
   * - ``event_demote_dropped``
     - 1
     - out
     - 611 ps out
     - 1 for one cycle for each demotion dropped by a full queue
   * - ``event_invalidate_dropped``
     - 1
     - out
     - 611 ps out
     - 1 for one cycle for each invalidate dropped by a full queue
   * - ``event_queue_occupancy``
     - 4
     - out
     - 611 ps out
     - Operations in the queue, the one being applied included
