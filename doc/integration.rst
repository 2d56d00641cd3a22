Integration notes
=================

Dollarbird-BTB comes to you as one hard block, ``btb_top``, 208.44 by 416.88 um, with its four second-level banks already placed
inside. It uses every metal layer up to M9, so nothing of yours may route over it. This note lists what you must provide
around it, the views that you receive, and what you must keep so that its sign-off stays valid.

No level has been synthesized at the time of writing, so none of the views below exists yet, and every figure here comes
from the specification.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Pin
     - What you provide
   * - ``clk``
     - 900 MHz in functional mode, 100 MHz in scan shift
   * - ``pclk``
     - 100 MHz, asynchronous to ``clk``, and 100 MHz in scan shift
   * - ``rst_n``
     - Active low, asserted and released synchronously to ``clk``, for at least one ``clk`` edge
   * - ``presetn``
     - Active low, asserted and released synchronously to ``pclk``, for at least one ``pclk`` edge
   * - ``scan_en``
     - 0 in functional mode, 1 in scan shift

The block has no reset synchronizer of its own, so your reset logic must release each reset on its own clock. Each reset can
be asserted alone, and what each one does is described in the Interface document, section Resets. The block's clock pins
are at the middle of the south edge. The clock latency from ``clk`` to the block's registers is in the Liberty views.

Port budgets and pin edges
--------------------------

The budgets below are the external delays that the block was timed with. Your logic must meet them at the pins, driving
every input with no less than ``BUFx4_ASAP7_75t_R`` and loading every output with no more than 10 fF. Hold was checked
with an external delay of zero at every port.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Interface
     - Edge
     - Budget
   * - Fetch lookup
     - north
     - 444 ps in
   * - Fetch result
     - north
     - 444 ps out
   * - Retire
     - south
     - 611 ps in, and 611 ps out for ``retire_ready``
   * - Fill bus in
     - west
     - 556 ps in
   * - Fill bus out
     - east
     - 500 ps out
   * - APB and ``presetn``
     - south
     - 4 ns in and out (40% of the ``pclk`` period)
   * - ``rst_n``
     - south
     - 444 ps in
   * - Scan
     - south
     - 4 ns in and out in scan shift

North and south pins are on M7. The west and east fill pins are on M4 and M6, all within the 60 um spine at the middle of
the edge (y from 175 to 235 um). The fill bus has one register stage inside the block, so your fill path gains one cycle.

Timing corners
--------------

The block is timed at SS (0.63 V, 100 C) and 5% OCV for setup and hold, and at FF for hold,
in both functional and scan-shift modes. The kit's memory models are typical-only, so sign-off derates them by 10%, and
every timing figure that includes a memory is an estimate.

Views
-----

``make handoff`` writes the views from the finished levels and from sign-off's extraction, so run ``make signoff``
first. They appear in ``build/handoff/``. The views of the current build come from a top that is not signed off (see the
README).

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - View
     - Files
     - Content
   * - GDS
     - ``btb_top.gds``
     - Full layout, banks included
   * - LEF
     - ``btb_top.lef``, ``btb_bank.lef``
     - Abstracts with pins and obstructions
   * - Liberty
     - ``btb_top_slow.lib``, ``btb_top_fast.lib``, and the same for ``btb_bank``
     - Timing models at SS and FF, one corner for each file
   * - Netlist
     - ``btb_top.v``, ``btb_bank.v``
     - Final netlists, the top with the banks as instances
   * - SPEF
     - ``btb_top_slow.spef``, ``btb_top_fast.spef``, and the same for ``btb_bank``
     - Extracted parasitics at each corner. The kit has one RC set, so both files carry the same values
   * - SDC
     - ``btb_top_func.sdc``, ``btb_top_shift.sdc``
     - Constraints of the two modes

For flat timing of your own, read both netlists, link ``btb_top``, and read the bank's SPEF once for each of ``u_bank0`` to
``u_bank3``.

Scan chains
-----------

Scan is full and shifts at 100 MHz on every clock. The chain lengths are set by the scan insertion of each level and printed
in its log.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Chain (``scan_in``, ``scan_out`` bit)
     - Level
     - Clock
   * - 0, 1
     - ``u_bank0``
     - ``clk``
   * - 2, 3
     - ``u_bank1``
     - ``clk``
   * - 4, 5
     - ``u_bank2``
     - ``clk``
   * - 6, 7
     - ``u_bank3``
     - ``clk``
   * - 8, 9
     - ``btb_top``
     - ``clk``
   * - 10
     - ``btb_top``
     - ``pclk``

Power
-----

The block has one supply, ``VDD`` and ``VSS``, and takes it from bumps. Each rail has 32 bumps on a 50 um grid, each a 16 um
pad on the block's M9 straps. Their positions are listed in the specification, section Power grid and IR drop. Your bumps
must sit on those positions.

The block's static drop is at most 3% per rail, measured from the bump pads, with 2% for the top's grid and 1% for each
bank's. The drop in your package and bumps is outside these figures.

What you must keep
------------------

* The bump positions and pad size. The top's 2% share rests on power entering at exactly those pads.
* The power figures used at the top. The top's IR analysis loads each bank with that bank's signed-off power from its own
  workload run, and each macro with 2.5 mW for a 256x128 and 1 mW for a smaller one. If your workload gives the block more
  power than these, run the top's IR analysis again with your figures.
* The port budgets, drivers and loads above. The block's timing holds only within them.
* Synchronous resets, each on its own clock, and ``scan_en`` at 0 in functional mode.
* No routing of yours over the block on any layer.
