# Forwarded clocks centred on their lanes, on the routed database
#
# Each lane's forwarded clock runs through an inverter and three buffers.
# Their threshold flavours share one footprint, so a swap needs no routing.
# TX_STEP=measure times every flavour choice of one lane's four cells at
# TX_CORNER (one corner a session, since the generated clocks' latency mixes
# corners when several are loaded) and writes the lanes' spreads to a table.
# TX_STEP=apply reads the tables of both corners, takes for each lane the
# choice whose worst spread at either corner lies furthest inside the window,
# and saves 5_4_tx. TX_STEP=equalize then evens out the bits of each row.
source flow/corners.tcl

set flavours {SL L R}
set cells {u_invert {u_delay[0]} {u_delay[1]} {u_delay[2]}}

proc lane_instance {lane cell} {
    set block [ord::get_db_block]
    set name "u_tx_packer.u_forward$lane.$cell"
    foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
        set inst [$block findInst $candidate]
        if {$inst ne "NULL"} {
            return $inst
        }
    }
    utl::error FLW 80 "no forwarded clock cell $name"
}

proc flavour_master {master flavour} {
    return [regsub {_ASAP7_75t_(L|R|SL)$} $master "_ASAP7_75t_$flavour"]
}

# Flavour counts matter, not their order: fastest first along the chain
proc choices {count {first 0}} {
    if {$count == 0} {
        return {{}}
    }
    set result {}
    for {set index $first} {$index < [llength $::flavours]} {incr index} {
        foreach rest [choices [expr {$count - 1}] $index] {
            lappend result [concat [lindex $::flavours $index] $rest]
        }
    }
    return $result
}

set table $flow_dir/reports/5_4_tx

if {$::env(TX_STEP) eq "measure"} {
    set corner $::env(TX_CORNER)
    load_corners $flow_dir/5_3_eco.odb [list $corner]
    set ::clock_tree_built 1
    read_sdc $::env(FUNC_SDC)
    set_propagated_clock [all_clocks]
    read_spef $flow_dir/5_3_eco.spef

    # Spread as the lane table takes it: the data's arrival at each pin after
    # the falling edge of the forwarded clock at its pin, without uncertainty.
    set out [open $table.$corner.tsv w]
    foreach lane {0 1} {
        set ports [get_ports tx_data$lane*]
        set clock [get_clocks tx_fclk$lane]
        set_clock_uncertainty -setup 0 $clock
        set_clock_uncertainty -hold 0 $clock
        set_output_delay -clock $clock -clock_fall -max 0 $ports
        set_output_delay -clock $clock -clock_fall -min 0 $ports
        set insts [lmap cell $cells {lane_instance $lane $cell}]
        set masters [lmap inst $insts {[$inst getMaster] getName}]
        foreach inst $insts {
            $inst setDoNotTouch 0
        }
        foreach choice [choices [llength $insts]] {
            foreach inst $insts master $masters flavour $choice {
                replace_cell [get_cells [$inst getName]] [flavour_master $master $flavour]
            }
            # the generated clocks keep their old latency until told
            sta::update_generated_clks
            sta::delays_invalid
            # a search frees the path ends of the one before
            set late [get_property [lindex [find_timing_paths -to $ports -path_delay max -group_path_count 1] 0] slack]
            set early [get_property [lindex [find_timing_paths -to $ports -path_delay min -group_path_count 1] 0] slack]
            puts $out [format "%d\t%s\t%.2f\t%.2f" $lane [join $choice " "] $early [expr {-$late}]]
        }
        foreach inst $insts master $masters {
            replace_cell [get_cells [$inst getName]] $master
        }
    }
    close $out
    exit
}

# Equalize, at SS and then at FF: the bit with the least slack against the
# SDC's window (uncertainty included) gets a slower flavour on its data path
# when its hold is short, or a faster one when its setup is, or the lane's
# forwarded clock a slower leaf buffer, until every bit has TX_MARGIN_PS or
# no swap helps. FF needs its own pass: in run final_18 a lane left at +3.7
# ps at SS missed output setup at FF by 0.8 ps.
if {$::env(TX_STEP) eq "equalize"} {
    # One corner a session: SS first, then FF on the result
    set corner $::env(TX_CORNER)
    load_corners $flow_dir/5_4_tx.odb [list $corner]
    set ::clock_tree_built 1
    read_sdc $::env(FUNC_SDC)
    set_propagated_clock [all_clocks]
    read_spef $flow_dir/5_3_eco.spef
    set margin $::env(TX_MARGIN_PS)
    set block [ord::get_db_block]
    set steps {slower {SL L L R} faster {R L L SL}}

    proc port_slacks {port} {
        return [list [get_property $port slack_min] [get_property $port slack_max]]
    }

    proc path_cells {port delay} {
        set path [lindex [find_timing_paths -to $port -path_delay $delay -group_path_count 1] 0]
        set cells {}
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
                lappend cells [get_full_name [get_cells -of_objects $pin]]
            }
        }
        return $cells
    }

    # The clock buffer that feeds a lane's forwarded clock. Slowing it delays
    # the forwarded clock and only the few registers on the same leaf, which
    # lets a lane whose far registers are clocked late meet setup.
    proc forward_leaf {lane} {
        set net [[[lane_instance $lane u_invert] findITerm A] getNet]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                return [[$iterm getInst] getName]
            }
        }
        return ""
    }

    proc core_slack {delay} {
        set path [lindex [find_timing_paths -group_path_count 1 -path_delay $delay -sort_by_slack \
            -to [all_registers -clock core_clk -data_pins]] 0]
        return [expr {$path eq "" ? 1e9 : [get_property $path slack]}]
    }

    set out [open $table.equalize_$corner.txt w]
    foreach lane {0 1} {
        set ports [get_ports tx_data$lane*]
        set tried [dict create]
        for {set step 0} {$step < 200} {incr step} {
            set worst ""
            foreach port $ports {
                lassign [port_slacks $port] hold setup
                set slack [expr {min($hold, $setup)}]
                if {$worst eq "" || $slack < $worst_slack} {
                    set worst $port
                    set worst_slack $slack
                    set worst_kind [expr {$hold < $setup ? "hold" : "setup"}]
                }
            }
            if {$worst_slack >= $margin} {
                break
            }
            set direction [expr {$worst_kind eq "hold" ? "slower" : "faster"}]
            set done 0
            set candidates [lmap cell [path_cells $worst [expr {$worst_kind eq "hold" ? "min" : "max"}]] {list $cell $direction}]
            if {$worst_kind eq "setup" && [forward_leaf $lane] ne ""} {
                lappend candidates [list [forward_leaf $lane] slower]
            }
            set core_before [list [core_slack max] [core_slack min]]
            foreach candidate $candidates {
                lassign $candidate cell direction
                set key $cell,$direction,[[[sta::sta_to_db_inst [get_cells $cell]] getMaster] getName]
                if {[dict exists $tried $key]} {
                    continue
                }
                dict set tried $key 1
                set inst [sta::sta_to_db_inst [get_cells $cell]]
                if {$inst eq "NULL" || [$inst isDoNotTouch]} {
                    continue
                }
                set master [[$inst getMaster] getName]
                if {![regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour]
                    || ![dict exists [dict get $steps $direction] $flavour]} {
                    continue
                }
                set lowest_before [tcl::mathfunc::min {*}[lmap port $ports {tcl::mathfunc::min {*}[port_slacks $port]}]]
                replace_cell [get_cells $cell] [flavour_master $master [dict get $steps $direction $flavour]]
                sta::update_generated_clks
                sta::delays_invalid
                set lowest [tcl::mathfunc::min {*}[lmap port $ports {tcl::mathfunc::min {*}[port_slacks $port]}]]
                lassign [port_slacks $worst] hold setup
                # the flop's own inputs keep their setup
                # A register's data input must still meet setup. Its other
                # pins carry the lane's own paths, which the slacks above judge.
                set inputs [lmap pin [get_pins -quiet [get_full_name [get_cells $cell]]/D] {get_property $pin slack_max}]
                set inputs [lsearch -all -inline -not -exact $inputs INF]
                set internal [expr {[llength $inputs] ? [tcl::mathfunc::min {*}$inputs] : 1e9}]
                # Core paths through a clock buffer keep what they had, or the ECO's margin
                set core_ok 1
                foreach delay {max min} before $core_before floor [list $::env(ECO_SETUP_MARGIN_PS) $::env(ECO_HOLD_MARGIN_PS)] {
                    set now [core_slack $delay]
                    if {$now < min($before, $floor) - 0.01} {
                        set core_ok 0
                    }
                }
                if {min($hold, $setup) > $worst_slack && $lowest >= $lowest_before - 0.01 && $internal >= 0 && $core_ok} {
                    puts $out [format "lane %d  %-10s %5s %6.1f ps  %s -> %s" $lane [get_full_name $worst] $worst_kind \
                        $worst_slack $master [[$inst getMaster] getName]]
                    set done 1
                    break
                }
                replace_cell [get_cells $cell] $master
                sta::update_generated_clks
                sta::delays_invalid
            }
            if {!$done} {
                break
            }
        }
        set lowest [tcl::mathfunc::min {*}[lmap port $ports {tcl::mathfunc::min {*}[port_slacks $port]}]]
        puts $out [format "lane %d  worst TX slack at %s %.1f ps after %d swaps" $lane [dict get {slow SS fast FF} $corner] $lowest $step]
    }
    close $out
    write_db $flow_dir/5_4_tx.odb
    exit
}

# Apply: for each lane the choice with the most room at the worse corner
set best [dict create]
foreach corner {slow fast} {
    set handle [open $table.$corner.tsv]
    foreach line [split [string trim [read $handle]] "\n"] {
        lassign [split $line "\t"] lane choice lowest highest
        set room [expr {min(60.0 + $lowest, 60.0 - $highest)}]
        dict set rooms $lane $choice $corner $room
        dict set spreads $lane $choice $corner [list $lowest $highest]
    }
    close $handle
}
read_db $flow_dir/5_3_eco.odb
set report [open $table.txt w]
puts $report "lane  flavours (inverter, three buffers)  slow spread (ps)   fast spread (ps)  room (ps)"
foreach lane {0 1} {
    set chosen ""
    dict for {choice by_corner} [dict get $rooms $lane] {
        set room [expr {min([dict get $by_corner slow], [dict get $by_corner fast])}]
        if {$chosen eq "" || $room > $chosen_room} {
            set chosen $choice
            set chosen_room $room
        }
    }
    set insts [lmap cell $cells {lane_instance $lane $cell}]
    set was [join [lmap inst $insts {regsub {.*_ASAP7_75t_} [[$inst getMaster] getName] ""}] " "]
    foreach row [list [list "as built" $was] [list chosen $chosen]] {
        lassign $row label choice
        lassign [dict get $spreads $lane $choice slow] slow_low slow_high
        lassign [dict get $spreads $lane $choice fast] fast_low fast_high
        set room [expr {min([dict get $rooms $lane $choice slow], [dict get $rooms $lane $choice fast])}]
        puts $report [format "%-4d  %-9s %-24s %6.1f .. %5.1f    %6.1f .. %5.1f  %6.1f" \
            $lane $label $choice $slow_low $slow_high $fast_low $fast_high $room]
    }
    foreach inst $insts flavour $chosen {
        set master [[ord::get_db] findMaster [flavour_master [[$inst getMaster] getName] $flavour]]
        $inst setDoNotTouch 0
        $inst swapMaster $master
        $inst setDoNotTouch 1
    }
}
close $report
write_db $flow_dir/5_4_tx.odb
