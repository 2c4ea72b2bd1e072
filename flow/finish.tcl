# Fill, supply connections and the final database, DEF, netlist and abstract
source flow/settings.tcl
read_db $flow_dir/5_4_tx.odb

filler_placement $::env(FILL_CELLS)
check_placement

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

save_checkpoint 6_final
write_def $flow_dir/6_final.def
write_verilog -remove_cells $::env(PHYSICAL_ONLY_CELLS) $flow_dir/6_final.v
write_abstract_lef -bloat_occupied_layers $flow_dir/$design.lef
