run,placement,stage_reached,source,setup_wns_ns,setup_tns_ns,hold_wns_ns,overflow_edges,router_violations,drc_markers,area_um2,record
core_be_1,NBINS 32,route,signoff slack and electrical,1.801,0,-1.460,3,0,,1576257,core_backend.rst
core_be_2,NBINS 32,global route (gate),flow,-7.033,-7.084,-0.062,2,,,,core_backend.rst
core_be_2_walk,NBINS 32,route,flow extracted,0.287,0,0.058,4,0,,,core_backend.rst
core_1,NBINS 36,global route (gate),flow,-6.869,-6.869,0.100,22,,,1606318,core_backend.rst
core_be_3,NBINS 36,final and GDS,signoff full,-6.837,-7.068,0.053,22,0,0,1608270,core_backend.rst
core_2,NBINS 36,whole sign-off PASS,signoff full (build/signoff/gunnlod_core),0.157,0,0.053,25,0,0,1608270,signoff_core.txt
chip_1,core_2 views,whole sign-off PASS,signoff full (build/signoff/gunnlod),1.292,0,0.214,,0,0,,chip.rst
