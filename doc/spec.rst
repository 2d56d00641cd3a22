Dollarbird-BTB specification
============================

Dollarbird-BTB is the allocation and replacement engine of a two-level branch target buffer, one instance in each core of a
128-core server processor. Fetch looks up one 64-byte block every cycle in both levels at once. Retire reports each taken
branch that missed in both levels, and the block turns these reports into first-level entries. First-level victims move down
to the second level and second-level hits move back up. Each entry describes one fetch block with up to two taken branches,
called slots. The design is built in ASAP7 at 900 MHz as one top level and four copies of one hardened partition.

The organization is the one asked for in the statement of work (section Scope): partial tags, allocation on taken branches
only, usefulness-based replacement, and context bits in every tag. Allocating only taken branches and replacing the entry of
least expected value are discussed in "Branch target buffer" (Edgepedia), section Design choices. The context bits close the
cross-thread target injection described there in section Security.

Every behaviour that you can observe at the ports and registers, with the rules that verification needs, is given in the
Interface document.

Levels
------

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Level
     - Contents
   * - ``btb_top``
     - Fetch and retire interfaces, the first level (ten register files), coalescing buffer, fill tracker, allocation,
       APB registers and event counters, the fill-bus stage, and the four bank instances ``u_bank0`` to ``u_bank3``
   * - ``btb_bank``
     - One second-level bank of 256 sets by 4 ways (six macros) and its write queue. It is hardened once and placed four
       times.

The planned sizes are 20,000 cells for each bank and 16,000 for the top's own logic, 96,000 cells and 34 macros in all.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Name
     - Description
   * - ``clk``
     - Core clock, 900 MHz (1.111 ns). Every interface except APB is on it.
   * - ``pclk``
     - APB clock, 100 MHz, asynchronous to ``clk``.
   * - ``func``
     - Functional mode. ``scan_en`` is held at 0.
   * - ``shift``
     - Scan shift. ``scan_en`` is held at 1 and every clock runs at 100 MHz.

Timing is signed off at SS (0.63 V, 100 C) with OCV, and hold also at FF. Setup uncertainty is 30 ps and hold uncertainty
10 ps in both modes.

Resets
------

Both resets are synchronous and active low, because no ASAP7 scan flip-flop has an asynchronous reset. ``rst_n`` belongs to
``clk`` and ``presetn`` to ``pclk``, and each domain can be reset alone.

The top registers ``rst_n`` once (``core_rst_n_q`` in ``btb_reset``). All core logic, the banks included, resets on that
register, so it enters reset one edge after the first edge that samples ``rst_n`` low and leaves it one edge late. A few
flops take ``rst_n`` directly, so that the ports stop on the first edge of a reset: ``retire_ready``, the result register,
the fill stage's valid bit and the lookup sequence counter. A core reset also sets the enable synchronizers.

Valid state lives only in flip-flops that the reset clears: a valid bit for each first-level way and a written-since-reset
bit for each bank set. A bank set whose bit is clear reads as empty, and its first write writes every way. Memory contents
after power-up are never used.

A core reset alone empties both levels, the coalescing buffer, the fill tracker and the write queues, clears the event
counters and restarts the sequence numbers. The APB domain keeps the control register. A counter read that meets a core reset
completes after it with an error, so that software learns that the counters restarted. When the reset begins within 4
``pclk`` cycles before the read completes, the next read may carry the error instead, and the read may then complete during
the reset.

An APB reset alone returns every enable to set and abandons a counter read in progress. The core domain keeps its entries,
queues and counters and sees the enables change through its synchronizers. The cycle-by-cycle behaviour at the ports is
given in the Interface document, section Resets.

Address fields and identity
---------------------------

Instructions are 4 bytes. A lookup carries the block address, the first slot of interest and a 2-bit context (thread and
privilege).

.. list-table::
   :header-rows: 1
   :widths: 25 35 40

   * - Field
     - Definition
     - Use
   * - ``block``
     - ``addr[47:6]``
     - 64-byte fetch block
   * - ``start``
     - ``addr[5:2]``
     - first slot of interest, returned with the result
   * - ``ptag``
     - ``block[29:10] ^ {8'b0, block[41:30]}``
     - 20-bit partial tag
   * - first-level set
     - ``block[5:0]``
     - 64 sets
   * - first-level tag
     - ``{block[9:6], ptag}``
     - 24 bits
   * - bank
     - ``block[1:0] ^ block[3:2]``
     - spreads a 256-byte stride over the four banks
   * - bank set
     - ``block[9:2]``
     - 256 sets

A block's identity is its tag together with its context in every rule: a hit, the coalescing merge, the tracker's compare,
the presence check at allocation, a demotion that overwrites and an invalidate. Two threads that run the same code therefore
hold separate entries, and one thread can never steer another's fetch. Because the first-level set and tag hold
``block[9:0]`` and ``ptag``, a victim can be demoted and an entry promoted without its full address. Blocks that agree in
those bits alias. A false hit gives a wrong target, which fetch corrects like any misprediction.

Entries
-------

An entry holds slot valid (2 bits), context (2), tag, a 2-bit usefulness counter, and for each slot its offset (4), type (3)
and target (48). The first level keeps the usefulness counters in flip-flops, the second level in its replacement-state
macro. A first-level way is 160 bits wide:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Bits
     - Field
   * - 1:0
     - slot valid
   * - 3:2
     - context
   * - 27:4
     - tag ``{block[9:6], ptag}``
   * - 31:28, 35:32
     - offsets of slots 0 and 1
   * - 38:36, 41:39
     - types of slots 0 and 1
   * - 89:42, 137:90
     - targets of slots 0 and 1
   * - 159:138
     - written as zero

Way ``w`` occupies bits ``160w+159:160w`` of a set's 320 bits, and macro ``m`` of a copy holds bits ``64m+63:64m``.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 22 22 8 48

   * - Use
     - Kit macro
     - Count
     - Organization
   * - First level, lookup copy
     - ``fakeregfile_64x64``
     - 5
     - 64 sets of 320 bits (2 ways of 160), write mask per bit
   * - First level, victim copy
     - ``fakeregfile_64x64``
     - 5
     - same contents, its read port serves allocation
   * - Bank tags
     - ``fakeram_256x128``
     - 1 a bank
     - 4 ways of 32 bits (slot valid, context, ptag, offsets)
   * - Bank targets
     - ``fakeram_256x128``
     - 4 a bank
     - one way each (two types and two targets)
   * - Bank replacement state
     - ``fakeram7_256x32``
     - 1 a bank
     - four 2-bit usefulness counters and a 3-bit tree PLRU

``fakeregfile_64x64`` (8.36 by 28 um) is a true two-port memory. The shipped model has the wrong ports, so the repository
has its own model written from the LEF and Liberty, in which a read and a write to one address in the same cycle return the
old word. The allocation pipeline forwards its own writes past this (section Allocation path). ``fakeram_256x128`` (16.72
by 84 um) and ``fakeram7_256x32`` (8.36 by 42 um) are single-port and have no write mask, so a tag or replacement-state
write is a read-modify-write. Every macro stands behind a wrapper module. Every macro's Liberty is typical-only, so sign-off
derates it by 10%, and every figure that rests on it is an estimate.

Lookup pipeline
---------------

Cycles count from the edge that samples the lookup. Fetch drives a lookup in cycle 0, edge 1 samples it, and a result
presented in cycle *n* is sampled by fetch at edge *n* + 1.

.. list-table::
   :header-rows: 1
   :widths: 8 8 40 44

   * - Cycle
     - Ends at edge
     - First level (top)
     - Second level (spine and bank)
   * - 0
     - 1
     - Lookup crosses from the north edge to the input register
     - same
   * - 1
     - 2
     - Lookup-copy macros addressed with the set
     - Tag folded, lookup crosses the spine to its bank's input register
   * - 2
     - 3
     - Macros read, data and valid bits registered
     - Bank macros addressed
   * - 3
     - 4
     - Two-way compare, way select, result register
     - Six macros read (the bank may register the data at edge 4)
   * - 4
     - 5
     - Result presented
     - Four-way compare, way select, bank result register
   * - 5
     - 6
     -
     - Result crosses the spine to the top's register
   * - 6
     - 7
     -
     - Merged with the first-level outcome, output register
   * - 7
     - 8
     -
     - Result presented

Only hits produce a result. Lookups never stall and always win their bank. A second-level result always takes the port, and
a first-level result that meets one waits in a three-entry queue. A first-level hit increments that way's usefulness counter
and points the set's LRU bit at the other way. The top sends a lookup only to the bank that its block maps to.

Allocation path
---------------

Retire sends up to two 112-bit records per cycle. The coalescing buffer (8 entries) merges records of one block and context
into one entry of up to two slots. An entry leaves when both slots are filled, after it has waited 8 cycles, or to make room.
The fill tracker (16 entries) holds every block that waits for or is in allocation, new blocks and promotions alike. A
block that matches an entry is dropped. The compare takes two cycles, because compare and decision in one cycle missed
setup on the routed top by 81.3 ps at SS, from ``u_allocation.u_tracker.candidate_new_key`` to the tracker's queue write
pointers (run record of the routed top, section Sign-off of the routed top).

In the first cycle a block in its candidate register takes a free entry, has its fields written there, and compares its
key with every entry in use: valid entries and entries held by blocks in their second cycle. The sixteen results are
registered. In the second cycle the entry becomes valid and joins the waiting order of its kind, unless a registered match
belongs to an entry that is still valid, in which case the block is dropped and its entry freed. A block that went one
cycle earlier is therefore seen as a held entry, and one that went two cycles earlier as a valid entry. An entry released
by an allocation write between the two cycles no longer matches. The outcome is that of one compare with every valid entry
in the second cycle, so a block is dropped exactly when it matches a waiting or allocating block. A promotion is also
dropped when a new block of the same block sat in the new candidate register in the promotion's first cycle.

A held entry is in use, so a block that is then dropped takes room from the others for one cycle. A block joins its
waiting order one cycle later than with a one-cycle compare, which adds a cycle to the allocation latency of every block
and leaves the rate unchanged. The workload run gives 873 allocations per 1000 cycles and lookup latencies of 4 and 7
cycles (``signoff run signoff/btb_top.toml --only design,bench``).

The allocation pipeline takes at most one block a cycle. It reads the victim copy at the block's set, updates the block in
place if it is present, and otherwise replaces an invalid or the LRU way. The entry is written to both copies under the write
mask in one edge, and a valid victim is sent to its bank as a demotion with its usefulness counter. A promotion also sends
its bank an invalidate, queued ahead of the victim's demotion. Allocation never waits for a bank.

An allocation reads the victim copy and its set's valid and LRU flops at the edge that ends its read stage, and chooses its
way in the compare stage that follows. That read can miss the writes of two earlier allocations to the same set. The one in
the write stage writes at the same edge, where the register file and the flops return the old value, and the one in the
compare stage writes at the end of this allocation's compare. The read stage flags both (``read_meets_write``,
``read_meets_compare``), and the compare stage forwards their writes (``forward_last``, ``forward_write``), the later one
last. A forwarded way counts as valid, and the LRU bit points away from the last forwarded way. A victim written at the
read's own edge is demoted from a one-cycle copy of that write (``last_write_way``, ``last_write_entry``). The presence
check skips forwarded ways, because the tracker never holds one block twice, so such a way holds another block. The way that
the write stage is writing is never the victim, so the usefulness counters, which the compare stage reads directly and which
hold every other write, need no forwarding. No block waits for an earlier allocation to its set, and any stage added between
read and write must join the forwarding.

New blocks are guaranteed an allocation slot every second cycle and promotions take the rest. The goal is a sustained rate
of one new allocation every two cycles with a lookup every cycle. The exact merge, victim and arbitration rules are in the
Interface document, section Retire.

Bank write queue
----------------

Each bank has a write queue of ``WRITE_QUEUE_DEPTH`` entries (planned 8, allowed 4 to 12), the parameter that sets the
partition's size. It holds demotions and invalidates in arrival order. Each operation reads its set (tag word and
replacement state) in one free cycle and writes it in a later free cycle. An invalidate that finds no match writes nothing
and completes at the edge after its read. A free cycle is one without a lookup in the bank's input register. Bank hits
change no state, because a hit is either promoted or loses to the first level.

A full queue drops the new operation and counts it. Each entry costs about 430 cells, so the allowed range moves a bank by
about 1,700 cells. The depth is set after the first synthesis to come nearest 20,000 cells a bank, and is checked against
the peak occupancy and the drops of the workload run (section Sizes and margins). If no depth in the range comes near, the
planned size is corrected, never padded.

A lookup stream that reaches one bank in every cycle leaves that bank no free cycle. Its queue fills to 12 operations and
keeps them until the stream ends, and every later operation is dropped. Allocation never waits for a bank, so the stream
costs demotions to that bank and never allocation rate, and the other banks go on draining their own queues. The testbench
run ``+test=busy_bank`` measures this. After a core reset it looks up blocks of bank 0 in every cycle while retire offers
two new blocks a cycle, one in eight of them for bank 1. When the stream ends, every retired block is looked up with
promotion disabled. A block of bank 0 must be missing from both levels exactly when a drop was counted, and no block of
bank 1 may be missing. The figures below come from ``signoff run signoff/btb_top.toml --only design,bench``, and the peak
occupancies from ``tests/queue_load/run.sh``, which builds the same testbench with a counter bound into each bank,
because the APB counters add the banks up.

.. list-table:: Lookups in bank 0 in every cycle (``+test=busy_bank``, stretch with bank 1)
   :header-rows: 1
   :widths: 40 30 30

   * - Result
     - Bank 0
     - Bank 1
   * - Demotions that arrived
     - 1,701
     - 215
   * - Demotions dropped
     - 1,689
     - 0
   * - Demotions written
     - 12
     - 215
   * - Peak occupancy
     - 12
     - 1
   * - Allocations per 1000 cycles, both banks
     - 1,000
     -

In the same run, with every new block in bank 0, the bank takes 12 of 2,952 demotions and allocation runs at 1,000 per 1000
cycles, against 873 in the workload run.

APB and counters
----------------

The APB port runs on ``pclk``. The control register with the four enables (lookup, allocate, promote, second level) lives in
the APB domain, and each enable crosses into the core domain through a two-flop synchronizer. The event counters live in the
core domain. A counter read is a four-phase request and acknowledge that crosses three synchronizers: the request and an
open-read level into ``clk``, and the acknowledge back into ``pclk``. When the request arrives, the core copies the counter
into a holding register that is never reset and raises the acknowledge. At the release, the edge at which the core sees the
request fall, it loads the reset report (``reset_flag_q``) with any core reset since the previous release and lowers the
acknowledge. The open-read level (``read_open_q``) is high from the start of the read until the APB side has seen the
acknowledge fall. During a core reset the acknowledge holds while a read is open, so that the release and the report
follow the reset, and falls when none is open, so that an acknowledge left high at power-up is never taken for a release.
Synchronizers and clock gates stand behind wrapper modules (``btb_sync2``, ``btb_clock_gate``).

Fill bus
--------

The 576-bit instruction-fill bus (``fill_in_data[511:0]`` and ``fill_in_ctrl[63:0]``, with control bit 0 as valid) passes
through one register stage inside the outline and leaves as ``fill_out_*``. The valid bit is a plain flop cleared by
``rst_n``. The other 575 bits are clock-gated by the incoming valid bit. Nothing else reads the bus.

Floorplan
---------

The die is a 2:1 rectangle, 198.99 um wide and 397.98 um high (79,194 um2). The outline is fixed and is derived in Die
area below. The banks stand in the four corners, flush with the die's edges. The top is the cross-shaped region that they
leave: a column 54.91 um wide from the north edge to the south edge between the banks, and a spine 35.10 um high from the
west edge to the east edge between the bank rows. Every part of the top holds rows.

::

                   north edge: fetch pins at the column's end
     +-----------------+---------------+-----------------+
     | bank 0 (R0)     |    column     | bank 1 (MY)     |
     |                 | fetch, result |                 |
     |                 | queue         |                 |
     |                 | lookup copy   |                 |
     |         [ports] |   crossing    | [ports]         |
     +-----------------+---------------+-----------------+
     | fill in -> fill stage (registers, clock gates) -> fill out |  spine
     +-----------------+---------------+-----------------+
     |         [ports] |   crossing    | [ports]         |
     |                 | victim copy   |                 |
     | bank 2 (MX)     | coalescing,   | bank 3 (R180)   |
     |                 | tracker, APB  |                 |
     +-----------------+---------------+-----------------+
           south edge: retire, APB, clocks, resets, scan

.. list-table:: Placement (um, die origin at the south-west corner)
   :header-rows: 1
   :widths: 20 20 20 40

   * - Block
     - x
     - y
     - Orientation
   * - ``u_bank0``
     - 0 to 72.036
     - 216.54 to 397.98
     - R0
   * - ``u_bank1``
     - 126.948 to 198.984
     - 216.54 to 397.98
     - MY
   * - ``u_bank2``
     - 0 to 72.036
     - 0 to 181.44
     - MX
   * - ``u_bank3``
     - 126.948 to 198.984
     - 0 to 181.44
     - R180
   * - column
     - 72.036 to 126.948
     - 0 to 397.98
     -
   * - spine
     - 0 to 198.99
     - 181.44 to 216.54
     -

The east banks stand 0.006 um short of the east edge. A mirrored bank keeps its M5 pins on the top's M5 tracks (0.012 um
plus multiples of 0.048 um) only when its east edge lies at 0.024 um plus a multiple of 0.048 um, and 198.984 um is the last
such position inside the die. The floorplan stops if any macro pin is off its track.

Inside a bank the six memories stand in two rows of three columns. Every memory has its pins on its west edge, on M4. The
west column faces a 6.966 um pin channel along the bank's outer edge. The middle column is mirrored to face the east column
across a 12.75 um channel, which serves the pins of both. The east column stands at the core's inner edge. The north row is
1.08 um under the core's top edge and the south row 1.08 um below it, and the south row is mirrored top to bottom. The
half-height replacement memory takes the top of the east column's south slot. The 9.12 um between the core's south edge and
the south row holds a strip of rows along the port edge, which joins the east channel and the space under the replacement
memory. The bank's 335 signal ports lie on M5 at the inner end of its south edge, on every second free track, ending 0.6 um
short of the corner. In the four orientations every bank therefore presents its ports at its corner next to the crossing of
column and spine.

The crossing holds every register that talks to all four banks: the lookup register that drives the banks, the demotion and
invalidate registers and the registers that capture the bank results. The registers of the crossing must reach all four port
windows, and the lookup register also the lookup copy, within about 60 um. Where one lookup register cannot be placed near
both, it is duplicated, and the copy is kept through synthesis. The lookup copy of the first level (five register files)
stands in the column just north of the spine, with the fetch interface and the result queue north of it. The victim copy
stands just south of the spine, with the coalescing buffer, the fill tracker, allocation, APB and the counters south of it
toward the retire pins. Each copy starts 4.32 um from the spine and is stacked away from it at a pitch of 29.09 um, three
files on the column's west side mirrored (MY) to face east and two on its east side (R0) facing west, so that all five face
one 36.03 um channel in the column's middle. The spine's arms hold the fill stage's registers and clock gates and the fill
corridor.

.. list-table:: Pin edges
   :header-rows: 1
   :widths: 15 45 40

   * - Edge
     - Ports
     - Placement
   * - North
     - ``fetch_lookup_valid``, ``fetch_lookup``, ``fetch_result``
     - M5, every second free track, within the column
   * - South
     - ``retire_*``, ``apb_*``, ``presetn``, ``clk``, ``rst_n``, ``pclk``, scan
     - M5, every second free track, within the column. Clocks and resets at the centre, retire west of them, scan and APB
       east.
   * - West
     - ``fill_in_data``, ``fill_in_ctrl``
     - M6 and M4, within the spine, 0.54 um clear of the banks' edges
   * - East
     - ``fill_out_data``, ``fill_out_ctrl``
     - M6 and M4, each bit at the height of its ``fill_in`` bit

No pin stands over a bank.

.. list-table:: Layers
   :header-rows: 1
   :widths: 20 80

   * - Level
     - Use
   * - ``btb_bank``
     - Signals and supply on M1 to M6, supply pins on M6
   * - ``btb_top``
     - Signals on M1 to M7, and over a bank on M7 only. Supply straps on M5 and M6 in the top's rows, M7 over the whole
       die, and M8 and M9 over the whole die.

The top's own wires need no bank's area, because the column and the spine reach every pin edge, the register files and every
port window. A wire that does cross a bank is on M7, and repeaters go in the top's rows, never over a bank. Where two
partitions face each other with no rows between them, the gap is a plain channel and is at most 12 um wide.

Clocking
--------

Each level has one clock tree from ``clk``. The top's pin is at the south end of the column, and its root buffer sits at the
crossing of column and spine. Each bank builds its own tree from its clock pin in its port window, and clocks its memories
60 ps ahead of its registers at SS, because their inputs need 50 ps of hold. SRAM and register-file clock pins join the
register tree, and there is no separate macro tree.

The top builds its register tree from the root buffer, with the bank and register-file clock pins taken off it. The
tree is then finished on placement estimates at SS, in this order:

#. Clock nets longer than 60 um are buffered, and every buffer of the tree is moved to SLVT. A buffer added after the
   balance would move its branch alone, by up to 80 ps on the release placement.
#. Each clock gate's group, and the ungated registers, are delayed once towards the latest group's mean by 25 ps pad
   buffers, rounded down. An overshoot would make a new latest group and raise the whole tree.
#. Each clock cell whose registers all arrive at least one pad before the latest leaf is padded at its input, highest
   cells first, in up to three rounds. Registers on a net that also feeds clock cells first get a buffer of their own.
   A leaf is a clock cell that drives registers, and its registers lie within a few picoseconds of each other.
#. Each bank pin gets a branch from the root net, through one buffer beside the root, a buffer every 60 um along its
   path and one beside the pin. It arrives the bank registers' mean insertion delay (the views record it for each
   corner, 311.5 ps at SS in the views of 06461c7) and 20 ps more ahead of the top's registers' mean. If a branch
   could not be that early, the whole register tree would be delayed at the root.
#. Each register file's clock pins take a branch from the latest free-tree net that still reaches them 60 ps ahead of
   the top's registers, buffered every 60 um and padded beside the pin, as the bank clocks its memories.

``pclk`` has its own small tree in the APB logic, from its pin at the south centre.

This step left the top's registers within 38.0 ps at SS (596.9 to 634.9 ps), and global routing's estimate within 41.6 ps
(``scripts/clock_groups.tcl`` and ``scripts/grt_estimates.tcl``, port repairs run, 7dedaa0).

A bank's registers arrive from 36 ps before their mean to 34 ps after it (flat timing at SS, port repairs run, 7dedaa0), so the skew
limit across levels leaves the top's registers the window from 41 ps before the banks' mean to 39 ps after it. Flat
timing found the top's latest register 50.4 to 59.1 ps after a bank's earliest and a bank's latest 49.8 to 58.5 ps after
the top's earliest, at SS. At FF, where the top's registers spread over 57.6 ps, the same figures are 56.1 to 65.5 ps and
36.1 to 45.5 ps (port repairs run, 7dedaa0).

Routing still moves the leaves apart: the top's registers spread over 63.0 ps after routing (576.8 to 639.7 ps at SS),
against 41.6 ps in global routing's estimate. The post-route ECO (``make top-eco``) therefore steps the threshold
voltage of the clock cells, which changes no outline, pin or wire. It speeds up the trunk that all levels share and the
trunks of the top's subtrees, then in rounds steps the largest subtrees whose registers all lie late to faster cells and
those that lie early to slower ones. It undoes a round that doesn't narrow the spread, leaves less than 5 ps of setup
slack or takes a scan chain's hop below 0 ps of hold, and retries it without the subtrees above that hop, because a hop
from one flop's QN to the next one's SI has no cell to slow. Last, it moves the banks' branches while that brings the
banks' mean nearer the top's, since after routing the window is nearly centred there. It then steps each bank's own
branch in the same way, because the banks hang at different depths of the tree. Hold is then repaired by the same ECO's
own swaps. The ECO moved two cells of the top's trunks to faster cells and kept 161 subtree steps in three rounds, which
left the top's registers within 38.9 ps (584.2 to 623.1 ps). It stepped the branches of ``u_bank0`` and ``u_bank2`` from
23.0 and 23.4 ps ahead of the top's mean to 7.0 and 7.6 ps ahead, and left ``u_bank1`` and ``u_bank3`` 1.0 and 1.8 ps
behind it (log of ``make top-eco``, port repairs run, 7dedaa0).

Clock limits
~~~~~~~~~~~~

The clock may take at most 15% of the 1,111 ps period, about 167 ps, from any register-to-register path. The 30 ps
setup uncertainty and the 5% OCV that the timer charges on the branches that a launch and a capture register do not
share take 90 ps of this, since two unshared branches of about 600 ps cost 60 ps. The remaining 77 ps, rounded down to
75 ps, is the skew allowed between any two registers that can exchange data, whether both are in the top, both are in
one bank, or one is in each. Insertion delay is limited so that the unshared branches stay within the 600 ps assumed
above, since at least the first 100 ps of the tree, from the ``clk`` pin to the top's root buffer, is shared by every
path. The root buffer's output is reached at 158.6 ps at SS (the top's sign-off, worst setup path, port repairs run, 7dedaa0), so the
unshared branches are shorter than assumed and the derivation errs on the safe side.

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Limit
     - ps
     - Measured as
   * - Insertion delay, SS
     - 700
     - late arrival at any register of either level
   * - Skew within the top
     - 75
     - spread of late arrival over the top's registers
   * - Skew within each bank
     - 75
     - spread of late arrival over the bank's registers
   * - Skew across levels
     - 75
     - the larger of the top's latest arrival less a bank's earliest, and the reverse

Flat timing measures these limits at SS and FF in both modes, insertion delay at SS alone, and fails when one is
exceeded (``scripts/flat_timing.limits``). Clock slew must meet the constraints' limit at every corner and 60 ps at TT,
which sign-off's clocks check measures.

Scan
----

Full scan is inserted at both levels by the repository's own scripts. Flops are swapped for scan flops after the floorplan,
and the chains are stitched in placement order, separately for the ``clk`` and ``pclk`` domains. Clock gates are ICG cells
whose test enable is ``scan_en``, so every gated register shifts. The bank declares its two chains in its RTL.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Chains
     - Level
     - Domain
   * - 0, 1
     - ``u_bank0``
     - ``clk``
   * - 2, 3
     - ``u_bank1``
     - ``clk``
   * - 4, 5
     - ``u_bank2``
     - ``clk``
   * - 6, 7
     - ``u_bank3``
     - ``clk``
   * - 8, 9
     - ``btb_top``
     - ``clk``
   * - 10
     - ``btb_top``
     - ``pclk``

Power grid and IR drop
----------------------

Static drop is at most 3% per rail, split 2% for the top's grid and 1% for each bank's. The two shares add because a bank
cell sees the top's drop at the via that feeds its bank plus the bank's own drop from that via. Macro power for the analysis
is 2.5 mW for each 256x128 and 1 mW for each smaller macro, which gives 13.5 mW for each bank's macros and 10 mW for the
first level.

Each bank has M1 followpins and straps on M5 and M6, and its supply pins are its M6 straps (0.288 um wide at a 5.4 um pitch
for each rail, running across the bank). The top adds M7 straps over the whole die, 0.544 um wide at an eighteenth of the
distance between the west and the east banks' centre lines (7.053 um), with VSS on each bank's vertical centre line and VDD
halfway between. They cross the bank's M6 pins with a via at each crossing, and they cross every register file. Above them
run M8 and M9 straps, 1.6 um wide at a 10 um pitch, VDD and VSS alternating. In its own rows the top has followpins and M5
and M6 straps at a 5.4 um pitch, the first M5 strap 2.7 um inside the die's west edge, clear of the fill pins' vias. The
register files take their supply on M4 rails across the macro, so each gets its own M5 straps (1.44 um pitch) and M6 straps
(2.7 um pitch) over it, joined to the M7 straps. The first pass reached them through M4 and M5 alone and dropped 4.2% there.

Sign-off feeds each rail only at the points that the real supply reaches, never over whole straps or pins, because a grid
fed over its top straps shows almost no drop. ``make power-sources`` writes these points, in the form of ``[power]
sources``, into ``signoff/btb_top.sources.toml`` and ``signoff/btb_bank.sources.toml``. Each level's sign-off configuration
includes its own file. The script, ``scripts/power_sources.tcl``, reads the strap and pin positions from the databases and
stops with an error if a rail has no straps or pins on the expected layer, if a pad or point misses its own rail's wires,
or if a rail ends up with no points. ``make power-sources-test`` runs it on spoiled inputs (``tests/cases/power_sources``).

Bumps
~~~~~

Power enters at bumps on a 50 um grid for each rail, each a 16 um pad over the M9 straps. A pad is centred on a strap of the
other rail, so that the two straps of its own rail, 5 um either side, lie wholly under it (their outer edges are 5.8 um from
the centre, and the pad reaches 8 um). The two rails' pads are interleaved, 5 um apart in x and 25 um apart in y, and the
whole array is centred on the die. On the 198.99 by 397.98 um die four columns fit, because 3 x 50 + 5 + 16 = 171 um, and a
fifth would need 221 um. Eight rows fit, because 7 x 50 + 25 + 16 = 391 um.

.. list-table:: Bumps on the 198.99 by 397.98 um die (um, i = 0 to 3, j = 0 to 7)
   :header-rows: 1
   :widths: 12 22 22 22 22

   * - Rail
     - Own M9 straps
     - Pad centre x
     - Pad centre y
     - Pads
   * - VDD
     - x = 6.7 + 10k
     - 21.7 + 50i
     - 11.5 + 50j
     - 32
   * - VSS
     - x = 1.7 + 10k
     - 26.7 + 50i
     - 36.5 + 50j
     - 32

Each pad is given to sign-off as six points, three along each of its two straps, at the pad's centre row and 6 um above and
below. Each point then stands for about 5.3 um of the 16 um of strap under the pad. That is 192 points per rail. A single
point per bump would spend most of the top's share in the spreading resistance of the thin M9 (design review, finding B3).
The cell power is not known before the workload run. The previous bank's sign-off measured 31.3 mW at the typical
corner, so the four banks and the first level's macros draw at least 135 mW, about 6 mA per pad at 0.7 V.

Landing points in the bank
~~~~~~~~~~~~~~~~~~~~~~~~~~

The bank is fed only where the top's M7 straps land on its M6 pins, at the top's vias, and never along the pins' whole
length. A point stands at each crossing of a strap with a pin of the same rail, at the strap's centre line and the pin's
centre line, in the bank's own coordinates. On the 72.036 um bank, whose pins span the core from 1.08 to 70.956 um in x, 11
of the top's VSS straps (the centre line and five pitches either side) and 10 VDD straps fall wholly on the pins. One
placement gives a point for each of those straps on each pin of its rail.

The straps are symmetric about the bank's vertical centre line, and they run across the bank's whole height. Flipping a bank
top to bottom (MX) then moves no crossing along its pin, and flipping it left to right (MY, R180) maps the set onto itself,
so one set of points serves all four placements. The script does not take this for granted. It measures how far the top's
VSS strap stands from the centre line, works out the points of every placement with that shift, checks each point against a
via of the top in that placement, and writes the union of the placements' sets. On the first pass's grid the strap centres
stood on the centre lines (0.000 um off), so every placement landed on the same points. An earlier grid stood half a strap
west of the centre lines, and the table below shows what its two sets read on the first pass's routed bank.

.. list-table:: Static drop of the previous routed bank by feed (sign-off's ir check, % of the supply)
   :header-rows: 1
   :widths: 52 24 24

   * - Feed
     - VDD
     - VSS
   * - Whole M6 pins
     - 0.46
     - 0.26
   * - Union of the landing points
     - 0.49
     - 0.41
   * - Landing points of R0 and MX
     - 0.49
     - 0.46
   * - Landing points of MY and R180
     - 0.50
     - 0.41

The two analyses are joined by one rule. The top's analysis loads each bank's M6 pins with that bank's signed-off power,
which is sign-off's default for a hardened block (its own run's power). The bank's analysis is fed at the landing points.

SLVT cells stay at or below 35% of the cells at each level.

Model checking
--------------

The entry movement between the levels and the two read-then-write pipelines were model-checked in Murphi (rumur) before
their RTL was written. ``make model`` compiles each model with ``-O2 -mcx16``, runs it under a five-minute limit and fails
on an error, a broken invariant, a deadlock, a liveness failure or the time-out. It runs outside CI.

.. list-table::
   :header-rows: 1
   :widths: 20 35 25 10 10

   * - Model
     - Covers
     - Size
     - States
     - Time
   * - ``model/entry_movement.m``
     - Messages: retire, tracker, allocation, demotion, promotion, invalidate, bank queue, level2 enable
     - one first-level set of 2 ways, one bank set of 2 ways, queue depth 2, tracker of 2, three identities of which two
       share a tag in different contexts
     - 219,632
     - 16 s
   * - ``model/pipeline.m``
     - Cycle by cycle: tracker compare over two cycles, allocation read, compare and write with same-set forwarding, bank
       queue read and write
     - tracker of 2, one first-level set, one bank set, queue depth 2, three blocks
     - 143,766
     - 22 s

Times are on 2 threads. Both models check one copy of a block and context in each level (and in the tracker), that no
block is lost except by a counted drop, a bank replacement or a discard while the second level is disabled, and freedom
from deadlock, with every queue and the tracker able to drain. An event that a state does not expect is an error: two
copies found by an allocation or a bank operation, a victim equal to the allocated block, or a demotion of a block that
has already left the first level. The pipeline model also takes the forwarding's two shortcuts as errors: an allocation
that finds its block in a way that an earlier allocation writes, and a victim in the way that the write stage writes. Queue
order is checked through the loss invariant, because an inverted order loses a block.

One bank set is fed by exactly one first-level set, because the bank and bank set fix ``block[9:0]``, so one set of each
suffices. The message model leaves out the coalescing buffer, slot contents, usefulness and PLRU (any valid way can be a
victim), reset and the counters, and it makes allocation atomic. It lets a bank hit offer a promotion at any time, which
covers every race between a lookup's two reads and an allocation. The pipeline model takes new blocks and promotions at
the tracker's candidate registers and checks every decision of the two-cycle compare against one compare with every valid
entry in the second cycle. It leaves out lookups in the bank, so every cycle is free for the queue, because with them and
the tracker in front it ran past five minutes (2.5 million states explored in 153 s, liveness not proved). It also leaves
out the lookup's first-level timing and the registers between allocation and the bank queue. The LRU bit, the bank victim,
the turn of new blocks and promotions at the allocation pipeline and the turn at the tracker's last free entry are free
inputs, and idle cycles stand for allocations to other sets.

The models led to these rules, which the Interface document states as behaviour:

* The bank queue applies one operation at a time. An overlapped read would need a same-set bypass (P4).
* A full queue is judged on its occupancy before the edge, so an operation that completes does not make room at that edge.
* The victim is chosen with the valid and LRU bits of the read cycle, updated by the writes of the allocations in the
  compare and write stages, which the read misses and which are forwarded (P1 to P3).
* The presence check skips forwarded ways, which is safe only because the tracker drops a block that it already holds
  (P14).
* Order across cycles is the safety rule of the queue (P5). The invalidate ahead of a demotion at the same edge only lets
  the victim reuse the promoted block's way and decides which one is dropped when one place is left.
* A promotion's invalidate is sent even when the second level is disabled before the promotion is written.
* The design keeps one copy in each level, not one copy in both (P9). The first level outranks the second, and the block's
  next demotion overwrites the bank copy.
* A promotion of an older bank copy can bring back older slots and remove the newer copy (P10). This is accepted, because
  it costs predictions only.
* The tracker's first cycle compares with held entries too, and its second cycle masks the registered matches with the
  entries valid then (P12, P13).

Each counterexample is a directed case of the testbench. P1 to P8 and P12 to P14 came from deliberate faults in copies of
the models, and P9 and P10 from the design as specified.

.. list-table::
   :header-rows: 1
   :widths: 8 62 30

   * - Case
     - Failing design or trace
     - Testbench run
   * - P1
     - No forwarding from the write stage. A block read one cycle behind another to the same set takes the way that the
       other is writing ("victim in the way that the write stage writes"). Without that check it overwrites the other
       block without a demotion ("no block lost").
     - ``+test=same_set``
   * - P2
     - No copy of the last write. A read at the edge of the earlier write sees that way invalid, takes it and overwrites the
       block without a demotion ("no block lost").
     - ``+test=same_set``
   * - P3
     - No forwarding at all. The first failure found is the trace of P1, with the same two errors with and without the
       victim check.
     - ``+test=same_set``
   * - P4
     - Overlapped bank operations. An invalidate writes back its stale read and erases a demotion.
     - ``+test=promotion``
   * - P5
     - Youngest operation first. An older invalidate erases a newer demotion of the same block.
     - ``+test=promotion``
   * - P6
     - Invalidate by tag only. One context's invalidate clears the other context's only copy.
     - ``+test=contexts``
   * - P7
     - Demotion without the same-block overwrite. The bank holds two copies.
     - ``+test=promotion``
   * - P8
     - Allocation without the presence check. The first level holds two copies.
     - ``+test=same_set``
   * - P9
     - A block in both levels without any drop.
     - ``+test=promotion``
   * - P10
     - An older bank copy promoted while the newer copy is demoted.
     - ``+test=promotion``
   * -
     - One place left for an invalidate and a demotion, and an arrival at a full queue as its oldest operation completes.
     - ``+test=busy_bank``
   * -
     - A promotion and a new block meeting a full tracker.
     - ``+test=promotion``
   * - P12
     - Tracker compare with valid entries only. A block arriving one cycle after the same block is inserted twice.
     - none yet
   * - P13
     - Tracker decision without the mask of valid entries. A block whose match was released between the two cycles is
       dropped.
     - none yet
   * - P14
     - Tracker without its drop. The same block enters allocation twice, one cycle apart, and the second finds itself in
       the way that the first is writing ("allocation finds its block in a way that an earlier allocation writes"). The
       invariant "one tracker copy" fails first and was removed for this run.
     - ``+test=same_set``

A deliberate deadlock (P11) showed that the deadlock and liveness checks can fail.

Sizes and margins
-----------------

The plan's sizes came before any synthesis. The first synthesis of each level, in the flow's own settings, came out as
below, so the planned sizes are corrected to these figures. No level is padded to reach a planned count.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Level
     - Planned cells
     - Synthesized cells
     - Cell area
   * - ``btb_bank`` (each of 4, ``WRITE_QUEUE_DEPTH`` 12)
     - 20,000
     - 10,392
     - 1,458 um2
   * - ``btb_top`` (own logic)
     - 16,000
     - 35,563
     - 5,043 um2
   * - Whole design
     - 96,000
     - 77,131
     - 10,874 um2

The bank is smaller than planned because its state is mostly in the macros. Each queue entry costs about 575 cells, and no
depth from 4 to 12 reaches 20,000 (5,808, 8,004 and 10,398 cells at 4, 8 and 12), so the depth is 12, the nearest. The
top is larger than planned because the fill tracker and the coalescing buffer keep every waiting block's slots in
flip-flops (about 4,500 flops between them).

At depth 12 the workload run (``+test=workload``, 5,099 cycles from reset to its end) fills every bank's queue, and drops 189
of its 3,660 demotions (5.2%) and 12 of its 477 invalidates. A smaller depth would drop more. The figures per bank come
from ``tests/queue_load/run.sh``. Its totals equal the APB counters that the same run reads at its end in
``signoff run signoff/btb_top.toml --only design,bench`` (3,660 demotions and 201 dropped queue operations). Note that the
run's own figure ``queue_drops`` (196) counts the drops of demotions and invalidates in all banks together, and only up to
the end of its measuring window.

.. list-table:: Write queues in the workload run (``tests/queue_load/run.sh``)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Result
     - Bank 0
     - Bank 1
     - Bank 2
     - Bank 3
   * - Demotions that arrived
     - 926
     - 891
     - 930
     - 913
   * - Demotions dropped
     - 44 (4.8%)
     - 47 (5.3%)
     - 39 (4.2%)
     - 59 (6.5%)
   * - Invalidates that arrived and dropped
     - 111, 4
     - 124, 2
     - 125, 3
     - 117, 3
   * - Peak occupancy
     - 12
     - 12
     - 12
     - 12
   * - Cycles with a full queue
     - 151
     - 144
     - 116
     - 177

Die area
~~~~~~~~

The outline was fixed at RTL freeze and is given here as numbers, so that a later change to the RTL or to synthesis cannot
move it. It is a 2:1 rectangle at 54% starting utilization, counted over every cell of both levels and all 34 macros.
``flow/btb_top/die.tcl`` runs before the top's floorplan and measures that sum from the two synthesized netlists, taking
every standard cell, memory and register file at the size of its LEF outline.

.. list-table:: Area at freeze (um2)
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Part
     - Count
     - Each (LEF)
     - Sizing script
     - Synthesis report
   * - Bank cells
     - 4 x 10,392
     - 1,458
     - 5,831
     - 5,831
   * - Bank memories (5 ``fakeram_256x128``, 1 ``fakeram7_256x32``)
     - 4 x 6
     - 7,374
     - 29,494
     - 28,895
   * - Top cells
     - 35,563
     -
     - 5,043
     - 5,043
   * - Register files (``fakeregfile_64x64``)
     - 10
     - 234.08
     - 2,341
     - 2,293
   * - Sum
     -
     -
     - 42,709
     - 42,062

The two columns differ only in the macros. The synthesis reports (``synth_stat.txt`` of each level) take every area from the
Liberty files, and the kit's macros declare less area in their Liberty than their LEF outlines cover: 1,375.94 against
1,404.48 um2 for ``fakeram_256x128``, 343.99 against 351.12 um2 for ``fakeram7_256x32`` and 229.32 against 234.08 um2 for
``fakeregfile_64x64``. For every standard cell in the netlists the Liberty area equals the LEF outline. Because a macro
takes its outline on the die, the sizing script's column is the one that sizes the outline. Note that the bank's report
gives a chip area of 8,681.6 um2, of which 1,457.9 um2 are cells and 7,223.7 um2 the memories at their Liberty area.
Subtracting the memories' LEF area (7,374 um2) from that chip area gives 1,307 um2, which is not the bank's cell area.

42,709 / 0.54 = 79,091 um2, and a 2:1 rectangle of that area is 198.86 by 397.72 um. Its height rounded up to whole rows of
0.27 um is 1,474 rows, 397.98 um. Half of that, 198.99 um, is exactly 3,685 sites of 0.054 um, so the die stays exactly
2:1. (The width rounded up on its own would be 3,683 sites, 198.882 um.) The outline is 198.99 by 397.98 um, 79,194 um2,
and the sum at freeze fills 53.9% of it. The current RTL synthesizes to 35,198 top cells (5,031 um2), and the sizing
script then sums 42,697 um2, which also fills 53.9% (log of the top's floorplan, port repairs run, 7dedaa0). On its own that sum would
need 79,069 um2 and round to 1,473 rows, one fewer than the fixed outline.

The height is split as 2 x 181.44 um of banks and a 35.10 um spine, and the width as 2 x 72.036 um of banks, a 54.912 um
column and the east banks' 0.006 um gap. The bank's outline and the spine are derived below.

Bank outline
~~~~~~~~~~~~

A bank is sized to its own content. Its height follows from the memories, from south to north:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Part
     - Height (um)
   * - Core margin
     - 1.08
   * - Strip of rows along the port edge, to the south memory row
     - 9.12
   * - South memory row
     - 84
   * - Gap between the memory rows
     - 1.08
   * - North memory row
     - 84
   * - Gap to the core's top edge
     - 1.08
   * - Core margin
     - 1.08
   * - Bank
     - 181.44 (672 rows)

Its width is three memory columns of 16.72 um (50.16 um), the 6.966 um west pin channel, the 12.75 um east pin channel and
two 1.08 um core margins, 72.036 um or 1,334 sites. The channels are what the cells need. Rows are cut 1.08 um beside and
1.62 um above and below every memory, so the cells can use only these rows:

.. list-table:: Free rows of the bank (um, core from 1.08 to 70.956 in x and 1.08 to 180.36 in y)
   :header-rows: 1
   :widths: 46 18 18 18

   * - Region
     - Width
     - Height
     - Area (um2)
   * - Strip along the south edge, below the south row's halo
     - 69.876
     - 7.29 (27 rows)
     - 509
   * - West channel, clear of the west column's halo
     - 5.886
     - 171.99 (637 rows)
     - 1,012
   * - East channel, between the two columns' halos
     - 10.53
     - 171.99
     - 1,811
   * - Under the replacement memory (8.36 by 42 um at the top of its 16.72 by 84 um slot)
     - 17.82
     - 42.12 (156 rows)
     - 751
   * - Beside the replacement memory
     - 7.24
     - 42.93 (159 rows)
     - 311
   * - Total
     -
     -
     - 4,394

The bank's floorplan cuts its 664 rows to exactly these 301,372 sites (4,394 um2). The first pass's routed bank had 1,878
um2 of cells (``make bank-final``), which fill 42.7% of them. The cells must fill 30 to 45% of the free rows after routing,
and every micrometre of channel width adds a column of rows through the whole core, 179.28 um2. At 45% the bank needs 4,173
um2, 70.8 um of width, and at 30% it may have 6,260 um2, 82.4 um. The column must stay at least 50 um wide, which bounds the
bank at (198.984 - 50) / 2 = 74.5 um. The bank therefore lies between 70.8 and 74.5 um wide. It takes 72.036 um (1,334
sites), near the dense end, which leaves the top a column of 54.91 um.

Spine
~~~~~

The spine is what the banks leave of the height, 397.98 - 2 x 181.44 = 35.10 um or 130 rows, and it must hold the fill bus's
576 pins on each side edge. Pins stand on M6 and M4 at every second free track, from 0.54 um inside the banks' edges, so the
span is the spine less 1.08 um. M4 (0.048 um pitch) carries no strap in the spine. M6 (0.064 um pitch) carries the top's
supply straps: every 5.4 um a VDD and a VSS strap, 0.288 um wide and 0.096 um apart. A track closer than two spacings and
half a width (0.08 um) to a strap is not free, so each pair of straps takes 13 of the 84 tracks in its 5.4 um.

.. list-table:: Fill pins on one side edge
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * - Spine
     - Span
     - M4 tracks
     - M6 free tracks
     - Pins
     - Needed
   * - 129 rows, 34.83 um
     - 33.75 um
     - 703
     - 449
     - 352 + 225 = 577
     - 576
   * - 130 rows, 35.10 um
     - 34.02 um
     - 709
     - 453
     - 355 + 227 = 582
     - 576

The least spine that holds 576 pins is 129 rows. The rows are shared evenly between the two banks, so the spine takes the
next even split, 130 rows or 35.10 um, with six pins to spare on each side. The pin step of the built floorplan found 709 M4
and 453 free M6 tracks and placed 349 bits on M4 and 227 on M6. The pin step stops with an error when a side edge cannot hold its bits, and the floorplan check measures
the spine's capacity in the built database. Each half of the bus runs about 100 um on its own layers between its edge and
the register near the crossing. An unbuffered 100 um M4 wire (20.3 ohm and 0.19 fF a micron) adds about 20 ps, and the fill
input has 1,111 - 556 - 30 = 525 ps to reach its register.

Pins against edges
~~~~~~~~~~~~~~~~~~

North and south pins stand on M5 at every second free track within the column, 1.08 um clear of the banks (52.75 um). The M5
straps, a pair every 5.4 um, leave about 92% of the tracks free. West and east pins must lie within the spine, because the
top's wires cross a bank only on M7, which is vertical.

.. list-table::
   :header-rows: 1
   :widths: 12 38 10 20 20

   * - Edge
     - Ports
     - Pins
     - Span needed
     - Span available
   * - North
     - lookup 49, result 128
     - 177
     - 17.0 um on M5 (0.096 um)
     - 52.75 um
   * - South
     - retire 227, APB 82, clocks and resets 3, scan 23
     - 335
     - 32.2 um on M5 and group gaps
     - 52.75 um
   * - West
     - fill in
     - 576
     - see Spine
     - 32.94 um
   * - East
     - fill out, as west
     - 576
     - see Spine
     - 32.94 um
   * - Bank
     - lookup 31, result 115, demote 145, invalidate 31, events 6, clock, reset and scan 7
     - 335
     - 36.8 um on M5 (34.62 to 71.44 um in R0)
     - 72.036 um

Latency budgets
~~~~~~~~~~~~~~~

Each cycle has 1,111 ps less 30 ps of setup uncertainty. The north edge is at most about 200 um from the input and output
registers. That distance is paid in cycle 0 after the 444 ps input delay and in the presenting cycle before the 444 ps
output delay, 637 ps in each case. A 200 um wire into a 10 fF load is about 60 ps.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Cycle
     - First level (4 of 5 cycles)
     - Second level (7 of 7 cycles)
   * - 0
     - north pins to the input register, 637 ps
     - same
   * - 1
     - input register to the register-file address, about 60 um
     - fold and spine flight to the bank, top part of the bank budget
   * - 2
     - register-file read
     - bank input register to the six macros, up to 170 um
   * - 3
     - 24-bit compare, 2:1 select, queue and result mux
     - macro read
   * - 4
     - result register to the north pins, 637 ps
     - four-way compare and select
   * - 5
     -
     - spine flight to the top, top part of the bank budget
   * - 6
     -
     - merge and output mux
   * - 7
     -
     - result register to the north pins, 637 ps

The first level meets its 5-cycle limit with one cycle to spare. The second level has no spare cycle, but its distance does
not depend on the bank. The bank port windows all surround the crossing, so the round trip to every bank is within
about 60 um each way, and the north edge costs the same in cycles 0 and 7 for both levels.

Bank port budget
~~~~~~~~~~~~~~~~

One set of budgets holds in all four placements, because every orientation puts the port window at the inner corner,
next to the crossing, where the top's registers that talk to all four banks are placed. A budget at the bank's pins
is taken against the bank's own clock, so it must also carry two clock terms that the bank alone cannot see.

.. list-table:: Input budget, top register to bank register, SS
   :header-rows: 1
   :widths: 60 20

   * - Term
     - ps
   * - Period less the 30 ps setup uncertainty
     - 1,081
   * - Top register clock to output (SDFHx1 into a repeated net, with derate)
     - 140
   * - Wire and repeaters from the crossing to the window, at most 60 um and 0.8 ps/um, with buffers and placement
       allowance
     - 325
   * - OCV on the branches that the top register and the bank register do not share, 5% of two branches of about
       600 ps
     - 60
   * - Skew between the top's registers and the bank's, the clock limit across levels
     - 75
   * - External delay at the bank's inputs (140 + 325 + 60 + 75)
     - 600
   * - Bank's own time from pin to register, with its port buffer and setup (1,081 - 600)
     - 481

The outputs are split the same way. The bank has 1,081 - 611 = 470 ps from its clock to the pin, and the top keeps
611 - 60 - 75 = 476 ps for the flight to its register and its setup.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Bank ports
     - External delay
     - Bank's own time
   * - ``lookup_*``, ``demote_*``, ``invalidate_*``, ``rst_n``
     - 600 ps in
     - 481 ps from pin to register, with the port buffer and setup
   * - ``result_*``, ``event_*``
     - 611 ps out
     - 470 ps from clock to pin
   * - scan ports in ``func``
     - 444 ps in and out, inputs' setup untimed (below)
     -
   * - scan ports in ``shift``
     - 40% of 10 ns
     -

Functional mode holds ``scan_en`` at 0, so every scan flop loads its D input and the value on a scan input can never
reach a register. The setup paths from the core clock's scan inputs (``scan_in[0]`` to ``scan_in[9]``) are therefore
false in ``func``, and the top's constraints declare them with ``set_false_path -setup``, while hold stays timed. The
longest of these paths runs about 250 um from the south pins to ``u_bank0`` and would otherwise miss setup by 30 to
100 ps. ``make scan-inputs`` proves the exception on the final netlists of both levels. It shows from the Liberty
function of every SDFH cell that the flop's state does not depend on SI while SE is 0, that the fanout of each scan
input passes only buffers, inverters and the bank boundary and ends at the SI pin of the first scan flop of its chain,
and that every such flop's SE is at 0 when ``scan_en`` is 0. Any other load, such as a D pin, a memory or clock-gate
pin, a logic gate or a functional output, fails the check, and ``make scan-inputs-cases`` shows it failing on netlists,
a Liberty file and constraints spoiled in each of these ways.

The minimum external delay is zero for hold. Each delay is taken from the register whose clock arrival is nearest the
mean over the level's registers (``at_mean_arrival``). In the bank's own timing that mean is over the bank's registers
and memories. In the top's sign-off it is over the top's registers and register files and the four bank clock pins,
which the bank's timing view presents as registers. Flat timing reads both levels in one session, so its mean is over
every register and memory of both levels and its reference register can differ from the top's. Every port path must meet
hold under both references. The top's hold repair therefore keeps 15 ps in hand, and its post-route ECO keeps 45 ps at SS
and 30 ps at FF on paths from input ports, since flat timing's reference lay 33.5 ps (SS) and 17.0 ps (FF) ahead of the
top's on the routed top of 3ff43c5.

The bank's timing view must agree with flat timing on every port path. Its setup arcs are taken at a 320 ps input edge
with the constraints' derates, its hold arcs with the derates at a sharp edge, and every input pin carries a 320 ps
transition limit, which the top's repair and sign-off hold. Flat timing reports, for each port group and each of the
four placements, the worst slack through the view beside the worst flat slack (section Flat timing).

The budgets hold in every placement. The table gives each port group's worst flat slack in each of the four placements,
setup at SS and hold at FF, from the flat timing reports in ``runs/flat_timing``. ``make flat-timing-tables`` writes it
from those reports, and its caption names the run that made them.

.. include:: flat_timing_tables.inc
   :start-after: .. table-begin: placements
   :end-before: .. table-end: placements

The view's outputs are not exact. One clock-to-output arc serves both of the top's checks, and the model takes it from
the longest path, so the view reads hold on the ``result`` and ``event`` outputs better than flat timing does, by up to
9.8 ps at FF and 20.7 ps at SS, and setup by up to 2.9 ps in ``func`` and 8.9 ps on ``scan_out`` in ``shift`` (``make
flat-timing``, port repairs run, 7dedaa0). Flat timing is therefore the check for those paths.
