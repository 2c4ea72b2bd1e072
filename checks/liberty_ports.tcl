# Liberty model against the block's own timing at the fabric and APB ports, one corner a session (sta)
set corner $::env(CHECK_CORNER)
set design $::env(DESIGN)
set flow_dir $::env(FLOW_DIR)
set model $::env(CHECK_LIB)
set views_sdc $::env(CHECK_VIEWS_SDC)
set kit_lib $::env(PLATFORM_DIR)/lib/NLDM
suppress_msg 1212 1111
set port_patterns {fab_* apb_*}

# An arc agrees when it is within 1 ps or 1% of the block's figure,
# whichever is larger.
set tolerance_ps 1.0
set tolerance_share 0.01

# Kit views of the corner, as the flow loads them
set tag [dict get {slow SS fast FF} $corner]
foreach vt {LVT RVT SLVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        read_liberty $kit_lib/asap7sc7p5t_${group}_${vt}_${tag}_nldm_$date.lib.gz
    }
    read_liberty $kit_lib/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
}
foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
}
read_verilog $flow_dir/6_final.v
link_design $design

# The views' constraints without their port delays. The model is written
# with port delays, port loads and derates set aside, and so is this timing.
set handle [open $views_sdc]
set kept {}
foreach line [split [read $handle] \n] {
    if {![regexp {^set_(input|output)_delay|^set_load|^set_timing_derate} $line]} {
        lappend kept $line
    }
}
close $handle
set bare_sdc [file join $::env(CHECK_OUT) views_bare_$corner.sdc]
set handle [open $bare_sdc w]
puts $handle [join $kept \n]
close $handle
read_sdc $bare_sdc
set_propagated_clock [all_clocks]
read_spef $flow_dir/6_final_$corner.spef

# Liberty pins of the model: direction and arcs {clock type rise fall}.
# The text is cut at each pin and each timing group, since a lazy match in a
# Tcl expression takes the greed of its first quantifier.
proc model_pins {path} {
    set handle [open $path]
    set text [read $handle]
    close $handle
    set pins {}
    foreach chunk [lrange [split [string map [list "\n    pin(\"" \x01] $text] \x01] 1 end] {
        regexp {^([^"]+)"} $chunk -> name
        regexp {direction : (\w+);} $chunk -> direction
        set arcs {}
        foreach group [lrange [split [string map [list "timing() \{" \x02] $chunk] \x02] 1 end] {
            if {![regexp {related_pin : "(\w+)";\s+timing_type : (\w+);} $group -> clock type]} {
                continue
            }
            set tables {}
            foreach table [lrange [split [string map {constraint( \x03 cell_rise( \x03 cell_fall( \x03} $group] \x03] 1 end] {
                set index ""
                regexp {index_1\("([^"]*)"\)} $table -> index
                regexp {values\("([^"]*)"\)} $table -> values
                lappend tables [list $index $values]
            }
            lappend arcs [list $clock $type {*}[lrange $tables 0 1]]
        }
        dict set pins $name [list $direction $arcs]
    }
    return $pins
}

# Linear in the load, as a timer reads a one-axis table
proc table_value {table load} {
    lassign $table index values
    if {$index eq ""} {
        return [string trim $values]
    }
    set loads [split [string map {" " ""} $index] ,]
    set delays [split [string map {" " ""} $values] ,]
    set i 0
    while {$i < [llength $loads] - 2 && $load > [lindex $loads $i+1]} {
        incr i
    }
    lassign [lrange $loads $i $i+1] x0 x1
    lassign [lrange $delays $i $i+1] y0 y1
    return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

proc worst_slack {delay args} {
    set ends [find_timing_paths {*}$args -path_delay $delay -group_path_count 1]
    if {![llength $ends]} {
        return ""
    }
    return [get_property [lindex $ends 0] slack]
}

proc net_load {port} {
    sta::redirect_string_begin
    report_net -digits 4 $port
    set report [sta::redirect_string_end]
    if {![regexp {Total capacitance: *([-0-9.]+)} $report -> load]} {
        error "no load in the report of the net at $port"
    }
    return $load
}

# The block's figure for one arc, from slack with the port delay at 0 at
# the clock pin and without uncertainty
proc block_figure {port clock type transition} {
    set clock [get_clocks $clock]
    set port [get_ports $port]
    set period [get_property $clock period]
    switch $type {
        setup_rising {
            set slack [worst_slack max -${transition}_from $port -to $clock]
            return [expr {$slack eq "" ? "" : $period - $slack}]
        }
        hold_rising {
            set slack [worst_slack min -${transition}_from $port -to $clock]
            return [expr {$slack eq "" ? "" : -$slack}]
        }
        rising_edge {
            set slack [worst_slack max -from $clock -${transition}_to $port]
            return [expr {$slack eq "" ? "" : $period - $slack}]
        }
    }
    return ""
}

set_clock_uncertainty 0 [all_clocks]
set ports {}
foreach pattern $port_patterns {
    foreach port [get_ports $pattern] {
        lappend ports [get_full_name $port]
    }
}
foreach port $ports {
    set direction [expr {[get_property [get_ports $port] direction] eq "input" ? "input" : "output"}]
    if {$direction eq "input"} {
        set_input_delay 0 -clock [get_clocks [expr {[string match apb_* $port] ? "pclk" : "core_clk"}]] [get_ports $port]
    } else {
        set_output_delay 0 -clock [get_clocks [expr {[string match apb_* $port] ? "pclk" : "core_clk"}]] [get_ports $port]
    }
}

set pins [model_pins $model]
set compared 0
set failures 0
set worst_difference 0.0
set worst_arc ""
set figures {}
foreach port $ports {
    if {![dict exists $pins $port]} {
        puts "MISSING $port: no pin in the model"
        incr failures
        continue
    }
    lassign [dict get $pins $port] direction arcs
    set load [expr {$direction eq "output" ? [net_load $port] : 0.0}]
    foreach arc $arcs {
        lassign $arc clock type rise fall
        foreach transition {rise fall} table [list $rise $fall] {
            set modelled [table_value $table $load]
            set measured [block_figure $port $clock $type $transition]
            if {$measured eq ""} {
                puts "MISSING $port $type $transition to $clock: no path in the block"
                incr failures
                continue
            }
            incr compared
            set difference [expr {abs($modelled - $measured)}]
            dict lappend figures "$type $clock" $measured
            if {$difference > $worst_difference} {
                set worst_difference $difference
                set worst_arc "$port $type $transition ($clock)"
            }
            if {$difference > max($tolerance_ps, $tolerance_share * abs($measured))} {
                puts [format "DIFFERS %s %s %s (%s): model %.2f ps, block %.2f ps" \
                    $port $type $transition $clock $modelled $measured]
                incr failures
            }
        }
    }
}

puts "Liberty ports at $corner: [file tail $model] against 6_final.v with 6_final_$corner.spef"
puts [format "%-24s %8s %10s %10s" arc count lowest highest]
dict for {key values} $figures {
    puts [format "%-24s %8d %10.1f %10.1f" $key [llength $values] \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
puts [format "%d arcs compared, largest difference %.3f ps at %s" $compared $worst_difference $worst_arc]
if {$failures} {
    puts "liberty_ports: FAIL at $corner, $failures arcs outside 1 ps or 1%"
    exit 1
}
puts "liberty_ports: PASS at $corner"
