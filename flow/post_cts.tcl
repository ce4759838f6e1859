# SRAM clock pins back on their gates
# A gate that found no room beside its pin gets a buffer there, so that the
# long gated wire does not set the slew at the SRAM.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffered 0
foreach entry $::flow_macro_clock_pins {
    lassign $entry inst_name pin_name net_name
    set macro [$block findInst $inst_name]
    set iterm [$macro findITerm $pin_name]
    set net [$block findNet $net_name]
    $iterm connect $net
    set pin_box [$iterm getBBox]
    set macro_box [$macro getBBox]
    foreach driver [$net getITerms] {
        if {[$driver isOutputSignal]} {
            set gate_box [[$driver getInst] getBBox]
        }
    }
    set reach [expr {(abs([$gate_box xMin] - [$pin_box xMin]) + abs([$gate_box yMin] - [$pin_box yMin])) / double($dbu)}]
    if {$reach > $::env(FLOW_MACRO_CLOCK_REACH)} {
        if {[$pin_box xMin] == [$macro_box xMin]} {
            set x [expr {[$macro_box xMin] / double($dbu) - 2.0}]
        } else {
            set x [expr {[$macro_box xMax] / double($dbu) + 1.0}]
        }
        set y [expr {min([$pin_box yMin], [$macro_box yMax] - 2 * $dbu) / double($dbu)}]
        insert_buffer -buffer_cell $::env(FLOW_MACRO_CLOCK_BUFFER) -net [get_nets $net_name] \
            -location [list $x $y] -buffer_name macro_clock_buffer -net_name macro_clock_net
        incr buffered
    }
}
puts "Macro clock pins joined again: [llength $::flow_macro_clock_pins], $buffered behind a buffer"

# SRAM clock gates one level up
# The gates were balanced as plain sinks of their leaf buffers, so each SRAM
# would be clocked a gate delay after the registers. Taking the gate's clock
# from its leaf buffer's input gives that delay back, which spares hold
# buffers on every SRAM input.
set raised 0
foreach entry $::flow_macro_clock_pins {
    set net [$block findNet [lindex $entry 2]]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {[string match BUF* [[$driver getMaster] getName]]} {
        set driver [[[[$driver findITerm A] getNet] getFirstOutput] getInst]
    }
    set clock_pin [$driver findITerm CLK]
    if {$clock_pin eq "NULL"} {
        continue
    }
    set leaf [[$clock_pin getNet] getFirstOutput]
    if {$leaf eq "NULL" || ![string match BUF* [[[$leaf getInst] getMaster] getName]]} {
        continue
    }
    set upper [[[$leaf getInst] findITerm A] getNet]
    $clock_pin disconnect
    $clock_pin connect $upper
    incr raised
}
puts "SRAM clock gates raised one level: $raised"
detailed_placement
estimate_parasitics -placement

# Propagated clocks and port budgets from the tree
set ::clock_tree_built 1
source $::env(FLOW_ROUTE_SDC)

# Register tree root delay
# Each tree is balanced alone, so the register clock gets a buffer chain at
# its root until its mean arrival comes within half a stage of the core's,
# less a bias. The placement estimate puts the long core tree later, against
# the register tree, than extraction of the routed trees does.
set core_arrival [mean_clock_arrival clk_core slow]
set reg_arrival [mean_clock_arrival clk_reg slow]
puts [format "Mean clock arrival at slow before root delay: clk_core %.1f clk_reg %.1f" $core_arrival $reg_arrival]
set root_net [get_nets -of_objects [get_ports clk_reg]]
set step 0.0
for {set stage 0} {$stage < 40} {incr stage} {
    set gap [expr {$core_arrival - $::env(FLOW_CLOCK_ROOT_BIAS) - $reg_arrival}]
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

# Clock gate thresholds
# A gate sits early on its tree, and its setup time is some 60 ps in RVT, so
# a late enable, as from m_axis_tready, leaves it little room. Gates whose
# enable has less slack than FLOW_GATE_SLACK take the SLVT cell of the same
# drive, whose setup is about 20 ps shorter.
set swapped 0
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICGx*_ASAP7_75t_R"] {
    set slack [get_property [get_pins [get_full_name $gate]/ENA] slack_max]
    if {$slack < $::env(FLOW_GATE_SLACK)} {
        set master [get_property $gate ref_name]
        replace_cell [get_full_name $gate] [string range $master 0 end-1]SL
        incr swapped
    }
}
puts "Clock gates moved to SLVT: $swapped"
estimate_parasitics -placement

# Hold delay cells
# The platform bars them, but they serve the SRAM inputs, each of which needs
# 50 ps of hold.
unset_dont_use $::env(FLOW_HOLD_CELLS)

# Raw reset delay
# The functional mode waives hold on the raw resets, but the shift mode times
# them from a zero input delay into synchronizer flops that may sit late on
# their tree. A short chain of delay cells at each port covers that.
foreach port {rst_core_n rst_reg_n} {
    for {set stage 0} {$stage < $::env(FLOW_RESET_DELAY_STAGES)} {incr stage} {
        set delay [insert_buffer -buffer_cell $::env(FLOW_RESET_DELAY_CELL) \
            -net [get_full_name [get_nets -of_objects [get_ports $port]]] \
            -buffer_name ${port}_hold_delay -net_name ${port}_hold_delay_net]
        set_dont_touch $delay
    }
}

# Port buffers
# A derived layout may hold the input ports' buffers as they are, since this
# repair can fold one into its load: the two-lane derivative's new netlist
# lost the buffer of s_axil_awaddr[10] to an AO22 here, which sign-off's
# electrical check fails.
if {[info exists ::env(FLOW_KEEP_PORT_BUFFERS)] && $::env(FLOW_KEEP_PORT_BUFFERS)} {
    set kept 0
    foreach port [get_ports -filter "direction == input"] {
        foreach pin [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port] -filter "direction == input"] {
            set cell [get_cells -of_objects $pin]
            if {[string match BUF* [get_property $cell ref_name]]} {
                set_dont_touch $cell
                incr kept
            }
        }
    }
    puts "Input port buffers held: $kept"
}

# Setup and hold repair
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
