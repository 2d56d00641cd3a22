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

Detailed routing of the top did not finish within the session. Its first pass took 37 minutes at 8
threads and left 49,667 violations, nearly all on M2 to M4 in the spine::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Short                0   4955    348   2280     54   2142    101    744     31    624     14     20
   eolKeepOut           0   8241      0   3701      0   4316      0    822      0    223      0      0

The second pass, 56 minutes long, left 18,052. For comparison, the bank's
first pass left about 1,300. The global route's 15% reserve lets it fill M2 to M4 in the spine more
than the detailed router can realize, with every cell of the top in a 65.9 um spine at 58% of its
rows. The next run should reserve more of the lower layers again and relieve the spine, for example by
giving the channels between the banks rows for logic that has no port there, before it is routed
again.

What is open
------------

* Detailed routing, GDS, the whole sign-off run of the top, flat timing and the top's scan shift
  simulation on the routed netlist are recorded in the README with the commit that made them.
* The repair after global routing is skipped, so the routed top's timing is that of the tree step
  plus routing.
* The top's clock tree is about 615 ps long at SS, against the bank's 293 ps.
