make signoff from a fresh clone
===============================

This run was meant as the release run: ``make signoff`` once, in a fresh clone with an empty build folder. It did not
end in one piece. The first invocation built both levels from nothing through detailed routing and then stopped at the
top's final report, and four more invocations in the same clone were needed, each after a fix. Every stage up to the
top's routing comes from the first invocation, which later invocations kept by content (``scripts/stage_sync.py``).
Release 1.0 is therefore not marked on this run. Flow runs used 8 threads, and the machine ran other jobs beside it, so
its times are longer than on a quiet machine.

Invocations
-----------

.. list-table::
   :header-rows: 1
   :widths: 10 18 26 46

   * - Run
     - Commit
     - Time (UTC)
     - Outcome
   * - 1
     - e8c6ae4, moved to 48a36f5 and fe89979 while routing
     - 22:35 to 01:47
     - Both levels from an empty build folder. The bank to GDS, views and figures, the top through synthesis, placement,
       clock tree, global routing and detailed routing. Stopped at the top's final report (PSM-0069, check connectivity
       failed on VSS: 138 cells on the south edge's ground rail, which only the post-route ECO joined).
   * - 2
     - 3f69a02
     - about 02:04 to 02:06
     - The final report's hook now joins the edge rails. Stopped in it: ``::edge_pins`` unset, because ORFS sources the
       hook inside a procedure.
   * - 3
     - 8d08c0a
     - about 02:07 to 02:10
     - Stopped at the GDS merge: ``6_final.def`` missing. ``stage_sync.py`` had recorded the finish stage's inputs
       before the failed report, and dated its failed log, so the flow took the report as done. The report's log was
       removed by hand.
   * - 4
     - 8d08c0a
     - about 02:29 to 02:44
     - The final report passed. ``btb_bank``: SIGNOFF PASS, 28 checks. The top's ECO stopped (FLW-9070): its clock
       step sped up the trunks, which took setup from -0.5 to -17.0 ps and widened the spread, and no later round could
       then pass the setup floor. Stopped by hand during the bad-input tests.
   * - 5
     - ad8424b
     - 02:44 to 04:01
     - See the figures below.

Both moves of the clone during the first invocation changed only the post-route ECO, tests and documents, which no
stage before the ECO reads. The first invocation's parent ``make`` had read the Makefile of e8c6ae4, and sub-makes read
the files of the commit at hand.

Flow
----

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Stage
     - ``btb_bank``
     - ``btb_top``
   * - Synthesis to placement
     - 6 min
     - 9 min
   * - Clock tree
     - 2 min
     - 6 min
   * - Global routing
     - 2 min, no overflow
     - 10 min, no overflow after 3 rounds
   * - Detailed routing
     - 26 min, no violations
     - 2 h 6 min, 0 violations after 23 passes (21,203, 4,365, 3,332, 431, 267, 107, 96, 49, ... 3, 3, 0)
   * - Finish
     - 1 min
     - 4 min

The bank repeats its signed-off layout of 06461c7 exactly (setup +71.5 ps, hold +4.4 ps). The top does not repeat the
layout of 3ff43c5, because its synthesis read the functional SDC with the scan-input exception of b59fa88. Its routed
base came out with setup -0.5 ps and its clock spread 647.0 to 781.9 ps at SS (134.9 ps), against 623.0 to 731.4 ps
before.

Post-route ECO
--------------

The fifth invocation's ECO (``make top-eco``) read the routed base at setup -0.5 ps and hold -0.4 ps. Its clock step
found no trunk phase that kept setup, narrowed the spread in two rounds and stepped the bank branches::

   clock skew: before, registers 647.0 to 781.9 ps at SS (spread 134.9 ps, mean 693.9 ps)
   clock skew: 0 cells of the top's trunks moved to faster cells, registers 647.0 to 781.9 ps (mean 693.9 ps)
   clock skew: round 2, 43 steps, registers 656.3 to 761.6 ps (spread 105.3 ps)
   clock skew: after, registers 656.1 to 761.4 ps at SS (spread 105.3 ps, mean 701.3 ps, was 134.9 ps), banks -29.1 ps from the mean
   eco: 366 cells on slower threshold voltages
   eco: after  setup     7.1 ps, hold     8.8 ps

Sign-off
--------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``btb_bank``
     - ``btb_top`` (ECO variant)
   * - Verdict
     - SIGNOFF PASS, 28 checks
     - SIGNOFF FAIL: 26 passed, slack, clocks, electrical and record failed
   * - Setup at SS, hold at FF
     - +71.5 ps, +4.4 ps
     - -0.24 ps at ``fill_in_data[264]`` (1 of 17,896 endpoints), +8.8 ps
   * - Registers on port paths, SS
     - within the limit
     - 56.5 ps from the mean against 55.6 ps (9 of 978, fill stage registers)
   * - Slew
     - within 320 ps
     - 343 ps at SS against 320 ps at 15 pins (``_43440_/C``, ``_43330_/C``)
   * - Static drop, clock slew at TT
     - 0.54%, 39.1 ps
     - 1.68% (11.8 mV), 40.0 ps
   * - DRC, LVS, routing
     - clean
     - clean
   * - Mutants (all / control), coverage
     - 93% / 100%, 100% / 100%
     - 100% / 90%, 100% / 100%
   * - Bench: allocations per 1000 cycles, latencies
     - 838, 4 and 7 cycles
     - 838, 4 and 7 cycles
   * - Cells at synthesis
     - 10,392
     - 35,718

The top's record check fails only because its setup figure moved from the recorded +27.0 ps.

Own checks
----------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Target
     - Result
   * - ``fourstate``
     - PASS
   * - ``bank-physical``, ``top-physical``
     - PASS, PASS (column 54.91 um, top SLVT share 4.3% of logic area)
   * - ``top-check`` and its bad inputs
     - 101 of 101 checks; every bad input missed as expected
   * - ``flat-timing``
     - FAIL in all four runs on the clock limits alone. Setup +15.4 ps and hold +14.1 ps at SS, hold +4.4 ps at FF.
       Insertion 761.4 ps, skew within the top 105.3 ps, top to banks 120.7 to 122.2 ps at SS and 87.0 to 87.6 ps at FF.
       The reports are in ``runs/flat_timing``.
   * - ``scan-shift``
     - PASS: the bank's 2 chains in 15 s, the top's 11 chains (18,319 flops, chains 8 and 9 of 3,899 and 3,904) in 459 s
   * - ``scan-inputs``
     - PASS, 11 ports and 11 scan flops
   * - ``handoff``
     - 18 views written. FAIL on one: the top's GDS spans y from -0.023 to 398.003 um against the 397.98 um outline.
       The SPEF pass with ``--one-rc-set``.
   * - ``mutant-proofs``
     - every proof proven and every case refuted

``one-match`` passed (every bench test with the checks, and both bad inputs failed on them), and so did every bad-input
test of the own checks. The run ended at 04:01 with ``signoff: failed: top-signoff flat-timing handoff``.

Causes and next steps
---------------------

The clean layout's clock differs from that of 3ff43c5 more than its netlist does: 35,718 cells at synthesis in both,
but a spread of 134.9 ps after routing against 108.4 ps. The clock step narrowed it to 105.3 ps and no further, because
every trunk phase, which had brought the insertion delay down on the earlier layout, cost setup here. The setup miss
is on a fill bus input whose capture register sits in the late fill stage subtree, and the port register miss is the
same subtree. A step that speeds up the fill stage's subtree where it alone is late would address both. The slew
misses at 15 pins were not repaired by the flow at a margin of 20%. The run also showed that ``stage_sync.py`` stamps a
stage before it runs.
