# Slew split on the routed database, sourced by eco.tcl when the threshold
# swaps leave pins over their slew limit. Each such net keeps its driver and
# its near loads; the loads whose extracted slew lies above
# ECO_SPLIT_SLEW_FRACTION of their limit move to a new buffer
# (ECO_SPLIT_CELL) at their centroid, which the original net drives. Only the
# new buffer is placed, and only the two nets lose their wires.
#
# Run final_15 left the 11 far loads of one net (net6527: a BUFx10 driving 39
# loads of the hazard table's address compare over 55 x 25 um) at up to
# 332.8 ps against 320 after extraction, where global route's estimate had
# them at 244 ps, under the repair's target of 256. Swapping its driver to
# the fastest flavour sharpened the driver's edge (83 to 60 ps) but left the
# wire's own delay, which the split shortens.

# Pins over their slew limit, with the limit, as {pin limit ...}
proc slew_violators {report} {
    report_check_types -max_slew -violators > $report
    set found {}
    set section ""
    set f [open $report]
    foreach line [split [read $f] "\n"] {
        if {[regexp {^max (slew|capacitance|fanout)} $line -> section]} {
            continue
        }
        if {$section eq "slew" && [regexp {^(\S+)\s+([-0-9.]+)\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> name limit]} {
            set pin [get_pins -quiet $name]
            if {$pin eq ""} {
                set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
            }
            if {$pin eq ""} {
                utl::error FLW 99 "ECO split: slew report names $name, which is not a pin"
            }
            lappend found $pin $limit
        }
    }
    close $f
    return $found
}

set split_block [ord::get_db_block]
set split_master [[ord::get_db] findMaster $::env(ECO_SPLIT_CELL)]
if {$split_master eq "NULL"} {
    utl::error FLW 100 "ECO split: no master $::env(ECO_SPLIT_CELL)"
}
# nets to split, each with the slew limit of its worst pin
set split_nets [dict create]
foreach {pin limit} [slew_violators $flow_dir/reports/5_3_eco_split.electrical.txt] {
    if {[get_property $pin direction] ne "input"} {
        continue
    }
    set net [get_full_name [get_nets -of_objects $pin]]
    if {![dict exists $split_nets $net] || $limit < [dict get $split_nets $net]} {
        dict set split_nets $net $limit
    }
}
set split_count 0
dict for {net_name limit} $split_nets {
    set net [get_nets $net_name]
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] != 1} {
        puts "ECO split: $net_name has [llength $drivers] drivers, left as it is"
        continue
    }
    set threshold [expr {$::env(ECO_SPLIT_SLEW_FRACTION) * $limit}]
    set far {}
    set sum_x 0
    set sum_y 0
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        if {[pin_slew $pin] > $threshold} {
            set iterm [sta::sta_to_db_pin $pin]
            set box [[$iterm getInst] getBBox]
            incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
            incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
            lappend far $iterm
        }
    }
    if {$far eq {}} {
        continue
    }
    incr split_count
    set db_net [$split_block findNet $net_name]
    set new_net [odb::dbNet_create $split_block "eco_split_net_$split_count"]
    set buffer [odb::dbInst_create $split_block $split_master "eco_split_$split_count"]
    foreach mterm [$split_master getMTerms] {
        set iterm [$buffer findITerm [$mterm getName]]
        switch [$mterm getIoType] {
            INPUT {$iterm connect $db_net}
            OUTPUT {$iterm connect $new_net}
        }
    }
    foreach iterm $far {
        $iterm disconnect
        $iterm connect $new_net
    }
    set n [llength $far]
    $buffer setLocation [expr {$sum_x / $n}] [expr {$sum_y / $n}]
    $buffer setPlacementStatus PLACED
    puts [format "ECO split: %s, %d of its loads over %.1f ps to %s at (%.2f, %.2f) um" $net_name $n \
        $threshold [$buffer getName] [expr {$sum_x / $n / 1000.0}] [expr {$sum_y / $n / 1000.0}]]
}
puts "ECO split: [dict size $split_nets] nets over their slew limit, $split_count split"
if {[dict size $split_nets] > 0 && $split_count == 0} {
    utl::error FLW 101 "ECO split: no net over its slew limit could be split"
}
