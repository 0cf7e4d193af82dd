run,stage,lanes,cells,cell_area_um2,utilization_pct,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc,record
place_plain_gp_lanes4,detailed placement,4,160916,21342.6,62,-959.3,-2650398.1,-63984.3,,,global_placement.rst
place_timing_gp_lanes4,detailed placement,4,167469,20503.8,60,-532.2,-1515729.5,-3.6,,,global_placement.rst
place_lanes3,detailed placement,3,102858,14617.7,57,-316.3,-51205.6,-0.8,,,lanes3_placement.rst
