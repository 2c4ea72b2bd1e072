# Die, core, rows and tracks from the fixed outline
source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_slow_libs
read_verilog $flow_dir/1_synth.v
link_design $design

# Synthesized area
set cell_area 0.0
set macro_area 0.0
set cell_count 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cell_count
    }
}

# Outline: fixed at RTL freeze, so that a netlist change never moves the die.
# doc/plan.rst (Area and outline) derives it from 54% utilization of the
# synthesized cells and macros at 2:1 with the core margin.
set width $::env(DIE_WIDTH_UM)
set height $::env(DIE_HEIGHT_UM)
set margin $::env(CORE_MARGIN_UM)

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $width $height] \
    -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
source $platform/openRoad/make_tracks.tcl

set core [[ord::get_db_block] getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set start_utilization [expr {($cell_area + $macro_area) / $core_area}]
utl::info FLW 1 [format "die %.3f x %.3f um, core %.1f um2, cells %.1f um2 (%d), macros %.1f um2, utilization %.2f%%" \
    $width $height $core_area $cell_area $cell_count $macro_area [expr {100.0 * $start_utilization}]]

# Tie cells: one per load in place of the single one from synthesis. Their
# loads have no place yet, so they are left for global placement to place.
foreach cell [list $::env(TIELO_CELL) $::env(TIEHI_CELL)] {
    set name [lindex $cell 0]
    set library [get_name [get_property [lindex [get_lib_cells $name] 0] library]]
    repair_tie_fanout -separation 1 $library/$name/[lindex $cell 1]
}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match TIE* [[$inst getMaster] getName]]} {
        $inst setPlacementStatus NONE
    }
}

set report [open $flow_dir/reports/floorplan.json w]
puts $report [format {{"die_um": [%.3f, %.3f], "core_area_um2": %.2f, "cell_area_um2": %.2f, "macro_area_um2": %.2f, "cells": %d, "utilization": %.4f}} \
    $width $height $core_area $cell_area $macro_area $cell_count $start_utilization]
close $report

save_checkpoint 2_1_floorplan
