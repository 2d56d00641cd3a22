Second floorplan: bank outline, cross-shaped top and global routing
===================================================================

These runs rebuild both levels on the specification's fixed outline (198.99 by 397.98 um) with banks sized
to their content (72.036 by 181.44 um) in the four corners and the top in the cross that they leave. Flow
runs used 8 threads for the top and 6 or 8 for the bank. Timing figures up to global routing are the flow's
own, with estimated wires. Figures that rest on the memories' typical-only views are estimates.

Bank
----

The first bank run on the new outline (the floorplan of 048ea73, before the slew margin) routed clean
after six detailed passes. Its sign-off passed every check but slew::

   FAIL  electrical   7 of 13 items passed
           fail slew/func/SS: 43 pins over; worst _14466_/A1 0.3353 ns (at most 0.32)

The 43 pins are the loads of one BUFx10 that drives 91 cells, whose routed wire came out longer than the
placement estimate. With ``SLEW_MARGIN`` and ``CAP_MARGIN`` at 20% from placement on, the bank routed clean
again and signed off (``signoff run signoff/btb_bank.toml --record``)::

   SIGNOFF PASS btb_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - First outline (1f7dd99)
     - New outline (048ea73)
   * - Outline
     - 96.12 x 175.50 um
     - 72.036 x 181.44 um
   * - Setup, func SS
     - +8.4 ps
     - +71.5 ps
   * - Hold, func FF
     - +4.8 ps
     - +4.4 ps
   * - IR drop
     - 0.50%
     - 0.54%
   * - Cells, cell area
     - 11,924, 1,865 um2
     - 11,967, 1,863 um2
   * - Power (TT, workload activity)
     -
     - 31.3 mW

The placed bank fills 40.7% of its free rows (``GPL-0019 Utilization: 40.703 %``), inside the 30 to 45% that
the specification's bank width assumes.

The bank's views are now corrected for input slew and derates (``flow/btb_bank/views.tcl``). On the first
pass's data the old view read +296.4 ps on the demote path that flat timing missed by 85.3 ps. Of the
381.7 ps difference, 346.5 ps came from the 1,167 ps input edge, at which the view's 0 ps edge hid a hold
buffer's delay, and 36.0 ps from the derates, which ``write_timing_model`` leaves out. The corrected view
changes 1,090 arcs a corner, by at most 118.6 ps at SS, and gives every input pin a 320 ps transition limit.

Top placement and clock tree
----------------------------

The placed top (a8e8e8d) passes the floorplan check, 101 checks (``make top-check``)::

   check: pass  spine 35.100 um high, the fill bus needs 34.830 um (129 rows): 0.270 um to spare, 0 to 5.4
   check: pass  every plain channel between macros at most 12 um: widest 1.66 um ... of 49 facing pairs
   check: pass  cells fill 26.3% of the rows, at most 65%
   check: pass  no port stands over a bank: 0 found

The tree reaches the top's registers at about 650 ps at SS and each bank's registers at 651 to 674 ps,
against a target of 661 ps. After the tree's repair the flow read -51.3 ps of setup on 6 endpoints, the
worst from ``scan_in[0]`` into ``u_bank0``, and +11.7 ps of hold.

Global routing
--------------

With a quarter of M2 to M6 reserved, global routing did not converge: 1,125 of horizontal overflow remained
after 15 rounds, in the spine and the crossing, where the fill bus takes half of M4 and M6, and in tiles just
inside the banks, which have no horizontal capacity. The run was stopped. Four changes followed, each judged
at global route:

.. list-table::
   :header-rows: 1
   :widths: 55 15 30

   * - Change
     - Overflow
     - Where
   * - Reserve 0.25 on M2 to M6
     - 1,125 after 15 rounds
     - spine, crossing, banks' edges
   * - Reserve 0.25, 0.20 and 0.10 on M2, M3 and M4 to M6
     - 5 after 30 rounds (GRT-0116)
     - tiles just inside the east banks
   * - The same, with the M6 obstruction over each bank trimmed to the router's 0.57 um tiles
     - 23 after 30 rounds
     - tiles just inside the east banks
   * - The same, with M7 closed to the global router over the banks
     - 0 after 22 rounds
     -

The remaining overflow came from nets along the column's east edge, such as the south scan pin's net to
``u_bank3/scan_in[0]``, which climbed on M7 just inside a bank and needed a horizontal step there, where no
layer is open. No top net needs a bank's area, since every pin stands in the column or the spine and every
port window faces the spine, so ``flow/btb_top/global_route_layers.tcl`` now closes M7 over the banks to
the global router. The global route ends with zero overflow without ``-allow_congestion``. After its repair
the flow read -31.6 ps of setup (TNS -63 ps), again from ``scan_in[0]`` into ``u_bank0``, and +6.1 ps of
hold.

The congestion map of that global route (``make top-congestion-image``, ``runs/btb_top_congestion.png``)
shows the crossing as the most used region and the spine's arms and the column's ends as the least. The
banks show as full because the top has no capacity over them. The picture was drawn again from the release run's
global route (``make signoff`` of e02acd2, 0 overflow, 22.61% of the resources used; ``flow/btb_top/congestion_image.tcl``
on its ``5_1_grt.odb``), and shows the same pattern.

The port-path report on the globally routed top (``scripts/bank_port_paths.tcl`` on ``5_1_grt.odb``, SS,
functional constraints, the bank's corrected views) gives every bank's inputs 106 to 192 ps of slack and its
outputs 624 to 676 ps, so one lookup register serves the register files and all four windows, and it is
not duplicated::

   ports: bank     orient direction     pins   far (um) slack (ps)
   ports: u_bank0  R0   in             208      230.9      130.4
   ports: u_bank1  MY   in             208      232.5      106.0
   ports: u_bank2  MX   in             208      195.6      136.2
   ports: u_bank3  R180 in             208      197.2      191.5

Detailed routing
----------------

The detailed route of that global route has no pass bound. Its passes, at 8 threads, left these violations:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Pass
     - First floorplan (1d8aa42)
     - Second floorplan (05eea65)
   * - 0 to 3
     - 49,667, 18,052, 15,676, 3,828
     - 27,754, 8,513, 7,307, 2,353
   * - 4 to 7
     - 1,833, 1,132, 834, 654
     - 1,371, 964, 713, 588
   * - 8 to 15
     - not run (bounded at 8 passes)
     - 477, 364, 242, 181, 162, 88, 76, 52
   * - 16 to 28
     - not run
     - 49, 59, 45, 45, 32, 32, 11, 11, 11, 11, 11, 10, 10

The first pass took 22 minutes and the later ones 4 to 15. The report after pass 5 places 927 of its 964
violations in the spine between x = 100 and 135 um, most at the crossing's east edge (x = 125 to 135 um), where the
windows of banks 1 and 3 meet the crossing: 376 end-of-line keep-outs, 268 shorts and 130 spacing violations, on M2 to M4.
The west edge of the crossing, where banks 0 and 2 meet it, has 2. Global routing had its last overflow at the same
east edge.

After pass 28 (3 h 47 min) 10 violations were left, and after pass 42 (about 4 h 40 min) 3, and the route was still running when
this record was written. It has no result yet: the top's sign-off, flat timing, scan shift and drop analysis on the
second floorplan are not measured. The next floorplan change spreads the crossing's east edge, where both the global
route's last overflow and the detailed route's violations lay.
