Design review
=============

The specification was reviewed twice before design work. Each row is a fault that a review showed with a failing case, the
fix that the specification now carries, and the test or run that covers it. Testbench runs are runs of ``tb/btb_tb.sv``
with the ``+test`` argument shown. The Murphi models run with ``make model``. Rows O1 to B5 come from the first review and
S1 to S6 from the second. Rows R1 to R5 and Low come from a third review, of the floorplan revised after the first full
pass, made by reading it against the budgets.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 32 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - Every lookup gave a result word, misses too. After three second-level answers the three-entry queue stayed full for
       as long as lookups came, and every later first-level hit took 7 cycles.
     - high
     - Only hits give a result, the ``hit`` bit qualifies the word, and a miss frees a queue place.
     - ``+test=latency``: a burst of second-level hits, then first-level hits, none more than 3 cycles late, and
       uncontended first-level hits in 4 cycles
   * - O2
     - A loop inside one block looks up one bank every cycle, so its queue never drains. The first demotion to it stopped
       allocation in every bank, 0 allocations in 1,000 cycles.
     - high
     - Allocation never waits for a bank. A full queue drops and counts the new operation. The bank index is hashed, and
       bank hits queue nothing.
     - ``+test=busy_bank``: at least 500 allocations in 1,000 cycles with one bank busy, drops counted
   * - O3
     - The fill stage gated its own valid bit. One beat was then repeated every cycle, and a reset while idle could not
       clear it.
     - high
     - The valid bit is a plain flop cleared by reset, and only the other 575 bits are gated.
     - ``+test=fill``: one beat gives one valid cycle, and a reset while idle clears the output valid
   * - O4
     - A promotion invalidated the bank copy and the first level had no counter, so every block came back down at zero and
       replacement was plain PLRU.
     - medium
     - A 2-bit counter for each first-level way, incremented on hits, loaded with the bank's counter plus 1 at promotion and
       carried down with the demotion.
     - ``+test=usefulness``: a block hit several times survives a demotion into its full set
   * - O5
     - The 256x128 and the two-port 64x64 were taken to be missing from the kit, so views would have been generated.
     - low
     - The kit's macros are used. Only the register file gets its own model, because the shipped one has the wrong ports.
     - ``signoff run ... macros`` at both levels
   * - L1
     - Valid state lived only in the memories. From an all-ones or random start every way read valid after reset, the first
       allocations demoted garbage and the two first-level copies disagreed.
     - high
     - A valid bit for each first-level way and a written-since-reset bit for each bank set, in flops that reset clears.
     - ``signoff run ... gatesim`` from random and all-ones starts, ``+test=reset_core``
   * - L2
     - In a bank starved of free cycles a promotion's invalidate never ran, the queue filled with updates and allocation
       stopped everywhere.
     - high
     - As O2.
     - ``+test=busy_bank``
   * - L3
     - Identity ignored the context. A branch of thread 1 merged into thread 0's entry, and one thread could steer the
       other's fetch.
     - high
     - Identity is the tag together with the context in every rule.
     - ``+test=contexts``, ``model/entry_movement.m``
   * - L4
     - A core reset shorter than one ``pclk`` period during a counter read reloaded the holding register, and the read
       ended without error with an old or cleared value.
     - medium
     - The holding register is not reset, and the acknowledge returns a flag that a core reset happened, which ends the
       read with ``apb_pslverr``.
     - ``+test=reset_core``: ``rst_n`` pulsed for four cycles during a counter read
   * - L5
     - A combinational path from ``rst_n`` to ``retire_ready`` had 26 ps at the given budgets.
     - medium
     - ``retire_ready`` is registered and falls on the first edge that samples ``rst_n`` low. The logic resets one edge
       later, and a record taken on that edge is discarded.
     - ``+test=reset_core``, ``+test=apb_reset``: each reset alone in mid-traffic, and an access in the first cycle after it
   * - B1
     - A 256x128 is 84 um tall, more than the planned 80 um bank, and a wide die with two rows of banks came to 442 by
       221 um at 46%.
     - high
     - A tall die of about 205 by 410 um, banks of 96 by 175 um with two macro rows, and a 60 um spine.
     - the floorplan check in CI (``scripts/check_floorplan.tcl``), global placement of both levels in CI
   * - B2
     - In a 45 um spine with two rows of register files M4 was clear for 15 um, and the fill bus alone needed 92% of it.
     - high
     - The register files stand in one row along the spine's north side, and the fill corridor runs in the southern half on
       M4 and M6.
     - global route of ``btb_top`` (``runs/btb_top_route.rst``), no overflow. It leaves 11, on edge-pin nets over the
       banks and not on the fill bus, which is listed as open
   * - B3
     - One feed point for each bump at a 50 um pitch showed about 2% drop, the whole of the top's share.
     - medium
     - Each bump is a 16 um pad, given to sign-off as six points across the pad on its M9 straps.
     - ``signoff run ... ir`` at both levels
   * - B4
     - The queue depth was to be chosen to reach a cell count.
     - low
     - The depth comes nearest 20,000 cells within 4 to 12 and is checked against the queue's peak and drops. If no depth
       comes near, the planned size is corrected.
     - ``+test=workload`` (peak occupancy and drops), ``signoff run ... size``
   * - B5
     - A first-level result delayed in the queue counted as a 7-cycle latency against the 5-cycle limit.
     - low
     - Latency is measured on results that met no other result at the port, as the Interface document states.
     - ``+test=latency``
   * - S1
     - The sequence counter reset with the core logic, one edge late, and counted only enabled lookups. After a reset, and
       while the lookup enable was off, fetch's numbering and the results' numbers disagreed, so results were matched to
       the wrong lookups.
     - high
     - The counter is reset by ``rst_n`` itself and counts every valid lookup from the first edge with ``rst_n`` high,
       enabled or not. LOOKUPS counts the same lookups.
     - ``+test=reset_core`` (the first lookup after reset is number 0), ``+test=apb_reset`` (numbers kept with the lookup
       enable off)
   * - S2
     - Nothing said what ``retire_ready`` does while allocation is disabled, or what an APB reset alone leaves in the
       enables. Lowering ``retire_ready`` with allocation off, or resetting the enables to off, hangs retire until software
       writes the control register.
     - high
     - With allocation off, ``retire_ready`` stays high outside core reset and records are discarded. ``presetn`` sets every
       enable and never touches ``retire_ready``.
     - ``+test=apb_reset``
   * - S3
     - A block present with one branch could not learn its second one. The allocation found the block present and either
       rewrote it with the new branch alone or dropped the record, so retire sent the same record on every miss.
     - medium
     - The slot merge rule, in the coalescing buffer and at an allocation that finds its block present.
     - ``+test=slots``
   * - S4
     - Promotions and new blocks shared the allocation slots without priority, and promotions could fill the tracker. With
       many second-level hits, new blocks got about half of the required one allocation every two cycles.
     - high
     - New blocks are guaranteed a slot every second cycle, a promotion that finds the tracker full is dropped, and only
       new allocations count toward 500 in 1,000 cycles.
     - ``+test=promotion``, ``+test=workload``
   * - S5
     - The rule for two allocations to one set covered only consecutive cycles. An allocation two cycles behind another to
       the same set read the old victim copy, chose the same way and overwrote the first block, which was lost without a
       demotion.
     - high
     - Every allocation sees the writes of the earlier allocations to its set. The writes that its read of the victim copy
       misses, from the write stage and from a one-cycle copy of the last write, are forwarded into its compare stage.
     - ``+test=same_set``, ``model/pipeline.m``
   * - S6
     - The top's IR analysis took the banks as macros without current, and the bank's analysis fed its M6 pins along their
       whole length. The top's drop left out the banks' load, and the bank's left out the drop along M6 between the top's
       vias.
     - medium
     - The top's analysis loads each bank's M6 pins with that bank's signed-off power, which is sign-off's default for a
       hardened block. The bank's analysis feeds M6 only at the points where the top's vias land.
     - ``signoff run ... ir`` of ``btb_bank`` with those feed points (0.50%), then of ``btb_top`` after the banks' own
       runs
   * - R1
     - One register drove all four banks' demotion inputs over 137 to 208 um of net. The 5% OCV on the clock branches
       that the top's and the bank's registers do not share costs 50 to 65 ps, about what flat timing missed by (50 to
       85 ps), and a budget at the bank's pins sees only its own branch.
     - high
     - The registers that talk to all four banks stand at the crossing, within reach of every port window. The bank port
       budget carries the unshared-branch OCV and the skew between the levels as terms of its own, and the bank's views
       must agree with flat timing.
     - ``make flat-timing`` at SS and FF in ``func`` and ``shift``, with each port group's worst slack in each of the four
       placements
   * - R2
     - With the lookup register north of the lookup copy, banks 2 and 3 were 125 to 189 um away and banks 0 and 1 43 to
       107 um, so one lookup budget could not hold in all four placements, and the bank path has no spare cycle.
     - medium
     - The lookup register stands at the crossing with the lookup copy just north of it, and is duplicated, kept through
       synthesis, where one register cannot be placed near both.
     - ``make top-port-paths`` (each bank's port paths), ``make flat-timing``
   * - R3
     - The clock plan had no numbers. The first pass spread the top's registers over 539 to 726 ps and the bank's over
       545 to 661 ps, and the revised top spans 398 um of height.
     - medium
     - The specification states limits for insertion delay, for skew within each level and for skew between the levels,
       derived from the period, the uncertainty and OCV, and a script of the project measures them.
     - the clock limits in the verdict of ``make flat-timing``, sign-off's clocks check
   * - R4
     - Write queue depth 12 was taken for padding.
     - rejected
     - No change. The depth lies within the accepted range of 4 to 12 and comes nearest the planned bank size, and every
       entry serves the function. The workload run still drops 189 of its 3,660 demotions (5.2%) at depth 12 (``tests/queue_load/run.sh``).
     - ``+test=workload`` (peak occupancy and drops)
   * - R5
     - Nothing but the fill bus was assigned to the spine west and east of the crossing, so banks 0 and 2 faced each
       other across 47 um of empty rows, about four times the 12 um limit on plain channels.
     - medium
     - The spine is only as high as the fill bus's pins need and holds the fill stage's registers and clock gates. The
       banks take the rest of the height, with a strip of rows along their port edges.
     - ``make top-check``: every gap between partitions without rows at most 12 um, and the spine's height against its
       derivation
   * - Low
     - The specification's per-level areas (bank 1,307 um2, top 5,043 um2, register files 2,341 um2, memories 28,090 and
       1,404 um2) added up to 42,106 um2, not the sizing script's 42,709 um2. The bank width of 76 to 78 um did not follow
       from the stated density range.
     - low
     - The specification gives the areas that the sizing script measured at freeze and why the synthesis reports differ.
       The bank width is derived from its free rows and the cells' density.
     - the specification's area table and bank width derivation (Die area, Bank outline)
