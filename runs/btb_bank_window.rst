Bank port window at the inner corner
====================================

This run rebuilds ``btb_bank`` from its floorplan with its ports moved to the inner end of the
spine-facing edge, writes its views with ``make bank-views``, and runs its whole sign-off with ``make
bank-signoff``. Every stage ran at 8 threads (``NUM_CORES``), and a second build from an empty folder
gave the same figures to the last digit.

.. image:: btb_bank_route.png
   :width: 240

Cause
-----

The placed top's global route left 1,336 overflow, half of it in the spine at x = 60 to 70 um and 140
to 150 um, under the port windows of banks 0 and 1. The bank's pin script placed the 335 ports from
the edge's centre toward the inner corner (46.1 to 83.6 um in R0). In the top that put 18 um of each
window over the inner register files, whose M1 to M4 blockage leaves only M6 for wires that must turn
along the spine::

   M6              311203        170465           54.78%             3 /  0 / 841
   Total          4365128       1115251           25.55%            10 /  6 / 1336

Fix
---

The pin script now counts the tracks it needs and ends the window 0.6 um short of the inner corner, so
the ports lie from 58.2 to 95.5 um in R0 (60.4 to 97.6 um at the top for bank 0). Every second free M5
track is still used, which makes the window 37.3 um long rather than the 33 um that the first plan
gave. The top's register-file groups were shortened to 59.8 um (8.2 um pin channels), so both windows
face open core. In the same build the scan port buffers got bracket-free names, which replaces the
rename in the bank's stitch hook, and the views record the registers' mean clock arrival at each
corner for the top's clock tree.

Results
-------

Sign-off figures are from ``signoff run signoff/btb_bank.toml`` on each build (``SIGNOFF PASS btb_bank:
28 passed`` for the new one). The memories have a typical view only, so figures that rest on them are
estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Ports at 46.1 to 83.6 um (d54f78d)
     - Ports at 58.2 to 95.5 um (6eadc53)
   * - Setup at SS, extracted (ps)
     - +20.9
     - +8.4
   * - Hold at FF, extracted (ps)
     - +4.4
     - +4.8
   * - Clock latency at SS, sign-off (ps)
     - 373 (registers' mean, views)
     - 293 (281 registers' mean, views)
   * - Clock skew (ps)
     - 33
     - 29
   * - Placed cells, cell area (um2)
     - 11,969, 1,878
     - 11,924, 1,865
   * - Static drop (% of VDD)
     - 0.46 VDD, 0.26 VSS, fed over the whole M6 pins
     - 0.50, fed at the 256 VDD and 297 VSS landing points
   * - DRC, LVS
     - 0, pass
     - 0, pass
   * - Placed top's global-route probe (overflow, five rip-up rounds)
     - 1,336
     - 606, then 431 with 10 um register-file channels

The worst setup path is still the write queue's head pointer into a target memory's write data
(``u_queue.head[0]`` to ``g_target[2].u_target_ram.u_macro/wd_in[35]``, +8.4 ps), now 12.5 ps tighter.
Its launch register is clocked 311 ps and the memory 366 ps after the clock pin. The cause of the
shorter tree (80 ps less latency) was not traced.

What is open
------------

* The queue-to-memory write path has 8.4 ps of setup slack, less than the 20 ps margin that the repair
  aims for. It is met at every corner.
* The drop analysis feeds the bank at the landing points of the top's grid, which
  ``scripts/power_sources.tcl`` reads from the top's floorplan. A change to the top's M7 straps needs
  the file written again.
