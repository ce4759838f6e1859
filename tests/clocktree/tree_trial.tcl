# Tree stage result in the flow's own session: cells of the tree, insertion
# and spread of the register clock pins, and worst slack in the functional
# mode at the slow and the fast corner

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] clock_tree.tcl]
load_design 4_cts.odb 4_cts.sdc
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set out [open $::env(TREE_TRIAL_REPORT) w]

# Worst slack at each corner
# First with the port budgets that the step timed against, then with budgets
# taken afresh from the tree as it stands, as every later stage takes them.
proc slacks {out label} {
    foreach scene [sta::scenes] {
        set corner [$scene name]
        puts $out [format "slack %s %s setup_ps %.1f hold_ps %.1f" $label $corner \
            [worst_slack -max -scene $corner] [worst_slack -min -scene $corner]]
    }
}
slacks $out step
set ::clock_tree_built 1
source $::env(FLOW_ROUTE_SDC)
slacks $out afresh

# Cells of the tree by clock and part
set records [clock_tree::walk]
set counts [dict create]
set depth [dict create]
dict for {name record} $records {
    set key [dict get $record clock]/[dict get $record part]
    dict incr counts $key
    if {![dict exists $depth $key] || [dict get $record level] > [dict get $depth $key]} {
        dict set depth $key [dict get $record level]
    }
}
foreach key [lsort [dict keys $counts]] {
    puts $out [format "cells %s %d deepest_level %d" $key [dict get $counts $key] [dict get $depth $key]]
}

# Register clock pins, mean of early and late arrival
foreach clock [all_clocks] {
    set name [get_name $clock]
    dict for {corner pins} [::clock_arrival::sinks $name] {
        set times [dict values $pins]
        puts $out [format "insertion %s %s registers %d mean_ps %.1f min_ps %.1f max_ps %.1f spread_ps %.1f" \
            $name $corner [llength $times] [::clock_arrival::mean $pins] [tcl::mathfunc::min {*}$times] \
            [tcl::mathfunc::max {*}$times] [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
    }
}

close $out
puts [exec cat $::env(TREE_TRIAL_REPORT)]

write_def $::env(TREE_TRIAL_DEF)
