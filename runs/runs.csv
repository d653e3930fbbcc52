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
