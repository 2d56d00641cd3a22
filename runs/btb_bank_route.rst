Bank clock tree and routing
===========================

This run takes one ``btb_bank`` (``WRITE_QUEUE_DEPTH`` 12) from synthesis to GDS with ``make
bank-final``, writes the views for the top with ``make bank-views``, and runs the whole sign-off with
``make bank-signoff``. ``make bank-final-timing`` times the routed bank at SS and FF on the flow's
extracted parasitics, and ``make bank-route-image`` draws the picture below. Timing is in functional
mode with the committed constraints. The memories have a typical view only, so every figure that rests
on them is an estimate.

.. image:: btb_bank_route.png
   :width: 240

At depth 12 the bank synthesizes to 10,398 cells (6 memories, 861 buffers and ties, 2,617 flops) and
1,458 um2 of logic. The placed bank holds 10,728 cells in 1,692 um2, meets setup at SS by 109.0 ps,
and misses hold at FF by 14.1 ps before the tree.

Clock tree
----------

The tree builder makes one tree from ``clk`` of ``BUFx12`` cells, with the memories' clock pins taken
off beforehand, so that it builds no macro tree for them. The hook after the tree then does four
things in turn:

* It reorders each scan chain by clock leaf.
* It delays each clock gate's group, and the ungated registers, until their mean arrivals at SS
  meet. The builder left them between 331 and 384 ps, and 43 buffers bring them to 405 to 424 ps.
* It gives each memory a branch of its own from the register tree, clocked 60 ps ahead of the
  registers' mean at SS.
* It repairs setup and the functional hold paths with 15 ps of hold margin, then the scan inputs with
  6 ps.

The memories join the register tree this way because of the numbers. Left on the builder's macro tree
they arrived between 352 and 469 ps, 117 ps apart, and the latest would have set the latency of the
whole tree. Hung on the register tree net nearest the registers' mean, as an earlier probe did, they
came 17 to 71 ps late, because the north memories' clock pins lie 110 to 145 um from the nearest
register. A branch of their own, made up with buffers beside the pin, puts them within 20 ps of their
target. The 60 ps lead takes that much off the memories' 50 ps input hold and gives it to the read
paths, which keep 172 ps of setup slack. The write paths into the memories become the tightest in the
bank, at 20.9 ps.

Problems and fixes
------------------

**Hold repair ran out of buffers.** With the gated groups already balanced, the repair stopped::

   [INFO RSZ-0046] Found 2933 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 2924 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

Before repair, 2,851 endpoints were under 15 ps at FF, and 2,273 of them were scan inputs, whose
median slack was -0.7 ps. A scan hop launches 31.6 ps after its clock and needs 5.0 ps of hold and
10 ps of uncertainty. Chain neighbours stitched by placement sat on different clock branches, which
split about 100 ps above the flops at FF, and the 5% early and late derates cost about 10 ps there.
Case analysis on ``scan_en`` does not remove these paths from the functional mode either, because the
library's SI hold check carries no condition. Three changes followed. Each chain is reordered by clock
leaf after the tree, which leaves 356 hops between leaves out of 2,617. The SI checks are set aside
while the functional paths are repaired, and then repaired with a margin of 6 ps, both after the tree
and after global routing. The ``HB`` delay cells, which the platform bars with every fractional-drive
cell, are freed for the repair, which took the functional hold buffers from 1,254 to 442.

**The scan ports' nets had no parasitics.** The first routed bank failed sign-off::

   fail SS: 8 of 12673 loaded nets have no or partial parasitics (unrouted or open?): _00519_,
   _02524_, scan_out[0], scan_out[1], scan_in[0].scan and 3 more
   error run: the parasitics do not fit the layout (instance scan_out\[1\].scan_buffer:A not found)

Every such net touches a scan port buffer. The shared scan script names these buffers after the port
with a bare index (``scan_in[0].scan_buffer``), which a timer reading the database back takes for a bus
bit. The bank's stitch hook now escapes the index, and the same database with escaped names passed the
check.

**Setup was lost after extraction.** The first routed bank met setup by 2.8 ps at global routing and
missed it by 15.9 ps on extracted parasitics, on 29 endpoints::

   410.2 ^ u_queue.head[0]$_SDFFE_PN0P_/CLK (SDFHx1_ASAP7_75t_L)
   564.0 ^ u_queue.head[0]$_SDFFE_PN0P_/QN      fanout 8, slew 211.7
   751.8 v place2845/Y (BUFx3_ASAP7_75t_L)      fanout 40
  1412.4 ^ u_update.tag_data[86]$_DFF_P_/D      required 1396.5, slack -15.9

The queue's head pointer drives the entry select from a scan flop of the smallest drive, which the
repair could not resize, because synthesis bars every scan flop. Its launch group also ended 16 ps
later than the capture group once the clock was extracted. The repair now works to 20 ps of setup
margin. Global routing then repaired 26 endpoints and met setup by 26.0 ps, and the extracted bank
meets it by 20.9 ps. The hook after the tree also frees the scan flops' larger drives, but no path
there was under the margin, and the flow bars them again before global routing, so every scan flop
is still of its synthesized drive.

.. list-table::
   :header-rows: 1

   * - Figure
     - First routed bank
     - Final bank
   * - Setup at SS, global routing (ps)
     - +2.8
     - +26.0
   * - Setup at SS, extracted (ps)
     - -15.9 (TNS -241.6)
     - +20.9
   * - Hold at FF, extracted (ps)
     - +2.1
     - +4.4
   * - Hold buffers after the tree
     - 442 and 243
     - 442 and 243
   * - Nets without parasitics at sign-off
     - 8
     - 0

Results
-------

Figures up to global routing use the flow's estimates, and the last row uses the flow's extraction,
which sign-off matched to 0.1 ps. SLVT cells are 12.2% of the placed cells and 11.8% from the clock
tree on.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Cell area (um2)
     - Setup, SS (ps)
     - Hold, FF (ps)
     - Overflow or DRC
     - Wall time
   * - Synthesis and floorplan
     - 10,398
     - 1,458 (Liberty)
     -
     -
     -
     - 97 s
   * - Placement
     - 10,728
     - 1,692
     - +109.0
     - -14.1
     - 1.54% of tiles (placer)
     - 186 s
   * - Clock tree
     - 11,953
     - 1,877
     - +31.3
     - +6.1
     -
     - 81 s
   * - Global routing
     - 11,969
     - 1,878
     - +26.0
     - +6.3
     - 0 overflow
     - 203 s
   * - Detailed routing and fill
     - 11,969
     - 1,878
     - +20.9
     - +4.4
     - 0 violations after 7 passes
     - 2,312 s

Sign-off reads a clock latency of 380.7 ps at SS (221.2 ps at FF), 33.1 ps of skew between registers,
17.9 ps of skew at the port registers and 50.7 ps of clock slew. The registers' clocks arrive from 387
to 422 ps at SS and the memories' from 340 to 372 ps. Static drop is 0.46% of the supply against the
bank's 1%, at 31.3 mW (28.9 mW of it in the memories, by their Liberty and the stated macro power).
Wire length is 132,215 um on M2 to M6.

What failed or went unchecked
-----------------------------

The first sign-off run failed two checks. ``gatesim`` failed all 24 runs, on the synthesized and on
the final netlist, at the same line of the top's testbench (``ERROR edge 125: counter read of 010
after an unreported core reset ended without pslverr``), which concerns the top's APB logic, while the
testbench passed on RTL. From a random start the APB handshake's acknowledge flop could power up high
and clear the report of the power-up reset. After ``btb_apb`` was corrected, ``signoff run
signoff/btb_bank.toml --only gatesim`` passed 24 of 24 on the same bank netlists. The bank was then
rebuilt from the clock tree, with the same figures, and the whole run repeated. It ends with
``SIGNOFF OPEN``: 27 checks pass, and ``record`` stays open, because ``runs/signoff.csv`` has no row
for the bank until a run with ``--record`` is kept. Antennas, frozen, levels, goals, faults and rebuilt
had nothing to judge.

The views for the top (abstract, Liberty at SS, FF and TT, GDS) were written but not yet used in a top
run. Flat timing with the top was not run, and scan shift was not simulated. The floorplan check of
``make bank-check`` reads placed databases only and stops on the routed one, so the chains in the
routed bank were traced by a separate session, which found 1,308 and 1,309 flops. DRC ran on 36 of
the die's 180 windows, as sign-off chooses.
