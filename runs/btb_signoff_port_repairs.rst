Port repairs: new layout and make signoff
=========================================

Release 1.1 (bf37492) broke three rules at its ports. Records of one block that reach the coalescing buffer through
two aliasing addresses were not merged, allocations of new blocks that all fall in one first-level set ran at about
330 per 1,000 cycles, and a counter read that met a core reset could end without the report, during the reset, or
report one reset twice. This record gives the causes, the repairs and their tests, the new layout of the top, and the
``make signoff`` run from a fresh clone that signs the repaired design off.

Causes and repairs
------------------

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Fault
     - Cause
     - Repair
   * - Aliasing records not merged
     - ``btb_coalesce`` keyed each record by the full 42-bit block and the context, while a block's identity is its
       first-level set, tag and context. Two addresses that differ only in bits that the fold cancels opened two entries,
       and the tracker dropped the second.
     - The key is ``{ptag, block[9:0], context}``, formed in front of the record register (d47f10e). 120 fewer flops.
       No other unit compares full addresses.
   * - Same-set allocation rate
     - ``btb_allocate`` held the head of each queue while an allocation to its set was in the read or compare stage,
       because the register file returns the old word when a read meets a write. One set took an allocation every
       third cycle.
     - No hold. The later allocation's compare stage takes the earlier one's write from the write stage, or from a
       one-cycle copy of the last write when its read met that write (be29541). ``model/pipeline.m`` follows.
   * - Counter read against a core reset
     - The acknowledge could fall inside a core reset, and the release that loads the report flag is gated by the
       reset, so the APB side completed with the copy from before the reset and a stale flag.
     - An open-read level (``read_open_q``) crosses into ``clk``, and through a core reset the acknowledge holds while a
       read is open (3b9cd99). The power-up report is kept. A reset that begins within 4 ``pclk`` cycles before a read
       completes is reported by the next read.

Tests
-----

Each fault has a test in the testbench, written from the specification (019ffcb), run inside an existing run because
the bench takes at most twelve: ``aliasing`` in ``+test=contexts``, ``same_set_rate`` in ``+test=same_set`` and
``reset_during_read`` in ``+test=reset_core``. The reference model keys trained slots by block identity. The contest
case of ``+test=promotion`` required every new block of one set to hit; with allocations one cycle apart its victims
overrun one bank's write queue, so it now lets a block miss only where a queue drop was counted (a1c6c70).

``signoff run signoff/btb_top.toml --only design,bench`` with the new testbench on the RTL of release 1.1 (40b542b):

::

  FAIL  bench        13 of 16 items passed, 57 s
    fail run/test=reset_core: reset_during_read: a read with pslverr completed before the reset ended in 5 cases
    fail run/test=contexts: aliasing: set 20; lookup of 324b23674d4 gave level 1 {2:1:187bd29aae9b -},
         expected level 1 {9:5:1b8fa29d2d12 2:1:187bd29aae9b}
    fail run/test=same_set: same_set_rate: sets '{'h34}: 96 windows below 500 allocations per 1000 cycles,
         worst 1691 allocations from edge 23380 to edge 28380 (5000 cycles at least), 2500 needed

On the repaired RTL every run passes (16 of 16 items), with 873 allocations per 1,000 cycles in the workload against
838, lookup latencies 4 and 7 cycles, and 196 queue drops against 147.

Layout in the working build
---------------------------

The repaired RTL (c772748) was first taken to GDS in the working build folder. Global routing had no overflow (22.32%)
and detailed routing reached 0 violations after 17 passes. The top's sign-off then failed one check, ``record``: the
excepted endpoints rose from 294 to 298, the open-read synchronizer's first stage among them, and every other figure lay
within 2% of the record. Flat timing missed the skew limit between the top and two banks at SS:

::

  skew top to u_bank0, clk                75.1      75.0  over
  skew top to u_bank2, clk                75.5      75.0  over

The tree put the western banks' branches (``u_bank0`` and ``u_bank2``) 23.0 and 23.4 ps ahead of the top's mean and the
eastern ones within 2 ps of it, and the ECO's bank step moves all four branches together, so it had no step that
brought their mean nearer. 7dedaa0 adds a step of each bank's own branch, the clock cells above that bank alone:

::

  clock skew: u_bank2 branch stepped, 3 cells, -7.6 ps from the top's mean (was -23.4 ps)
  clock skew: u_bank0 branch stepped, 3 cells, -7.0 ps from the top's mean (was -23.0 ps)

.. list-table:: Flat timing at SS on the working build, before and after the step of each bank's branch
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure (ps)
     - Before
     - After
     - Limit
   * - Skew top to u_bank0, u_bank1, u_bank2, u_bank3
     - 75.1, 57.7, 75.5, 58.5
     - 58.5, 57.7, 59.1, 58.5
     - 75
   * - Setup, hold (``func``, SS)
     - +22.1, +10.6
     - +22.1, +10.6
     - 0

``runs/signoff.csv`` was renewed in three steps by ``signoff run --record``: the bench figures (``--only
design,bench``, allocations 838 to 873 per 1,000 cycles, queue drops 147 to 196), the excepted endpoints (``--only
exceptions``), and then every figure of the top from a full run on the stepped ECO (SIGNOFF PASS, 29 checks). Two
``make signoff`` runs from fresh clones, of c772748 and f7fd748, were stopped by hand during the bank's stages once
the working build had shown these misses.

make signoff
------------

One ``make signoff`` in a fresh clone of 7dedaa0 with an empty build folder, in one invocation, started at 12:37:10
(UTC, 2026-12-25) and ended at 15:14:52 (2 h 37 min 42 s) with ``signoff: 15:14:52 every own check passed``. The flow ran on 8 threads and the top's
detailed routing on 14. Its top databases are byte for byte those of the working build (md5 of ``5_2_route.odb`` and
of the ECO's ``6_final.odb``).

.. list-table:: Timeline, from the script's own lines (``signoff: HH:MM:SS``)
   :header-rows: 1
   :widths: 20 35 45

   * - Time (UTC)
     - Flow
     - Beside the flow
   * - 13:08:46
     - ``bank-views`` done, 31 min 36 s
     -
   * - 13:14:00
     -
     - ``bank-signoff`` passed, 5 min 14 s
   * - 13:15:05
     -
     - ``bank-physical``, ``scan-shift-bank``, ``scan-shift-cases``, ``fourstate`` passed
   * - 13:23:11
     -
     - ``one-match`` passed, 8 min 6 s
   * - 13:31:50
     -
     - ``mutant-proofs`` passed, 8 min 39 s
   * - 13:32:05
     -
     - ``handoff-cases`` passed
   * - 14:41:05
     - ``top-eco`` done, 1 h 32 min 19 s
     -
   * - 14:45:15
     -
     - ``top-physical``, ``top-check``, ``top-check-floorplan-test``, ``scan-inputs``, ``scan-inputs-cases``,
       ``check-physical-test``, ``power-sources-test`` passed
   * - 14:54:39
     -
     - ``scan-shift-top`` passed, 9 min 24 s
   * - 15:06:00
     - ``top-signoff`` passed, 24 min 55 s
     -
   * - 15:07:37
     - ``flat-timing`` passed, 1 min 37 s
     -
   * - 15:09:11
     -
     - ``handoff`` passed, 1 min 34 s
   * - 15:14:52
     -
     - ``flat-timing-cases`` passed, 7 min 15 s; ``scan-shift-top-netlist``: the ECO netlist equals sign-off's export

.. list-table:: Stage times of the top, from the flow logs (elapsed)
   :header-rows: 1
   :widths: 50 50

   * - Stage
     - ``btb_top``
   * - Synthesis
     - 1 min
   * - Floorplan
     - 2 min
   * - Placement
     - 6 min
   * - Clock tree
     - 5 min
   * - Global routing
     - 5 min (0 overflow, 22.32%)
   * - Detailed routing
     - 1 h 2 min (17 passes to 0 violations, 14 threads)
   * - Fill, GDS merge and final report
     - 4 min
   * - Post-route ECO, its report and GDS merge
     - 6 min (setup +20.7 to +22.1 ps, hold -0.8 to +8.6 ps in the ECO's own timing)

Sign-off
--------

``signoff run signoff/btb_bank.toml`` (``bank-signoff``, 314 s): SIGNOFF PASS, 27 checks passed; not applicable:
lock, frozen, antenna, rebuilt, levels, goals, faults. Setup +71.5 ps at SS, hold +4.4 ps at FF, cell area 1,862.9 um2,
power 31.3 mW, record 19 of 19, every layout figure equal to release 1.1's.

``signoff run signoff/btb_top.toml`` on the ECO variant (``top-signoff``, 1,495 s): SIGNOFF PASS, 29 checks passed;
not applicable: lock, frozen, antenna, rebuilt, faults. Goals 8 of 8 (the outline 198.99 by 397.98 um, 79,194 um2,
873 allocations per 1,000 cycles, latencies 4 and 7 cycles), record 20 of 20, setup +22.1 ps at SS, hold +8.6 ps at
FF, 37,400 timed endpoints, cell area 6,355.2 um2, wire 534,490 um, power 206.7 mW, IR 1.274% (VDD) and 1.215% (VSS),
clock slew 40.2 ps at TT, port registers within 18.9 ps (SS) and 30.8 ps (FF) of the mean, DRC (258 rules), LVS and
routing clean. Mutants: 100% of all and 90% of control caught, survivors 96 and 105 (the counter-copy mutant that
release 1.1 numbered 104). Every figure equals the working build's sign-off but the RTL simulation time.

The lock check had nothing to compare in either run, since the fresh clone lies outside the folder that holds the
specification's locked limits; it passed in the working build's sign-off (2 of 2 items), and the limits files are
unchanged since release 1.1. After the run, ``signoff run --release`` on the working build, whose top databases are
those of this run, gave SIGNOFF PASS on both levels: the bank with 28 checks, the top with 30 checks (15:31 to 16:11).

Own checks
----------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Target
     - Result
   * - ``bank-signoff``, ``top-signoff``
     - SIGNOFF PASS at both levels (27 and 29 checks), section Sign-off
   * - ``bank-physical``, ``top-physical``
     - PASS, both levels (column 54.91 um, top SLVT 7.3% of logic cell area)
   * - ``top-check`` (floorplan of the placed top)
     - PASS, 101 checks, 0 missed
   * - ``top-check-floorplan-test``, ``check-physical-test``
     - every bad input failing as it must
   * - ``fourstate``
     - PASS
   * - ``scan-shift-bank``, ``scan-shift-top``
     - PASS: 2 chains of the bank (1,308 and 1,309 flops), 11 chains of the top on the ECO netlist (3,910 and 3,916
       flops in the longest, 18,343 flops in all)
   * - ``scan-shift-cases``
     - every bad input failing as it must
   * - ``scan-inputs``, ``scan-inputs-cases``
     - PASS (11 ports, 11 scan flops, 12 scan flop cells proven); 17 cases passed
   * - ``power-sources-test``
     - every case behaved as expected
   * - ``one-match``
     - every bench test passed with the checks, and every bad input failed on its check (486 s)
   * - ``mutant-proofs``
     - every proof proven and every case refuted (519 s)
   * - ``handoff``, ``handoff-cases``
     - PASS, 18 views; 40 cases passed
   * - ``flat-timing``
     - all four runs PASS with every clock limit: setup +22.1 ps, hold +10.6 ps (SS) and +4.4 ps (FF), insertion
       642.7 ps, skew within the top 38.9 ps (SS) and 57.6 ps (FF), top to banks at most 59.1 ps (SS) and 65.5 ps (FF)
   * - ``flat-timing-cases``
     - every bad input failing as it must (435 s)
   * - netlist of ``scan-shift-top`` against sign-off's export
     - equal (``scan-shift-top-netlist``)

The reports
of ``make flat-timing`` are in ``runs/flat_timing`` (release 1.1's in ``runs/flat_timing_release_1_1``), and the tables
of the documents (``doc/signoff_tables.inc``, ``doc/flat_timing_tables.inc``) are generated from this run's reports.
