Release 1.1
===========

Release 1.1 of Dollarbird-BTB is commit bf37492. Its figures come from one ``make signoff`` run in a fresh clone with
an empty build folder, in one invocation, the release 1.1 run (run record "make signoff for release 1.1"). The run
took 6 h 12 min and ended with every own check passed; both levels give SIGNOFF PASS, and also with ``--release``.
bf37492 differs from 3558128, which carries the last change to the flow, only in the README. Commits after bf37492 add
the run's records, the generated tables and documents, and change no file that the flow, the
sign-off or an own check reads.

Changes from release 1.0
------------------------

- The top's clock tree is equalized before routing (f111549, specification section Clocking): long clock nets are
  buffered before the balance, the tree buffers are SLVT, one rounded-down group round is followed by padding each
  subtree to its latest leaf, the bank and memory branches are buffered along their own paths, and the banks lead
  the top's registers by 20 ps.
- The post-route ECO's bank step aims at the top's mean again (5e342f0).
- ``make mutant-proofs`` also proves that the design and mutant 104 keep the interface's counter read rule (bd4de1d).
- ``make signoff`` runs each own check as soon as its inputs exist, beside the flow (``scripts/signoff.sh``,
  3558128), so that one invocation of it takes about five hours here.

The RTL, constraints, floorplan, power grid and the bank are those of release 1.0.

Contents
--------

As release 1.0 (release notes "Release 1.0", section Contents), with the changes above. The hand-off views are built
by ``make handoff`` and not committed; the integration notes list each view with its source.

Figures
-------

.. include:: release-1.1-signoff_tables.inc
   :start-after: .. table-begin: verdicts
   :end-before: .. table-end: verdicts

.. include:: release-1.1-signoff_tables.inc
   :start-after: .. table-begin: figures
   :end-before: .. table-end: figures

.. include:: release-1.1-flat_timing_tables.inc
   :start-after: .. table-begin: verdicts
   :end-before: .. table-end: verdicts

.. include:: release-1.1-flat_timing_tables.inc
   :start-after: .. table-begin: limits
   :end-before: .. table-end: limits

Own checks in the release 1.1 run, each named by its ``make`` target (run record "make signoff for release 1.1",
section Own checks): physical and floorplan checks of both levels (the top's 101 checks with 0 missed), four-state,
scan shift of both levels (11 chains of the top on its ECO netlist), scan inputs, one-match, the mutant proofs, the
hand-off views (18, all passing their content check) and flat timing (all four runs PASS) passed, and every bad-input
test failed as it must.

Open
----

No target is missed. These weaknesses stay, each described in the README:

- Mutant 104 of the top survives; the interface allows its behaviour (the counter copy lands one edge early), and
  ``make mutant-proofs`` holds the design and the mutant to the interface's counter read rule.
- The worst flat hold at FF is +1.2 ps, on a bank output path whose hold the bank's Liberty view reads 9.8 ps
  better than flat timing does (17.1 to 20.7 ps on these paths at SS).
- The banks' 20 ps of lead leaves the skew from the top's latest register to a bank's earliest at 65.3 ps of 75 ps;
  about 10 ps of lead would even both directions out, and was not tried.
- ``flow/btb_top/clock_tree.tcl`` repeats most of ``flow/common/post_cts.tcl``.
- The top synthesized to 35,718 cells against the 16,000 planned; the bank's write queue drops 3.7% of the workload's
  demotions at its largest allowed depth; the SDC views source the sign-off tool's helpers.
