Top clock tree and routing
==========================

This run takes ``btb_top`` from its placed database through the clock tree, global and detailed routing
to GDS with ``make top-final``, on the routed bank's views (``make bank-views``). Every stage ran at
8 threads. Timing figures up to global routing are the flow's, with estimated wires, in the flow's
constraints (``flow/btb_top/btb_top.sdc``, which releases ``scan_en``). Every figure that rests on the
register files or the bank's memories is an estimate, because their views are typical-only.

Placement
---------

With the bank's ports at the inner corner and 8.2 um register-file channels, the placed top holds
39,931 cells in 6,017 um2 and passes all 77 floorplan and scan checks (``make top-check``). Chains 8
and 9 take 3,855 and 3,861 core-clock flops and chain 10 the 48 APB flops.

Clock tree
----------

The hook before the tree puts a root buffer at the spine's centre and takes the 4 bank clock pins and
the 20 register-file clock pins off the net. After the tree the hook reorders the top's chains by
clock leaf (787 hops between leaves), balances the clock-gate groups, hangs each bank on the root net
and each register file on the register tree, then repairs setup and hold::

   clock: root                                          2599 registers, mean 614.9 ps, was 562.7 ps
   clock: u_bank0/clk arrives at 343.7 ps, its registers at 624.6 ps, target 620.1 ps
   clock: u_bank2/clk arrives at 336.4 ps, its registers at 617.3 ps, target 620.1 ps
   clock: u_allocation.u_level1.g_macro\[4\].u_victim.u_macro/rclk arrives at 577.2 ps, target 560.1 ps

Each bank's registers are clocked by the bank's own tree 280.9 ps (its views' mean at SS) after its
pin, so each bank pin gets a branch from the root net that arrives that much ahead of the top's
registers. No root delay was needed: the top's register tree, at about 615 ps, is longer than the
bank's. The register files are clocked about 60 ps ahead, as the bank clocks its memories, within
25 ps of their target. The tree added 112 buffers, and hold repair 1,500 functional and 364 scan
buffers. The flow then read +1.2 ps of setup and +10.9 ps of hold.

After the tree, ``make top-port-paths`` gives the worst path through each bank's ports at SS, with the
bank's Liberty views, and the farthest top register on such a path:

.. list-table::
   :header-rows: 1

   * - Bank
     - Orientation
     - Inputs: farthest register (um), slack (ps)
     - Outputs: farthest register (um), slack (ps)
   * - ``u_bank0``
     - R0
     - 89.5, +347.8
     - 40.9, +588.8
   * - ``u_bank1``
     - MY
     - 80.1, +364.2
     - 118.1, +536.2
   * - ``u_bank2``
     - MX
     - 73.0, +435.6
     - 34.2, +674.1
   * - ``u_bank3``
     - R180
     - 63.7, +528.9
     - 111.4, +603.6

Problems and fixes
------------------

**EST-0104 in the clock hook.** The hook connected a bank's clock pin to the root net and inserted a
buffer in front of it at once, before the wires were estimated again::

   [ERROR EST-0104] inconsistent parasitics state

All four pins are now connected first, the wires estimated, and then the buffers inserted.

**scan_en with a reference pin.** The flow's constraints removed the APB-clock delay of ``scan_en``
after sourcing the functional ones. Once the tree is built, the delays carry a reference pin::

   Error: cts.tcl, 90 scan_en already has an input delay with a reference pin, which OpenSTA can't
   replace or unset

The functional constraints now give ``scan_en`` its core-clock delay alone, since it is held at 0 in
that mode.

**scan_en paths in the flow.** Released in the flow, ``scan_en`` reaches about 7,800 scan enables, and
setup repair after the tree faced 8,175 failing endpoints, worst -578.8 ps at ``u_apb.read_data_q[17]``
``/SE``. It changes only while the chains shift at 10 ns, so the flow's constraints bound it by 5 ns
(``set_max_delay``), and only 39 endpoints were left to repair.

**Global routing did not converge with a quarter of each layer reserved.** The overflow was 7,626
after five rounds and 1,023 after fifteen, all horizontal, around the victim register files and the
edge pins. The quarter is set by ``fastroute.tcl``, which the floorplan stage reads and stores, so a
change there had no effect at global routing. A hook before global routing now reserves 15%. The
overflow then fell to 203, 75 and 11 after five, ten and fifteen rounds, and stayed at 11 to the 30th.
Each of the 11 is an edge pin's net over a bank (``fetch_lookup[38]``, ``retire_record[140]``) that
the router gave a sideways step where no horizontal layer is open::

   violation type: Horizontal congestion
   	srcs: net:fetch_lookup[39]
   	comment: capacity:0 usage:1 overflow:1

Global routing now stops after 15 rounds and leaves those to the detailed router
(``-allow_congestion``).

**GRT-0232 and GRT-0116 after the repair.** The flow's repair after global routing ends with an
incremental route, and so does its power recovery. Neither allows the last overflow::

   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.
   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

Skipping the repair (``SKIP_INCREMENTAL_REPAIR``) still met GRT-0116 at the power recovery's route,
which the flow runs in every case. The hook before global routing now wraps ``global_route`` so that
every call allows congestion. With that, the repair after global routing ran (146 hold buffers, hold
+15.0 ps in the flow), and the flow stopped at its next estimate after antenna repair::

   [ERROR EST-0005] Run global_route before estimating parasitics for global routing.

Antenna repair, which the kit's rules do not need, is now skipped at global routing. The stage then
completed: after its repair the flow read +26.3 ps of setup, +15.0 ps of functional hold and +5.5 ps on
the scan inputs (37 scan endpoints repaired with their own 6 ps margin), with the 11 overflows left.

**Stages removed by content.** ``scripts/stage_sync.py`` removes a stage's results when its inputs
change. A change to a hook that both levels share (``post_cts.tcl``) removed the bank's results from
its tree on, and a change to the top's flow constraints removed the top's from synthesis on. Both were
built again at 8 threads, and the bank came out identical (same GDS checksum in two builds and the
same sign-off figures).

.. list-table::
   :header-rows: 1

   * - Global routing
     - Overflow after 5 / 10 / 15 rounds
     - Result
   * - A quarter reserved (floorplan setting)
     - 7,626 / 1,031 / 1,023
     - stopped at the 17th round
   * - 15% reserved before global routing
     - 203 / 75 / 11
     - 11 left to the detailed router

Detailed routing
----------------

The first build's detailed routing, unbounded, did not finish within its session. Its first pass took
37 minutes at 8 threads and left 49,667 violations, nearly all on M2 to M4 in the spine::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Short                0   4955    348   2280     54   2142    101    744     31    624     14     20
   eolKeepOut           0   8241      0   3701      0   4316      0    822      0    223      0      0

The second pass, 56 minutes long, left 18,052. For comparison, the bank's first pass left about 1,300.
Every cell of the top stands in the 65.9 um spine at 58% of its rows, and the global route's 15% reserve
lets it fill M2 to M4 there more than the detailed router can realize. The route is now bounded at
seven passes (``DETAILED_ROUTE_END_ITERATION``), so that the top reaches a routed database whatever the
passes leave, and antenna repair after it is skipped as at global routing.

Layer reserve
-------------

The global route was repeated on the routed-ready database (``5_1_grt.odb``) in scratch sessions with
other reserves, to find how far M2 and M3 can be relieved. Horizontal capacity binds: the spine runs
208 um east to west, and over the register files and the banks only M6 and no horizontal layer are
open. The overflow after 5, 10, 15 and 20 rounds:

.. list-table::
   :header-rows: 1

   * - Reserve on M2 / M3 / M4 / M5 / M6
     - Overflow after 5 / 10 / 15 / 20 rounds
     - M2 demand (of resource)
   * - 0.15 on each (the build)
     - 203 / 75 / 11 / -
     - 202,243 (40.7%)
   * - 0.4 / 0.3 / 0.25 / 0.15 / 0.1
     - 1,008 / 289 / 46 / 18
     - 152,992 (43.3%)
   * - 0.5 / 0.4 / 0.3 / 0.15 / 0.05
     - 9,158 / 5,283 / 5,926 / stopped
     - -
   * - 0.6 / 0.5 / 0.35 / 0.2 / 0.1
     - 21,739 / 15,026 / 18,672 / stopped
     - -

With the second set, the overflow that remains lies at the banks' port windows and over the east
register files (``u_victim.read_data`` nets at x = 148 to 165 um, capacity 7 to 8 a cell edge on M6),
and on the edge pins' steps over the banks. A wire moved from M2 to M5, M6 and M7 (M5 demand 141,720
to 184,587). Its guides were then given to a first detailed-routing pass in a scratch session at 6
threads, on the same netlist:

.. list-table::
   :header-rows: 1

   * - Guides
     - Violations after the first pass
     - M2 shorts, M2 end-of-line keep-out
   * - 0.15 on each
     - 49,667
     - 4,955, 8,241
   * - 0.4 / 0.3 / 0.25 / 0.15 / 0.1
     - 40,183
     - 2,250, 5,349

The lighter M2 cut the first pass's violations by a fifth and M2's by about 40%, while M6 shorts rose
from 624 to 1,057. In the flow, where global routing follows pin access, the same set made the router
take the non-default rule off one clock net after another (``GRT-0273``) and start its rounds again;
that build was stopped after 40 minutes of global routing, and is not the build recorded here.

Routed top
----------

The build recorded here routed the 0.15 guides with the pass bound (commit 1d8aa42), at 8 threads. The
router ran eight passes (iterations 0 to 7) in 3 hours 10 minutes, and the count fell fastest from the
fourth pass on::

   [INFO DRT-0199]   Number of violations = 49667.
   [INFO DRT-0199]   Number of violations = 18052.
   [INFO DRT-0199]   Number of violations = 15676.
   [INFO DRT-0199]   Number of violations = 3828.
   [INFO DRT-0199]   Number of violations = 1833.
   [INFO DRT-0199]   Number of violations = 1132.
   [INFO DRT-0199]   Number of violations = 834.
   [INFO DRT-0199]   Number of violations = 654.

The last pass left 654, of which 251 shorts (102 on M6, most of them edge-pin nets over the banks
against the supply straps) and 183 end-of-line keep-outs on M2 to M4. A further detailed route on the
routed database, in a scratch session at 6 threads, rose from 571 to 752 in its first 14 minutes and was
stopped. The GDS was then merged with the bank's.

Sign-off of the routed top
--------------------------

``make signoff`` ran both levels' sign-off. The bank gave SIGNOFF PASS with 28 checks again. The top::

   SIGNOFF FAIL btb_top (not signed off): 21 passed; failed: routing, ir, drc, lvs, slack, clocks,
   electrical, levels, record; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Cause
   * - slack
     - setup -81.3 ps at SS (280 endpoints, -8.67 ns), hold +2.8 ps at FF
     - fill tracker compare into its queue write pointer; no repair after detailed routing
   * - electrical
     - 792 pins over the 320 ps slew limit at SS (worst 525 ps)
     - routed wires longer than estimated; no repair after detailed routing
   * - clocks
     - clock slew 61.2 ps at TT against 60 ps, 6 of 7,764 pins
     - one leaf of the register tree
   * - routing, lvs, drc
     - 609 router violations, 173 shorts, 44 shorted nets in the GDS, 141 DRC markers in 10 rules
     - the bounded route's leftovers, and the M5 strap at x = 0.3 um beside the west fill pins
   * - ir
     - 4.17% on VDD, 3.46% on VSS, against 2%
     - the west register files, which reach the grid from M4 through M5 only
   * - levels
     - no bank run on the GDS read
     - ``make signoff`` merged the bank's GDS again while the top's run started
   * - record
     - no row in ``runs/signoff.csv``
     - first run of the top

Hold, port budgets, crossings, equivalence, gate-level simulation, bench, coverage and mutants passed.
The register tree's mean arrival is 612 ps at SS and its skew 108 ps.

A second run of the top with ``--record`` (commit 8038143), with ``signoff/pending`` written, read the
bank's finished run. Its levels check then passed and power counted the four banks (205.2 mW, 80.3 mW
without them), and the drop rose to 4.24% on VDD and 3.67% on VSS with the banks' load::

   SIGNOFF FAIL btb_top (not signed off): 21 passed; failed: levels, record; open: routing, ir, drc,
   lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults

Levels and record failed only on their pending rows, under which nothing failed any more. The rows are
removed, and the run's figures are in ``runs/signoff.csv``.

**GDS merged again by make.** The flow merges the GDS on every call of its last stage, with a new
date inside. In ``make signoff`` the bank's GDS was merged once before the runs and once more from each
sign-off target, and the top's run read a GDS that the bank's run had not judged. Earlier in the same
run a bank report older than its dated result made the flow write the bank's final database and views
again, and the top's flow took the new dates for changes and began again from synthesis. That run was
stopped before it reached the routed stages, and ``stage_sync.py`` now dates the reports and logs after
the results. ``make`` runs each level's last stage only when ``stage_sync.py`` has removed its results,
and runs the bank's sign-off before the top's.

Flat timing
-----------

``make flat-timing`` read both levels' final netlists and sign-off's parasitics, each bank's SPEF by
instance. Its first form stopped after the first failing run, so the other three were run on their own
targets; it now runs all four and fails at the end. Excerpts are in ``runs/flat_timing``.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (ps)
     - Hold (ps)
   * - func, SS
     - -85.3 (285 endpoints, 281 at the top)
     - -2.1 (``retire_record[17]`` input)
   * - func, FF
     - +204.7
     - +2.8
   * - shift, SS
     - +1,121.6
     - -2.1 (the same input)
   * - shift, FF
     - +1,485.6
     - +2.8

Each bank has one failing endpoint at SS, its write queue's demote payload register
(``u_queue.demote_arrival_payload[4]``), reached from the top's ``u_allocate.demote_offset[2]`` with -68.8
to -85.3 ps. The top's sign-off, which times the bank by its Liberty view, does not show these paths,
so the bank's input budget for the demote port does not hold on the routed top. The hold miss is on an
input port, where flat timing takes the port budget's reference from every register of both levels and
sign-off from the top's alone.

What is open
------------

* Repair of setup and slew on the routed top, by a scripted ECO stage on the routed database, and the
  leftover routing violations with it.
* Denser M5 over the register files for the top's IR drop, and the west fill pins clear of the edge
  strap; both need the floorplan stage again.
* The lighter M2 guides (0.4 / 0.3 / 0.25 / 0.15 / 0.1) routed with a fifth fewer violations in the
  first pass, but the flow's global route with them did not end within 40 minutes.
* The top's clock tree is about 612 ps long at SS, against the bank's 293 ps.
