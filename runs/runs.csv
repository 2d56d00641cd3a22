run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,cells,commit
btb_bank_place,btb_bank,3_place,59.9,0,-14.1,0,,1326,8500,20f8f62 (WRITE_QUEUE_DEPTH 8)
btb_top_place,btb_top,3_place,50.0,0,-15.8,1336,,5891,37519,ac7544b
btb_bank_place,btb_bank,3_place,109.0,0,-14.1,0,,1692,10728,d54f78d
btb_bank_route,btb_bank,6_final,20.9,0,4.4,0,0,1878,11969,d54f78d
btb_bank_route,btb_bank,6_final,8.4,0,4.8,0,0,1865,11924,6eadc53
btb_top_cts,btb_top,4_cts,1.2,0,10.9,11,,,,cd338f0 (flow estimates; overflow from the 15-round global route)
btb_top_grt,btb_top,5_1_grt,26.3,0,5.5,11,,,,ae60699 (flow estimates; hold 5.5 on scan inputs, 15.0 functional)
btb_top_grt_reserve,btb_top,5_1_grt,,,,18,,,,1d8aa42 (scratch global route on 5_1_grt.odb; reserve 0.4/0.3/0.25/0.15/0.1 on M2 to M6; first detailed pass 40183 against 49667)
btb_top_route,btb_top,5_route,,,,11,654,,,1d8aa42 (eight detailed passes in 3 h 10 min at 8 threads; drc = router violations)
btb_top_signoff,btb_top,6_final,-81.3,-8670,2.8,11,141,6454,41733,1f7dd99 (signoff run; drc = DRC markers; 609 router violations; IR 4.17%)
btb_bank_signoff,btb_bank,6_final,8.4,0,4.8,0,0,1865,11924,1f7dd99 (signoff run again in make signoff; SIGNOFF PASS)
