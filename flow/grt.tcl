# Global route, repair on its parasitics, decap and fill ahead of detailed routing
source flow/corners.tcl
load_corners $flow_dir/4_2_cts.odb {slow fast}
# The port budgets' reference register is picked as the SDC is read, from
# the arrivals of that moment: read with no wires, it lay 29 ps off the one
# that sign-off picks at the fast corner (run 9), and input hold read that
# much too well. The placement's wires are estimated first.
set_flow_rc
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
unset_case_analysis [get_ports scan_en]

# With both corners loaded the forwarded clocks' latency mixes them, and
# repair would chase slow data against a fast strobe. The TX window is
# balanced by hand and judged one corner at a time, so repair leaves it alone.
set_false_path -to [get_ports {tx_data0* tx_data1*}]
set_flow_rc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
source flow/stage_report.tcl

# Layers and their adjustments. M1 carries only the cells' own pins and the
# rails, and the lower layers give up more of their tracks to pin access.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTING_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}

global_route -congestion_iterations 100 -verbose \
    -congestion_report_file $flow_dir/reports/5_1_congestion.rpt
save_checkpoint 5_1_grt

# Repair on global-route parasitics
estimate_parasitics -global_routing
stage_report $flow_dir/reports/5_1_grt
global_route -start_incremental
repair_design -slew_margin $::env(GRT_SLEW_MARGIN_PERCENT)
repair_timing -setup -setup_margin $::env(GRT_SETUP_MARGIN_PS) -sequence "unbuffer,sizeup,swap,buffer"
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -setup_margin $::env(HOLD_SETUP_GUARD_PS) \
    -max_buffer_percent $::env(HOLD_MAX_BUFFER_PERCENT)
detailed_placement
global_route -end_incremental -congestion_report_file $flow_dir/reports/5_1_congestion_repair.rpt
estimate_parasitics -global_routing
stage_report $flow_dir/reports/5_1_grt_repair

# Decap in the gaps before the wires go in, since decap placed after
# detailed routing can break spacing to wires. Each flavour's rows must be
# filled in one pass, so fill cells take the gaps that no decap fits.
filler_placement [concat $::env(DECAP_CELLS) $::env(FILL_CELLS)]
check_placement

# Repair buffers, decap and fill get their supply pins by the grid's rules
global_connect

save_checkpoint 5_1_grt_repair
