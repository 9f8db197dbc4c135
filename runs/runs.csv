run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,record,commit
fdb_top_standin_place,fdb_top,3_place,,,,,,109358,runs/fdb_top_standin_place.rst,
fdb_replica_synth_first,fdb_replica,1_synth,,,,,,2279,runs/fdb_partitions_synthesis.rst,0eff53b
fdb_central_synth_first,fdb_central,1_synth,,,,,,3596,runs/fdb_partitions_synthesis.rst,0eff53b
fdb_replica_floorplan_edge,fdb_replica,2_floorplan,,,,,,2760,runs/fdb_partitions_floorplan.rst,be48553
fdb_replica_place_noderate,fdb_replica,3_place,0.0163,0,,,,,runs/fdb_partitions_place.rst,be48553
fdb_replica_place,fdb_replica,3_place,0.0155,0,-0.0621,,,2728,runs/fdb_partitions_place.rst,be48553
fdb_central_place,fdb_central,3_place,-0.0322,-2.496,-0.0499,,,4103,runs/fdb_partitions_place.rst,be48553
fdb_central_place_2,fdb_central,3_place,-0.0020,-0.0148,-0.0496,,,4074,runs/fdb_partitions_place.rst,1d136d4
fdb_replica_place_port_reset,fdb_replica,3_place,0.0301,0,-0.0497,,,2690,runs/fdb_partitions_place_abstract.rst,9076b15
fdb_central_place_port_reset,fdb_central,3_place,-0.0017,-0.0612,-0.0227,,,3964,runs/fdb_partitions_place_abstract.rst,9076b15
fdb_replica_place_scan_en,fdb_replica,3_place,0.0374,0,-0.0497,,,2681,runs/fdb_partitions_place_abstract.rst,9076b15
fdb_central_place_scan_en,fdb_central,3_place,0.1160,0,-0.0239,,,3937,runs/fdb_partitions_place_abstract.rst,9076b15
fdb_top_place_abstracts,fdb_top,3_place,0.0665,0,0.0002,,,874,runs/fdb_top_place.rst,9076b15
fdb_replica_early,fdb_replica,early,,,,,,,runs/fdb_signoff_early.rst,9076b15
fdb_central_early,fdb_central,early,,,,,,,runs/fdb_signoff_early.rst,9076b15
fdb_top_early,fdb_top,early,,,,,,,runs/fdb_signoff_early.rst,9076b15
fdb_central_place_keep,fdb_central,3_place,0.0743,0,-0.0488,,,,runs/fdb_central_place_keep.rst,a4c754c
fdb_top_place_nofence,fdb_top,3_place,0.0122,0,-0.0069,,,,runs/fdb_top_place.rst,a4c754c
fdb_top_place_tied,fdb_top,3_place,0.0098,0,-0.0067,,,,runs/fdb_top_place.rst,0a2191c
fdb_replica_routed,fdb_replica,6_final,-0.0008,-0.0008,-0.0176,0,0,3166,runs/fdb_partitions_routed.rst,357a0fc
fdb_central_routed,fdb_central,6_final,-0.0139,-0.0139,-0.0147,0,7,4345,runs/fdb_partitions_routed.rst,357a0fc
fdb_top_grt,fdb_top,5_1_grt,-0.4882,,0.0051,0,,,runs/fdb_top_routed.rst,dc1cc31
fdb_top_routed,fdb_top,6_final,-0.9233,-160.1,-0.3781,0,21528,1224.7,runs/fdb_top_routed.rst,cf9505c
fdb_replica_routed2,fdb_replica,6_final,-0.0015,-0.0030,-0.0171,0,0,3163.4,runs/fdb_partitions_routed.rst,12827e8
fdb_central_routed2,fdb_central,6_final,-0.0122,-0.0137,-0.0129,0,0,4264.5,runs/fdb_partitions_routed.rst,12827e8
fdb_replica_routed3,fdb_replica,6_final,-0.0036,-0.0067,-0.0175,0,0,3152.3,runs/fdb_partitions_routed.rst,0a75146
fdb_central_routed3,fdb_central,6_final,-0.0074,-0.0074,-0.0118,0,0,4263.3,runs/fdb_partitions_routed.rst,0a75146
fdb_top_grt3,fdb_top,5_1_grt,-1.3213,-116.6,-0.0628,0,,,runs/fdb_top_routed.rst,225d998
fdb_top_grt3_repeaters,fdb_top,5_1_grt,-0.3933,-14.96,-0.1428,0,,,runs/fdb_top_routed.rst,4448540
fdb_top_route3_repeaters,fdb_top,5_2_route,,,,0,307,,runs/fdb_top_routed.rst,df1b97c
fdb_top_grt4,fdb_top,5_1_grt,-0.2530,-9.386,0.0333,0,,,runs/fdb_top_routed.rst,a68472e
fdb_top_grt4_stations_moved,fdb_top,5_1_grt,-0.2475,-26.42,-0.0723,0,,,runs/fdb_top_routed.rst,f9f48ec
fdb_top_grt4_stations_held,fdb_top,5_1_grt,,,,12763,,,runs/fdb_top_routed.rst,f9f48ec
fdb_top_grt4_pin_fields,fdb_top,5_1_grt,-0.8884,-80.41,-0.0160,0,,,runs/fdb_top_routed.rst,f9f48ec
fdb_top_route4,fdb_top,5_2_route,,,,0,192,,runs/fdb_top_routed.rst,a68472e
fdb_top_grt4_replica_pins140,fdb_top,5_1_grt,-0.2656,-9.457,-0.0369,0,,,runs/fdb_top_routed.rst,a68472e
fdb_top_route4_replica_pins140,fdb_top,5_2_route,,,,0,76,,runs/fdb_top_routed.rst,a68472e
fdb_top_grt4_gpl_timing_driven,fdb_top,5_1_grt,-0.7001,-7.130,-0.0152,0,,,runs/fdb_top_routed.rst,bcf1c36
fdb_replica_routed4,fdb_replica,6_final,-0.0031,-0.0031,-0.0177,0,0,3159.3,runs/fdb_partitions_routed.rst,bcf1c36
fdb_central_routed4,fdb_central,6_final,-0.0074,-0.0074,-0.0118,0,0,4263.3,runs/fdb_partitions_routed.rst,bcf1c36
fdb_top_route5,fdb_top,5_2_route,,,,0,5,,runs/fdb_top_routed.rst,bcf1c36
fdb_top_routed2,fdb_top,6_final,-0.2949,-19.55,-0.0272,0,5,1324.9,runs/fdb_top_routed.rst,bcf1c36
fdb_top_route5_eco,fdb_top,5_2_route,,,,0,1,,runs/fdb_top_routed.rst,5e0ea79
fdb_top_early_synth_rtl_batch,fdb_top,1_synth,,,,,,794.2,runs/fdb_rtl_batch.rst,1a0f5c6
fdb_top_grt5_stations_a,fdb_top,5_1_grt,-0.2278,-6.654,-0.1497,0,,,runs/fdb_top_routed.rst,fec92d7
fdb_top_grt5_stations_b,fdb_top,5_1_grt,-0.1488,-2.856,-0.0089,0,,,runs/fdb_top_routed.rst,c330200
fdb_top_grt5_stations_e,fdb_top,5_1_grt,,,,not ended,,,runs/fdb_top_routed.rst,feaebeb
fdb_top_grt5_stations_f,fdb_top,5_1_grt,-0.1245,-2.528,-0.0078,0,,,runs/fdb_top_routed.rst,feaebeb
fdb_top_grt5_stations_g,fdb_top,5_1_grt,,,,not ended,,,runs/fdb_top_routed.rst,da6cb3b
fdb_top_routed3_trial,fdb_top,6_final,-0.1869,-8.768,-0.0148,0,0,1451.8,runs/fdb_top_routed.rst,feaebeb
eco_example_hold,fdb_replica,6_final,-0.0030,,-0.0165,0,0,,runs/eco_example.rst,8656392
fdb_replica_budgets_grt,fdb_replica,5_1_grt,-0.0031,,,0,,3228.5,runs/fdb_partitions_budgets.rst,014221e
fdb_central_budgets_grt,fdb_central,5_1_grt,-0.0035,,,0,,4439.8,runs/fdb_partitions_budgets.rst,014221e
fdb_top_clock_slew_trial,fdb_top,5_1_grt,,,,0,,,runs/fdb_top_routed.rst,00a18e2
fdb_replica_release1,fdb_replica,6_final,-0.0030,,0.0139,0,0,3185.0,runs/release_1_0.rst,00a18e2
fdb_central_release1,fdb_central,6_final,-0.0182,,0.0075,0,0,4444.8,runs/release_1_0.rst,00a18e2
fdb_top_release1,fdb_top,6_final,-0.2075,,-0.0216,0,0,1448.6,runs/release_1_0.rst,00a18e2
fdb_top_timing_eco_trial,fdb_top,5_2_route,-0.1032,,-0.0349,,,,runs/fdb_top_timing_eco.rst,0560a62
fdb_replica_a712444,fdb_replica,6_final,-0.0061,,0.0040,0,0,3195.2,runs/signoff_a712444.rst,a712444
fdb_central_a712444,fdb_central,6_final,-0.0163,,0.0069,0,0,4441.6,runs/signoff_a712444.rst,a712444
fdb_top_grt_clock_layers_trial,fdb_top,5_1_grt,-0.0370,,-0.0236,0,,,runs/signoff_a712444.rst,c92b01d
fdb_top_a712444,fdb_top,5_2_route,-0.0452,-0.1180,-0.0343,0,72,,runs/signoff_a712444.rst,a712444
fdb_central_vt_eco_604b41c,fdb_central,6_final,0.0049,,0.0050,,,,runs/fdb_timing_eco_vt.rst,fcec8b7
fdb_top_grt_repair_trial,fdb_top,5_1_grt,-0.0032,,0.0118,0,,,runs/signoff_a644a68.rst,bc6f28a
fdb_replica_a644a68,fdb_replica,6_final,0.0047,,0.0080,0,0,3192.3,runs/signoff_a644a68.rst,a644a68
fdb_central_a644a68,fdb_central,6_final,-0.0010,,0.0050,0,0,4423.2,runs/signoff_a644a68.rst,a644a68
fdb_top_a644a68,fdb_top,5_2_route,,,,0,1,,runs/signoff_a644a68.rst,a644a68
fdb_central_synth_r8_r9,fdb_central,1_synth,,,,,,3693.3,runs/review_r8_r9.rst,355992c
fdb_replica_2856e84,fdb_replica,6_final,0.0047,,0.0080,0,0,3192.3,runs/signoff_2856e84.rst,2856e84
fdb_central_2856e84,fdb_central,6_final,0.0049,,0.0050,0,0,4423.2,runs/signoff_2856e84.rst,2856e84
fdb_top_2856e84,fdb_top,5_2_route,,,,0,21,,runs/signoff_2856e84.rst,2856e84
fdb_replica_ae4f8f5,fdb_replica,6_final,0.0047,,0.0080,0,0,3192.3,runs/signoff_ae4f8f5.rst,ae4f8f5
fdb_central_ae4f8f5,fdb_central,6_final,-0.0013,-0.0013,0.0092,0,0,4512.3,runs/signoff_ae4f8f5.rst,ae4f8f5
fdb_top_ae4f8f5,fdb_top,6_final,-0.0046,-0.0046,0.0036,0,0,1623.7,runs/signoff_ae4f8f5.rst,ae4f8f5
fdb_replica_7c8d45a,fdb_replica,6_final,0.0047,,0.0080,0,0,3192.3,runs/signoff_7c8d45a.rst,7c8d45a
fdb_central_7c8d45a,fdb_central,6_final,0.0052,,0.0066,0,0,4499.6,runs/signoff_7c8d45a.rst,7c8d45a
fdb_top_7c8d45a,fdb_top,6_final,-0.0325,-0.5924,0.0031,0,0,1588.9,runs/signoff_7c8d45a.rst,7c8d45a
fdb_replica_7daeb84,fdb_replica,6_final,0.0047,,0.0080,0,0,3192.3,runs/signoff_7daeb84.rst,7daeb84
fdb_central_7daeb84,fdb_central,6_final,0.0052,,0.0066,0,0,4499.6,runs/signoff_7daeb84.rst,7daeb84
fdb_top_7daeb84_route,fdb_top,5_2_route_before_eco,-0.1298,,-0.0124,0,7,,runs/signoff_7daeb84.rst,7daeb84
fdb_replica_ec528b9,fdb_replica,6_final,0.0047,,0.0080,0,0,3192.3,runs/signoff_ec528b9.rst,ec528b9
fdb_central_ec528b9,fdb_central,6_final,0.0052,,0.0066,0,0,4499.6,runs/signoff_ec528b9.rst,ec528b9
fdb_top_ec528b9_grt,fdb_top,5_1_grt,0.0267,,0.0117,0,,,runs/signoff_ec528b9.rst,ec528b9
fdb_replica_6ba7b19,fdb_replica,6_final,0.0047,,0.0080,0,0,3192.3,runs/signoff_6ba7b19.rst,6ba7b19
fdb_central_6ba7b19,fdb_central,6_final,0.0052,,0.0066,0,0,4499.6,runs/signoff_6ba7b19.rst,6ba7b19
fdb_top_6ba7b19,fdb_top,6_final,-5.2605,,0.0070,0,0,1689.5,runs/signoff_6ba7b19.rst,6ba7b19
fdb_top_0f41586,fdb_top,6_final,0.0063,,0.0070,0,0,1689.5,runs/signoff_6ba7b19.rst,0f41586
