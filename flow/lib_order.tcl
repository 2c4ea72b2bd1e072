# Fixed order for the timing() groups of a Liberty model.
#
# write_timing_model writes the arcs of a pin that is timed against several
# clocks (core_rst_n against core_clk, rx_clk0 and rx_clk1) in an order that
# changes from one build to the next, although their content is the same.
# Each run of consecutive timing() groups inside a group is sorted here by
# related_pin, then timing_type, then the group's whole text, so that equal
# models give equal files. Every other line keeps its place.
#
#   liberty_sort_arcs TEXT   returns TEXT with its arcs in that order
#
# It fails on unbalanced groups, and on any result that is not a permutation
# of the input's lines.

proc liberty_opens {line} {
    return [string match "*\{" [string trimright $line]]
}

proc liberty_closes {line} {
    return [expr {[string trim $line] eq "\}"}]
}

# The lines of a group's body, with the arcs among them sorted
proc liberty_sort_body {lines} {
    set items {}
    set count [llength $lines]
    set i 0
    while {$i < $count} {
        set line [lindex $lines $i]
        if {[liberty_closes $line]} {
            error "liberty_sort_arcs: a group closes that never opened (line '$line')"
        }
        if {![liberty_opens $line]} {
            lappend items [list line "" [list $line]]
            incr i
            continue
        }
        set depth 1
        set j [expr {$i + 1}]
        while {$depth > 0} {
            if {$j >= $count} {
                error "liberty_sort_arcs: group '[string trim $line]' never closes"
            }
            set inner [lindex $lines $j]
            if {[liberty_opens $inner]} {
                incr depth
            } elseif {[liberty_closes $inner]} {
                incr depth -1
            }
            incr j
        }
        set body [liberty_sort_body [lrange $lines [expr {$i + 1}] [expr {$j - 2}]]]
        set group [concat [list $line] $body [list [lindex $lines [expr {$j - 1}]]]]
        if {[regexp {^\s*timing\s*\(\s*\)\s*\{$} $line]} {
            set related ""
            set type ""
            foreach entry $group {
                regexp {^\s*related_pin\s*:\s*"?([^";]*)"?\s*;} $entry -> related
                regexp {^\s*timing_type\s*:\s*([^;]*)\s*;} $entry -> type
            }
            lappend items [list arc "$related\t$type\t[join $group \n]" $group]
        } else {
            lappend items [list line "" $group]
        }
        set i $j
    }

    # Sort each run of consecutive arcs; lsort is stable
    set result {}
    set run {}
    foreach item [concat $items [list [list end "" {}]]] {
        if {[lindex $item 0] eq "arc"} {
            lappend run [list [lindex $item 1] [lindex $item 2]]
            continue
        }
        foreach arc [lsort -index 0 $run] {
            lappend result {*}[lindex $arc 1]
        }
        set run {}
        lappend result {*}[lindex $item 2]
    }
    return $result
}

proc liberty_sort_arcs {text} {
    set trailing [string match "*\n" $text]
    set lines [split [string trimright $text \n] \n]
    set sorted [liberty_sort_body $lines]
    if {[lsort $sorted] ne [lsort $lines]} {
        error "liberty_sort_arcs: the sorted model does not hold the same lines as the model"
    }
    set result [join $sorted \n]
    if {$trailing} {
        append result \n
    }
    return $result
}
