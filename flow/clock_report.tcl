# Clock insertion and skew at one corner, against the specification's limits
source flow/corners.tcl

set corner $::env(CLOCK_CORNER)
set checkpoint $::env(CLOCK_CHECKPOINT)
set insertion_limit $::env(CLOCK_INSERTION_MAX_PS)
set skew_limit $::env(CLOCK_SKEW_MAX_PS)

load_corners $checkpoint [list $corner]
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_flow_rc
set_propagated_clock [all_clocks]
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
    read_spef $::env(CLOCK_SPEF)
} else {
    estimate_parasitics -placement
}

# Latency of a clock pin, midway between its early and late arrival
proc latency {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    # no arrival reads as an infinite time
    if {![string is double -strict $early] || ![string is double -strict $late]
        || abs($early) > 1e6 || abs($late) > 1e6} {
        return ""
    }
    return [expr {($early + $late) / 2.0}]
}

# Register clock pins of each clock, and every macro clock pin on core_clk
proc sink_pins {clock} {
    set pins [all_registers -clock $clock -clock_pins]
    if {$clock eq "core_clk"} {
        foreach inst [find_macros] {
            foreach iterm [$inst getITerms] {
                if {[[$iterm getMTerm] getName] in {wclk rclk clk}} {
                    lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
                }
            }
        }
    }
    return [lsort -unique $pins]
}

set failures 0
set rows {}
set dump [open $::env(CLOCK_REPORT_DIR)/clock_latency_$corner.tsv w]
puts $dump "clock\tpin\tlatency_ps"
foreach {clock check_insertion} {core_clk 1 rx_clk0 0 rx_clk1 0 pclk 0} {
    set values {}
    set unclocked 0
    foreach pin [sink_pins $clock] {
        set value [latency $pin]
        if {$value eq ""} {
            incr unclocked
            continue
        }
        lappend values [list $value [get_full_name $pin]]
        puts $dump [format "%s\t%s\t%.1f" $clock [get_full_name $pin] $value]
    }
    if {![llength $values] || $unclocked} {
        utl::warn FLW 90 "$clock: [llength $values] sinks timed, $unclocked without a clock arrival"
        incr failures
        continue
    }
    set values [lsort -real -index 0 $values]
    lassign [lindex $values 0] low low_pin
    lassign [lindex $values end] high high_pin
    set skew [expr {$high - $low}]
    set verdict ok
    if {$check_insertion && $high > $insertion_limit} {
        set verdict "insertion over $insertion_limit"
        incr failures
    }
    if {$clock ne "pclk" && $skew > $skew_limit} {
        set verdict "skew over $skew_limit"
        incr failures
    }
    lappend rows [format "%-9s %6d %9.1f %9.1f %9.1f  %-24s %s / %s" $clock [llength $values] \
        $low $high $skew $verdict $low_pin $high_pin]
}
close $dump

# core_clk at the outputs of the hand-placed trunk, centre and tap buffers
set levels {}
foreach pattern {clock_root_core_clk clock_centre* clock_??_delay* clock_?? clock_??_gates} {
    set values {}
    foreach inst [get_cells -quiet $pattern] {
        set value [latency [get_pins [get_full_name $inst]/Y]]
        if {$value ne ""} {
            lappend values $value
        }
    }
    if {[llength $values]} {
        set values [lsort -real $values]
        lappend levels [format "%-22s %3d %9.1f %9.1f" $pattern [llength $values] [lindex $values 0] [lindex $values end]]
    }
}

set report [open $::env(CLOCK_REPORT_DIR)/clock_$corner.txt w]
foreach channel [list stdout $report] {
    puts $channel "Clock latency at $corner, [file tail $checkpoint] (ps, midway between early and late arrival)"
    puts $channel [format "%-9s %6s %9s %9s %9s  %-24s %s" clock sinks min max skew verdict "earliest / latest pin"]
    foreach row $rows {
        puts $channel $row
    }
    puts $channel "core_clk tree buffers (output latency, ps)"
    puts $channel [format "%-22s %3s %9s %9s" buffers count min max]
    foreach level $levels {
        puts $channel $level
    }
}
close $report

if {$failures} {
    utl::error FLW 91 "$failures clock limits missed at $corner"
}
