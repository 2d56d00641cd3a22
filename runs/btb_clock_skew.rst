Clock skew and port hold: the top's post-route ECO
==================================================

These runs took the routed top of commit 3ff43c5 (the layout signed off there) through two changes to ``make top-eco``,
then sign-off and flat timing. Neither change touches a wire, so the layout, its extraction and its GDS are those of
3ff43c5 apart from cell masters. Runs used 8 threads for sign-off and 4 for the ECO and flat timing.

Port hold at the flat reference
-------------------------------

Flat timing missed hold by 2.9 ps at FF on 11 input port paths (``fill_in_data`` into the fill stage, ``rst_n``). Flat
timing refers the ports' budgets to a bank register, whose clock arrives 17.0 ps (FF) and 33.5 ps (SS) ahead of the
top's register mean that the top's own constraints use. The ECO's 10 ps hold margin was judged at the top's reference.
Commit e8c6ae4 gives input port paths their own margin, 45 ps at SS and 30 ps at FF. The ECO then swapped 368 cells
(108 before), and flat timing at FF read -0.3 ps at ``fill_in_data[89]``: 146 port paths kept less than the margin
with no slower cell left on them.

Clock skew
----------

With the port margin, flat timing still failed the clock limits (specification, section Clock limits). A table of
every register's late arrival at SS on the routed top, grouped by the gate or free tree above it, showed the cause.
The tree was balanced on placement estimates, and routing spread its groups:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Group (routed, SS)
     - Earliest
     - Mean
     - Latest
   * - Free tree, 2,684 registers
     - 632.5 ps
     - 650.4 ps
     - 697.2 ps
   * - Tracker candidate gate
     - 623.0 ps
     - 628 ps
     - 636.6 ps
   * - Fill stage gate, 575 registers
     - 681.5 ps
     - 703.9 ps
     - 731.4 ps
   * - Banks' registers (pin plus the view's 311.5 ps)
     - 577.9 ps
     - 610.6 ps
     - 647.8 ps

The same table at global route differed from the routed one by 4 to 35 ps from group to group, so balancing again at
global route would not have placed the groups within the limits either. Commit 966062f adds a step to the ECO
(``flow/btb_top/clock_skew.tcl``) that changes the clock cells' threshold voltage on the routed database, as
described in the specification's section Clocking. Its log on this layout::

   clock skew: before, registers 623.0 to 731.4 ps at SS (spread 108.4 ps, mean 674.4 ps)
   clock skew: 12 steps to faster cells on the top's trunks, registers 590.1 to 707.7 ps (mean 646.8 ps)
   clock skew: round 5, 67 steps, registers 623.2 to 679.5 ps (spread 56.3 ps)
   clock skew: after, registers 623.0 to 679.3 ps at SS (spread 56.3 ps, mean 650.5 ps, was 108.4 ps), banks -7.5 ps from the mean
   eco: clock  setup     9.4 ps, hold   -11.0 ps
   eco: after  setup     9.3 ps, hold     1.0 ps

Three earlier versions of the step were judged the same way before this one:

* Every top clock cell at the fastest voltage and the bank branches at the slowest moved the whole top 60 ps earlier
  but left its spread at 102.6 ps.
* Rounds limited to subtrees that lie wholly in the latest quarter stopped at a spread of 63.5 ps, with the fill
  stage's registers still at 714 ps.
* Without the trunk step the banks stayed 29 ps ahead of the top's mean, with every bank branch cell already at the
  slowest voltage.

Results
-------

``signoff run signoff/btb_top.toml -D top_results=build/btb_top/results/asap7/btb_top/eco`` gives SIGNOFF PASS with 30
checks on the new variant. ``make flat-timing`` on its exports passes all four runs.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ECO of 3ff43c5
     - ECO with port margin and clock step
   * - Sign-off setup (SS) and hold (FF)
     - +27.0 ps, +7.8 ps
     - +9.4 ps, +1.0 ps
   * - Flat timing hold, FF and SS
     - -2.9 ps, -0.2 ps
     - +1.0 ps, +13.1 ps
   * - Insertion delay, SS (limit 700 ps)
     - 731.4 ps
     - 682.9 ps
   * - Skew within the top, SS (limit 75 ps)
     - 108.4 ps
     - 56.3 ps
   * - Skew top to banks, SS (limit 75 ps)
     - 153.4 to 154.9 ps
     - 66.4 to 70.6 ps
   * - Skew top to banks, FF (limit 75 ps)
     - 86.6 to 86.8 ps
     - 61.4 to 63.0 ps
   * - Clock slew, TT (sign-off)
     - 40.8 ps
     - 40.8 ps

The margins of this version were thin. Setup at SS was set by the input path ``fill_in_data[288]``, whose capture
register moved earlier with the fill stage's subtree, and hold at FF by the scan hop from
``u_allocation.u_coalesce.record_slot[51]`` to the SI pin of a counter register. Every path left under 10 ps of hold
after the swaps was such a hop from one flop's QN to the next one's SI, with a launching flop already at the slowest
voltage, so no swap could mend it.

Scan hops
---------

Commit fe89979 makes each round keep the scan hops' hold at 0 ps at least, and retries a round without the subtrees
above the worst hop. A floor of 5 ps (and of 2 ps) stopped the rounds at a spread of 77.9 to 78.4 ps, because the
earliest registers could then not be slowed. With the floor at 0 ps:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Clock step of 966062f
     - With the scan hop floor (fe89979)
   * - Top registers at SS, spread
     - 623.0 to 679.3 ps, 56.3 ps
     - 611.3 to 683.4 ps, 72.1 ps
   * - Banks against the top's mean
     - 7.5 ps ahead
     - 5.7 ps ahead
   * - Flow setup and hold after the ECO
     - +9.3 ps, +1.0 ps
     - +14.8 ps, +10.0 ps
   * - Sign-off setup (SS) and hold (FF)
     - +9.4 ps, +1.0 ps
     - +17.4 ps, +10.0 ps
   * - Flat timing, hold at FF
     - +1.0 ps
     - +4.4 ps
   * - Skew top to banks, SS and FF (limit 75 ps)
     - 66.4 to 70.6 ps, 61.4 to 63.0 ps
     - 71.6 to 74.6 ps, 63.8 to 65.4 ps
   * - Insertion delay, SS (limit 700 ps)
     - 682.9 ps
     - 683.4 ps

The sign-off figures of the second column come from ``signoff run signoff/btb_top.toml --only slack,clocks`` (both
checks pass), and those of the first from the full run above. Flat timing passes all four runs with both versions. The
second keeps hold margin and leaves the skew across levels 0.4 ps inside its limit. The flat timing reports of these
variants were not committed, because the release run repeats them.

Port registers and slew on the clean run's layout (dda0cd4)
-----------------------------------------------------------

The clean run of ad8424b left three misses after the ECO (``runs/btb_signoff_clean.rst``): setup -0.24 ps, the port
registers 56.5 ps from the mean against 55.55 ps, and slew over 320 ps at 15 pins. Commit dda0cd4 adds to the ECO:

- a port phase in the clock step. It lists the 978 port registers as sign-off does (capture registers of the data
  inputs' paths outside delay limits, launch registers of the outputs' paths) and reads their arrivals and the mean
  from the SDC's clock arrival helper. Each round steps the clock cell nearest each register beyond 49.6 ps (5% of the
  period less 6 ps) by one threshold voltage. A round is kept only where the worst register comes nearer the mean, the
  spread doesn't widen, setup holds and the scan hops keep -3 ps of hold, which the hold swaps then restore;
- a slew phase, which steps each violating pin's driver to a faster threshold voltage and keeps it out of the hold
  swaps;
- a setup margin of 12 ps in place of 5, since sign-off read 7.3 ps less than the flow on the fill input paths;
- a final hold check beside the setup check.

The figures come from the working build: the ECO on a copy of the clean run's routed top
(``ECO_BASE_RESULTS`` at that database, 8 threads), then ``do-6_report do-gds`` and ``signoff run signoff/btb_top.toml
--record`` on that variant.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ECO of ad8424b (clean run)
     - ECO of dda0cd4
   * - Top registers at SS after the step, spread
     - 656.1 to 761.4 ps, 105.3 ps
     - 96.7 ps after the port phase
   * - Worst port register from the mean (sign-off, limit 55.55 ps)
     - 56.5 ps, 9 of 978 over
     - 48.6 ps in the ECO; clocks check passes
   * - Flow setup and hold after the ECO
     - +7.1 ps, +8.8 ps
     - +14.3 ps, +6.0 ps
   * - Sign-off setup (SS) and hold (FF)
     - -0.24 ps, +8.8 ps
     - +7.8 ps, +6.0 ps
   * - Slew over 320 ps (sign-off, SS)
     - 15 pins, worst 343.0 ps
     - 7 pins, worst 331.9 ps (3 at TT, 7 at FF)

The port phase took three steps in two rounds, on the fill stage's gated subtree (``clkbuf_2_2__f_u_fill_stage.beat_clk``
and its neighbours, from LVT to SLVT). Its first attempt left a scan hop at -1.1 ps; the hold swaps slowed the launching
flops, and hold ended at +6.0 ps. Every slew pin lies on one net, ``net10585``: a BUFx5 drives 38 AND3 inputs spread over
35 um, with 108 ps of wire delay to the farthest. Its driver is now SLVT, and the wire alone keeps 7 pins over the limit.
That net needs a buffer and a new route, which this ECO does not make. The paths through it have over 500 ps of setup
slack.
