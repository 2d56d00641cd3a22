make signoff for release 1.0
============================

The release run: ``make signoff`` once, in a fresh clone of 4ba86ed with an empty build folder, started at 08:52:56 UTC
on 2026-12-23 with ``time make signoff``. Flow runs use 8 threads. CI (15 min 2 s) ran beside the bank's detailed
routing, and a 4-thread ECO trial on a copy of the routed bank (``runs/btb_top_trials.rst``) beside the top's first
detailed routing passes. The machine of this run was slower than that of the clean run: the same stages took 1.4 to
1.6 times as long.

Flow
----

.. list-table:: Stage times from the flow logs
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
     - running at the time of writing: 96 violations after the sixth pass at 14:33, 4 h 6 min in
   * - Finish
     - 2 min
     - not reached at the time of writing

The top's detailed routing began at 10:27 and ended its first two passes with 21,203 and 4,365 violations, as the
clean run's did, which is consistent with the layout repeating that run's exactly. Its passes ended with 21,203, 4,365,
3,332, 431, 267, 107, 96 and 49 violations, the clean run's sequence, and it stood at 22 violations after its tenth
pass at 15:25, about 5 h in. The first pass took 36 min, the second 68 min and the
third about 50 min.

State
-----

At 14:33 the run was in the top's seventh detailed routing pass, 5 h 40 min after its start. The clean run needed about
80 minutes from the top's final report to the end of ``make signoff``, about two hours at this machine's pace, so the
run cannot end within the eight hours of the session that started it, and the session's work had to land before it
ended. Release 1.0 is not marked on it.

On this machine ``make signoff`` takes about eight hours: about 1 h 20 min to the top's global routing, four to five
hours of the top's detailed routing at 8 threads, and about two hours after it. A release run that is to end within a
session needs the top's detailed routing shortened: more threads for that stage alone (results repeat only at a fixed
count, so the count is part of the release), a layout that the router settles in fewer passes, or both. The bank's own
checks and the top's post-route checks could also run side by side.
