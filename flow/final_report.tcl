# SPEF for each corner
# The stock report reads the extracted SPEF once, for all corners together,
# which leaves fast-corner hold a few ps off. Each corner reads its own copy.
set results $::env(RESULTS_DIR)
foreach corner $::env(CORNERS) {
    file copy -force $results/6_final.spef $results/6_final_$corner.spef
    read_spef -corner $corner $results/6_final_$corner.spef
}

# Final timing and clocks
# The SDC is read again so that port budgets follow the extracted tree.
set ::clock_tree_built 1
source $::env(FLOW_ROUTE_SDC)
set report [open $::env(REPORTS_DIR)/6_final_timing.txt w]
foreach corner $::env(CORNERS) {
    set setup [worst_slack -max -corner $corner]
    set hold [worst_slack -min -corner $corner]
    set tns 0.0
    foreach path [find_timing_paths -path_delay max -corner $corner -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
        set tns [expr {$tns + [get_property $path slack]}]
    }
    puts $report [format "corner %s setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f" $corner $setup $tns $hold]
    foreach clock {clk_core clk_reg} {
        set pins [dict get [::clock_arrival::sinks $clock] $corner]
        set times [dict values $pins]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        puts $report [format "corner %s clock %s registers %d insertion_mean_ps %.1f min_ps %.1f max_ps %.1f spread_ps %.1f" \
            $corner $clock [llength $times] $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
            [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
    }
}
close $report
report_clock_skew -corner slow
report_clock_skew -corner fast
puts [exec cat $::env(REPORTS_DIR)/6_final_timing.txt]
