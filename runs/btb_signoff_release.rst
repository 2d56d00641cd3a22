make signoff for release 1.0
============================

The release run is ``make signoff`` in a fresh clone of e02acd2 with an empty build folder, started at 19:27:54 (UTC,
2026-12-23, a new session). e02acd2 carries the flow of cee130a: the top's core inset by a row at the north and south
edges, an SLVT clock tree, slew repair after global routing with 35% in hand, and the top's detailed routing at 14
threads. Every other flow stage runs on 8 threads. The earlier attempts are described under Earlier attempts: neither
ended, and their build folders did not survive the machine's replacement between sessions.

Release run of e02acd2
----------------------

The run took 7 h 11 min from its start to its end (19:27:54 to 02:39:13), in two invocations. It ended with
``signoff: failed: flat-timing``: both sign-offs and every other own check passed.

.. list-table:: Invocations
   :header-rows: 1
   :widths: 10 30 60

   * - Run
     - Time (UTC, 2026-12-23)
     - Outcome
   * - 1
     - 19:27:54 to 00:06 (24 December)
     - Both levels from an empty build folder through the top's finish, then the sign-off loop. ``btb_bank``:
       SIGNOFF PASS, 28 checks. The top's post-route ECO stopped with FLW-9070: its clock step narrowed the spread of
       the top's registers from 94.4 to 76.8 ps but took hold from -1.2 to -19.8 ps, and the threshold-voltage swaps
       left -6.3 ps. With no ECO database, the top's sign-off did not run, and every own check that reads the top's
       final layout failed on the missing file (below). Stopped by hand during ``mutant-proofs``. CI (``.ci/run``
       with an empty ``HOME``, fresh clone of e02acd2, 18 min 5 s) ran beside the bank's first stages.
   * - 2
     - 00:06:11 to 02:39:13
     - 68bd26f: the ECO's clock step is undone wherever it takes the worst hold below 0 ps or below where the ECO
       found it. The clone was moved to 68bd26f at the end of the first invocation, during
       ``mutant-proofs``. Of the flow's files that changes only ``flow/btb_top/clock_skew.tcl``, which the ECO alone
       reads; the rest are documents, records, table scripts and their tests, and new ``make ci`` targets.
       At 00:22, during the ECO variant's final report and before the top's sign-off, the clone was moved again, to
       8fa5f24, which removes the top's slew row from ``signoff/pending`` after the ECO had counted no pin over the
       limit (a row under which nothing fails would make the verdict FAIL). ``btb_bank``: SIGNOFF PASS, 28 checks;
       ``btb_top``: SIGNOFF PASS, 30 checks. Every own check passed but ``flat-timing``, which fails on the clock
       limits alone.
   * - after
     - 01:19 to 02:22
     - In the same clone, at 8fa5f24, beside the own checks: ``signoff run signoff/btb_bank.toml --release`` and
       ``signoff run signoff/btb_top.toml --release -D top_results=build/btb_top/results/asap7/btb_top/eco``, each with
       its own ``--out``. Both SIGNOFF PASS. Every stage of both levels through the top's finish
       was kept (``stage_sync: ... unchanged``).

Flow
~~~~

.. list-table:: Stage times of the first invocation, from the flow logs (elapsed)
   :header-rows: 1
   :widths: 40 30 30

   * - Stage
     - ``btb_bank``
     - ``btb_top`` (14 threads in detailed routing, 8 elsewhere)
   * - Synthesis
     - 1 min
     - 3 min
   * - Floorplan
     - 2 min
     - 4 min
   * - Placement
     - 5 min
     - 14 min
   * - Clock tree
     - 2 min
     - 13 min
   * - Global routing
     - 3 min, no overflow
     - 14 min, no overflow (22.61% of the resources used)
   * - Detailed routing
     - 42 min, 0 violations after 4 passes
     - 2 h 20 min, 0 violations after 23 passes
   * - Fill, GDS merge and final report
     - 3 min
     - 10 min

The bank repeats its earlier layout: the same 5,243 violations after the first routing pass, and the same sign-off
figures as the clean run (setup +71.5 ps, hold +4.4 ps). The top's layout is new, since the core inset, the SLVT
tree and the slew repair after global routing change it from placement on. At global routing
``scripts/grt_estimates.tcl`` reads the same figures as the trial of ``runs/btb_top_trials.rst``: no pin over 320
ps, 23 over 256 ps, the top's registers from 635.1 to 733.8 ps at SS, setup +26.1 ps and hold +14.4 ps, and supply
shapes from 0.247 to 397.770 um.

The top's detailed routing converged in 23 passes. Its first five passes used the 14 threads (CPU time about 12
times the elapsed time); the later ones mostly ran on one. ``scripts/drt_passes.py`` wrote the table from the flow
log:

.. list-table:: The top's detailed routing passes (14 threads)
   :header-rows: 1
   :widths: 8 22 16 27 27

   * - Pass
     - Kind
     - Violations
     - Elapsed
     - CPU
   * - 0
     - optimization
     - 18,722
     - 24 min 50 s
     - 05:04:01
   * - 1
     - optimization
     - 3,557
     - 31 min 18 s
     - 06:31:52
   * - 2
     - optimization
     - 2,709
     - 25 min 10 s
     - 05:05:17
   * - 3
     - optimization
     - 183
     - 14 min 9 s
     - 02:35:07
   * - 4
     - optimization
     - 47
     - 8 min 26 s
     - 00:28:30
   * - 5
     - guides tiles
     - 40
     - 9 min 10 s
     - 00:10:36
   * - 6
     - guides tiles
     - 39
     - 1 min 42 s
     - 00:02:18
   * - 7
     - guides tiles
     - 39
     - 1 min 47 s
     - 00:02:22
   * - 8
     - stubborn tiles
     - 10
     - 10 min 26 s
     - 01:59:33
   * - 9
     - guides tiles
     - 10
     - 1 min 13 s
     - 00:01:24
   * - 10
     - guides tiles
     - 10
     - 1 min 11 s
     - 00:01:21
   * - 11
     - stubborn tiles
     - 6
     - 1 min 45 s
     - 00:20:35
   * - 12
     - guides tiles
     - 6
     - 0 min 6 s
     - 00:00:11
   * - 13
     - stubborn tiles
     - 6
     - 1 min 14 s
     - 00:13:49
   * - 14
     - skipped by the router
     -
     -
     -
   * - 15
     - guides tiles
     - 6
     - 0 min 7 s
     - 00:00:12
   * - 16
     - stubborn tiles
     - 5
     - 1 min 9 s
     - 00:13:11
   * - 17
     - optimization
     - 11
     - 0 min 10 s
     - 00:00:18
   * - 18
     - guides tiles
     - 11
     - 0 min 7 s
     - 00:00:12
   * - 19
     - stubborn tiles
     - 5
     - 0 min 52 s
     - 00:09:57
   * - 20
     - guides tiles
     - 2
     - 0 min 3 s
     - 00:00:05
   * - 21
     - guides tiles
     - 2
     - 0 min 2 s
     - 00:00:03
   * - 22
     - stubborn tiles
     - 0
     - 0 min 19 s
     - 00:03:22

Post-route ECO
~~~~~~~~~~~~~~

The routed base read setup +13.8 ps and hold -1.2 ps, and its top registers spread from 614.6 to 709.0 ps at SS
(94.4 ps). In the first invocation the clock step narrowed the spread in four rounds and moved the bank branches to
the top's mean, at the cost of hold::

   clock skew: round 4, 14 steps, registers 623.8 to 700.6 ps (spread 76.8 ps)
   clock skew: after, registers 623.7 to 700.5 ps at SS (spread 76.8 ps, mean 662.2 ps, was 94.4 ps), banks -2.7 ps from the mean
   eco: clock  setup    17.6 ps, hold   -19.8 ps
   eco: round 4, 220 paths within 10 ps of hold (208 of them port paths within {slow 45 fast 30}), 0 cells swapped
   eco: after  setup    16.3 ps, hold    -6.3 ps
   [ERROR FLW-9070] eco: hold fails after the swaps

With the hold floor of 68bd26f, the second invocation's step undid its first subtree round, which would have taken
hold below -1.2 ps, and kept one bank branch step::

   clock skew: round 1 narrows the spread no further
   clock skew: 979 port registers, worst 49.4 ps from the mean (limit 55.55 ps, target 49.6 ps)
   clock skew: bank branches stepped, 16 cells, banks -11.4 ps from the top's mean
   clock skew: after, registers 614.5 to 709.0 ps at SS (spread 94.5 ps, mean 653.3 ps, was 94.4 ps), banks -11.3 ps from the mean
   eco: 0 drivers on faster threshold voltages for slew, 0 pins left over the limit
   eco: 231 cells on slower threshold voltages
   eco: after  setup    13.9 ps, hold     9.0 ps
   eco: done in 216 s

The spread of 94.5 ps is over the specification's 75 ps skew limit within the top, which flat timing judges.

Sign-off
~~~~~~~~

.. list-table:: Second invocation (8fa5f24)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``btb_bank``
     - ``btb_top`` (ECO variant)
   * - Verdict
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 30 checks (outline goals included)
   * - Verdict with ``--release``
     - SIGNOFF PASS (``--out build/signoff/btb_bank_release``)
     - SIGNOFF PASS (``--out build/signoff/btb_top_release``)
   * - Setup at SS, hold at FF
     - +71.5 ps, +4.4 ps
     - +13.9 ps (fill tracker's candidate into the coalescing buffer), +9.0 ps
   * - Registers on port paths, from the mean
     - 31.9 ps
     - 44.9 ps at SS, 49.4 ps at FF (limit 55.6 ps)
   * - Slew, worst pin at SS
     - 288.6 ps
     - 313.8 ps (limit 320 ps), no pin over at any corner
   * - Static drop, VDD and VSS; clock slew at TT
     - 0.544%, 0.317%; 39.1 ps
     - 1.272%, 1.216%; 48.1 ps
   * - Power at TT
     - 31.3 mW
     - 206.25 mW
   * - DRC, LVS, routing
     - clean
     - clean
   * - Mutants (all / control), coverage
     - 93% / 100%, 100% / 100%
     - 100% / 90%, 100% / 100%
   * - Bench: allocations per 1000 cycles, latencies
     - 838, 4 and 7 cycles
     - 838, 4 and 7 cycles

The same figures stand in ``doc/signoff_tables.inc``, which ``scripts/signoff_tables.py`` wrote from the two
``report.json`` files.

Own checks of the second invocation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Target
     - Result
   * - ``fourstate``
     - PASS
   * - ``bank-physical``, ``top-physical``
     - PASS, PASS (column 54.91 um, top SLVT 8.9% of logic cells and 7.9% of their area)
   * - ``top-check`` and its bad inputs
     - 101 of 101 checks; every bad input missed as expected
   * - ``flat-timing``
     - FAIL in all four runs on the clock limits alone. Setup +13.9 ps and hold +17.8 ps at SS, hold +4.4 ps at FF.
       Insertion 709.0 ps, skew within the top 94.5 ps, top to banks 93.1 to 105.3 ps at SS; 83.4 ps and 89.5 to
       94.4 ps at FF. The reports are in ``runs/flat_timing_release_1_0``.
   * - ``scan-shift``
     - PASS: the bank's 2 chains in 54 s, the top's 11 chains (18,319 flops, chains 8 and 9 of 3,901 and 3,902) in
       1,250 s
   * - ``scan-inputs``
     - PASS, 11 ports and 11 scan flops
   * - ``handoff``
     - PASS, 18 views; the top's GDS within the outline
   * - ``mutant-proofs``
     - every proof proven and every case refuted
   * - ``one-match`` and the bad-input tests
     - every bench test passed with the one-match checks and both bad inputs failed on them; every bad-input test of the own checks passed (each bad input failed as expected)

Own checks of the first invocation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``fourstate``, ``bank-physical`` and ``top-check`` (101 of 101 on the placed top) passed, and so did every bad input of
``top-check-floorplan-test``. ``top-physical``, ``flat-timing`` (all four runs), the top's ``scan-shift``,
``scan-inputs`` and ``handoff`` failed, each on the ECO's missing database or netlist; the bank's ``scan-shift``
passed (2 chains, 2,617 flops, 61 s).

Earlier attempts
----------------

Release run of 4ba86ed
~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` in a fresh clone of 4ba86ed, in two invocations in the same clone, with no file changed between them.
``scripts/stage_sync.py`` keeps every stage whose inputs are unchanged by content, so the second invocation started
again at the first stage without results. A stage that a stop cut short is run again from its start. Flow runs used 8
threads, the top's detailed routing included.

.. list-table:: Invocations
   :header-rows: 1
   :widths: 10 30 60

   * - Run
     - Time (UTC, 2026-12-23)
     - Outcome
   * - 1
     - 08:52:56 to about 15:40
     - Both levels from an empty build folder: the bank to GDS and views, the top through global routing, and the
       top's detailed routing through its eleventh pass (22 violations), where the session's stop ended it. CI (15 min
       2 s) ran beside the bank's detailed routing, and a 4-thread ECO trial on a copy of the routed bank
       (``runs/btb_top_trials.rst``) beside the top's first detailed routing passes.
   * - 2
     - from 16:22
     - ``make signoff`` again in the same clone. Every stage of both levels up to the top's global routing was kept
       (``stage_sync: ... unchanged``), and the top's detailed routing started again from its first pass. The trial of
       ``runs/btb_top_trials.rst`` (4 threads, to 17:56) and the first stages of the cee130a run (below, from 18:37)
       ran beside it.

.. list-table:: Stage times of the first invocation, from the flow logs
   :header-rows: 1
   :widths: 40 30 30

   * - Stage
     - ``btb_bank``
     - ``btb_top``
   * - Synthesis to placement
     - 6 min
     - 15 min
   * - Clock tree
     - 2 min
     - 10 min
   * - Global routing
     - 3 min, no overflow
     - 14 min, no overflow (22.4% of the resources used)
   * - Detailed routing
     - 40 min, 0 violations
     - stopped in its twelfth pass (second invocation: see below)
   * - Finish
     - 2 min
     - see below

The top's detailed routing repeats the clean run's violation sequence pass by pass in both invocations, which is
consistent with the layout repeating that run's exactly. Its first five passes run on all 8 threads (CPU time about 7.6
times the elapsed time) and take about 24 CPU-hours together. From the sixth pass on, the router works on one region at
a time and its CPU time equals its elapsed time, so more threads would not shorten those passes.

.. list-table:: The top's detailed routing passes (elapsed time, CPU time)
   :header-rows: 1
   :widths: 10 14 38 38

   * - Pass
     - Violations
     - First invocation
     - Second invocation
   * - 0
     - 21,203
     - 36 min 28 s (04:38:36 CPU)
     - 38 min 6 s (04:49:03 CPU)
   * - 1
     - 4,365
     - 1 h 2 min (07:49:10 CPU)
     - 52 min 32 s (06:37:35 CPU)
   * - 2
     - 3,332
     - 52 min 59 s (06:27:55 CPU)
     - 48 min 58 s
   * - 3
     - 431
     - 37 min 55 s (03:57:38 CPU)
     - not reached
   * - 4
     - 267
     - 13 min 57 s (00:45:44 CPU)
     - not reached
   * - 5
     - 107
     - 10 min 0 s (00:13:28 CPU)
     - not reached
   * - 6
     - 96
     - 9 min 2 s (00:11:01 CPU)
     - not reached
   * - 7
     - 49
     - 41 min 48 s (00:42:26 CPU)
     - not reached
   * - 8
     - 29
     - 8 min 45 s (00:09:16 CPU)
     - not reached
   * - 9
     - 29
     - 4 min 35 s (00:04:52 CPU)
     - not reached
   * - 10
     - 22
     - 4 min 11 s (00:04:31 CPU)
     - not reached
   * - 11
     - 22
     - 3 min 59 s (00:04:31 CPU)
     - not reached

The second invocation was in pass 3 when the session's stop ended it, about 2 h 45 min into the routing. The next
session's machine held neither clone's build folder, so this run cannot be continued and has no routed top.

Run of cee130a
~~~~~~~~~~~~~~

A ``make signoff`` in a fresh clone of cee130a (core inset, SLVT clock tree, slew repair after global routing, the
top's detailed routing at 14 threads) started at 18:37 beside the second invocation above, meant to stop when the top's
detailed routing began, so as not to share the machine with the release run's routing. The session's stop ended it in
the bank's detailed routing, and its build folder was not on the next session's machine. e02acd2 differs from cee130a only in
records and ``scripts/grt_estimates.tcl``, which no flow stage reads, so the release run above repeats what this run
would have built.

A ``make signoff`` in a fresh clone of aeb6cf5 (which differs from 4ba86ed in documents and in options of
``flow/common/eco.tcl`` whose defaults are unchanged) started at 15:47 and was stopped at 16:21 in the bank's first
detailed routing pass, when the figures showed this machine no faster than in the first invocation: the bank's pin
access took 1 min 36 s (1 min 2 s in the first invocation) and its first pass 9 min 56 s (8 min 2 s), with the same
5,243 violations, beside a 4-thread job. The release run's second invocation took its place.
