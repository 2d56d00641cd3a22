make signoff for release 1.0
============================

The release run: ``make signoff`` in a fresh clone of 4ba86ed with an empty build folder. On this machine one run takes
about eight hours, longer than a session, so it has needed more than one invocation in the same clone, with no file
changed between them. ``scripts/stage_sync.py`` keeps every stage whose inputs are unchanged by content, so a later
invocation starts again at the first stage without results. A stage that a stop cut short is run again from its start.
Flow runs use 8 threads.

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

Flow
----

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
     - running at the time of writing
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

State
-----

At 18:45 the second invocation was in the top's third detailed routing pass. At the first invocation's pace its
routing ends about five hours after its start, near 21:30, and the steps after it take about two hours more, so the
run may not end before this session stops. If it does not, a third invocation in the same clone keeps every stage
through the top's routing, if that ended, and runs the finish, the ECO, both sign-offs and the own checks again.
Release 1.0 is not marked at the time of writing.

On this machine ``make signoff`` takes about eight hours: about 1 h 20 min to the top's global routing, about five
hours of the top's detailed routing at 8 threads, and about two hours after it. cee130a runs the top's detailed
routing at 14 threads, which should take its first five passes from about 3 h 20 min to about 2 h; its later passes
run on one thread and take about 1 h 30 min whatever the count.

Other runs of the day
---------------------

- A ``make signoff`` in a fresh clone of aeb6cf5 (which differs from 4ba86ed in documents and in options of
  ``flow/common/eco.tcl`` whose defaults are unchanged) started at 15:47 and was stopped at 16:21 in the bank's first
  detailed routing pass, when the figures showed this machine no faster than in the first invocation: the bank's pin
  access took 1 min 36 s (1 min 2 s in the first invocation) and its first pass 9 min 56 s (8 min 2 s), with the same
  5,243 violations, beside a 4-thread job. The release run's second invocation took its place.
- A ``make signoff`` in a fresh clone of cee130a (core inset, SLVT clock tree, slew repair after global routing, the
  top's detailed routing at 14 threads) started at 18:37. It is stopped by hand when the top's detailed routing starts,
  so that it does not share the machine with the release run's routing and sign-off, and is to be started again in
  the same clone, where it keeps every finished stage.
