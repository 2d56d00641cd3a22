Bank placement
==============

This run takes one ``btb_bank`` (``WRITE_QUEUE_DEPTH`` 8) from synthesis through global and detailed
placement on its designed floorplan, with ``make bank-place``. You read the timing with ``make
bank-timing``, hold the database to the floorplan and scan targets with ``make bank-check``, and draw the
picture below with ``make bank-image``.

.. image:: btb_bank_place.png
   :width: 240

The die is 96.12 by 175.5 um. Its height holds two rows of 84 um memories, and its width three
memory columns with two channels, so the memories set the size and the first synthesis (1,132 um2 of
cells) fills the core to 54%. The six memories stand in two rows of three columns. The west column faces
a 14 um channel at the west edge, and the middle column (mirrored, MY and R180) and the east column face a
30 um channel between them. The south row is mirrored (MX) so that every read port lies near the middle of
the bank. The replacement-state memory takes the top half of the south-east slot. All 335 ports are on M5
along the south edge from 46 to 84 um, with the clock, reset and scan ports at the edge's centre. Every
flop is a scan flop (SDFH), and two chains of 1,017 and 1,018 flops run by placement from ``scan_in[1:0]``
to ``scan_out[1:0]``.

Results
-------

Timing is at SS in functional mode with placement parasitics and ideal clocks. The memories have a
typical view only, so every figure that rests on them is an estimate.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Cell area (um2)
     - WNS (ps)
     - TNS (ps)
     - Wall time
   * - Synthesis
     - 8,004 (6 memories, 577 buffers and ties)
     - 1,132 (Liberty)
     -
     -
     - 42 s
   * - Floorplan
     - 2,035 flops swapped
     -
     - +260.7 (no wires)
     - 0
     - 74 s
   * - Placement
     - 8,500 (taps aside)
     - 1,326
     - +59.9
     - 0
     - 146 s

Utilization is 54.0% of the core, memories included, and the cells, taps included, fill 17.6% of the
rows. SLVT cells are 990 of 8,500 (11.6%). Hold at the fast corner reads -14.1 ps before the tree (a
memory input against its 50 ps hold), which the clock tree step repairs.

The queue depth moves the bank's size by about 575 cells an entry, and no depth in the allowed range
comes near the planned 20,000 cells. Each depth was synthesised with ``VERILOG_TOP_PARAMS`` in a flow
variant of its own, and the counts include the six memories.

.. list-table::
   :header-rows: 1

   * - ``WRITE_QUEUE_DEPTH``
     - Cells
     - Buffers and ties
     - Flops
     - SLVT
   * - 4
     - 5,808
     - 379
     - 1,453
     - 24.7%
   * - 8
     - 8,004
     - 577
     - 2,035
     - 17.1%
   * - 12
     - 10,398
     - 861
     - 2,617
     - 18.0%

The worst path runs from the tag memory through the compare, the lowest-way priority and the 4-way
select into the selected target register::

   239.8 v u_tag_ram.u_macro/rd_out[47] (fakeram_256x128)
   447.5 ^ _11042_/Y (OR3x1_ASAP7_75t_SL)            fanout 16
   725.3 ^ place1924/Y (BUFx10_ASAP7_75t_L)          fanout 104
   914.8 ^ _11593_/Y (AO221x1_ASAP7_75t_SL)          slew 248.5
   960.4 ^ u_lookup.select_target[3]$_DFF_P_/D       required 1020.3, slack 59.9

Global placement stopped its routability passes short of their target::

   [INFO GPL-0042] Number of overflowed tiles: 1108 (2.15%)
   [INFO GPL-0089] Routability finished. Reverting to minimal observed routing congestion, could not reach target.

A global route of the placed database (M2 to M6, the platform's adjustments) shows no overflow, so that
estimate is pessimistic here::

   Total          1408353        182711           12.97%             0 /  0 /  0

The picture shows the logic packed against the middle column's pin edge and along the south edge,
where the ports are. The west channel holds little more than the buffers of its two memories, and the
space below the replacement-state memory stays empty. Neither costs timing at this size.

Changes
-------

The first floorplan blocked the thin strips between stacked memories with hard placement blockages.
On a trial netlist, detailed placement then stopped with ``[WARNING DPL-0004] Placed in rows check
failed (333)`` and DPL-0033, because tap and end cells stood in rows under the blockages. The tap step
now cuts those rows instead (``MACRO_ROWS_HALO_Y`` 1.62 um), and no blockage is used.

The first placement of the bank left both scan inputs and both scan outputs without a port buffer,
since the chains are stitched after the flow buffers its ports, and 1,900 supply pins of cells added
after the grid were open. The stitch now puts a buffer at each scan port, and detailed placement ends
with ``global_connect`` and stops on any open supply pin. Between the two runs the RTL renamed its
memory instances, and the synthesized cell count and area stayed the same.

.. list-table::
   :header-rows: 1

   * - Placement
     - WNS (ps)
     - Hold, fast (ps)
     - Cells
     - Open supply pins
     - Unbuffered scan ports
   * - First
     - +59.6
     - -14.2
     - 8,496
     - 1,900
     - 4
   * - Current
     - +59.9
     - -14.1
     - 8,500
     - 0
     - 0

What is open
------------

* The sign-off early run (``signoff run signoff/btb_bank.toml --early``) fails its sdc check in both
  modes, because the configuration gives no port budgets for the bank yet. Constraints, exceptions and
  taps pass.
* Power grid: 80 vias between M2 and M5 at x = 87.8 um, beside the replacement-state memory, are
  dropped by the grid generator (PDN-0195). Static drop was not analysed.
* The clock tree step was only tried on this database. Both full trials, with the memories on their
  nearest register leaf and with the stock macro tree, stopped in hold repair (``[ERROR RSZ-0060] Max
  buffer count reached`` after 2,441 hold buffers, of 2,562 and 2,099 endpoints). In the functional mode
  at FF, 840 to 1,000 of the hold endpoints are scan inputs. The north memories' clock pins lie at their
  top ends, 110 to 145 um from the nearest register, so a memory on its nearest leaf was clocked up to
  170 ps after the registers (worst hold -147 ps). Hung on the tree net nearest the registers' mean
  arrival, which the hook now does, the worst hold was -108 ps, and the stock macro tree gave -47 ps.
  The current hook was not run with hold repair.
* Routing and everything after it were not run.
