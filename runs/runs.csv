run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,record
lane_ef4,fau_lane,synthesis,-,-,-,-,-,923.7,5279,lane_ef_depth.rst
lane_ef8,fau_lane,synthesis,-,-,-,-,-,1122.9,6029,lane_ef_depth.rst
lane_ef12,fau_lane,synthesis,-,-,-,-,-,1325.1,6893,lane_ef_depth.rst
lane_place_1,fau_lane,global placement,69.9,0.0,9.3,-,-,1611,7638,lane_place_1.rst
