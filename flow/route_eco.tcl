# Routed ECO
#
# The routed database is extracted, and the last misses are mended on the
# extracted parasitics at both corners. First, each clock net that feeds port
# registers lying FLOW_PORT_SKEW or more ahead of the core's mean arrival,
# from which the port budgets count, gets delay buffers in front of those
# loads (a port register's own clock pin, or the clock pin of the gate in
# front of it). The stream ports' registers run on the free clock, above the
# units' coarse gates, and the estimates before extraction place them against
# the mean less well than the rest. Then setup and hold are repaired. Only new
# and changed cells move, and only their nets are routed again.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set results $::env(RESULTS_DIR)

set ::clock_tree_built 1
source $::env(FLOW_ROUTE_SDC)
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/5_4_eco_before.spef
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $results/5_4_eco_before.spef
}

# Port registers
proc port_register_pins {} {
    set pins {}
    foreach path [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 20000 \
                      -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set end [get_full_name [get_property $path endpoint]]
        lappend pins [string range $end 0 [string last / $end]]CLK
    }
    foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 20000 \
                      -endpoint_path_count 1 -unique_paths_to_endpoint] {
        lappend pins [get_full_name [get_property $path startpoint]]
    }
    return [lsort -unique $pins]
}

# Pins by their database names, whose bus brackets a pattern would read as a
# character class
proc pins_named {names} {
    set pins [get_pins [lmap name $names { string map {[ \\[ ] \\]} $name }]]
    if {[llength $pins] != [llength $names]} {
        error "pins_named: [llength $pins] pins found for [llength $names] names"
    }
    return $pins
}

# Early loads by clock net, at the slow corner
set found [::clock_arrival::sinks clk_core]
set latency [dict create]
dict for {sink time} [dict get $found slow] {
    dict set latency [get_full_name $sink] $time
}
set mean [::clock_arrival::mean $latency]
set early [dict create]
foreach name [port_register_pins] {
    if {![dict exists $latency $name]} {
        continue
    }
    set gap [expr {$mean - [dict get $latency $name]}]
    if {$gap < $::env(FLOW_PORT_SKEW)} {
        continue
    }
    set iterm [$block findITerm $name]
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
        set iterm [[$driver getInst] findITerm CLK]
    }
    set net [[$iterm getNet] getName]
    set load "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set previous [expr {[dict exists $early $net $load] ? [dict get $early $net $load] : 0.0}]
    dict set early $net $load [expr {max($previous, $gap)}]
}
puts [format "Mean clock arrival of clk_core at slow: %.1f ps, %d clock nets with early port registers" \
    $mean [dict size $early]]

# Edits
remove_fillers
global_route -start_incremental
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Port register delay
# A stage of the delay buffer adds some 25 ps at the slow corner. Each group
# gets the stages that bring its earliest load nearest the mean.
set added 0
dict for {net loads} $early {
    set gap [tcl::mathfunc::max {*}[dict values $loads]]
    set stages [expr {max(1, int(round($gap / $::env(FLOW_PORT_STAGE_DELAY))))}]
    set x 0.0
    set y 0.0
    foreach load [dict keys $loads] {
        set box [[$block findITerm $load] getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    }
    set location [list [expr {$x / [dict size $loads]}] [expr {$y / [dict size $loads]}]]
    for {set stage 0} {$stage < $stages} {incr stage} {
        insert_buffer -buffer_cell $::env(FLOW_CLOCK_DELAY_BUFFER) -load_pins [pins_named [dict keys $loads]] \
            -location $location -buffer_name port_clock_delay -net_name port_clock_delay_net
        incr added
    }
    puts [format "  %s: %d loads, earliest %.1f ps before the mean, %d stages" $net [dict size $loads] $gap $stages]
}
puts "Port register delay buffers: $added"

# Setup and hold on the extracted parasitics
# Pin swaps, gate copies and buffer removal would change nets on cells that
# stay as they are, which the wire clean-up below does not see, so they are
# left out.
report_worst_slack -max
report_worst_slack -min
repair_timing -setup -setup_margin $::env(FLOW_ECO_SETUP_MARGIN) -skip_pin_swap -skip_gate_cloning \
    -skip_buffer_removal
repair_timing -hold -hold_margin $::env(FLOW_ECO_HOLD_MARGIN)
report_worst_slack -max
report_worst_slack -min

# Placement of new and changed cells
set changed {}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation]]
    if {![dict exists $before $name] || [dict get $before $name] ne $now} {
        lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
puts "ECO cells new or changed: [llength $changed]"

# Wires of the nets on those cells
set cut 0
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr cut
        }
    }
}
puts "Nets routed again: $cut"
global_route -end_incremental
global_connect
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -droute_end_iter 64 -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $results/5_4_eco.odb
