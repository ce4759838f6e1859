# Clock trees of the final layout at the typical corner: clock-pin slew,
# insertion and spread for each clock, from the final SPEF

set results $::env(RESULTS_DIR)
foreach lib $::env(FLOW_TYPICAL_LIBS) {
    read_liberty $lib
}
read_db $results/6_final.odb
set ::clock_tree_built 1
source $::env(FLOW_ROUTE_SDC)
read_spef $results/6_final.spef
source $::env(FLOW_ROUTE_SDC)

set report [open $::env(REPORTS_DIR)/6_final_clocks_typical.txt w]
foreach clock {clk_core clk_reg} {
    set worst_slew 0.0
    set worst_pin ""
    foreach pin [all_registers -clock $clock -clock_pins] {
        set slew [get_property $pin slew_max]
        if {$slew > $worst_slew} {
            set worst_slew $slew
            set worst_pin [get_full_name $pin]
        }
    }
    set pins [dict get [::clock_arrival::sinks $clock] [lindex [dict keys [::clock_arrival::sinks $clock]] 0]]
    set times [dict values $pins]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts $report [format "corner typical clock %s registers %d insertion_mean_ps %.1f min_ps %.1f max_ps %.1f clock_pin_slew_max_ps %.1f at %s" \
        $clock [llength $times] $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $worst_slew $worst_pin]
}
close $report
puts [exec cat $::env(REPORTS_DIR)/6_final_clocks_typical.txt]
