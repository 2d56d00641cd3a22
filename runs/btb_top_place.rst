Top placement
=============

This run takes ``btb_top`` from synthesis through global and detailed placement on its designed
floorplan, with the four banks as hard macros, using ``make top-place``. You read the timing at both
corners with ``make top-timing``, the congestion with ``make top-congestion``, the floorplan and scan
targets with ``make top-check``, and the sign-off early run with ``make top-early``. ``make top-image``
draws the picture below.

The bank's abstract and Liberty views come from the placed, unrouted bank (``make top-bank-views``,
with an ideal clock and placement parasitics), so every figure here that rests on the banks is an
estimate until the bank is routed. The register files have a typical view only, which the constraints
derate by 10%.

.. image:: btb_top_place.png
   :width: 240

The picture was drawn again from the placed top of the release run (``make signoff`` of e02acd2, the core inset by
a row at the north and south edges; run record "make signoff for release 1.0"). The figures below are those of the
run that this record describes.

Floorplan
---------

The die is sized from the two synthesized netlists before the floorplan is made. Three figures bound
its width from below, and the largest sets it. The flat figure counts every cell of the top and of the
four banks and all 34 macros. The spine figure counts the top's own cells and the ten register files
against the spine, which is what the banks leave of the height.

.. list-table::
   :header-rows: 1

   * - Bound
     - Area
     - Die (um)
   * - All cells and macros at 54%
     - 42,709 um2, needs 79,091 um2
     - 198.9 by 397.7
   * - Top's cells and register files at 54% of the spine
     - 7,383 um2, needs 13,673 um2, a 65.6 um spine
     - 208.3 by 416.6
   * - Spine of at least 50 um
     -
     - 200.5 by 401.0
   * - Chosen, in whole rows
     - 86,894 um2
     - 208.44 by 416.88

The chosen die gives a flat utilization of 49.2% and a spine utilization of 53.8%. The 54% flat
figure alone would leave a 46.7 um spine, below the 50 um that the register files and the fill
corridor need. The banks came out at 10,392 cells against 20,000 planned, while the top's own 35,563
cells (16,000 planned) crowd the spine, so the spine sets the die.

The banks stand 108.0 um apart (an 11.88 um channel) in R0, MY, MX and R180, and ``place_macro`` puts
every copy's pins on the M5 tracks. The ten register files line the spine's north side in two groups
of five, lookup copy west and victim copy east, each 64 um long with two 10 um pin channels, and leave
an 80.5 um opening at the centre. No row remains over a bank, beside a bank or in the channels between
them, so every cell is placed in the spine. Fetch pins (177) are on the north edge over the channel,
and retire, clocks, scan and APB (335) on the south edge, all on M7 at every third free track. The fill
bus takes 229 M6 and 347 M4 pins a side below the register files. The power grid has M1 and M2 rails,
M5 and M6 straps in the spine, M7 straps at 10.8 um over the whole die (VSS on each bank's centre
line), and M8 and M9 straps at 10 um, with the M9 pins of the block. The top's chains 8 and 9 take
3,856 and 3,860 clk flops, and chain 10 the 48 pclk flops.

Results
-------

Timing is in functional mode with placement parasitics and ideal clocks, read with the functional
constraints of sign-off. The congestion is a global route of the placed database with five rip-up
rounds.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Cell area (um2)
     - WNS, SS (ps)
     - TNS, SS (ps)
     - Hold, SS / FF (ps)
     - Wall time
   * - Synthesis
     - 35,563 (and 14 macros)
     - 5,043
     -
     -
     -
     - 1 min 35 s
   * - Floorplan
     - 7,764 flops swapped
     -
     -
     -
     -
     - 2 min 31 s
   * - Placement
     - 37,519 (taps aside)
     - 5,891
     - +50.0
     - 0
     - +24.3 / -15.8
     - 6 min 27 s

The cells fill 58.5% of the spine's rows, and 6.2% of them are SLVT. No slew, capacitance or fanout
limit is broken at either corner. The fast corner's hold misses are left to the clock tree step. The
worst setup paths start at input ports and pass logic after the 175 um wire from the pin::

   611.0  ^ input external delay
   757.6  ^ retire_valid[0] (in)                              43.0 fF, 146.6 ps
  1007.9  v u_allocation.u_coalesce.retire_ready$_SDFF_PN0_/D  required 1057.9, slack 50.0

The global route leaves 1,336 of overflow, most of it on M6::

   M6              311203        170465           54.78%             3 /  0 / 841
   Total          4365128       1115251           25.55%            10 /  6 / 1336

About half lies in the spine at x = 60 to 70 um and 140 to 150 um, where the port windows of banks 0
and 1 stand above the inner register files (``bank_result_target``, ``write_entry`` and victim
``read_data``). The bank's ports run 37 um from its centre toward its inner side, not along the inner
33 um of the edge (the specification, section Floorplan), so part of each window faces a register file
1 um away instead of the opening. The rest lies over the banks next to the north and south pins.

The sign-off early run on this database, with the views above, passes lock, placement, exceptions,
constrained and sdc (``SIGNOFF PARTIAL``, 5 passed).

Changes
-------

The first placement had the bank's abstract block M1 to M6. The global router closes the layer above a
macro's highest obstruction as well, so M7 had no capacity over the banks, and every north and south
wire overflowed there::

   M7         Vertical       453564        307989          32.10%
   Total          2539730       1110313           43.72%            22 / 15 / 12513

Removing the banks from a copy of the database raised the M7 resource to 2,109,320, and a test with one
bank and no M6 obstruction in its abstract confirmed the cause. The abstract now blocks M1 to M5, and
the floorplan blocks M6 over each bank with a routing obstruction of the top.

The port buffers of the south pins were then placed in the channel between the banks, up to 90 um
from their pins, which the router reached by running sideways over a bank::

   retire_record[70] bterm 92352 0
   retire_record[70] iterm input902 ... 99504 92475

The channels and the strips beside the banks lost their rows, so every cell sits in the spine, and
``PLACE_DENSITY`` rose from 0.60 to 0.65. The fill bus moved below the register files, whose M1 to M4
blockage leaves M6 as the only horizontal layer over them. At the fast corner 17 input nets still broke
the 320 ps slew limit (``wire6268/A 320.0 404.2 -84.2``), because the placer pulled their buffers up to
55 um along the spine. A hook before repair now moves each north and south port buffer to the spine's
edge right under or over its pin. Last, M7 keeps its whole capacity in global routing, and the M7 pins
take every third track: with a quarter of M7 reserved and pins on every second track, a test with 150
pins over one bank sent 101 of the wires sideways on M6, and with neither, none.

.. list-table::
   :header-rows: 1

   * - Placement
     - WNS, SS (ps)
     - TNS (ps)
     - Hold, SS (ps)
     - Overflow
   * - First
     - +71.0
     - 0
     - +23.5
     - 12,513
   * - M6 blocked by the top
     - +65.0
     - 0
     - +25.9
     - 7,120
   * - No rows outside the spine
     - -7.4
     - -10.9
     - +30.4
     - 4,422
   * - Fill bus below the register files
     - +35.3
     - 0
     - +25.1
     - 4,886
   * - Port buffers at the spine's edges
     - +18.0
     - 0
     - +25.0
     - 4,310
   * - M7 unreserved, pins every third track
     - +50.0
     - 0
     - +24.3
     - 1,336

Between these runs the RTL changed by 42 cells and the bank was placed again, so the rows are close but
not strictly alike.

What is open
------------

* The top has 35,563 cells against the specification's 32,000 at most.
* The flow's constraints release ``scan_en``, whose 4 ns input delay on ``pclk`` then meets the 1.111 ns
  bound into ``clk`` on every scan enable, at about -3.4 ns. Sign-off's modes are not affected, but the
  flow's repair and timing-driven placement see those paths.
* The global route was only run with five rip-up rounds. The full fifty took over 30 minutes and were
  stopped, so the overflow above is an estimate of the routing stage.
* Static drop was not analysed, and the vias between M7 and M8 use the generator's default spacing.
* The clock tree hooks were tried on a copy of this database. The root buffer went to the spine's
  centre (104.22, 208.71 um), and the 20 register-file clock pins were joined to register leaves 3 to
  22 um away. The tree builder balanced the registers against the 440 ps clock path of the placed
  bank's Liberty with a chain of 207 delay buffers, while the same view gives a minimum clock path of
  0 ps, so hold repair met 9,574 endpoints at -556 ps (``u_counters.occupancy_q[4]``, fed by the
  banks) and was stopped after about 2,000 buffers. Setup repair there also saw the ``scan_en`` paths
  above. The tree needs the routed bank's views.
