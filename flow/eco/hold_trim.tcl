# Routed ECO: slew of the spares' nets, and hold padding taken off paths
# that miss setup
#
# A spare cluster hangs its flops' scan enables on the net of a start flop
# of its clock, which may lie far from it, so nets over their slew or load
# limit get buffers first. Hold repair pads a path for the clock tree as it stood at the time. Where
# the final tree leaves such a path short of setup at the slow corner and
# long of hold at the fast one (a port path whose register sits behind more
# gates than the register that the port budgets count from, say), padding
# cells come off it for as long as the fast corner keeps its hold margin.
# Only the nets of new, changed and removed cells are routed again.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_spares.odb 5_route.sdc
set block [ord::get_db_block]
set results $::env(RESULTS_DIR)
set ::clock_tree_built 1
source $::env(FLOW_ROUTE_SDC)

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/5_5_trim_before.spef
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $results/5_5_trim_before.spef
}

set setup_margin $::env(FLOW_TRIM_SETUP_MARGIN)
set hold_margin $::env(FLOW_TRIM_HOLD_MARGIN)
report_worst_slack -max
report_worst_slack -min

# Padding cells on the failing paths
# A padding cell is one that hold repair put in: a buffer or delay cell
# named hold*. Its delay at the fast corner is the gap of its earliest
# arrivals, and it goes when the hold slack through it stays above the
# margin without that delay. The failing paths are searched again after
# each removal, worst first, since a removal moves the slacks around it.
proc early_arrival {pin} {
    return [expr {min([get_property -object_type pin $pin arrival_min_rise],
                      [get_property -object_type pin $pin arrival_min_fall])}]
}

proc padding_to_remove {path hold_margin} {
    set best ""
    set best_delay 0.0
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property -object_type pin $pin is_port] || [get_property -object_type pin $pin direction] ne "output"} {
            continue
        }
        set inst [get_property -object_type pin $pin instance]
        set name [get_full_name $inst]
        set master [get_property -object_type instance $inst ref_name]
        if {![string match hold* $name] || ![regexp {^(HB\d|BUF)} $master]} {
            continue
        }
        set delay [expr {[early_arrival $pin] - [early_arrival [get_pins $name/A]]}]
        set slack [get_property -object_type pin $pin slack_min]
        if {$slack - $delay >= $hold_margin && $delay > $best_delay} {
            set best $name
            set best_delay $delay
        }
    }
    return [list $best $best_delay]
}

set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
remove_fillers
global_route -start_incremental

# Slew and load
# The scan and test enables are held by case analysis in the functional
# mode, which would leave their nets out of the repair, so the case is lifted
# for it.
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin $::env(FLOW_TRIM_SLEW_MARGIN) -cap_margin $::env(FLOW_TRIM_SLEW_MARGIN)
set_case_analysis 0 [get_ports {scan_en scan_mode}]

set removed {}
set rerouted [dict create]
while {[llength $removed] < $::env(FLOW_TRIM_LIMIT)} {
    set choice ""
    foreach path [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 \
                      -slack_max $setup_margin -sort_by_slack] {
        lassign [padding_to_remove $path $hold_margin] name delay
        if {$name ne ""} {
            set choice $name
            puts [format "  %s: %.1f ps at the fast corner off %s (setup %.1f ps)" $name $delay \
                [get_full_name [get_property $path endpoint]] [get_property $path slack]]
            break
        }
    }
    if {$choice eq ""} {
        break
    }
    foreach iterm [[$block findInst $choice] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set rerouted [$net getName] 1
        }
    }
    remove_buffers [get_cells $choice]
    lappend removed $choice
}
puts "Padding cells removed: [llength $removed]"
report_worst_slack -max
report_worst_slack -min

# Placement of new and changed cells, every other cell held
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
puts "ECO cells new or changed: [llength $changed]"
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set rerouted [$net getName] 1
        }
    }
}

# Wires of the nets on new and changed cells and of those that the removed
# cells joined
set cut 0
dict for {name -} $rerouted {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr cut
    }
}
puts "Nets routed again: $cut"
global_route -end_incremental
global_connect
detailed_route -output_drc $::env(REPORTS_DIR)/5_5_trim_drc.rpt -droute_end_iter 64 -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $results/5_route.odb
