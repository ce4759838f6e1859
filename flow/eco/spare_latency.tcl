# Clock latency of each spare flop against the functional flops around it,
# at the typical corner from the final SPEF

# The kit's clock gates condition their clock arc on ENA or SE, so the timer
# passes no edge through a spare gate, whose enable is tied low. Sign-off
# times through them, so we read copies without that condition.
set results $::env(RESULTS_DIR)
set copies $::env(REPORTS_DIR)/spare_latency_libs
file mkdir $copies
foreach lib $::env(FLOW_TYPICAL_LIBS) {
    set text [exec zcat -f $lib]
    if {[string first {when : "(ENA) + (!ENA * SE)";} $text] >= 0} {
        set lib $copies/[file rootname [file tail $lib]]
        set handle [open $lib w]
        puts $handle [string map [list {when : "(ENA) + (!ENA * SE)";} {}] $text]
        close $handle
    }
    read_liberty $lib
}
read_db $results/6_final.odb
set ::clock_tree_built 1
source $::env(FLOW_ROUTE_SDC)
read_spef $results/6_final.spef
source $::env(FLOW_ROUTE_SDC)

set neighbours 8
set report [open $::env(REPORTS_DIR)/6_spare_latency.txt w]
puts $report [format "%-22s %-8s %10s %12s %9s %s" spare clock latency_ps neighbours_ps delta_ps "nearest functional flops"]
foreach clock {clk_core clk_reg} {
    set sinks [::clock_arrival::sinks $clock]
    set arrivals [dict get $sinks [lindex [dict keys $sinks] 0]]
    set spares {}
    set functional {}
    dict for {pin latency} $arrivals {
        set inst [[sta::sta_to_db_pin [get_pins $pin]] getInst]
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        set entry [list [$inst getName] $latency [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        if {[string match spare_* [$inst getName]]} {
            lappend spares $entry
        } else {
            lappend functional $entry
        }
    }
    set deltas {}
    foreach spare $spares {
        lassign $spare name latency x y
        set distances {}
        foreach flop $functional {
            lassign $flop other other_latency fx fy
            lappend distances [list [expr {abs($fx - $x) + abs($fy - $y)}] $other_latency $other]
        }
        set nearest [lrange [lsort -integer -index 0 $distances] 0 [expr {$neighbours - 1}]]
        set sum 0.0
        foreach item $nearest {
            set sum [expr {$sum + [lindex $item 1]}]
        }
        set mean [expr {$sum / [llength $nearest]}]
        set delta [expr {$latency - $mean}]
        lappend deltas $delta
        puts $report [format "%-22s %-8s %10.1f %12.1f %9.1f %s" $name $clock $latency $mean $delta [lindex $nearest 0 2]]
    }
    if {[llength $deltas] > 0} {
        puts $report [format "clock %s spare flops %d delta_ps min %.1f max %.1f mean %.1f" $clock [llength $deltas] \
            [tcl::mathfunc::min {*}$deltas] [tcl::mathfunc::max {*}$deltas] \
            [expr {[tcl::mathop::+ {*}$deltas] / [llength $deltas]}]]
    } else {
        puts $report "clock $clock spare flops 0"
    }
}
close $report
puts [exec grep {^clock } $::env(REPORTS_DIR)/6_spare_latency.txt]
