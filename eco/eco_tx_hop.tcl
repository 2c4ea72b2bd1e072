# Outside the build: no make target or CI step reads this file. It runs in
# the build of commit 1b0bb33 (release 1.2), where flow/eco.tcl sources it
# from flow/eco_tx_hop.tcl with ECO_TX_HOP = 1; this copy is that file
# unchanged. Later layouts take the far scan loads' delay in the TX step's
# row pass instead.
#
# Scan hops off the TX output registers, sourced by eco.tcl. The chains are
# stitched by location, so the last register of a TX row can drive the next
# chain segment's scan input far away. That load slows the register's
# clock-to-output on the functional path to its pin, which the TX window
# cannot absorb: in run final_17, tx_data1[63]_reg drove an SI 82 um off
# (18 fF, 235 ps of slew) and its pin missed output setup by 76 ps at SS.
# Every load of such a register's output net that lies more than
# ECO_TX_HOP_UM away and off the path to the pin moves to a buffer of
# ECO_TX_HOP_CELL placed at the register.

proc is_register_master {master} {
    return [regexp {^(DFF|SDF)} [$master getName]]
}

# {register net {far loads}} for each TX output register with a far load
proc tx_hop_loads {distance_um} {
    set block [ord::get_db_block]
    set limit [expr {$distance_um * [$block getDbUnitsPerMicron]}]
    set found {}
    foreach bterm [$block getBTerms] {
        if {![string match tx_data* [$bterm getName]]} {
            continue
        }
        # Walk back from the pin through the output cells to the register
        set net [$bterm getNet]
        set path {}
        set register ""
        for {set level 0} {$level < 4 && $net ne "NULL"} {incr level} {
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            if {$driver eq ""} {
                break
            }
            if {[is_register_master [$driver getMaster]]} {
                set register $driver
                break
            }
            lappend path $driver
            set next "NULL"
            foreach iterm [$driver getITerms] {
                if {[$iterm isInputSignal]} {
                    set next [$iterm getNet]
                }
            }
            set net $next
        }
        if {$register eq ""} {
            continue
        }
        lassign [$register getLocation] x y
        set far {}
        foreach iterm [$net getITerms] {
            set load [$iterm getInst]
            if {[$iterm isOutputSignal] || $load in $path} {
                continue
            }
            lassign [$load getLocation] load_x load_y
            if {abs($load_x - $x) + abs($load_y - $y) > $limit} {
                lappend far $iterm
            }
        }
        if {[llength $far]} {
            lappend found [list $register $net $far]
        }
    }
    return $found
}

proc tx_hop_buffers {hops} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $::env(ECO_TX_HOP_CELL)]
    if {$master eq "NULL"} {
        utl::error FLW 102 "ECO TX hop: no master $::env(ECO_TX_HOP_CELL)"
    }
    set count 0
    foreach hop $hops {
        lassign $hop register net far
        incr count
        set new_net [odb::dbNet_create $block "eco_tx_hop_net_$count"]
        set buffer [odb::dbInst_create $block $master "eco_tx_hop_$count"]
        foreach mterm [$master getMTerms] {
            set iterm [$buffer findITerm [$mterm getName]]
            switch [$mterm getIoType] {
                INPUT {$iterm connect $net}
                OUTPUT {$iterm connect $new_net}
            }
        }
        foreach iterm $far {
            $iterm disconnect
            $iterm connect $new_net
        }
        $buffer setLocation {*}[$register getLocation]
        $buffer setPlacementStatus PLACED
        puts [format "ECO TX hop: %s, %d far loads (%s) to %s" [$register getName] [llength $far] \
            [join [lmap iterm $far {expr {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}}] " "] [$buffer getName]]
    }
}
