Spine mouths: global and detailed routing of the top
====================================================

These runs rebuild both levels from an empty build folder and change the top's placement so that its routing
converges. Flow runs used 8 threads. Timing up to global routing is the flow's own estimate, and every figure that
rests on the memories' typical-only views is an estimate.

Bank
----

The bank, rebuilt from synthesis, repeats the signed-off layout of 048ea73 exactly. ``signoff run
signoff/btb_bank.toml --record`` (commit 06461c7 plus the SDC comment) gives::

   figures: ... setup_slack_ns=0.071485 hold_slack_ns=0.004444 timed_endpoints=11966 ...
   SIGNOFF PASS btb_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

``make scan-shift-bank`` on the signed-off netlist passes (``scan-shift: PASS btb_bank in 14 s``).

Cause
-----

The detailed route of 05eea65 needed 42 passes (about 4 h 40 min) and still had 3 violations, most of them in the
first microns on either side of the crossing's east edge. A first change spread the top's cells with a placement
density of 0.50. Placement read +87.6 ps of setup (``make top-timing``), but global routing did not converge. After
30 rounds about 80 tiles still overflowed, 60 of them in the two tile columns at the east mouth of the spine
(x = 126.5 to 128.8 um) and 15 at the west mouth. At round 50 the router dropped the clock root's routing rule
(GRT-0273) and began again, and the run was stopped.

Every net between the crossing and an arm passes that arm's mouth, whose height is the spine's 35.1 um. A count on
the placed database found 1,476 nets across the east mouth and 1,429 across the west, among them the 576 bits of
the fill bus and the nets of two bank windows. The global router gives a 0.57 um tile of the spine 21 to 26
horizontal tracks after its reserve, so a mouth offers about 1,500. Cells placed at the mouth add their own pin
wires to tiles that are already full.

Fix
---

``flow/btb_top/floorplan.tcl`` now puts a soft placement blockage over each mouth, 10 um into the arm and 1.5 um
into the crossing. The blockages are soft because the rows' end caps and taps stay in them. Both placements were
judged at global route.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Run
     - Density 0.50, no blockage
     - Density 0.50, blockages
     - Density 0.65, blockages
   * - Top registers' mean clock arrival, SS
     - 648.1 ps
     - 700.6 ps
     - 620.3 ps
   * - Setup after the tree's repair
     - -30.5 ps
     - -103.6 ps
     - -75.7 ps
   * - Global route overflow
     - about 80 tiles after 30 rounds, stopped
     - 0 after 4 rounds
     - 0 after 3 rounds
   * - Setup and hold after the global route's repair
     -
     - -31.8 ps, +14.6 ps
     - -35.7 ps (TNS -61 ps), +6.0 ps

The density returned to 0.65, because with the blockages at 0.50 the tree reached the top's registers 80 ps later,
at the 700 ps insertion limit. The layout is ``runs/btb_top_place.png`` and the congestion map ``runs/btb_top_congestion.png``.

Scan inputs in functional mode
------------------------------

The worst setup path after the tree was at every density the same: ``scan_in[0]`` from the south pins to
``u_bank0``, about 250 um, followed by the other banks' first scan inputs::

   u_bank0/scan_in[0] (btb_bank)        1349.7 1453.4 -103.6 (VIOLATED)
   u_bank1/scan_in[0] (btb_bank)        1348.5 1407.6  -59.1 (VIOLATED)

With ``scan_en`` held low no scan input reaches a register, so the functional constraints now leave the core scan
inputs' setup untimed and keep their hold. ``make scan-inputs`` proves the exception on the netlists (trial top at
the clock tree, routed bank): each of the 11 scan inputs reaches exactly one scan flop's SI pin, through 2 to 5
buffers, and that flop's SE is 0.

Detailed route
--------------

The detailed route of the 0.65 placement with blockages has no pass bound.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Pass
     - Without blockages (05eea65)
     - With blockages
   * - 0 to 3
     - 27,754, 8,513, 7,307, 2,353
     - 20,807, 4,304, 3,517, 240
   * - 4 to 11
     - 1,371, 964, 713, 588, 477, 364, 242, 181
     - 100, 36, 36, 10, 10, 10, 10, 10
   * - 12 to 19
     - 162, 88, 76, 52, 49, 59, 45, 45
     - 10, 9, 12, 12, 8, 2, 2, 0
   * - Time
     - 3 left after 42 passes, about 4 h 40 min, not ended
     - 0 after 20 passes, 1 h 34 min

Sign-off of the routed top
--------------------------

``signoff run signoff/btb_top.toml --record`` on the routed top (b59fa88) passed setup at every corner and mode
(+26.5 ps at SS), slew, capacitance and the routing rules, and failed three checks::

   fail connected/VSS: 140 pins and shapes are cut off: PHY_EDGE_ROW_0_2_Left_1143/VSS, FILLER_0_1356/VSS, ...
   fail hold/func/FF: -0.002988 ns (at least 0), u_allocation.u_coalesce.record_slot[51]$_DFF_P_/QN to
        u_counters.allocations_q[26]$_SDFF_PN0_/SI; 3 of 17905 endpoints miss
   fail unlisted/func: 8 crossings with no [[crossing]] entry: scan_in[7] (asynchronous) to u_bank3.scan_in[1] (clk)

Its DRC ran after the GDS was written (``--only drc,lvs``): no judged marker in the 160 sampled windows, and LVS
found one open net, VSS, the same rail. The core fills the die, so the first row's ground rail runs along the die's
south edge, and the grid builder left out its via stacks, which would reach past the edge. The crossing entry
follows from the scan inputs' new exception.

The post-route ECO (``make top-eco``, ``flow/btb_top/eco_fix.tcl``) copies the via stacks of the next ground rail
onto the edge rail, after which OpenROAD's grid check reads ``All shapes on net VSS are connected``, and swaps
cells on paths short of hold to a slower threshold voltage, whose cells have the same outline and pins. No wire
changes::

   eco: before setup    26.5 ps, hold    -3.0 ps
   eco: round 1, 113 paths within 10 ps of hold, 107 cells swapped
   eco: 108 cells on slower threshold voltages
   eco: after  setup    26.5 ps, hold     7.8 ps

The other own checks on the routed top: ``make top-physical`` passes (column 54.91 um, SLVT 6.4% of logic cells),
``make scan-shift`` passes on both levels (602 s for the top), ``make scan-inputs`` passes.

Flat timing
-----------

``make flat-timing`` on the routed top before the ECO met setup in every run (+274.9 ps at FF, the banks' paths
+438.4 ps) and missed hold by 3.0 ps at FF at 12 endpoints, five of them ``fill_in`` port paths whose flat reference
register lies 17 ps earlier than the top's own. The bank's view is never optimistic: on every port group the view's
slack is at most the flat slack, by up to 57.0 ps on setup. The clock limits are missed::

   flat_timing func SS: MISS clock limit: insertion delay, clk 731.4 ps over the 700.0 ps limit
   flat_timing func SS: MISS clock limit: skew within top, clk 108.4 ps over the 75.0 ps limit
   flat_timing func SS: MISS clock limit: skew top to u_bank0, clk 153.6 ps over the 75.0 ps limit

The skew limits are taken over the spread of the register arrivals, the earliest to the latest, and the top's own
spread already exceeds them at SS. The tree balances the mean arrivals of the gated groups, not their spread.

Sign-off of the ECO variant
---------------------------

The first sign-off of the ECO variant found one M3 spacing fault between a copied via stack and the wire of the port
``retire_record[182]``, so stacks within 0.3 um of a port are left out (three of nine remain, and the rail is joined).
An earlier ECO that extracted the wires again in its own session reordered them, and the GDS writer merged five short
M2 segments away, which LVS found; the ECO now reads the flow's SPEF. The final run (3ff43c5)::

   figures: ... setup_slack_ns=0.027046 hold_slack_ns=0.007794 timed_endpoints=37302 ...
   SIGNOFF PASS btb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Flat timing of this layout still misses hold by 2.9 ps at FF on 11 input port paths (``fill_in`` and ``rst_n``), whose
flat reference register lies 17 ps earlier than the top's own, and the clock limits as before. ``make handoff`` wrote
every view, and its check failed the top's GDS, which reaches 23 nm past the outline where the grid's M5 straps end,
and the SS and FF SPEF files, which are identical because the kit has one RC set.
