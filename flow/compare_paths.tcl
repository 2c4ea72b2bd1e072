# Worst setup paths at the slow corner on one database, with the parasitics
# either estimated from its global route or read from a SPEF, so that the
# same endpoints can be compared between global route and extraction.
#   COMPARE_DB      database to read
#   COMPARE_SPEF    SPEF to read; when empty, estimate from the global route
#   COMPARE_TO      optional file of endpoint pins, one a line
#   COMPARE_OUT     report file
#   COMPARE_FROM    optional clock pin of a launching register, for the whole-path report
source flow/corners.tcl
load_corners $::env(COMPARE_DB) {slow}
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
unset_case_analysis [get_ports scan_en]
# As in the ECO: the TX window is judged one corner at a time by the lane table.
set_false_path -to [get_ports {tx_data0* tx_data1*}]
set_propagated_clock [all_clocks]
set_flow_rc
if {$::env(COMPARE_SPEF) eq ""} {
    # the guides of the checkpoint, as global route left them
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
        -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
    foreach {layer adjustment} $::env(ROUTING_LAYER_ADJUSTMENTS) {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route
    estimate_parasitics -global_routing
} else {
    read_spef $::env(COMPARE_SPEF)
}
set out [open $::env(COMPARE_OUT) w]
set ends {}
if {[info exists ::env(COMPARE_TO)] && $::env(COMPARE_TO) ne ""} {
    set f [open $::env(COMPARE_TO)]
    set ends [split [string trim [read $f]] "\n"]
    close $f
}
if {$ends eq {}} {
    foreach path [find_timing_paths -path_delay max -group_path_count 30 -endpoint_path_count 1 -sort_by_slack] {
        lappend ends [get_full_name [get_property $path endpoint]]
    }
}
foreach pin $ends {
    # names hold brackets, which patterns read as character classes
    set pattern [string map {[ \\[ ] \\]} $pin]
    set object [get_pins -quiet $pattern]
    if {$object eq ""} {
        # bus ports match by their plain names
        set object [get_ports $pin]
    }
    set path [lindex [find_timing_paths -path_delay max -to $object -group_path_count 1] 0]
    # The first point is the launching pin (clock latency and clock to output),
    # the last the endpoint; the required time is the arrival plus the slack.
    set points [get_property $path points]
    set launch [get_property [lindex $points 0] arrival]
    set arrival [get_property [lindex $points end] arrival]
    set slack [get_property $path slack]
    puts $out [format "%-60s slack %8.1f launch %8.1f arrival %8.1f required %8.1f" $pin \
        $slack $launch $arrival [expr {$arrival + $slack}]]
}
puts $out ""
close $out
# the whole path, clock tree included, into the first endpoint of the list
set first [lindex $ends 0]
set object [get_pins -quiet [string map {[ \\[ ] \\]} $first]]
if {$object eq ""} {
    set object [get_ports $first]
}
set from {}
if {[info exists ::env(COMPARE_FROM)] && $::env(COMPARE_FROM) ne ""} {
    set from [list -from [get_pins [string map {[ \\[ ] \\]} $::env(COMPARE_FROM)]]]
}
report_checks -path_delay max {*}$from -to $object -format full_clock_expanded -fields {slew cap fanout} \
    -digits 1 >> $::env(COMPARE_OUT)
