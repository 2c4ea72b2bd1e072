# Slack by corner, TX lane windows and cell mix after a stage

proc slack_summary {scene delay {to ""}} {
    set options [list -scenes $scene -path_delay $delay -endpoint_path_count 1]
    if {$to ne ""} {
        lappend options -to $to
    }
    set tns 0.0
    set failing 0
    foreach end [find_timing_paths {*}$options -group_path_count 100000 -slack_max 0] {
        set tns [expr {$tns + [get_property $end slack]}]
        incr failing
    }
    set worst [lindex [find_timing_paths {*}$options -group_path_count 1 -sort_by_slack] 0]
    set wns [expr {$worst eq "" ? "-" : [format %.1f [get_property $worst slack]]}]
    return [list $wns [format %.1f $tns] $failing]
}

proc stage_report {prefix} {
    # the path reports below are appended scene by scene, so a rerun starts them afresh
    file delete -force $prefix.ends.txt $prefix.paths.txt
    set report [open $prefix.txt w]
    set json_items {}
    puts $report [format "%-6s %-6s %10s %12s %8s" corner check "WNS (ps)" "TNS (ps)" failing]
    foreach scene [sta::scenes] {
        foreach {check delay} {setup max hold min} {
            lassign [slack_summary $scene $delay] wns tns failing
            puts $report [format "%-6s %-6s %10s %12s %8d" $scene $check $wns $tns $failing]
            lappend json_items [format {"%s_%s": {"wns_ps": %s, "tns_ps": %s, "failing": %d}} \
                $scene $check [expr {$wns eq "-" ? "null" : $wns}] $tns $failing]
        }
    }

    # The TX window: setup and hold to the data pins of each lane against its
    # forwarded clock, one corner at a time
    puts $report "\nTX lanes against their forwarded clock"
    foreach scene [sta::scenes] {
        foreach lane {0 1} {
            set pins [get_ports tx_data$lane*]
            lassign [slack_summary $scene max $pins] setup
            lassign [slack_summary $scene min $pins] hold
            puts $report [format "%-6s lane %d  setup %8s  hold %8s" $scene $lane $setup $hold]
        }
    }

    set counts [dict create L 0 R 0 SL 0]
    set cells 0
    set buffers 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour] && ![regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
            dict incr counts $flavour
            incr cells
            if {[regexp {^(BUF|HB)} $master]} {
                incr buffers
            }
        }
    }
    set slvt [expr {100.0 * [dict get $counts SL] / max($cells, 1)}]
    puts $report [format "\ncells %d, buffers %d, SLVT %.1f%%" $cells $buffers $slvt]
    puts $report [string trim [report_design_area]]
    close $report
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $prefix.electrical.txt
    foreach scene [sta::scenes] {
        report_checks -path_delay max -scenes $scene -group_path_count 10 -format end >> $prefix.ends.txt
        report_checks -path_delay min -scenes $scene -group_path_count 10 -format end >> $prefix.ends.txt
        report_checks -path_delay min -scenes $scene -format full_clock_expanded -fields {fanout cap slew} >> $prefix.paths.txt
    }

    set json [open $prefix.json w]
    puts $json [format {{%s, "cells": %d, "buffers": %d, "slvt_pct": %.1f}} [join $json_items ", "] $cells $buffers $slvt]
    close $json
}
