# ECO on the routed database: time both corners on its extracted parasitics,
# and when misses remain, repair them, place only the new and resized cells,
# reroute only the nets whose pins changed, and extract again.
source flow/corners.tcl
load_corners $flow_dir/5_2_route.odb {slow fast}

# The kit has one extraction corner, so both timing corners read one SPEF.
proc read_parasitics {spef} {
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
}

# The port budgets' reference register is picked as the SDC is read, from
# the arrivals of that moment. Read before the parasitics (as up to run 9),
# it lay 29 ps off the one that sign-off picks at the fast corner, and the
# ECO read input hold at +3.4 ps where sign-off read -13.7 ps. As in
# sign-off, the parasitics come first.
read_parasitics $flow_dir/5_2_route.spef
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
unset_case_analysis [get_ports scan_en]

# As in global route: the TX window is balanced by hand and judged one corner
# at a time, since with both corners loaded the forwarded clocks mix them.
set_false_path -to [get_ports {tx_data0* tx_data1*}]
set_propagated_clock [all_clocks]
# The layer RC of the other stages: the repair needs a wire resistance to
# judge the length of new wires (RSZ-0089 without it), while the timing of
# the routed nets comes from the SPEF.
set_flow_rc
set_dont_use $::env(DONT_USE_CELLS)
source flow/stage_report.tcl

set block [ord::get_db_block]

proc worst {delay} {
    set path [lindex [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
    return [expr {$path eq "" ? 1e9 : [get_property $path slack]}]
}

stage_report $flow_dir/reports/5_3_eco_before
set setup_before [worst max]
set hold_before [worst min]
set electrical_before [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
    + [sta::max_fanout_violation_count]}]
puts [format "ECO: before, worst setup %.1f ps, worst hold %.1f ps, %d slew, capacitance or fanout misses" \
    $setup_before $hold_before $electrical_before]

if {$setup_before >= $::env(ECO_SETUP_MARGIN_PS) && $hold_before >= $::env(ECO_HOLD_MARGIN_PS)
    && $electrical_before == 0} {
    puts "ECO: nothing to repair"
    save_checkpoint 5_3_eco
    file copy -force $flow_dir/5_2_route.spef $flow_dir/5_3_eco.spef
    exit
}
if {!$::env(ECO_REPAIR)} {
    puts "ECO: repair is off (ECO_REPAIR = 0): the routed database goes on unchanged, with the misses above"
    save_checkpoint 5_3_eco
    file copy -force $flow_dir/5_2_route.spef $flow_dir/5_3_eco.spef
    exit
}

# Threshold swaps only. The kit's three flavours of a cell share footprint,
# pins and wiring, so these edits need no placement and no routing.
# When pins stay over their slew limit after the swaps, and ECO_SPLIT is on,
# the nets that carry them are split (flow/eco_split.tcl), and the new
# buffers are placed and rerouted below.
set eco_edit repair
if {!$::env(ECO_ROUTE)} {
    source flow/eco_vt.tcl
    set split_needed [expr {$::env(ECO_SPLIT) && [sta::max_slew_violation_count] > 0}]
    if {!$split_needed} {
        save_checkpoint 5_3_eco
        file copy -force $flow_dir/5_2_route.spef $flow_dir/5_3_eco.spef
        exit
    }
    set eco_edit routed
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTING_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Decap and fill make way, then the rest is noted as it stands
remove_fillers
# Where each cell stands and what it is, before the edits
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}

global_route -start_incremental
if {$eco_edit eq "routed"} {
    source flow/eco_split.tcl
} else {
    # The scan-enable leaf nets keep their wires. In the clean build, rebuffering
    # them moved SE pins onto new nets whose pins then had no access point
    # (DRT-1231) among the routed wires around them. Both sign-off modes hold
    # scan_en constant; their slew stands in the electrical report.
    set scan_enable_nets [get_nets -quiet -of_objects [get_pins -quiet */SE]]
    if {[llength $scan_enable_nets] > 0} {
        set_dont_touch $scan_enable_nets
    }
    puts "ECO: [llength $scan_enable_nets] scan-enable nets kept as routed"
    if {$electrical_before > 0} {
        repair_design
    }
    if {$setup_before < $::env(ECO_SETUP_MARGIN_PS)} {
        repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN_PS) -sequence "sizeup,swap,buffer"
    }
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN_PS) -max_buffer_percent $::env(HOLD_MAX_BUFFER_PERCENT)
}

# Only new and resized cells move: the rest are locked while they are legalized.
set unchanged {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 2] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend unchanged $inst
    }
}
detailed_placement
foreach inst $unchanged {
    $inst setPlacementStatus PLACED
}

# Nets of every cell that is new, moved or resized lose their wires, and
# the router takes them again from the incremental guides.
set touched [dict create]
set changed_cells 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list {*}[$inst getLocation] [[$inst getMaster] getName]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
        continue
    }
    incr changed_cells
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
foreach name [dict keys $before] {
    if {[$block findInst $name] eq "NULL"} {
        incr changed_cells
    }
}
set destroyed 0
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
puts "ECO: $changed_cells cells new, moved, resized or removed; wires of $destroyed nets destroyed"
global_route -end_incremental -congestion_report_file $flow_dir/reports/5_3_eco_congestion.rpt

filler_placement [concat $::env(DECAP_CELLS) $::env(FILL_CELLS)]
check_placement
global_connect

# Saved ahead of the router, so that a stop in it can be taken up again from here
save_checkpoint 5_3_eco_placed

# The router can stop with DRT-1231 (a pin without an access point) on a net
# that the edits did not touch, whose old wire blocks the pin's access: the
# named nets lose their wires too and the router runs again, at most three times.
# The router prints the pins in its log, not in the error it raises: the
# stage's log is read for them. Besides the named pin's own net, the nets of
# every cell within a micron of its cell lose their wires, since those are
# what can cover its access points.
proc blocked_pins_in_log {log} {
    set pins {}
    if {[file exists $log]} {
        set f [open $log]
        foreach line [split [read $f] "\n"] {
            if {[regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin]} {
                lappend pins $pin
            }
        }
        close $f
    }
    return [lsort -unique $pins]
}
proc nets_around_pins {block pins} {
    set nets [dict create]
    set boxes {}
    set margin [$block getDbUnitsPerMicron]
    foreach pin $pins {
        set iterm [$block findITerm $pin]
        if {$iterm eq "NULL"} {
            set iterm [$block findITerm [string map {\\ {}} $pin]]
        }
        if {$iterm eq "NULL"} {
            puts "ECO: no pin $pin in the design"
            continue
        }
        set box [[$iterm getInst] getBBox]
        lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
    if {$boxes eq {}} {
        return $nets
    }
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        foreach b $boxes {
            lassign $b x0 y0 x1 y1
            if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
                foreach iterm [$inst getITerms] {
                    set net [$iterm getNet]
                    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                        dict set nets [$net getName] $net
                    }
                }
                break
            }
        }
    }
    return $nets
}
proc nets_named_in {block message} {
    set nets [dict create]
    foreach word [regexp -all -inline {[^\s(){}'"]+} $message] {
        set word [string trimright $word ".,:;"]
        foreach token [lsort -unique [list $word [string trim $word {[]}] [string map {\\ {}} $word]]] {
            set net NULL
            if {[string first / $token] > 0} {
                set iterm [$block findITerm $token]
                if {$iterm ne "NULL"} {
                    set net [$iterm getNet]
                }
            }
            if {$net eq "NULL"} {
                set net [$block findNet $token]
            }
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set nets [$net getName] $net
            }
        }
    }
    return $nets
}
for {set round 1} {1} {incr round} {
    if {![catch {detailed_route -output_drc $flow_dir/reports/5_3_eco_drc.rpt \
            -droute_end_iter $::env(DETAIL_ROUTE_ITERATIONS) -verbose 1} message]} {
        break
    }
    puts "ECO: detailed route stopped in round $round: $message"
    if {$round >= 3 || [string first DRT-1231 $message] < 0} {
        error "ECO: detailed route failed: $message"
    }
    set blocked [nets_named_in $block $message]
    set pins [blocked_pins_in_log $flow_dir/logs/5_3_eco.log]
    puts "ECO: pins without an access point: $pins"
    set blocked [dict merge $blocked [nets_around_pins $block $pins]]
    if {[dict size $blocked] == 0} {
        error "ECO: DRT-1231 names no net or pin of the design: $message"
    }
    dict for {name net} $blocked {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "ECO: wires of [dict size $blocked] nets named by DRT-1231 destroyed: [dict keys $blocked]"
}

# Saved before extraction, which drops the router's patches
save_checkpoint 5_3_eco
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $flow_dir/5_3_eco.spef
read_parasitics $flow_dir/5_3_eco.spef
stage_report $flow_dir/reports/5_3_eco_after
puts [format "ECO: after, worst setup %.1f ps, worst hold %.1f ps, %d slew, capacitance or fanout misses" \
    [worst max] [worst min] [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
    + [sta::max_fanout_violation_count]}]]
