Top layout trials after the clean run
=====================================

Three trials aimed at the top's last open items: the GDS reaching past the outline, the clock limits of flat timing, and
the slew pins that the post-route ECO cannot mend without new wire. None has reached a signed-off layout. The third,
which joins the first's floorplan and clock tree to a slew repair after global routing, is in the flow since cee130a.

Core inset and an SLVT clock tree
---------------------------------

Inputs: 4ba86ed with the patch at the end of this record, in a working tree. The patch

- insets the core by one row (0.27 um) at the north and south edges, so that the rails along those edges and their via
  stacks lie inside the outline, and places the banks in the database, flush with the die's corners, because
  ``place_macro`` refuses a macro outside the core (MPL-0034);
- builds the clock tree from ``BUFx12_ASAP7_75t_SL`` in place of ``BUFx12_ASAP7_75t_L``;
- lets the floorplan check take a bank inside the die rather than the core, and clip a plain channel to the core;
- splits the post-route ECO into two rounds: one that buffers the nets over the slew limit and reroutes those nets
  alone, then the threshold-voltage round of ``flow/btb_top/eco_fix.tcl``.

Run with ``NUM_CORES=4`` in the same build folder as the clean run's synthesis and bank, through global routing:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Clean run (no patch)
     - Trial
   * - Floorplan check on the placed top (``make top-check``)
     - 101 of 101
     - 101 of 101
   * - Global routing overflow
     - 0
     - 0
   * - Setup at SS after global routing (flow log)
     - +23.7 ps
     - +31.6 ps
   * - Clock arrival at the top's registers, SS, after the tree (placement parasitics)
     - latest 748 ps, spread 129 ps
     - latest 705 ps, spread 102 ps

The last row comes from a script that reads ``4_cts.odb`` and reports the arrival at every scan flop's clock pin. That
script was not committed, so the row cannot be repeated from this repository. The detailed route of the trial was
stopped when its machine was shut down, so the trial has no routed layout, and its GDS, clock limits and slew are not
known.

Slew repair with a reroute of the touched nets (bank)
-----------------------------------------------------

The first round of the patch rests on ``flow/common/eco.tcl`` with ``ECO_REROUTE=touched``: only the nets whose pins
changed lose their wires before detailed routing. An earlier round of that kind on the bank had ended its first pass with
491,399 violations and crashed, so the mode was tried on the bank again, on the routed bank of the release run (4ba86ed),
with ``ECO_REPAIR=design ECO_EXTRACT=0`` and slew and capacitance margins of 50% so that the repair has work to do:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Repair
     - 320 buffers added, 47 cells resized, 675 nets rerouted (355 wires destroyed)
   * - Detailed routing, 4 threads, beside the top's detailed routing at 8 threads
     - 0 violations after 18 passes (5,063, 476, 400, 12, 3, ..., 1, 0), 4,722 s with the antenna check
   * - Setup at SS, hold at FF, before and after (the base's SPEF, and the ECO's own extraction)
     - +70.0 and +7.9 ps, both unchanged; 0 slew, capacitance and fanout violations

The mode routes clean. It is not cheaper than a full route, though: the router's first pass visits the whole block
whatever the number of touched nets. This round's detailed route took 4 h 45 min of CPU time (1 h 15 min at 4 threads),
and the bank's whole detailed route in the release run 4 h 30 min (38 min at 8 threads). On the top, whose detailed route
takes over two hours, a slew round of this kind would cost about as much as routing the top again. Repairing those
nets before detailed routing would be the better place for the fix, but the flow's estimates do not see the miss: on
the release run's placed and globally routed top, the placement estimate puts the worst slew on ``net10585`` at
142.5 ps at SS, against 343 ps at sign-off after routing (clean run, before the ECO stepped its driver). No margin on
the repair at placement or global routing would buffer that net, so a rule such as a limit on fanout or wire length of
repeated nets, or the slew ECO above with its full routing cost, is left to choose.

Core inset, SLVT clock tree and slew repair after global routing (cee130a)
--------------------------------------------------------------------------

Inputs: a2a1f4d with the floorplan, clock tree and floorplan check parts of the patch below (not its two-round ECO),
and a slew margin of 35% for the repair after global routing (``flow/btb_top/global_route_layers.tcl``). The margin
follows from ``net10585``: its worst routed slew in the clean run, 343 ps, was 1.55 times its estimate on the global
routes, 222 ps, so a routed 320 ps needs the estimate under 208 ps. The floorplan check takes a bank inside the die and
every other macro inside the core, so the bank's own check is unchanged.

Run on 2026-12-23 with ``make top-grt NUM_CORES=4`` in a clone, with a copy of the release run's bank (its views are
identical to those of the clean run), from 16:24 to 17:56 beside the release run's detailed routing. The figures
come from ``scripts/grt_estimates.tcl`` on each ``5_1_grt.odb`` (``ESTIMATE_PINS="_43440_/C _43330_/C"``), from the
flow's global routing log and from ``make top-check``:

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure at global routing
     - Release run of 4ba86ed
     - Trial
   * - Overflow, resources used
     - 0, 22.44%
     - 0, 22.61%
   * - Slew repair after global routing
     - 20% margin
     - 35% margin: 133 buffers in 81 nets, 4 cells resized
   * - Slew at ``_43440_/C`` and ``_43330_/C`` (loads of ``net10585`` in the clean run), SS
     - 221.8 and 221.6 ps, one driver (``place10586``)
     - 128.9 and 152.1 ps, two drivers (``place9667``, ``place9669``)
   * - Pins over 256 ps, over 320 ps
     - 9, 0
     - 23, 0
   * - Clock arrival at the top's 7,803 ``clk`` registers, SS
     - 651.0 to 795.5 ps (spread 144.5 ps)
     - 635.1 to 733.8 ps (spread 98.7 ps)
   * - Worst setup and hold slack at SS
     - +23.7 ps, +18.6 ps
     - +26.1 ps, +14.4 ps
   * - Supply shapes, y extent (die 0 to 397.98 um)
     - -0.022 to 398.003 um
     - 0.247 to 397.770 um
   * - Floorplan check on the placed top, its bad inputs, and the bank's check and bad inputs
     - 101 of 101
     - 101 of 101 (banks inside the die, register files inside the core); every bad input missed as expected; the
       bank 52 of 52

Estimates on global routes are not routed figures. After detailed routing, the clean run's registers spread over
134.9 ps against the 144.5 ps estimated here for the same layout, and its slew reached 343 ps against 222 ps. The
trial was not routed, so its routed clock limits, slew and GDS are not known. The 23 pins over 256 ps were not listed.
A ``make signoff`` of cee130a was started in a fresh clone at 18:37 (``runs/btb_signoff_release.rst``).

The patch
---------

.. code-block:: diff

   diff --git a/flow/btb_top/config.mk b/flow/btb_top/config.mk
   index b4ad21a..b5b8379 100644
   --- a/flow/btb_top/config.mk
   +++ b/flow/btb_top/config.mk
   @@ -59,8 +59,10 @@ export ABC_AREA               = 0
    # Floorplan
    # The outline is the specification's (Die area): 198.99 x 397.98 um. die.tcl reports how both
    # synthesized netlists fill it.
   +# The core leaves one row out at the north and south edges, so that the rails and their via stacks stay
   +# inside the outline; the banks stand flush with the die's corners.
    export DIE_AREA            = 0 0 198.99 397.98
   -export CORE_AREA           = 0 0 198.99 397.98
   +export CORE_AREA           = 0 0.27 198.99 397.71
    export PRE_FLOORPLAN_TCL   = flow/btb_top/die.tcl
    export BANK_NETLIST        = build/btb_bank/results/asap7/btb_bank/base/1_2_yosys.v
    export MACRO_PLACEMENT_TCL = flow/btb_top/floorplan.tcl
   @@ -88,7 +90,10 @@ export SLEW_MARGIN      = 20
    export CAP_MARGIN       = 20

    # Clock tree and repair
   -export CTS_BUF_LIST     = BUFx12_ASAP7_75t_L
   +# SLVT tree buffers: with LVT the routed tree's insertion reached 761 ps at SS and the registers spread
   +# over 135 ps; on one placement the estimated insertion fell from 748 to 705 ps and the spread from 129 to
   +# 102 ps with SLVT.
   +export CTS_BUF_LIST     = BUFx12_ASAP7_75t_SL
    export SKIP_CTS_REPAIR_TIMING = 1
    export PRE_CTS_TCL      = flow/btb_top/clock_prepare.tcl
    export POST_CTS_TCL     = flow/btb_top/clock_finish.tcl
   diff --git a/flow/btb_top/floorplan.tcl b/flow/btb_top/floorplan.tcl
   index dc4f15c..f7766c5 100644
   --- a/flow/btb_top/floorplan.tcl
   +++ b/flow/btb_top/floorplan.tcl
   @@ -2,7 +2,7 @@

    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
   -set die [$block getCoreArea]
   +set die [$block getDieArea]
    set die_width [expr {double([$die xMax]) / $dbu}]
    set die_height [expr {double([$die yMax]) / $dbu}]

   @@ -71,9 +71,23 @@ set placements [list \
      [list u_bank1 $east_x $north_y MY] \
      [list u_bank2 $west_x 0.0 MX] \
      [list u_bank3 $east_x 0.0 R180]]
   +# The banks reach past the core's inset rows to the die's edges, where place_macro refuses them
   +# (MPL-0034), so their outlines' lower left corners are set in the database.
   +proc place_fixed {name x y orient} {
   +  set block [ord::get_db_block]
   +  set dbu [$block getDbUnitsPerMicron]
   +  set inst [$block findInst $name]
   +  $inst setOrient $orient
   +  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
   +  set box [$inst getBBox]
   +  lassign [$inst getLocation] origin_x origin_y
   +  $inst setLocation [expr {$origin_x + round($x * $dbu) - [$box xMin]}] \
   +    [expr {$origin_y + round($y * $dbu) - [$box yMin]}]
   +  $inst setPlacementStatus FIRM
   +}
    foreach placement $placements {
      lassign $placement name x y orient
   -  place_macro -macro_name $name -location [list $x $y] -orientation $orient
   +  place_fixed $name $x $y $orient
      set box [[$block findInst $name] getBBox]
      puts [format "floorplan: %-8s %-4s at %8.3f %8.3f" $name $orient \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
   diff --git a/flow/btb_top/top.mk b/flow/btb_top/top.mk
   index c51c3d3..d61c152 100644
   --- a/flow/btb_top/top.mk
   +++ b/flow/btb_top/top.mk
   @@ -63,13 +63,22 @@ top-route-image: top-final
    	convert runs/btb_top_route.png -colors 64 PNG8:runs/btb_top_route.png

    # Post-route ECO
   -# Threshold voltage swaps on the paths short of hold and vias on the edge rails, on the finished
   -# layout, with no new wire. Sign-off reads the ECO variant.
   +# Two rounds on the finished layout. The first buffers the nets over the slew limit and reroutes them
   +# alone (eco_slew variant), on the cells as they were routed. Run on a layout whose threshold voltages had
   +# been swapped first, the same round's router began with 431 violations in its first pass and was stopped
   +# after 45 minutes; the cause of those violations was not found. The second round steps clock cells and
   +# swaps threshold voltages for the clock's spread, the port registers, slew, setup and hold, with no new
   +# wire (eco variant). Sign-off reads the eco variant.
   +TOP_SLEW_RESULTS = build/btb_top/results/asap7/btb_top/eco_slew

    .PHONY: top-eco
    top-eco: top-final
   -	rm -f $(TOP_ECO_RESULTS)/6_*
   -	ECO_BASE_RESULTS=$(abspath $(TOP_RESULTS)) $(TOP_FLOW) FLOW_VARIANT=eco run \
   +	rm -f $(TOP_SLEW_RESULTS)/6_* $(TOP_ECO_RESULTS)/6_*
   +	ECO_BASE_RESULTS=$(abspath $(TOP_RESULTS)) ECO_REPAIR=design ECO_REROUTE=touched ECO_EXTRACT=0 \
   +	  $(TOP_FLOW) FLOW_VARIANT=eco_slew SLEW_MARGIN=5 CAP_MARGIN=0 run RUN_SCRIPT=flow/common/eco.tcl \
   +	  RUN_LOG_NAME_STEM=6_eco
   +	$(TOP_FLOW) FLOW_VARIANT=eco_slew do-6_report
   +	ECO_BASE_RESULTS=$(abspath $(TOP_SLEW_RESULTS)) $(TOP_FLOW) FLOW_VARIANT=eco run \
    	  RUN_SCRIPT=flow/btb_top/eco_fix.tcl RUN_LOG_NAME_STEM=6_eco
    	$(TOP_FLOW) FLOW_VARIANT=eco do-6_report do-gds

   diff --git a/scripts/check_floorplan.tcl b/scripts/check_floorplan.tcl
   index db753ad..12f92f6 100644
   --- a/scripts/check_floorplan.tcl
   +++ b/scripts/check_floorplan.tcl
   @@ -239,9 +239,10 @@ foreach macro $macros {
    foreach macro $macros {
      set name [$macro getName]
      set box [$macro getBBox]
   -  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] &&
   -                    [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
   -  verdict {$inside && [$macro getPlacementStatus] in {FIRM LOCKED COVER}} "$name fixed inside the core"
   +  # The top's banks stand flush with the die's corners, past the core's inset rows
   +  set inside [expr {[$box xMin] >= [$die xMin] && [$box yMin] >= [$die yMin] &&
   +                    [$box xMax] <= [$die xMax] && [$box yMax] <= [$die yMax]}]
   +  verdict {$inside && [$macro getPlacementStatus] in {FIRM LOCKED COVER}} "$name fixed inside the die"
      verdict {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0} "$name on the manufacturing grid"

      set master_name [[$macro getMaster] getName]
   @@ -362,7 +363,7 @@ verdict {$in_halo == 0} "no cell within the macro halos ($::env(MACRO_ROWS_HALO_
    # Plain channels between macros
    # Each pair of macros that face each other is measured across the stretch where both overlap. Rows and
    # any third macro fill the gap, and the widest stretch that nothing fills is a plain channel. Gaps to
   -# the die's edge are not counted.
   +# the die's edge, and the strip outside the core along it, are not counted.
    puts "check: plain channels"
    set fillers {}
    set row_height 0
   @@ -421,6 +422,14 @@ for {set first 0} {$first < [llength $macros]} {incr first} {
          set along0 [expr {min($ax1, $bx1)}]
          set along1 [expr {max($ax0, $bx0)}]
        }
   +    # The core's inset rows at the die's edge belong to the edge, not to the channel
   +    if {$vertical} {
   +      set across0 [expr {max($across0, [$core xMin])}]
   +      set across1 [expr {min($across1, [$core xMax])}]
   +    } else {
   +      set across0 [expr {max($across0, [$core yMin])}]
   +      set across1 [expr {min($across1, [$core yMax])}]
   +    }
        incr facing

        # Gather what fills the gap, as across and along intervals
