# Detailed route of the repaired global route, on its own thread count
source flow/settings.tcl
read_db $flow_dir/5_1_grt_repair.odb

# The guides come with the database; the layers are set again as in global route
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route -output_drc $flow_dir/reports/5_2_route_drc.rpt \
    -droute_end_iter $::env(DETAIL_ROUTE_ITERATIONS) -verbose 1
save_checkpoint 5_2_route
