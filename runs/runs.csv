run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,record,commit
fdb_top_standin_place,fdb_top,3_place,,,,,,109358,runs/fdb_top_standin_place.rst,
fdb_replica_synth_first,fdb_replica,1_synth,,,,,,2279,runs/fdb_partitions_synthesis.rst,0eff53b
fdb_central_synth_first,fdb_central,1_synth,,,,,,3596,runs/fdb_partitions_synthesis.rst,0eff53b
fdb_replica_floorplan_edge,fdb_replica,2_floorplan,,,,,,2760,runs/fdb_partitions_floorplan.rst,be48553
fdb_replica_place_noderate,fdb_replica,3_place,0.0163,0,,,,,runs/fdb_partitions_place.rst,be48553
fdb_replica_place,fdb_replica,3_place,0.0155,0,-0.0621,,,2728,runs/fdb_partitions_place.rst,be48553
fdb_central_place,fdb_central,3_place,-0.0322,-2.496,-0.0499,,,4103,runs/fdb_partitions_place.rst,be48553
fdb_central_place_2,fdb_central,3_place,-0.0020,-0.0148,-0.0496,,,4074,runs/fdb_partitions_place.rst,1d136d4
