Clock tree equalized before routing
===================================

The release run's flat timing missed the clock limits by 9 to 30 ps (insertion 709.0 ps, skew within the top 94.5 ps,
top to banks up to 105.3 ps at SS), and the post-route ECO could no longer narrow the spread without losing hold. This
run finds where the spread came from and moves the fix into the tree step, before routing.

Cause
-----

``scripts/clock_groups.tcl`` lists every clock pin below ``clk`` with its late arrival at SS and the chain of clock cells
above it. On the release run's tree step (``4_cts.odb``, placement parasitics) the top's registers arrived over 625.8 to
724.2 ps, while the step's own log had balanced the groups' means to within 25 ps (582.6 to 607.8 ps):

- The repair of long clock nets (``repair_clock_nets -max_wire_length 60``) ran after the balance, when the banks'
  branches were hung on the root net. Its 24 buffers went into 15 nets, among them trunks above 2,237, 1,609 and 1,018
  registers and the nets to three leaves, which then arrived at 703 to 708 ps, about 40 ps after the rest of their group.
- Each balance round padded a group by ``floor(gap / 20 ps)`` buffers while a pad measured 25.3 ps, so every padded
  group overshot the target and the next round chased it: the target rose from 557.3 to 595.2 ps in four rounds.
- The leaves (clock cells that drive registers) spread over 80 ps, 626 to 707 ps, inside groups whose means agreed. Each
  leaf's own registers lay within 8 ps of each other.

From the tree step to the routed database each leaf moved by -29.8 to +10.6 ps (mean -10.7 ps, deviation 7.3 ps), and
global routing's estimate was no better a guide (-42.0 to -5.1 ps to the routed figure). A tree whose leaves agree at the
tree step should therefore reach about 40 ps of spread after routing.

Fix
---

f111549 gives the top its own copy of the post-tree script (``flow/btb_top/clock_tree.tcl``; the bank keeps
``flow/common/post_cts.tcl`` so that its signed-off layout rebuilds unchanged). It buffers the long clock nets first and
moves the tree's buffers to SLVT, balances the groups in one round rounded down, pads every clock cell whose leaves all
lie at least one pad early, highest first, and builds the banks' and register files' branches with their own buffers
every 60 um instead of repairing the whole tree again (specification, section Clocking).

Three attempts failed on the way, each at the tree step:

- The leaf walk met a clock cell with no output net (``invalid command name "NULL"``).
- With four rounded-down group rounds the target still rose from 611.5 to 638.3 ps, one leaf on a net shared with clock
  cells could not be padded (606 ps against 708 ps), and ``insert_buffer`` had appended a number to the branch buffer's
  name, so the chain could not find it.
- Counting the tree builder's dummy loads (``clkload*``, which drive nothing) as clock cells split 515 leaf nets; the
  leaves then met within 29 ps, but 20 ps later than needed.

Results
-------

The run used the flow of 5e342f0: the tree step of f111549 and the ECO's bank step set back to the top's mean by
5e342f0, whose files differ from those run in comments only. It ran in a separate clone whose build folder held copies
of the release run's results: ``scripts/stage_sync.py`` kept synthesis, floorplan and placement of the top and every
stage of the bank, whose inputs are unchanged by content, and ``make top-eco`` built the top again from the clock tree
on, with 8 threads and 14 for detailed routing.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (SS)
     - Release run
     - f111549
   * - Top registers after the tree step (``4_cts.odb``)
     - 625.8 to 724.2 ps (98.4 ps)
     - 632.5 to 672.7 ps (40.2 ps)
   * - Top registers at global routing (estimate)
     - 635.1 to 733.8 ps (98.7 ps)
     - 647.1 to 694.4 ps (47.3 ps)
   * - Buffers the tree step added
     - 133
     - 402
   * - Global routing overflow, resources used
     - 0, 22.61%
     - 0, 22.62%
   * - Setup, hold after global routing (flow)
     - +26.1 ps, +14.4 ps
     - +29.9 ps, +15.0 ps
   * - Detailed routing (14 threads)
     - 0 violations after 23 passes, 2 h 20 min
     - 0 violations after 22 passes, 2 h 19 min
   * - Setup, hold after the finish (flow)
     - +13.8 ps, +4.2 ps
     - +24.2 ps, +3.0 ps
   * - Top registers on the routed top, before the ECO (extracted)
     - 614.6 to 709.0 ps (94.4 ps)
     - 624.8 to 682.9 ps (58.1 ps)
   * - Top registers after the ECO's clock step
     - 614.5 to 709.0 ps (94.5 ps), no step kept
     - 640.8 to 675.8 ps (35.0 ps), 122 steps in three rounds
   * - Banks' mean against the top's after the ECO
     - 11.3 ps ahead
     - 12.4 ps ahead
   * - ECO setup, hold (flow)
     - +13.9 ps, +9.0 ps
     - +25.7 ps, +8.3 ps

Routing moved the leaves apart as the tree step's comparison predicted, to 58.1 ps, and the ECO's clock step, which
found no room on the release layout, narrowed them to 35.0 ps in three rounds (log of ``make top-eco``)::

   clock skew: before, registers 624.8 to 682.9 ps at SS (spread 58.1 ps, mean 655.4 ps)
   clock skew: round 3, 11 steps, registers 640.8 to 675.8 ps (spread 35.0 ps)
   clock skew: after, registers 640.8 to 675.8 ps at SS (spread 35.0 ps, mean 657.5 ps, was 58.1 ps), banks -12.4 ps from the mean
   eco: after  setup    25.7 ps, hold     8.3 ps

``make flat-timing`` on the ECO variant, with the bank's sign-off exports of the release run, passes all four runs
(reports in ``runs/flat_timing_equalize``):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Limit
     - Release run
     - f111549
   * - Setup at SS, hold at SS and FF
     - met
     - +13.9, +17.8, +4.4 ps
     - +25.7, +22.4, +1.2 ps
   * - Insertion delay, SS
     - 700 ps
     - 709.0 ps
     - 683.9 ps
   * - Skew within the top, SS and FF
     - 75 ps
     - 94.5, 83.4 ps
     - 35.0, 53.7 ps
   * - Skew top to banks, SS
     - 75 ps
     - 93.1 to 105.3 ps
     - 61.8 to 65.3 ps
   * - Skew top to banks, FF
     - 75 ps
     - 89.5 to 94.4 ps
     - 61.1 to 63.8 ps
   * - Verdict
     -
     - FAIL (clock limits), all four runs
     - PASS, all four runs

The worst hold at FF, +1.2 ps, is the path from ``u_bank2``'s event queue occupancy into the top's counters, a bank
output whose hold the bank's view reads 17 to 21 ps better than flat timing. The banks' 20 ps of lead shrank to 12.4
ps, which leaves the skew from the top's latest register to a bank's earliest at 61.8 to 65.3 ps and the reverse at
39.6 to 43.1 ps. About 10 ps of lead would even them out, and was not tried.

The routed top of this run (``runs/btb_top_route_equalize.png``, from ``flow/btb_top/place_image.tcl`` on the ECO
variant) looks as the release's does, since only the clock tree and its repairs changed.

.. image:: btb_top_route_equalize.png
   :width: 300

Sign-off and other checks
-------------------------

``signoff run signoff/btb_top.toml -D top_results=build/btb_top/results/asap7/btb_top/eco`` gives SIGNOFF PASS with 30
checks, the outline goals and the record included, in 46 min at 8 threads. Setup at SS is +25.7 ps (release +13.9), hold
at FF +8.3 ps (+9.0), the worst slew 297.1 ps (313.8), the port registers 30.1 ps from the mean (49.4), the static drop
1.41% (1.27%) and the clock slew at TT 47.8 ps (48.1). The top's scan shift passes through every chain (1,081 s, Icarus)
and the physical check passes.

Not run on this layout: the bank's sign-off (the bank is the release run's, unchanged), ``--release``, the hand-off
views and their check, the floorplan check (the placement is the release run's), and the bad-input tests, none of whose
inputs changed.
