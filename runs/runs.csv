run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,cells,commit
btb_bank_place,btb_bank,3_place,59.9,0,-14.1,0,,1326,8500,uncommitted
