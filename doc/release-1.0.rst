Release 1.0
===========

Release 1.0 of Dollarbird-BTB is commit 8fa5f24. Release 1.1 (release notes "Release 1.1") follows it. Its figures come from one ``make signoff`` run in a fresh clone with
an empty build folder, the release run (run record "make signoff for release 1.0"). The run took two invocations in
the same clone: the first built both levels from e02acd2 through the top's finish and stopped at the top's post-route
ECO on hold, and the second, after the ECO fix of 68bd26f and the pending list of 8fa5f24, kept every flow stage and ran
the ECO, both sign-offs and every own check. Commits after 8fa5f24 add records, documents, the table scripts' outputs
and a proof for mutant 104, which reads the release's RTL unchanged. From f111549 on, the top's clock tree step is
changed (specification, section Clocking), so the top's layout differs from the release's. That layout is recorded in
the run record "Clock tree equalized before routing" and is not part of release 1.0.

Contents
--------

- RTL of ``btb_top`` and ``btb_bank`` (``rtl/``), the register file's behavioural model (``macros/``), the reference and
  Murphi models (``model/``) and the self-checking testbench (``tb/``).
- Constraints of both levels in ``func`` and ``shift`` (``constraints/``), with the bank's port budgets.
- The ORFS configuration and hook scripts of both levels (``flow/``): floorplan, pins, power grid, clock tree, scan
  stitching, repair and the post-route ECO.
- Sign-off configurations with the specification's limits and the bump feed points (``signoff/``).
- The own checks: four-state, floorplan, physical, scan shift, scan inputs, flat timing, hand-off content, mutant
  proofs and the one-match bench, each with bad inputs (``scripts/``, ``tests/``).
- Documents: specification, interface, integration notes and the design review table.
- The hand-off views, built by ``make handoff`` and not committed: the bank's LEF, Liberty at SS and FF and GDS, the
  top's GDS merged with the banks', the top's LEF and Liberty at SS and FF, the netlists of both levels, SPEF of both
  levels at SS and FF, and the SDC of each mode. The integration notes list each view with its source.

Figures
-------

.. include:: release-1.0-signoff_tables.inc
   :start-after: .. table-begin: verdicts
   :end-before: .. table-end: verdicts

.. include:: release-1.0-signoff_tables.inc
   :start-after: .. table-begin: figures
   :end-before: .. table-end: figures

.. include:: release-1.0-flat_timing_tables.inc
   :start-after: .. table-begin: verdicts
   :end-before: .. table-end: verdicts

.. include:: release-1.0-flat_timing_tables.inc
   :start-after: .. table-begin: limits
   :end-before: .. table-end: limits

Own checks in the release run: four-state PASS; physical PASS at both levels; floorplan check 101 of 101 on the placed
top and every bad input missed as expected; scan shift PASS through all 11 chains (18,319 flops); scan inputs PASS;
hand-off content check PASS on all 18 views; mutant proofs: every proof proven and every case refuted. Flat timing
fails in all four runs on the clock limits alone.

Open
----

- Flat timing's clock limits: insertion delay 709.0 ps against 700 ps, skew within the top 94.5 ps and across levels up
  to 105.3 ps against 75 ps at SS. The post-route ECO's clock step could narrow the top's spread to 76.8 ps on this
  layout only by taking hold to -19.8 ps, which its swaps could not mend, so it now keeps hold and leaves the spread.
  Sign-off's own clock checks (port registers within 55.6 ps of the mean, clock slew) pass.
- Mutant 104 of the top survives; the interface allows its behaviour (the counter copy lands one edge early). A proof
  added after the release (``make mutant-proofs`` on bd4de1d) holds the release's ``btb_apb`` and the mutant to the
  interface's counter read rule.
- The top synthesized to 35,718 cells against the 16,000 planned; the bank's write queue drops 3.7% of the workload's
  demotions at its largest allowed depth; the SDC views source the sign-off tool's helpers; the bank's Liberty view
  reads hold on its outputs better than flat timing does.
