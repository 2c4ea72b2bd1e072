# Threshold-swap ECO on the routed database, sourced by eco.tcl with both
# corners timed on the extracted parasitics

proc flavour_swap {master flavour} {
    return [regsub {_ASAP7_75t_(L|R|SL)$} $master "_ASAP7_75t_$flavour"]
}

# Cells of the worst path to each endpoint under a margin, as
# {endpoint {cell stage_delay ...}}. The capturing flop is not among them.
proc failing_paths {delay margin} {
    set failing {}
    foreach path [find_timing_paths -path_delay $delay -slack_max [expr {$margin - 0.01}] \
            -group_path_count 2000 -endpoint_path_count 1 -sort_by_slack] {
        set end [get_full_name [get_property $path endpoint]]
        set cells [dict create]
        set previous ""
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            set arrival [get_property $point arrival]
            if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
                set cell [get_full_name [get_cells -of_objects $pin]]
                dict set cells $cell [expr {$previous eq "" ? 0.0 : $arrival - $previous}]
            }
            set previous $arrival
        }
        lappend failing [list $end $cells]
    }
    return $failing
}

proc end_pin {name} {
    return [expr {[string first / $name] > 0 ? [get_pins $name] : [get_ports $name]}]
}

proc output_slack {cell property} {
    set slacks [lmap pin [get_pins -of_objects [get_cells $cell] -filter "direction == output"] {
        get_property $pin $property}]
    return [tcl::mathfunc::min {*}$slacks]
}

# A swap through replace_cell keeps every net's extracted parasitics, which
# the resizer's own swaps would replace with estimates. It stands when the
# endpoint gains and the other check through the cell stays above its floor,
# or at least no worse.
proc try_swap {cell to end slack_property other_property other_floor} {
    set inst [sta::sta_to_db_inst [get_cells $cell]]
    if {$inst eq "NULL" || [$inst isDoNotTouch]} {
        return 0
    }
    set master [[$inst getMaster] getName]
    if {![regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour] || ![dict exists $to $flavour]} {
        return 0
    }
    set before [get_property [end_pin $end] $slack_property]
    set other_before [output_slack $cell $other_property]
    replace_cell [get_cells $cell] [flavour_swap $master [dict get $to $flavour]]
    set other [output_slack $cell $other_property]
    if {[get_property [end_pin $end] $slack_property] > $before && ($other >= $other_floor || $other >= $other_before)} {
        return 1
    }
    replace_cell [get_cells $cell] $master
    return 0
}

# Slew: the driver of each pin over its slew limit goes to the fastest flavour,
# whose output edge is sharper at the same footprint. Run final_15 left 12
# pins of the hazard table's address registers at up to 334.8 ps against
# 320 after extraction, where global route's repair had estimated them under
# 256. A swap stands when the pin's slew falls and the driver's hold stays
# above its floor or no worse.
proc pin_slew {pin} {
    return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}
set slew_swaps 0
set slew_report $flow_dir/reports/5_3_eco_before.electrical.txt
if {![file exists $slew_report]} {
    utl::error FLW 97 "ECO: $slew_report is missing"
}
set slew_pins {}
set section ""
set report_file [open $slew_report]
foreach line [split [read $report_file] "\n"] {
    if {[regexp {^max (slew|capacitance|fanout)} $line -> section]} {
        continue
    }
    if {$section eq "slew" && [regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> name]} {
        lappend slew_pins $name
    }
}
close $report_file
foreach name $slew_pins {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        # the report prints bus brackets bare, the netlist escapes them
        set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    }
    if {$pin eq ""} {
        utl::error FLW 98 "ECO: slew report names $name, which is not a pin"
    }
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} {
        continue
    }
    set cell [get_full_name [get_cells -of_objects $driver]]
    set inst [sta::sta_to_db_inst [get_cells $cell]]
    set master [[$inst getMaster] getName]
    if {[$inst isDoNotTouch] || ![regexp {_ASAP7_75t_(L|R)$} $master]} {
        continue
    }
    set before [pin_slew $pin]
    set hold_before [output_slack $cell slack_min]
    replace_cell [get_cells $cell] [flavour_swap $master SL]
    set hold [output_slack $cell slack_min]
    if {[pin_slew $pin] < $before && ($hold >= $::env(ECO_HOLD_MARGIN_PS) || $hold >= $hold_before)} {
        incr slew_swaps
    } else {
        replace_cell [get_cells $cell] $master
    }
}
puts "ECO: slew, [llength $slew_pins] pins over their limit, $slew_swaps drivers to the fastest flavour"

# The capturing register of a path whose gates are all at the fastest
# flavour: a faster register has a shorter setup time. In run clean_20 the
# path from fab_rsp_ready to u_read_buffer.pick_slot[0] was SLVT throughout
# and missed by 2.7 ps, and its register from LVT to SLVT gained 4.8 ps. The
# swap stands when the endpoint gains, its own hold stays above the floor or
# no worse, and so does the hold of the paths that the register launches.
proc try_capture_swap {end to} {
    if {[string first / $end] < 0} {
        return 0
    }
    set cell [get_full_name [get_cells -of_objects [get_pins $end]]]
    set master [get_property [get_cells $cell] ref_name]
    set hold_before [get_property [end_pin $end] slack_min]
    if {![try_swap $cell $to $end slack_max slack_min $::env(ECO_HOLD_MARGIN_PS)]} {
        return 0
    }
    set hold [get_property [end_pin $end] slack_min]
    if {$hold >= $::env(ECO_HOLD_MARGIN_PS) || $hold >= $hold_before} {
        return 1
    }
    replace_cell [get_cells $cell] $master
    return 0
}

# Setup: faster flavours on the failing paths, slowest stages first, then
# the capturing register
set faster {R L L SL}
set setup_swaps 0
for {set pass 0} {$pass < 8} {incr pass} {
    set changed 0
    foreach item [failing_paths max $::env(ECO_SETUP_MARGIN_PS)] {
        lassign $item end cells
        foreach {cell delay} [lsort -stride 2 -index 1 -real -decreasing $cells] {
            if {[get_property [end_pin $end] slack_max] >= $::env(ECO_SETUP_MARGIN_PS)} {
                break
            }
            if {[try_swap $cell $faster $end slack_max slack_min $::env(ECO_HOLD_MARGIN_PS)]} {
                incr setup_swaps
                incr changed
            }
        }
        if {[get_property [end_pin $end] slack_max] < $::env(ECO_SETUP_MARGIN_PS) && [try_capture_swap $end $faster]} {
            incr setup_swaps
            incr changed
        }
    }
    if {!$changed} {
        break
    }
}
puts "ECO: setup, $setup_swaps cells to a faster flavour"

# Hold: slower flavours on the failing paths, launching flop first
set slower {SL L L R}
set hold_swaps 0
for {set pass 0} {$pass < 4} {incr pass} {
    set changed 0
    foreach item [failing_paths min $::env(ECO_HOLD_MARGIN_PS)] {
        lassign $item end cells
        foreach cell [dict keys $cells] {
            if {[get_property [end_pin $end] slack_min] >= $::env(ECO_HOLD_MARGIN_PS)} {
                break
            }
            if {[try_swap $cell $slower $end slack_min slack_max $::env(ECO_SETUP_MARGIN_PS)]} {
                incr hold_swaps
                incr changed
            }
        }
    }
    if {!$changed} {
        break
    }
}
puts "ECO: hold, $hold_swaps cells to a slower flavour"

stage_report $flow_dir/reports/5_3_eco_after
puts [format "ECO: after, worst setup %.1f ps, worst hold %.1f ps, %d slew, capacitance or fanout misses" \
    [worst max] [worst min] [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
    + [sta::max_fanout_violation_count]}]]
