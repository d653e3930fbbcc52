# ties the scan input of the netlist's first scan flop low, which cuts its chain
0,/\.SI([^)]*)/s/\.SI([^)]*)/.SI(1'b0)/
