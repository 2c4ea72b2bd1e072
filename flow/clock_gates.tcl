# Clock gates by location, sourced by flow/cts.tcl before the tree is built.
#
# Placement puts each register where its data wants it, and the registers of
# one hazard entry lie scattered over up to 122 x 92 um of the die (run 8's
# stitched database), since each bit sits beside its own compare and read-out
# logic. A single gate then drives a subtree of three levels with long leaves:
# in run 8 those leaves set the clock slew at TT (up to 194 ps against 60),
# the latest core_clk sink (389.5 ps against 350) and the skew.
#
# Each gate whose registers span more than CLOCK_GATE_GROUP_SPAN_UM (width
# plus height) or number more than CLOCK_GATE_GROUP_SINKS is copied, one copy
# for each group of nearby registers, and each copy stands at its group's
# centre. A copy has the gate's own clock, enable and test enable, so each
# register keeps the same gating function; only the clock distribution
# changes. The tree builder then clocks the copies from the gate taps, where
# all gates share one tree, instead of building a subtree under each gate.

# Groups by halving along the longer side at the median, until each group is
# small and close enough. A point is {iterm x y ?weight?}: a group holds at
# most max_sinks in weight (one for a register).
proc gate_groups {points max_sinks max_span} {
    set xs [lmap p $points {lindex $p 1}]
    set ys [lmap p $points {lindex $p 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set load 0
    foreach p $points {
        incr load [expr {[llength $p] > 3 ? [lindex $p 3] : 1}]
    }
    if {[llength $points] <= 1 || ($load <= $max_sinks && $width + $height <= $max_span)} {
        return [list $points]
    }
    set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $points]
    set half [expr {[llength $sorted] / 2}]
    return [concat [gate_groups [lrange $sorted 0 $half-1] $max_sinks $max_span] \
        [gate_groups [lrange $sorted $half end] $max_sinks $max_span]]
}

proc centre_of {points} {
    set n [llength $points]
    set x 0.0
    set y 0.0
    foreach p $points {
        set x [expr {$x + [lindex $p 1]}]
        set y [expr {$y + [lindex $p 2]}]
    }
    return [list [expr {$x / $n}] [expr {$y / $n}]]
}

# A register's test enable, so that a copy takes the enable branch that
# already runs beside its group
proc local_scan_enable {points fallback} {
    foreach p $points {
        set se [[[lindex $p 0] getInst] findITerm SE]
        if {$se ne "NULL" && [$se getNet] ne "NULL"} {
            return [$se getNet]
        }
    }
    return $fallback
}

proc clone_clock_gates {max_sinks max_span} {
    set block [ord::get_db_block]
    set gates 0
    set copies 0
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} {
            continue
        }
        set gated [[$inst findITerm GCLK] getNet]
        if {$gated eq "NULL"} {
            continue
        }
        set points {}
        foreach iterm [$gated getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            lassign [$iterm getAvgXY] found x y
            if {!$found} {
                lassign [[$iterm getInst] getLocation] x y
            }
            lappend points [list $iterm [um $x] [um $y]]
        }
        if {![llength $points]} {
            continue
        }
        set groups [gate_groups $points $max_sinks $max_span]
        if {[llength $groups] == 1} {
            continue
        }
        incr gates
        set clock [[$inst findITerm CLK] getNet]
        set enable [[$inst findITerm ENA] getNet]
        set test [[$inst findITerm SE] getNet]
        set index 0
        foreach group $groups {
            lassign [centre_of $group] x y
            if {$index == 0} {
                # the gate itself serves the first group
                set gate $inst
            } else {
                set gate [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_copy$index"]
                [$gate findITerm CLK] connect $clock
                [$gate findITerm ENA] connect $enable
                [$gate findITerm SE] connect [local_scan_enable $group $test]
                set net [odb::dbNet_create $block "[$gated getName]_copy$index"]
                $net setSigType CLOCK
                [$gate findITerm GCLK] connect $net
                foreach p $group {
                    set iterm [lindex $p 0]
                    $iterm disconnect
                    $iterm connect $net
                }
                incr copies
            }
            $gate setLocation [dbu $x] [dbu $y]
            $gate setPlacementStatus PLACED
            incr index
        }
    }
    utl::info FLW 63 "$copies copies of $gates clock gates, groups of at most $max_sinks registers within $max_span um"
}

# Leaves that the tree builder left too large or too wide: in run 8 it hung
# 23 registers over 43 x 25 um on one net of an upper level (86 ps of slew
# at TT on the placement estimate, whatever the cluster settings). Each group
# beyond the first gets a buffer of the driver's own kind beside it, fed from
# the driver's input, so that every register keeps the depth of its leaf.
proc is_buffer {inst} {
    return [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]
}

proc split_clock_leaves {max_sinks max_span} {
    set block [ord::get_db_block]
    set drivers [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] clkbuf*]
    set leaves 0
    set added 0
    set moved 0
    foreach name $drivers {
        set inst [$block findInst $name]
        set net [[$inst findITerm Y] getNet]
        if {$net eq "NULL"} {
            continue
        }
        set points {}
        set drives_buffers 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            if {[is_buffer [$iterm getInst]]} {
                set drives_buffers 1
                continue
            }
            lassign [$iterm getAvgXY] found x y
            if {!$found} {
                lassign [[$iterm getInst] getLocation] x y
            }
            # a clock gate's clock pin loads the leaf like five registers (2.35 fF against 0.49)
            set weight [expr {[string match ICG* [[[$iterm getInst] getMaster] getName]] ? $::env(CLOCK_GATE_PIN_WEIGHT) : 1}]
            lappend points [list $iterm [um $x] [um $y] $weight]
        }
        if {[llength $points] < 2} {
            continue
        }
        set groups [gate_groups $points $max_sinks $max_span]
        # The builder places a leaf at its first cluster's centre. Once the far
        # sinks leave for siblings, the driver can stand far from those that
        # stay: on run 9 a leaf 52 um from its ten registers gave them 78 ps
        # of clock slew at TT. A leaf of registers alone moves to the centre
        # of the group that it keeps.
        if {!$drives_buffers} {
            lassign [centre_of [lindex $groups 0]] x y
            lassign [$inst getLocation] ix iy
            if {abs([um $ix] - $x) + abs([um $iy] - $y) > $::env(CLOCK_LEAF_MOVE_UM)} {
                $inst setLocation [dbu $x] [dbu $y]
                $inst setPlacementStatus PLACED
                incr moved
            }
        }
        if {[llength $groups] == 1} {
            continue
        }
        incr leaves
        set input [[$inst findITerm A] getNet]
        foreach group [lrange $groups 1 end] {
            incr added
            set buffer [odb::dbInst_create $block [$inst getMaster] clkbuf_split_$added]
            [$buffer findITerm A] connect $input
            set output [odb::dbNet_create $block clknet_split_$added]
            $output setSigType CLOCK
            [$buffer findITerm Y] connect $output
            foreach p $group {
                set iterm [lindex $p 0]
                $iterm disconnect
                $iterm connect $output
            }
            lassign [centre_of $group] x y
            $buffer setLocation [dbu $x] [dbu $y]
            $buffer setPlacementStatus PLACED
        }
    }
    utl::info FLW 64 "$added leaf buffers added beside $leaves leaves, groups of at most $max_sinks register loads within $max_span um"
    utl::info FLW 66 "$moved leaves moved to the centre of their registers, each more than $::env(CLOCK_LEAF_MOVE_UM) um from it"
    return [expr {$added + $moved}]
}
