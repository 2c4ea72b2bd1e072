# Test of flow/lib_order.tcl: two Liberty models give byte-equal files after
# sorting when they hold the same arcs, and different ones otherwise.
#
#   tclsh tests/lib_order.tcl FIRST SECOND
#
# Prints SAME or DIFFERENT and exits 0 or 1; a model that the sorter refuses
# (an unbalanced group) exits 2. The first line (the case's comment) is left out.
source [file join [file dirname [info script]] .. flow lib_order.tcl]

proc sorted_model {path} {
    set handle [open $path]
    set text [read $handle]
    close $handle
    set text [string range $text [expr {[string first \n $text] + 1}] end]
    return [liberty_sort_arcs $text]
}

lassign $argv first second
if {[catch {set a [sorted_model $first]; set b [sorted_model $second]} message]} {
    puts "ERROR $message"
    exit 2
}
if {$a eq $b} {
    puts "SAME $first $second"
    exit 0
}
puts "DIFFERENT $first $second"
exit 1
