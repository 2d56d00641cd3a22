make signoff for release 1.1
============================

The release 1.1 run is one ``make signoff`` in a fresh clone of bf37492 with an empty build folder, in one invocation,
started at 14:30:30 (UTC, 2026-12-24). bf37492 carries the flow of the equalized clock tree (f111549, with the ECO's
bank step of 5e342f0) and ``scripts/signoff.sh`` (3558128), which starts each own check as soon as its inputs exist,
beside the flow; it differs from 3558128 only in the README. The flow runs on 8 threads and the top's detailed routing
on 14. Beside the run, ``signoff run signoff/NAME.toml --release`` ran on each level as soon as its inputs existed.

The run took 6 h 12 min 6 s from its start to its end (14:30:30 to 20:42:36) and ended with ``signoff: 20:42:36 every own check passed``. The run of 3558128 (section An earlier run of 3558128) had
reached the end of flat timing about 1 h sooner (4 h 52 min against 5 h 55 min); beside this one ran the top's ``signoff run --record``
and two CI runs, at lower priority, and the top's detailed routing alone took 29 min longer.

An earlier run of 3558128
-------------------------

One ``make signoff`` in a fresh clone of 3558128, started at 09:09:11 (UTC, 2026-12-24), passed every step that it
reached and was ended by a stop of the machine's session at about 14:02, while the hand-off views and the flat timing
bad-input cases ran (``signoff: 14:01:42 start handoff``). Its bank gave SIGNOFF PASS with 28 checks, also with
``--release`` (20 min 24 s), and its top SIGNOFF PASS with 30 checks (39 min 32 s); the top's ``--release`` run was
ended by the stop. Flat timing passed all four runs, and every other own check passed. Its top databases, from
synthesis to the ECO's ``6_final.odb`` and ``6_final.v``, are byte for byte those of the equalized tree's run (md5 of
``4_cts.odb``, ``5_1_grt.odb``, ``5_2_route.odb`` and the ECO's ``6_final.odb``), and its detailed routing took 2 h 5
min at 14 threads for the same 22 passes. The release 1.1 run starts again from an empty build folder, because the
release must come from one invocation.

Timeline
--------

From the script's own lines in the run's output (``signoff: HH:MM:SS``); each check's log is in
``build/signoff_logs``.

.. list-table::
   :header-rows: 1
   :widths: 20 35 45

   * - Time (UTC)
     - Flow
     - Beside the flow
   * - 15:33:35
     - ``bank-views`` done, 1 h 3 min
     -
   * - 15:43:56
     -
     - ``bank-signoff`` passed, 10 min 21 s
   * - 15:43:59
     -
     - ``bank-physical`` passed, 3 s
   * - 15:45:30
     -
     - ``scan-shift-bank`` passed, 1 min 31 s
   * - 15:48:23
     -
     - ``scan-shift-cases`` passed, 2 min 53 s
   * - 15:48:27
     -
     - ``fourstate`` passed, 4 s
   * - 16:07:22
     -
     - ``one-match`` passed, 18 min 55 s
   * - 16:19:12
     -
     - ``mutant-proofs`` passed, 11 min 50 s
   * - 16:19:50
     -
     - ``handoff-cases`` passed, 38 s
   * - 19:24:04
     - ``top-eco`` done, 3 h 50 min
     -
   * - 19:24:11
     -
     - ``top-physical`` passed, 7 s
   * - 19:24:27
     -
     - ``top-check`` passed, 16 s
   * - 19:26:35
     -
     - ``top-check-floorplan-test`` passed, 2 min 8 s
   * - 19:27:03
     -
     - ``scan-inputs`` passed, 28 s
   * - 19:32:10
     -
     - ``scan-inputs-cases`` passed, 5 min 7 s
   * - 19:32:50
     -
     - ``check-physical-test`` passed, 40 s
   * - 19:33:03
     -
     - ``power-sources-test`` passed, 13 s
   * - 19:57:38
     -
     - ``scan-shift-top`` passed, 24 min 35 s
   * - 20:21:39
     - ``top-signoff`` passed, 57 min 35 s
     -
   * - 20:25:28
     - ``flat-timing`` passed, 3 min 49 s
     -
   * - 20:28:42
     -
     - ``handoff`` passed, 3 min 14 s
   * - 20:42:36
     -
     - ``flat-timing-cases`` passed, 17 min 8 s
   * - 20:42:36
     -
     - ``scan-shift-top-netlist`` passed, the ECO netlist equals sign-off's export


Flow
----

.. list-table:: Stage times, from the flow logs (elapsed)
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
     - 6 min
     - 15 min
   * - Clock tree
     - 3 min
     - 13 min
   * - Global routing
     - 4 min
     - 14 min
   * - Detailed routing
     - 41 min
     - 2 h 34 min (22 passes to 0 violations)
   * - Fill, GDS merge and final report
     - 3 min
     - about 10 min (log times 18:58 to 19:08)
   * - Post-route ECO, its report and GDS merge
     - none
     - about 16 min (19:08 to 19:24)
   * - Views (LEF and Liberty at SS, FF and TT, one session a corner)
     - in ``bank-views``
     - written by ``make handoff``

The bank repeats its layout of the earlier runs: 5,243 violations after the first routing pass, 0 after the fourth, and
the same sign-off figures (setup +71.5 ps, hold +4.4 ps). The top's synthesis, floorplan, placement and clock tree
databases are byte for byte those of the equalized tree's run (run record "Clock tree equalized before routing"), which
had kept them from the release 1.0 run and built the clock tree again; its global routing and detailed routing databases and the ECO's
``6_final.odb`` and ``6_final.v`` are byte for byte those of that run as well (md5), so every figure of the top repeats
it. Detailed routing took the same 22 passes to 0 violations (first pass 18,286, then 3,370, 2,432, 185, 42) in 2 h 34
min at 14 threads, against 2 h 19 min in the equalized tree's run and 2 h 5 min in the run of 3558128: beside it ran
the top's ``signoff run --record`` (``runs/signoff.csv``) and a CI run, both at lower priority. Global routing ended
with 0 overflow at 22.62% of the resources. The ECO's clock step narrowed the top's registers from 624.8 to 682.9 ps
(58.1 ps) to 640.8 to 675.8 ps (35.0 ps) at SS, with the banks 12.4 ps ahead of the top's mean; the ECO ended with setup
+25.7 ps and hold +8.3 ps (log of ``make top-eco``).

Sign-off
--------

``signoff run signoff/btb_bank.toml`` (``bank-signoff``, 621 s): SIGNOFF PASS, 28 checks passed; not applicable:
frozen, antenna, rebuilt, levels, goals, faults. Setup +71.5 ps at SS, hold +4.4 ps at FF, cell area 1,862.9 um2, power
31.3 mW, record 19 of 19. With ``--release``, beside the top's flow (15:44:03 to 16:03:17): SIGNOFF PASS, 28 checks.

``signoff run signoff/btb_top.toml`` on the ECO variant (``top-signoff``, 3,455 s): SIGNOFF PASS, 30 checks passed;
not applicable: frozen, antenna, rebuilt, faults. Goals 8 of 8 (the outline 198.99 by 397.98 um, 79,194 um2), record 20
of 20, setup +25.7 ps at SS, hold +8.3 ps at FF, 37,302 timed endpoints, cell area 6,344.7 um2, wire 542,161 um, power
206.4 mW, IR 1.408% (VDD) and 1.218% (VSS), clock slew 47.8 ps at TT, port registers within 16.5 ps (SS) and 30.1 ps
(FF) of the mean, DRC (258 rules), LVS and routing clean. With ``--release``, beside it at lower priority (19:24:21 to 21:19:29): SIGNOFF PASS, 30 checks, goals 8 of 8, record 20
of 20.

The tables of ``doc/signoff_tables.inc`` are generated from these two reports (``make signoff-tables``).

Own checks
----------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Target
     - Result
   * - ``bank-signoff``, ``top-signoff``
     - SIGNOFF PASS at both levels (28 and 30 checks), section Sign-off
   * - ``bank-physical``, ``top-physical``
     - PASS, both levels
   * - ``top-check`` (floorplan of the placed top)
     - PASS, 101 checks, 0 missed
   * - ``top-check-floorplan-test``, ``check-physical-test``
     - 6 and 7 bad inputs, each failing as it must
   * - ``fourstate``
     - PASS
   * - ``scan-shift-bank``, ``scan-shift-top``
     - PASS: 2 chains of the bank (1,308 and 1,309 flops, 91 s), 11 chains of the top on the ECO netlist (1,475 s)
   * - ``scan-shift-cases``
     - 4 bad inputs, each failing as it must
   * - ``scan-inputs``, ``scan-inputs-cases``
     - PASS (11 ports, 11 scan flops, 12 scan flop cells proven); 17 cases passed
   * - ``power-sources-test``
     - every case behaved as expected
   * - ``one-match``
     - every bench test passed with the one-match checks, and every bad input failed on its check (1,135 s)
   * - ``mutant-proofs``
     - every proof proven and every case refuted (710 s)
   * - ``handoff``, ``handoff-cases``
     - PASS, 18 views; 40 cases passed
   * - ``flat-timing``
     - all four runs PASS with every clock limit: setup +25.7 ps, hold +22.4 ps (SS) and +1.2 ps (FF), insertion
       683.9 ps, skew within the top 35.0 ps (SS) and 53.7 ps (FF), top to banks at most 65.3 ps (SS) and 63.8 ps (FF)
   * - ``flat-timing-cases``
     - 8 bad inputs, each failing a functional run at SS (1,028 s)
   * - netlist of ``scan-shift-top`` against sign-off's export
     - equal (``scan-shift-top-netlist``)
