run,stage,hazard_entries,synth_cells,logic_cells,placed_cells,core_wns_ps,core_tns_ps,tx_wns_ps,hold_ps,overflow,drc,area_um2,utilization_pct,record
synth_h48_first,synth,48,41781,37818,,,,,,,,9877.1,,synth_size.rst
synth_h32,synth,32,32255,29244,,,,,,,,8627.4,,synth_size.rst
place_1,place,48,41485,37584,42613,-64.9,-284.7,-51.9,7.2,0.0999,,,,place_first.rst
place_2,place,48,42319,38337,43790,0.1,0.0,-39.9,12.1,0.0999,,10654,58.3,place_first.rst
scan_stitch_2,scan,48,41485,37584,,,,,,,,,,scan_stitch.rst
cts_1_stock,cts,48,41485,37584,,,,,,,,,,cts_trunk.rst
cts_3_tree,cts,48,41485,37584,43563,-112.1,-1113.7,,,,,,,cts_trunk.rst
cts_4_repair,cts,48,41485,37584,51637,12.4,0.0,-15.7,8.8,,,11774,64,cts_trunk.rst
place_3,place,48,42319,38337,44630,-14.8,-14.8,-53.3,12.1,0.0999,,10710,58.6,place_first.rst
place_4,place,48,42017,37955,44217,-25.3,-36.0,-59.1,12.1,0.0999,,10677,58.4,place_first.rst
place_5,place,48,41697,37726,43721,-7.8,-7.8,-47.6,11.6,,,10613,58.1,first_pass.rst
cts_5,cts,48,41697,37726,51830,17.1,0.0,,5.5,,,,,first_pass.rst
grt_5,grt,48,41697,37726,53623,10.2,0.0,,4.1,0,,,,first_pass.rst
route_6,route,48,41697,37726,53623,-39.3,-672.2,,-11.7,,27,,,first_pass.rst
grt_7,grt,48,41697,37726,53747,14.8,0.0,,3.1,0,,,,first_pass.rst
route_7,route,48,41697,37726,53747,-48.3,-1013.9,,-3.5,,0,,,first_pass.rst
eco_7,eco,48,41697,37726,53747,-48.3,-1013.9,,-3.5,,,,,first_pass.rst
final_7,signoff,48,41697,37726,53747,-48.3,,,-3.5,,0,,,first_pass.rst
cts_8,cts,48,41697,37726,49148,30.2,0.0,,4.7,,,,,closure_8.rst
grt_8,grt,48,41697,37726,50613,12.8,0.0,,5.3,0,,,,closure_8.rst
route_8,route,48,41697,37726,50613,-32.5,-885.6,,2.6,,0,,,closure_8.rst
eco_8,eco,48,41697,37726,50613,5.7,0.0,,4.8,,,,,closure_8.rst
final_8,signoff,48,41697,37726,50613,5.7,0.0,3.0,5.3,,0,,,closure_8.rst
cts_9,cts,48,41697,37726,48204,28.3,0.0,,5.8,,,,,closure_9.rst
grt_9,grt,48,41697,37726,48926,-2.2,-2.2,,8.2,0,,,,closure_9.rst
route_9,route,48,41679,,48926,1.7,0.0,,0.4,,0,,,closure_9.rst
eco_9,eco,48,41679,,48926,6.8,0.0,,3.4,,,,,closure_9.rst
final_9,signoff,48,41679,,48926,8.3,0.0,7.0,-13.7,,0,,,closure_9.rst
cts_10,cts,48,41697,37726,48320,28.0,0.0,,5.0,,,,,closure_10.rst
grt_10,grt,48,41697,37726,49076,23.1,0.0,,-1.7,0,,,,closure_10.rst
route_10,route,48,41679,,49076,2.7,0.0,,3.9,,0,,,closure_10.rst
eco_10,eco,48,41679,,49076,19.2,0.0,,5.1,,,,,closure_10.rst
release_1.0,signoff,48,41679,,49076,19.2,0.0,2.8,4.9,,0,,,closure_10.rst
rebuild_11,signoff,48,41679,,49076,19.2,0.0,2.8,4.9,,0,,,clean_11.rst
clean_11,signoff,48,41679,,49076,19.2,0.0,2.8,4.9,,0,,,clean_11.rst
grt_12,grt,48,41679,,,,,,-44.1,0,,,,release_1.1.rst
cts_13,cts,48,41679,,,30.3,0.0,,10.0,,,,,release_1.1.rst
grt_13,grt,48,41679,,49546,17.2,0.0,,7.2,0,,,,release_1.1.rst
eco_13,eco,48,41679,,49546,12.5,0.0,,5.0,,,,,release_1.1.rst
final_13,signoff,48,41679,,49546,12.5,0.0,7.0,5.0,,0,,,release_1.1.rst
cts_14,cts,48,41679,,48423,30.3,0.0,,8.9,,,,,release_1.1.rst
grt_14,grt,48,41679,,49265,25.1,0.0,,9.9,0,,,,release_1.1.rst
route_14,route,48,41679,,49265,9.7,0.0,,3.4,,0,,,release_1.1.rst
eco_14,eco,48,41679,,49265,9.7,0.0,,5.1,,,,,release_1.1.rst
final_14,signoff,48,41679,,49265,9.7,0.0,7.1,5.1,,0,,,release_1.1.rst
cts_15,cts,48,41679,,48423,30.3,0.0,,8.9,,,,,release_1.1.rst
grt_15,grt,48,41679,,49229,28.2,0.0,,-1.9,0,,,,release_1.1.rst
route_15,route,48,41679,,49229,10.9,0.0,,3.7,,0,,,release_1.1.rst
eco_15,eco,48,41679,,49229,10.9,0.0,,5.2,,,,,release_1.1.rst
eco_16,eco,48,41679,,49230,12.6,0.0,,5.3,,0,,,release_1.1.rst
final_16,signoff,48,41679,,49230,12.6,0.0,6.9,5.3,,0,,,release_1.1.rst
clean_16,signoff,48,41679,,49230,12.6,0.0,6.9,5.3,,0,,,release_1.1.rst
synth_17,synth,48,43260,39158,,,,,,,,9914.6,,release_1.2.rst
place_17,place,48,43260,39158,45469,-15.5,-28.9,-48.4,12.1,,,10912,60,release_1.2.rst
cts_17,cts,48,43260,39158,49677,8.8,0.0,,9.2,,,,,release_1.2.rst
grt_17,grt,48,43260,39158,50269,12.5,0.0,,9.8,0,,,,release_1.2.rst
route_17,route,48,43260,39158,50269,-8.3,-78.0,,3.1,,0,,,release_1.2.rst
eco_17,eco,48,43260,39158,50269,15.5,0.0,,5.0,,0,,,release_1.2.rst
final_17,signoff,48,43260,39158,50269,15.5,0.0,-76.1,5.2,,0,,,release_1.2.rst
eco_18,eco,48,43260,39158,50273,15.8,0.0,,5.0,,0,,,release_1.2.rst
final_18,signoff,48,43260,39158,50273,15.8,0.0,-0.8,5.2,,0,,,release_1.2.rst
final_19,signoff,48,43260,39158,50273,15.8,0.0,2.2,2.6,,0,,,release_1.2.rst
place_20,place,48,43260,39158,45508,-1.9,-2.0,-72.2,11.7,,,10816,58.2,release_1.3.rst
cts_20,cts,48,43260,39158,50467,-3.0,-3.0,,9.9,,,,,release_1.3.rst
grt_20,grt,48,43260,39158,51044,-4.6,-4.6,,9.7,0,,,,release_1.3.rst
route_20,route,48,43260,39158,51044,-14.7,-149.3,,3.1,,0,,,release_1.3.rst
eco_20a,eco,48,43260,39158,51044,-2.7,-2.7,,5.2,,,,,release_1.3.rst
eco_20b,eco,48,43260,39158,51046,2.2,0.0,,5.4,,109,,,release_1.3.rst
eco_20,eco,48,43260,39158,51044,2.2,0.0,,5.2,,0,,,release_1.3.rst
clean_20,signoff,48,43260,39158,51044,2.1,0.0,2.3,4.3,,0,,,release_1.3.rst
place_21,place,48,43260,39158,45508,-1.9,-2.0,-72.2,11.7,,,10816,58.2,release_1.4.rst
cts_21,cts,48,43260,39158,50467,-3.0,-3.0,,9.9,,,,,release_1.4.rst
grt_21,grt,48,43260,39158,51044,-4.6,-4.6,,9.7,0,,,,release_1.4.rst
route_21,route,48,43260,39158,51044,-14.7,-149.3,,3.1,,0,,,release_1.4.rst
eco_21,eco,48,43260,39158,51044,2.2,0.0,,5.2,,0,,,release_1.4.rst
clean_21,signoff,48,43260,39158,51044,2.1,0.0,2.3,4.3,,0,,,release_1.4.rst
