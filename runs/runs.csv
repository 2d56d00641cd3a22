run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,cells,commit
btb_bank_place,btb_bank,3_place,59.9,0,-14.1,0,,1326,8500,20f8f62 (WRITE_QUEUE_DEPTH 8)
btb_top_place,btb_top,3_place,50.0,0,-15.8,1336,,5891,37519,ac7544b
btb_bank_place,btb_bank,3_place,109.0,0,-14.1,0,,1692,10728,d54f78d
btb_bank_route,btb_bank,6_final,20.9,0,4.4,0,0,1878,11969,d54f78d
btb_bank_route,btb_bank,6_final,8.4,0,4.8,0,0,1865,11924,6eadc53
btb_top_cts,btb_top,4_cts,1.2,0,10.9,11,,,,cd338f0 (flow estimates; overflow from the 15-round global route)
btb_top_grt,btb_top,5_1_grt,26.3,0,5.5,11,,,,"ae60699 (flow estimates; hold 5.5 on scan inputs, 15.0 functional)"
btb_top_grt_reserve,btb_top,5_1_grt,,,,18,,,,1d8aa42 (scratch global route on 5_1_grt.odb; reserve 0.4/0.3/0.25/0.15/0.1 on M2 to M6; first detailed pass 40183 against 49667)
btb_top_route,btb_top,5_route,,,,11,654,,,1d8aa42 (eight detailed passes in 3 h 10 min at 8 threads; drc = router violations)
btb_top_signoff,btb_top,6_final,-81.3,-8670,2.8,11,141,6454,41733,1f7dd99 (signoff run; drc = DRC markers; 609 router violations; IR 4.17%)
btb_bank_signoff,btb_bank,6_final,8.4,0,4.8,0,0,1865,11924,1f7dd99 (signoff run again in make signoff; SIGNOFF PASS)
btb_bank_route,btb_bank,6_final,74.4,0,3.7,0,0,1862,11960,048ea73 (72.036 x 181.44 um before the 20% slew margin; sign-off missed slew on 43 pins; DRT 0 after the sixth pass)
btb_bank_signoff,btb_bank,6_final,71.5,0,4.4,0,0,1863,11967,048ea73 (signoff run --record; SIGNOFF PASS; IR 0.54%)
btb_top_place,btb_top,3_place,68.3,0,,,,,,"a8e8e8d (cross-shaped top; flow estimate with ideal clocks; 35,718 cells at synthesis)"
btb_top_cts,btb_top,4_cts,-51.3,,11.7,,,,,"a8e8e8d (after the post-tree repair; 6 endpoints, worst u_bank0/scan_in[0])"
btb_top_grt,btb_top,5_1_grt,,,,1125,,,,a8e8e8d (reserve 0.25 on M2 to M6; overflow after 15 rounds; stopped)
btb_top_grt_reserve,btb_top,5_1_grt,,,,5,,,,a8e8e8d (reserve 0.25/0.20/0.10 on M2/M3/M4-M6; overflow after 30 rounds; GRT-0116; trials on the same database left 12 after 15 and 2 after 35)
btb_top_grt_trim,btb_top,5_1_grt,,,,23,,,,a8e8e8d (M6 obstruction trimmed to the router's tiles; overflow after 30 rounds; stopped)
btb_top_grt_m7,btb_top,5_1_grt,,,,2,,,,a8e8e8d (trial: M7 closed over the banks as well; overflow after 15 rounds)
btb_top_grt_final,btb_top,5_1_grt,-31.6,-63,6.1,0,,,,a8e8e8d + M7 closed over the banks and M6 obstruction trimmed (reserve 0.25/0.20/0.10; zero overflow after 22 rounds without -allow_congestion; flow estimate)
btb_top_route,btb_top,5_2_route,,,,0,3,,,"05eea65 (no pass bound; 10 router violations after pass 28, 3 after pass 42, about 4 h 40 min; still running at the record; drc = router violations)"
btb_bank_signoff,btb_bank,6_final,71.5,0,4.4,0,0,1863,11966,06461c7 (rebuilt from synthesis in an empty build folder; signoff run --record; SIGNOFF PASS; same layout as 048ea73)
btb_top_place,btb_top,3_place,87.6,0,,,,,,0ed64cc (placement density 0.50; make top-timing; GPL utilization 26.9%)
btb_top_cts,btb_top,4_cts,-30.5,,10.2,,,,,0ed64cc (density 0.50; top registers' mean clock 648.1 ps at SS)
btb_top_grt,btb_top,5_1_grt,,,,80,,,,"0ed64cc (density 0.50; about 80 overflowing tiles after 30 rounds, 60 at the east mouth; GRT-0273 at round 50; stopped)"
btb_top_cts_mouths_050,btb_top,4_cts,-103.6,,14.6,,,,,a2c19fa with density 0.50 (trial; mouth blockages; top registers' mean clock 700.6 ps)
btb_top_grt_mouths_050,btb_top,5_1_grt,-31.8,-74,,0,,,,a2c19fa with density 0.50 (trial; zero overflow after 4 rounds; detailed route stopped in its first pass)
btb_top_cts_mouths,btb_top,4_cts,-75.7,,11.7,,,,,"a2c19fa (mouth blockages, density 0.65; top registers' mean clock 620.3 ps)"
btb_top_grt_mouths,btb_top,5_1_grt,-35.7,-61,6.0,0,,,,a2c19fa (zero overflow after 3 rounds without -allow_congestion; flow estimate after repair)
ci,both,ci,,,,,,,,"b59fa88 (fresh clone, empty HOME, .ci/run with NUM_CORES=4: ci 1 passed in 12 min beside a detailed route; bench 838 per kcycle; mutants 100% / 90%; coverage 100% / 100%)"
btb_top_route,btb_top,5_route,,,,0,0,,,"a2c19fa (mouth blockages, density 0.65; 0 router violations after 20 passes, 1 h 34 min at 8 threads)"
btb_top_signoff,btb_top,6_final,26.5,0,-3.0,0,0,6426,41537,"b59fa88 (routed top before the ECO; FAIL: hold at FF on 3 SI endpoints, ground rail on the south edge open, one crossing entry; DRC and LVS by --only drc,lvs)"
btb_top_eco,btb_top,6_final,26.5,0,7.8,0,,,,"3ff43c5 (make top-eco: 108 threshold-voltage swaps, edge-rail vias; flow estimate with the flow SDC)"
btb_top_signoff,btb_top,6_final,27.0,0,7.8,0,0,6426,41537,"3ff43c5 (ECO variant; signoff run --record; SIGNOFF PASS, 29 checks; IR 1.86%)"
flat_timing,both,6_final,274.9,0,-2.9,,,,,3ff43c5 (make flat-timing; FF figures; hold misses on 11 input port paths at the flat reference; clock limits missed)
btb_top_eco,btb_top,6_final,26.5,0,7.8,0,,,,e8c6ae4 (make top-eco on the routed top of 3ff43c5: port paths' hold margin 45 ps SS / 30 ps FF; 368 swaps)
flat_timing,both,6_final,271.8,0,-0.3,,,,,e8c6ae4 (make flat-timing-func_FF and func_SS on that ECO; hold -0.3 ps at fill_in_data[89]; clock limits missed as before)
btb_top_eco,btb_top,6_final,9.3,0,1.0,0,,,,"966062f (make top-eco on the routed top of 3ff43c5 with the clock step: top spread 108.4 -> 56.3 ps at SS, banks 7.5 ps ahead of the top's mean)"
btb_top_signoff,btb_top,6_final,9.4,0,1.0,0,0,,,"966062f (that ECO variant; signoff run; SIGNOFF PASS, 30 checks; IR 1.86%; clock slew 40.8 ps)"
flat_timing,both,6_final,12.0,0,1.0,,,,,"966062f (make flat-timing on that variant: func and shift PASS at SS and FF; insertion 682.9 ps; skew within top 56.3 ps; top to banks 70.6 ps SS / 63.0 ps FF; setup SS, hold FF)"
btb_top_eco,btb_top,6_final,14.8,0,10.0,0,,,,"fe89979 (make top-eco on the routed top of 3ff43c5 with the scan hop floor: top spread 72.1 ps at SS, banks 5.7 ps ahead of the top's mean)"
btb_top_signoff,btb_top,6_final,17.4,0,10.0,,,,,"fe89979 (that ECO variant; signoff run --only slack,clocks; both pass; clock slew 40.8 ps)"
flat_timing,both,6_final,17.3,0,4.4,,,,,"fe89979 (make flat-timing on that variant: func and shift PASS at SS and FF; insertion 683.4 ps; skew within top 72.1 ps; top to banks 74.6 ps SS / 65.4 ps FF; setup SS, hold FF)"
btb_bank_signoff,btb_bank,6_final,71.5,0,4.4,0,0,1863,,"ad8424b (clean make signoff run; SIGNOFF PASS, 28 checks; repeats 06461c7 exactly)"
btb_top_route,btb_top,5_route,,,,0,0,,,"e8c6ae4 (clean make signoff run, first invocation; GRT 0 overflow after 3 rounds; DRT 0 violations after 23 passes, 2 h 6 min at 8 threads)"
btb_top_eco,btb_top,6_final,7.1,0,8.8,0,,,,ad8424b (clean run: base setup -0.5 ps; clock spread 134.9 -> 105.3 ps at SS; 366 hold swaps)
btb_top_signoff,btb_top,6_final,-0.2,-0.2,8.8,0,0,6438,41583,"ad8424b (clean run; SIGNOFF FAIL: setup -0.24 ps, port register skew 56.5 ps, slew 343 ps at 15 pins, record; IR 1.68%)"
flat_timing,both,6_final,15.4,0,4.4,,,,,"ad8424b (clean run: setup and hold met; clock limits missed: insertion 761.4 ps, top skew 105.3 ps, cross 122.2 ps SS / 87.6 ps FF)"
btb_top_eco,btb_top,6_final,14.3,0,6.0,0,,,,"dda0cd4 (ECO on a copy of the clean run's routed top: port phase 3 steps, worst port register 48.6 ps; spread 96.7 ps at SS; slew driver stepped; 338 hold swaps)"
btb_top_signoff,btb_top,6_final,7.8,0,6.0,0,0,6438,,dda0cd4 (that ECO variant; signoff run --record; slack and clocks pass; electrical 7 slew pins at 331.9 ps; DRC and LVS clean; IR 1.68%)
flat_timing,both,6_final,22.7,0,4.4,,,,,"dda0cd4 (make flat-timing on that variant: setup and hold met; clock limits missed: insertion 752.8 ps, top skew 96.7 ps, cross 113.5 ps SS / 84.3 ps FF)"
btb_bank_eco_trial,btb_bank,6_final,70.0,0,7.9,0,,,,4ba86ed (flow/common/eco.tcl with ECO_REPAIR=design ECO_REROUTE=touched ECO_EXTRACT=0 and 50% slew and cap margins on the release run's routed bank: 320 buffers; detailed route 0 violations after 18 passes in 1 h 15 min at 4 threads; runs/btb_top_trials.rst)
btb_top_route,btb_top,5_route,,,,0,,,,"4ba86ed (release run make signoff from a fresh clone: GRT 0 overflow; DRT at 96 violations after 7 passes, 4 h 6 min in at 14:33, the clean run's sequence; the run could not end in its session; runs/btb_signoff_release.rst)"
btb_top_grt_trial,btb_top,5_1_grt,26.1,0,14.4,0,,,,"a2a1f4d with the core inset, SLVT tree and 35% slew margin after global routing (in the flow since cee130a); make top-grt NUM_CORES=4; scripts/grt_estimates.tcl: slew on net10585's loads 129 to 152 ps (was 222), top clk registers 635.1 to 733.8 ps (was 651.0 to 795.5), supply shapes inside the die; runs/btb_top_trials.rst"
ci,both,ci,,,,,,,,"e02acd2 (fresh clone, empty HOME, .ci/run: ci 1 passed in 18 min 5 s beside the release run's bank flow; bench 838 per kcycle; mutants 100% / 90%; coverage 100% / 100%)"
btb_bank_release,btb_bank,6_final,71.5,0,4.4,0,0,1863,10392,"8fa5f24 (release run, make signoff from a fresh clone: flow from e02acd2, layout as 06461c7; SIGNOFF PASS 28 checks, also with --release; IR 0.54%; runs/btb_signoff_release.rst)"
btb_top_release_route,btb_top,5_route,,,,0,0,,35718,"e02acd2 (release run: GRT 0 overflow, 22.61%; DRT 0 violations after 23 passes in 2 h 20 min at 14 threads; runs/btb_signoff_release.rst)"
btb_top_release_eco_stopped,btb_top,6_eco,16.3,0,-6.3,,,,,"e02acd2 (release run, first invocation: the ECO's clock step narrowed the top's spread from 94.4 to 76.8 ps and took hold to -19.8 ps; swaps left -6.3 ps; FLW-9070)"
btb_top_release,btb_top,6_final,13.9,0,9.0,0,0,6318,35718,"8fa5f24 (release run, second invocation, ECO of 68bd26f: SIGNOFF PASS 30 checks; slew 313.8 ps worst; port registers 49.4 ps; IR 1.27%; clock slew 48.1 ps)"
flat_timing_release,both,6_final,13.9,0,4.4,,,,,"8fa5f24 (release run, make flat-timing: setup and hold met; clock limits missed: insertion 709.0 ps, top skew 94.5 ps, cross 105.3 ps SS / 94.4 ps FF)"
ci,both,ci,,,,,,,,"aa78545 (fresh clone, empty HOME, .ci/run: ci 1 passed in 20 min 0 s beside the release run's own checks and the top's --release sign-off)"
btb_top_equalize_grt,btb_top,5_1_grt,29.9,0,15.0,0,,,,"f111549 (release run's placement and bank kept by content; top registers 647.1 to 694.4 ps at SS, spread 47.3 ps, by scripts/clock_groups.tcl)"
btb_top_equalize,btb_top,6_final,25.7,0,8.3,0,0,6345,35718,"f111549 (ECO variant; SIGNOFF PASS 30 checks; slew 297.1 ps worst; port registers 30.1 ps; IR 1.41%; clock slew 47.8 ps; detailed routing 0 after 22 passes, 2 h 19 min)"
flat_timing_equalize,both,6_final,25.7,0,1.2,,,,,"f111549 (make flat-timing, all four runs PASS: insertion 683.9 ps, top skew 35.0 ps SS / 53.7 ps FF, cross 65.3 ps SS / 63.8 ps FF)"
ci,both,ci,,,,,,,,"dc43027 (fresh clone, empty HOME, .ci/run: ci 1 passed in 17 min 39 s)"
ci,both,ci,,,,,,,,"3558128 (fresh clone, empty HOME, .ci/run: ci 1 passed in 20 min 43 s beside a make signoff run's bank stages, at lower priority)"
btb_signoff_3558128_stopped,both,6_final,25.7,0,1.2,0,0,6345,35718,"3558128 (make signoff from a fresh clone, one invocation from 09:09:11; ended by the session's stop at about 14:02, during handoff and flat-timing-cases; every step before passed: bank SIGNOFF PASS 28 checks and with --release, top SIGNOFF PASS 30 checks, flat timing all four PASS; top DRT 0 after 22 passes in 2 h 5 min; top databases from synthesis to the ECO's 6_final byte for byte those of the equalized tree's run)"
signoff_record,both,6_final,25.7,0,8.3,0,0,6345,35718,"3558128 (signoff run --record on each level in that make signoff run's build folder, whose layouts the release 1.1 run repeats: bank SIGNOFF PASS 27 checks, top SIGNOFF PASS 29 checks, record N/A as written; runs/signoff.csv)"
ci,both,ci,,,,,,,,"3f48f13 (fresh clone, empty HOME, .ci/run at nice 19 beside the release 1.1 run's detailed routing: ci 0 passed, 1 failed in 23 min; flat-timing-tables-test found no runs/flat_timing, since that commit moved release 1.0's reports to runs/flat_timing_release_1_0 before the release 1.1 reports were in place; the steps after it did not run)"
btb_signoff_release_1_1,both,6_final,25.7,0,1.2,0,0,6345,35718,"bf37492 (release 1.1 run: one make signoff from a fresh clone, 14:30:30 to 20:42:36, 6 h 12 min, every own check passed; bank SIGNOFF PASS 28 checks, also with --release; top SIGNOFF PASS 30 checks, also with --release (19:24:21 to 21:19:29), setup +25.7 ps, hold +8.3 ps; flat timing all four PASS, hold +1.2 ps at FF; top GRT 0 overflow 22.62%, DRT 0 after 22 passes in 2 h 34 min; databases byte for byte those of the equalized tree's run; runs/btb_signoff_release_1_1.rst)"
ci,both,ci,,,,,,,,"021e7d3 (fresh clone, empty HOME, .ci/run at nice 10 beside the top's --release sign-off and flat-timing-cases: ci 1 passed in 25 min 52 s)"
btb_top_port_repairs_build,btb_top,6_final,22.1,0,8.6,0,0,6355,35198,"c772748 with 7dedaa0's ECO (working build folder, not a fresh clone: the repaired RTL to GDS; GRT 0 overflow 22.32%; DRT 0 violations after 17 passes in 1 h 17 min 41 s at 14 threads; first ECO: top sign-off failed only the record check (excepted endpoints 298 against 294) and flat timing missed the skew limit top to u_bank0 and u_bank2 at SS (75.1 and 75.5 ps); with the per-bank clock step of 7dedaa0 flat timing passed all four runs and signoff run --record gave SIGNOFF PASS, 29 checks)"
ci,both,ci,,,,,,,,"4864787 (fresh clone, empty HOME, .ci/run at nice 19 beside the port repairs run's bank stages: ci 1 passed in 30 min 7 s)"
make_signoff_stopped,both,bank,,,,,,,,"c772748 (make signoff from a fresh clone, started 11:55:47, stopped by hand during bank-views about twenty minutes after its start, once the working build's top sign-off had failed its record check on excepted endpoints)"
make_signoff_stopped,both,bank,,,,,,,,"f7fd748 (make signoff from a fresh clone, started 12:26:00, stopped by hand during bank-views a few minutes after its start, once the working build's flat timing had missed the skew limit top to banks)"
btb_signoff_port_repairs,both,6_final,22.1,0,4.4,0,0,6355,35198,"7dedaa0 (port repairs run: one make signoff from a fresh clone, 12:37:10 to 15:14:52, 2 h 37 min 42 s, every own check passed; bank SIGNOFF PASS 27 checks, top SIGNOFF PASS 29 checks, setup +22.1 ps, hold +8.6 ps, lock not applicable in the fresh clone; flat timing all four PASS, hold +4.4 ps at FF, top to banks at most 59.1 ps SS and 65.5 ps FF; top GRT 0 overflow 22.32%, DRT 0 after 17 passes in 1 h 2 min at 14 threads; databases byte for byte those of the working build; runs/btb_signoff_port_repairs.rst)"
ci,both,ci,,,,,,,,"4c71644 (fresh clone, empty HOME, .ci/run at nice 19, alone on the machine: ci 1 passed in 12 min 7 s)"
signoff_release_build,both,6_final,22.1,0,8.6,0,0,6355,35198,"46adcda (signoff run --release on each level in the working build, whose top databases are byte for byte the port repairs run's: bank SIGNOFF PASS 28 checks, top SIGNOFF PASS 30 checks, 15:31 to 16:11)"
