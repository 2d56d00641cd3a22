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
   * - 0
     - 27,754
     - 20,807
