run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,record
lane_ef4,fau_lane,synthesis,-,-,-,-,-,923.7,5279,lane_ef_depth.rst
lane_ef8,fau_lane,synthesis,-,-,-,-,-,1122.9,6029,lane_ef_depth.rst
lane_ef12,fau_lane,synthesis,-,-,-,-,-,1325.1,6893,lane_ef_depth.rst
lane_place_1,fau_lane,global placement,69.9,0.0,9.3,-,-,1611,7638,lane_place_1.rst
lane_cts_1,fau_lane,clock tree,41.5,0.0,15.0,-,-,1740,9136,lane_cts_1.rst
lane_route_1,fau_lane,detailed route,36.7,0.0,13.4,0,0,1756,9297,lane_route_1.rst
lane_signoff_1,fau_lane,sign-off,40.7,0.0,13.3,0,0,1756,9297,lane_signoff_1.rst
lane_signoff_2,fau_lane,sign-off,40.7,0.0,13.3,0,0,1756,9297,lane_signoff_1.rst
lane_signoff_3,fau_lane,sign-off,40.7,0.0,13.3,0,0,1756,9297,lane_signoff_3.rst
top_place_2,fau_top,global placement,-230.2,-640.4,37.6,-,-,5978,43782,top_place_2.rst
top_place_3,fau_top,legal placement,-60.9,-694.9,38.4,-,-,5846,41677,top_place_3.rst
top_place_4,fau_top,legal placement,-136.2,-1256.4,39.3,-,-,5819,41508,top_place_3.rst
top_cts_1,fau_top,clock tree,5.2,0.0,-621.1,-,-,-,-,top_cts_1.rst
top_cts_2,fau_top,clock tree,4.8,0.0,-27.2,-,-,-,-,top_cts_1.rst
top_grt_1,fau_top,global route (pin access failed),-,-,-,-,-,-,-,top_route_1.rst
top_grt_2,fau_top,global route (congestion failed),-,-,-,4727,-,-,-,top_route_1.rst
top_route_1,fau_top,detailed route,32.6,0.0,-99.3,10,0,6624,51385,top_route_1.rst
top_route_2,fau_top,last repair,17.9,0.0,5.4,35,0,6677,52014,top_route_1.rst
top_route_3,fau_top,last repair,11.9,0.0,10.5,43,0,6880,54849,top_route_1.rst
top_grt_3,fau_top,global route (overflow gate failed),-18.8,-35.9,-18.5,62,-,-,-,top_route_4.rst
top_route_4,fau_top,detailed route (pin shorts),-,-,-,7,2797,-,-,top_route_4.rst
top_route_5,fau_top,last repair,-10.3,-12.9,-10.9,4,0,-,-,top_route_4.rst
top_route_6,fau_top,last repair,5.4,0.0,-14.0,9,0,6763,53360,top_route_4.rst
top_route_7,fau_top,last repair,11.8,0.0,-19.7,0,0,6704,52333,top_route_4.rst
lane_signoff_4,fau_lane,sign-off,40.7,0.0,13.3,0,0,1745,9297,lane_signoff_4.rst
top_signoff_2,fau_top,sign-off,44.8,0.0,12.6,0,24267,6452,51488,top_signoff_2.rst
top_grt_4,fau_top,global route (second tracker fix; congestion failed),-,-,-,-,-,-,-,top_route_8.rst
top_grt_5,fau_top,global route (second tracker fix; congestion failed),-,-,-,-,-,-,-,top_route_8.rst
top_place_5,fau_top,legal placement,-135.8,-828.1,30.5,-,-,5809,40949,top_route_8.rst
top_route_8,fau_top,last repair,10.7,0.0,8.8,1,0,7020,56461,top_route_8.rst
top_signoff_3,fau_top,sign-off,13.4,0.0,18.5,1,664,6764,-,top_signoff_3.rst
top_route_9,fau_top,last repair,27.3,0.0,13.4,0,0,7008,55416,top_route_8.rst
mutants_1,both,mutants,-,-,-,-,-,-,-,mutants_1.rst
lane_signoff_5,fau_lane,sign-off,40.7,0.0,13.3,0,0,1745,9297,lane_signoff_5.rst
top_signoff_4,fau_top,sign-off,36.1,0.0,18.2,0,0,6752,55416,top_signoff_4.rst
top_place_6,fau_top,legal placement,-19.9,-170.4,44.7,-,-,-,32647,top_route_10.rst
top_route_10,fau_top,last repair,25.2,0.0,13.4,0,0,5703,40764,top_route_10.rst
lane_signoff_6,fau_lane,sign-off,40.7,0.0,13.3,0,0,1745,9297,lane_signoff_6.rst
top_signoff_5,fau_top,sign-off,39.1,0.0,18.2,0,0,5447,40763,top_signoff_5.rst
lane_signoff_7,fau_lane,sign-off,40.7,0.0,13.3,0,0,1745,9297,lane_signoff_7.rst
top_signoff_6,fau_top,sign-off,39.0,0.0,18.2,0,0,5447,40764,top_signoff_6.rst
top_route_11,fau_top,last repair,44.5,0.0,13.4,0,0,5281,36239,top_route_11.rst
signoff_1,both,make signoff (top drc/lvs not run: GDS missing),85.0,0.0,12.7,0,0,5026,36241,signoff_1.rst
signoff_2,both,make signoff,85.0,0.0,12.7,0,0,5026,36241,signoff_2.rst
release_1,both,release runs,85.0,0.0,12.7,0,0,5026,36241,release_1.rst
eco_layout_1,fau_top_eco,ECO layout (method; five runs),26.1,0.0,7.7,0,0,-,38544,eco_layout_1.rst
eco_layout_2,fau_top_eco,ECO layout of the final patch,25.4,0.0,7.1,0,0,-,38641,eco_layout_2.rst
eco_signoff_1,fau_top_eco,make eco-signoff (goals fail: nets_rerouted; mutants open),60.0,0.0,13.8,0,0,5300,38641,eco_signoff_1.rst
eco_layout_3,fau_top_eco,ECO layout (second routing on changed nets; density 0.45),38.4,0.0,9.2,0,0,-,38642,eco_layout_3.rst
signoff_3,both,make signoff (release 1.1; ECO),61.2,0.0,14.9,0,0,5306,38642,signoff_3.rst
release_2,both,release runs (release 1.1),61.2,0.0,14.9,0,0,5306,38642,release_2.rst
grade_lane_1,fau_lane_1200,routed (density 0.62; scan outputs 0.620 ns outside),18.9,0.0,13.0,0,0,1742.7,9126,grade_layout_1.rst
grade_top_1,fau_top_1200,routed (scripted repair in two rounds),4.9,0.0,18.8,0,0,5492.7,37901,grade_layout_1.rst
bench_seeds_1,fau_top,bench at seeds 101 to 150 (release 1.1 at 1.0 ns; grade at 0.833 ns),-,-,-,-,-,-,-,bench_seeds_1.rst
grade_signoff_1,both,sign-off (grade; release 1.1's bench at 0.833 ns),0.8,0.0,9.8,0,0,5237,37901,grade_signoff_1.rst
grade_signoff_2,both,sign-off (grade's bench; partition whole; top's function checks),0.8,0.0,9.8,0,0,5237,37901,grade_signoff_2.rst
grade_rtl_1,both,bench cases of the five RTL faults (fail on release 1.1's RTL and pass on the grade's),-,-,-,-,-,-,-,grade_rtl_1.rst
grade_lane_2,fau_lane_1200,routed (RTL patch; marker search),16.7,0.0,-,0,0,1737.7,9250,grade_layout_2.rst
grade_top_2,fau_top_1200,routed (RTL patch; control logic in the north band; lane-input buffers in LVT),8.0,0.0,9.7,0,0,5393.6,39424,grade_layout_2.rst
signoff_4,both,make signoff (release 2.0; top failed goals only: no throughput figure),2.6,0.0,12.6,0,0,5393.6,39424,signoff_4.rst
release_3,both,release runs (release 2.0; commit 40e6cee),2.6,0.0,12.6,0,0,5393.6,39424,release_3.rst
grade_handoff_2,both,hand-off set of release 2.0 (make handoff from the release runs),8.0,0.0,11.2,-,-,-,-,release_3.rst
signoff_5,both,make signoff on the release commit 7c66ae1 (no layout stage ran again),2.6,0.0,12.6,0,0,5393.6,39424,signoff_5.rst
grade_eco_cones,fau_top_1200_eco,ECO layout from the patched netlist's cones (not taken),-531.2,-20000.8,31.8,-,0,-,-,grade_eco_1.rst
grade_eco_1,fau_top_1200_eco,ECO on release 2.0's routed top (edits of switch_refused's load gates) and make grade-eco-signoff,2.9,0.0,12.7,0,0,5394.4,39435,grade_eco_1.rst
release_4,fau_top_1200_eco,release run (release 2.1),2.9,0.0,12.7,0,0,5394.4,39435,release_4.rst
grade_handoff_3,both,hand-off set of release 2.1 (make handoff),8.2,0.0,13.3,-,-,-,-,release_4.rst
signoff_6,both,make signoff from a fresh clone (release 2.1: partition, release 2.0's top and the ECO),2.9,0.0,12.7,0,0,5394.4,39435,signoff_6.rst
