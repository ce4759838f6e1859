# SRAM clock pins back on their gates
set block [ord::get_db_block]
foreach entry $::flow_macro_clock_pins {
    lassign $entry inst_name pin_name net_name
    [[$block findInst $inst_name] findITerm $pin_name] connect [$block findNet $net_name]
}
estimate_parasitics -placement

# Propagated clocks and port budgets from the tree
set ::clock_tree_built 1
source $::env(FLOW_ROUTE_SDC)

# Register tree root delay
# Each tree is balanced alone, so the register clock gets a buffer chain at
# its root until its mean arrival comes within half a stage of the core's.
set core_arrival [mean_clock_arrival clk_core slow]
set reg_arrival [mean_clock_arrival clk_reg slow]
puts [format "Mean clock arrival at slow before root delay: clk_core %.1f clk_reg %.1f" $core_arrival $reg_arrival]
set root_net [get_nets -of_objects [get_ports clk_reg]]
set step 0.0
for {set stage 0} {$stage < 40} {incr stage} {
    set gap [expr {$core_arrival - $reg_arrival}]
    if {$gap < $step / 2 || $gap < 5} {
        break
    }
    set pin_box [[$block findBTerm clk_reg] getBBox]
    set location [list [expr {[$pin_box xMax] / 1000.0 + 2.0}] [expr {[$pin_box yMin] / 1000.0}]]
    insert_buffer -buffer_cell $::env(FLOW_CLOCK_DELAY_BUFFER) -net [get_full_name [get_nets -of_objects [get_ports clk_reg]]] \
        -location $location -buffer_name clk_reg_root_delay -net_name clk_reg_root_delay_net
    estimate_parasitics -placement
    set previous $reg_arrival
    set reg_arrival [mean_clock_arrival clk_reg slow]
    set step [expr {$reg_arrival - $previous}]
}
puts [format "Mean clock arrival at slow after %d root delay stages: clk_core %.1f clk_reg %.1f" $stage $core_arrival $reg_arrival]
source $::env(FLOW_ROUTE_SDC)

# Setup and hold repair
# The hold delay cells are barred by the platform but serve the SRAM inputs,
# each of which needs 50 ps of hold.
unset_dont_use $::env(FLOW_HOLD_CELLS)
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Tree and slack after repair
foreach corner {slow fast} {
    puts [format "Mean clock arrival at %s: clk_core %.1f clk_reg %.1f" $corner \
        [mean_clock_arrival clk_core $corner] [mean_clock_arrival clk_reg $corner]]
}
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
