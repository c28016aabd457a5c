run,commit,stage reached,wns_ps,tns_ps,hold_ps,overflow,drc,cells,utilization_pct,area_um2
trial_place,2424a47,timing repair after global placement,39.6,0,-23.5,0.099,not routed,66108,58.4,22951
first_route,0d3729b,detailed route fill and GDS,26.7,0,8.9,0.099,0,68561,58.9,23216
