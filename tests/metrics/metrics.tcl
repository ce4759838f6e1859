# Register and clock tree figures of the stage's layout at one corner

set corner $::env(METRICS_CORNER)
source [file dirname [info script]]/../power/layout.tcl
set block [ord::get_db_block]
set out [open $::env(METRICS_REPORT) w]

proc master_of {inst} {
    return [[$inst getMaster] getName]
}

# Clock source of a clock pin: the clock gate or port behind the tree's
# buffers and inverters, or the cell that stops the walk
proc clock_source {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]] > 0} {
            return port
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return undriven
        }
        set master [master_of [$driver getInst]]
        if {[string match ICG* $master]} {
            return [list gate [[$driver getInst] getName]]
        }
        if {![regexp {^(BUF|HB|INV|CKINV)} $master]} {
            return $master
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return undriven
}

# Used spares list (METRICS_SPARES_USED), one cell a line:
# INSTANCE MASTER CLUSTER ROLE WHAT. Its cells count as functional cells.
set used [dict create]
set used_file [expr {[info exists ::env(METRICS_SPARES_USED)] ? $::env(METRICS_SPARES_USED) : ""}]
set used_errors {}
if {$used_file ne ""} {
    if {[catch {open $used_file} handle]} {
        lappend used_errors "$used_file: $handle"
        set handle ""
    }
    set number 0
    while {$handle ne "" && [gets $handle line] >= 0} {
        incr number
        set where $used_file:$number
        set words [regexp -all -inline {\S+} $line]
        if {[llength $words] == 0 || [string match #* [lindex $words 0]]} continue
        if {[llength $words] != 5} {
            lappend used_errors "$where: [llength $words] fields where INSTANCE MASTER CLUSTER ROLE WHAT are five"
            continue
        }
        lassign $words name master cluster role what
        if {$role ni {register gate logic delay tie}} {
            lappend used_errors "$where: role $role of $name is none of register, gate, logic, delay, tie"
            continue
        }
        if {[dict exists $used $name]} {
            lappend used_errors "$where: $name listed again"
            continue
        }
        set inst [$block findInst $name]
        if {![string match spare_* $name]} {
            lappend used_errors "$where: $name is not a spare cell"
        } elseif {$inst eq "NULL"} {
            lappend used_errors "$where: $name is not in the layout"
        } elseif {[master_of $inst] ne $master} {
            lappend used_errors "$where: $name is listed as $master and is [master_of $inst] in the layout"
        } elseif {[regexp {^(spare_c[0-9]{3})_} $name -> own] && $cluster ne $own} {
            lappend used_errors "$where: $name is listed in cluster $cluster"
        } else {
            set kind [expr {[regexp {^(DFF|SDF)} $master] ? "register" : [string match ICG* $master] ? "gate"
                            : [string match TIE* $master] ? "tie" : "logic"}]
            if {$kind ne [expr {$role eq "delay" ? "logic" : $role}]} {
                lappend used_errors "$where: $name ($master) cannot take the role $role"
            }
        }
        dict set used $name [list $role $what $number]
    }
    if {$handle ne ""} {
        close $handle
    }
}

proc role_of {name} {
    return [expr {[dict exists $::used $name] ? [lindex [dict get $::used $name] 0] : ""}]
}

proc is_spare {inst} {
    return [expr {[string match spare_* [$inst getName]] && [role_of [$inst getName]] eq ""}]
}

# Clock gates
# The netlist figures need no corner. Every corner's report repeats them, so
# that a run of one corner is complete. Spare cells are counted apart, and
# the bars hold the figures without them: the spare flops sit behind clock
# gates of their own that are never enabled. A used spare flop counts as a
# functional flop, and a gate whose enable the list puts on the high tie
# gates nothing.
set flops 0
set gated 0
set spare_flops 0
set spare_gated 0
set tied_flops 0
foreach inst [$block getInsts] {
    if {![regexp {^(DFF|SDF)} [master_of $inst]]} continue
    set source [clock_source [$inst findITerm CLK]]
    set behind_gate [expr {[lindex $source 0] eq "gate"}]
    set gate [lindex $source 1]
    if {$behind_gate && [role_of $gate] eq "gate" && [lindex [dict get $used $gate] 1] eq "tie"} {
        set behind_gate 0
        if {![is_spare $inst]} {
            incr tied_flops
        }
    }
    if {[role_of [$inst getName]] eq "register" && [string match spare_* $gate] && [role_of $gate] ne "gate"} {
        lappend used_errors "$used_file:[lindex [dict get $used [$inst getName]] 2]: [$inst getName] is used as a register behind $gate, whose enable the list leaves on its hold flop"
    }
    if {[is_spare $inst]} {
        incr spare_flops
        incr spare_gated $behind_gate
    } else {
        incr flops
        incr gated $behind_gate
    }
}

# Faults of the used spares list fail the run
if {[llength $used_errors] > 0} {
    foreach error $used_errors {
        puts $out "FAIL spares_used $error"
        puts "FAIL spares_used $error"
    }
    close $out
    exit 1
}
set share [expr {100.0 * $gated / max($flops, 1)}]
puts $out [format "%s gated_flops %.1f%% (%d of %d flops behind a clock gate, at least 90%%)" \
    [expr {$share >= 90.0 ? "PASS" : "FAIL"}] $share $gated $flops]
set all_gated [expr {$gated + $spare_gated}]
set all_flops [expr {$flops + $spare_flops}]
puts $out [format "INFO gated_flops_with_spares %.1f%% (%d of %d flops with the %d spare flops, %d of them behind a gate; the 90%% bar is on gated_flops, without spares)" \
    [expr {100.0 * $all_gated / max($all_flops, 1)}] $all_gated $all_flops $spare_flops $spare_gated]

# Threshold mix and utilization. Taps count as cells of the core, fill
# and decap do not.
set cells 0
set slvt 0
set cell_area 0.0
set slvt_area 0.0
set used_area 0.0
set spare_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {[$master getWidth] * [$master getHeight] / double([$block getDbUnitsPerMicron])**2}]
    if {[regexp {^(FILLER|DECAP)} $name]} continue
    set used_area [expr {$used_area + $area}]
    if {[$master isBlock] || [string match TAPCELL* $name]} continue
    if {[is_spare $inst]} {
        incr spare_cells
        continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_ASAP7_75t_SL $name]} {
        incr slvt
        set slvt_area [expr {$slvt_area + $area}]
    }
}
set share [expr {100.0 * $slvt / max($cells, 1)}]
puts $out [format "%s slvt_cells %.1f%% (%d of %d standard cells, %.1f%% of their area, at most 35%%)" \
    [expr {$share <= 35.0 ? "PASS" : "FAIL"}] $share $slvt $cells [expr {100.0 * $slvt_area / max($cell_area, 1e-9)}]]
puts $out [format "INFO cell_count %d standard cells with the %d spare cells, %d without (the figure of slvt_cells and its bar)" \
    [expr {$cells + $spare_cells}] $spare_cells $cells]

# Spare cells that the list moved to functional, by role
if {$used_file ne ""} {
    set roles [dict create register 0 gate 0 logic 0 delay 0 tie 0]
    set tied_gates 0
    set freed 0
    dict for {name entry} $used {
        lassign $entry role what
        dict incr roles $role
        if {$role eq "gate"} {
            incr tied_gates [expr {$what eq "tie"}]
            set hold [regsub {gate$} $name hold]
            incr freed [expr {[$block findInst $hold] ne "NULL" && [role_of $hold] eq ""}]
        }
    }
    puts $out [format "INFO spares_used %d spare cells of %s counted as functional: %d flops, %d clock gates, %d logic, %d delay and %d tie cells (gates on the high tie %d, functional flops behind them counted as ungated %d, hold flops freed as spares %d)" \
        [dict size $used] $used_file [dict get $roles register] [dict get $roles gate] [dict get $roles logic] \
        [dict get $roles delay] [dict get $roles tie] $tied_gates $tied_flops $freed]
}

set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double([$block getDbUnitsPerMicron])**2}]
set utilization [expr {100.0 * $used_area / $core_area}]
set ceiling $::env(METRICS_MAX_UTILIZATION)
puts $out [format "%s utilization %.1f%% (cells, taps and macros over a core of %.0f um2, at most %s%%)" \
    [expr {$utilization <= $ceiling ? "PASS" : "FAIL"}] $utilization $core_area $ceiling]

# Clock trees
# The tree builder puts a root buffer behind each clock port, so a port that
# still drives registers or clock gates itself has no tree.
set clocks {clk_core clk_reg}
set trees 1
foreach clock $clocks {
    foreach iterm [[[$block findBTerm $clock] getNet] getITerms] {
        if {![regexp {^(BUF|HB|INV|CKINV)} [master_of [$iterm getInst]]]} {
            set trees 0
        }
    }
}
if {!$trees} {
    foreach clock $clocks {
        puts $out "FAIL tree $clock $corner: no tree"
    }
    close $out
    exit
}

read_libraries $corner
set ::clock_tree_built 1
read_sdc $::env(METRICS_SDC)
if {$::env(LAYOUT_SPEF) ne ""} {
    read_spef $::env(LAYOUT_SPEF)
} else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
}

# Port registers: every flop that captures a path from a data or handshake
# input, or launches one to such an output. Clocks, resets and scan are left
# out.
set inputs [get_ports [lsearch -all -inline -not -regexp [lmap port [all_inputs] {get_name $port}] {^(clk_|rst_|scan_)}]]
set outputs [get_ports [lsearch -all -inline -not -regexp [lmap port [all_outputs] {get_name $port}] {^scan_}]]
set registers [dict create]
foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
    set inst [[get_property $path endpoint] instance]
    dict set registers [get_full_name $inst] [get_name [get_property $path endpoint_clock]]
}
# A path that no clock launches, as from the register reset to the AXI
# responses that it gates, has no register at its start.
foreach path [find_timing_paths -to $outputs -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
        -unique_paths_to_endpoint] {
    if {[get_property $path startpoint_clock] eq ""} continue
    set inst [[get_property $path startpoint] instance]
    dict set registers [get_full_name $inst] [get_name [get_property $path startpoint_clock]]
}

# Latency of each register's clock pin, midway between early and late
set means {}
foreach clock $clocks {
    set latencies {}
    dict for {name register_clock} $registers {
        if {$register_clock ne $clock} continue
        if {![regexp {^(DFF|SDF)} [get_property [get_cells $name] ref_name]]} continue
        set pin [get_pins $name/CLK]
        lappend latencies [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
    }
    if {[llength $latencies] == 0} {
        puts $out "FAIL tree $clock $corner: no port registers found"
        continue
    }
    set low [tcl::mathfunc::min {*}$latencies]
    set high [tcl::mathfunc::max {*}$latencies]
    set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
    lappend means $mean
    puts $out [format "PASS tree %s %s: %d port registers, insertion %.1f ps mean (%.1f to %.1f), skew %.1f ps" \
        $clock $corner [llength $latencies] $mean $low $high [expr {$high - $low}]]
}

# The register tree's root delay brings the two mean insertions within 30 ps
if {[llength $means] == 2} {
    set gap [expr {abs([lindex $means 0] - [lindex $means 1])}]
    puts $out [format "%s balance %s: mean insertions %.1f ps apart at the port registers (at most 30 ps)" \
        [expr {$gap <= 30.0 ? "PASS" : "FAIL"}] $corner $gap]
}
close $out
