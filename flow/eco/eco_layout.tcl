# Functional ECO on the routed database
#
# The edits of eco_edits.py are made on a copy of the released routed
# database: changed register inputs are rewired, new cells are added and the
# cells that then drive nothing are removed. New cells go into free sites
# beside their connections while every start cell stays locked, new flops
# become scan flops in a chain of their own clock, and only the nets whose
# pins changed are routed again.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_start.odb 6_start.sdc

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(REPORTS_DIR)
set results $::env(RESULTS_DIR)

# Names of this ECO's cells, nets and reports, and the nets that its repair
# may change besides the touched ones
proc eco_setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}
set prefix [eco_setting ECO_PREFIX eco1_]
set free_nets [eco_setting ECO_FREE_NETS eco1_*]
set held_patterns [eco_setting ECO_HELD_CELLS ""]

# Start state
set start [dict create]
foreach inst [$block getInsts] {
    dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
        [$inst getPlacementStatus]]
}
puts "ECO start: [dict size $start] instances"

# Fillers are taken out and put back where no new cell stands
set fillers {}
foreach inst [$block getInsts] {
    if {[string match [eco_setting ECO_FILLERS FILLER_*] [$inst getName]]} {
        lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
}
foreach filler $fillers {
    odb::dbInst_destroy [$block findInst [lindex $filler 0]]
}
puts "Fillers taken out: [llength $fillers]"
global_route -start_incremental

# Edits
proc find_net {block name} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [$block findNet [string map {[ \\[ ] \\]} $name]]
    }
    if {$net eq "NULL"} {
        utl::error FLW 941 "ECO edit names net $name, which the design lacks."
    }
    return $net
}

proc find_inst {block name} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        utl::error FLW 942 "ECO edit names instance $name, which the design lacks."
    }
    return $inst
}

set touched [dict create]
set added {}
set removed {}
set clock_requests {}
set test_enables {}
set edits [open $::env(ECO_EDITS) r]
while {[gets $edits line] >= 0} {
    if {[string match #* $line] || $line eq ""} {
        continue
    }
    set words [split $line " "]
    switch [lindex $words 0] {
        net {
            odb::dbNet_create $block [lindex $words 1]
        }
        add {
            lassign $words - name master_name
            set master [$db findMaster $master_name]
            if {$master eq "NULL"} {
                utl::error FLW 943 "ECO edit adds a $master_name, which the libraries lack."
            }
            lappend added [odb::dbInst_create $block $master $name]
        }
        connect {
            lassign $words - inst_name pin net_name
            set iterm [[find_inst $block $inst_name] findITerm $pin]
            if {[$iterm getNet] ne "NULL"} {
                dict set touched [[$iterm getNet] getName] 1
                $iterm disconnect
            }
            $iterm connect [find_net $block $net_name]
            dict set touched $net_name 1

            # A start register on another clock times its scan input anew
            set scan_input [[find_inst $block $inst_name] findITerm SI]
            if {$pin eq "CLK" && $scan_input ne "NULL" && [dict exists $start [[find_inst $block $inst_name] getName]]} {
                dict set touched [[$scan_input getNet] getName] 1
            }
        }
        clock {
            lappend clock_requests [lrange $words 1 3]
        }
        test_enable {
            lappend test_enables [lrange $words 1 2]
        }
        remove {
            set inst [find_inst $block [lindex $words 1]]
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                    dict set touched [$net getName] 1
                }
            }
            lappend removed [$inst getName]
            odb::dbInst_destroy $inst
        }
        default {
            utl::error FLW 944 "ECO edit line not understood: $line"
        }
    }
}
close $edits
puts "ECO edits: [llength $added] cells added, [llength $removed] removed"

# A new clock gate drives its registers with no tree below it, so it gets
# the stronger gate of the flow's macro clocks.
set gate_master [$db findMaster $::env(ECO_CLOCK_GATE)]
foreach inst $added {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        $inst swapMaster $gate_master
    }
}

# Nets left with no pin at all go with their wires
set emptied 0
dict for {name -} $touched {
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        dict unset touched $name
        incr emptied
    }
}
puts "Nets without pins removed: $emptied"

# First places
# Each new cell starts at the mean of the placed pins on its nets, leaving
# out wide nets such as the scan and test enables; cells that see only new
# cells take the places found for those in later passes.
proc distance_between {a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc pin_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

set unplaced $added
for {set pass 0} {$pass < 20 && [llength $unplaced] > 0} {incr pass} {
    set still {}
    foreach inst $unplaced {
        set x 0.0
        set y 0.0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} {
                continue
            }
            if {[llength [$net getITerms]] > 24} {
                continue
            }
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {$other_inst eq $inst || ![$other_inst isPlaced]} {
                    continue
                }
                lassign [pin_centre $other] px py
                set x [expr {$x + $px}]
                set y [expr {$y + $py}]
                incr count
            }
            foreach bterm [$net getBTerms] {
                set box [$bterm getBBox]
                set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
                set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
                incr count
            }
        }
        if {$count == 0} {
            lappend still $inst
            continue
        }
        $inst setLocation [expr {int($x / $count)}] [expr {int($y / $count)}]
        $inst setPlacementStatus PLACED
    }
    set unplaced $still
}
if {[llength $unplaced] > 0} {
    utl::error FLW 945 "[llength $unplaced] new cells have no placed neighbour, such as [[lindex $unplaced 0] getName]."
}

# Test enables
# A new clock gate's test enable joins the net of the nearest start gate's,
# which the layout flow tied to the scan mode.
set start_gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [dict exists $start [$inst getName]]} {
        set net [[$inst findITerm SE] getNet]
        if {$net ne "NULL"} {
            lappend start_gates $inst
        }
    }
}
foreach request $test_enables {
    lassign $request inst_name pin
    set inst [find_inst $block $inst_name]
    set nearest "NULL"
    set nearest_distance 0
    foreach gate $start_gates {
        set d [distance_between $gate $inst]
        if {$nearest eq "NULL" || $d < $nearest_distance} {
            set nearest $gate
            set nearest_distance $d
        }
    }
    set net [[$nearest findITerm SE] getNet]
    [$inst findITerm $pin] connect $net
    dict set touched [$net getName] 1
    puts "  test enable $inst_name/$pin on [$net getName], as [$nearest getName]"
}

# Clock pins
# A clock pin of a new cell goes below the leaf level of the tree under its
# root, beside the leaf driver that lies nearest.
proc clock_leaves {net} {
    set leaves {}
    set queue [list [list $net 0]]
    set seen [dict create]
    set deepest 0
    while {[llength $queue] > 0} {
        set queue [lassign $queue entry]
        lassign $entry current depth
        if {[dict exists $seen [$current getName]]} {
            continue
        }
        dict set seen [$current getName] 1
        set sinks 0
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set master [[$iterm getInst] getMaster]
            set name [$master getName]
            if {[regexp {^(BUF|CKINV|INV)} $name] && ![string match HB* $name]} {
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [list [$output getNet] [expr {$depth + 1}]]
                    }
                }
            } else {
                incr sinks
            }
        }
        if {$sinks > 0} {
            lappend leaves [list $current $depth]
            set deepest [expr {max($deepest, $depth)}]
        }
    }
    # Only the deepest level, so that new sinks see the insertion delay of
    # the registers around them
    set deepest_leaves {}
    foreach leaf $leaves {
        if {[lindex $leaf 1] == $deepest} {
            lappend deepest_leaves [lindex $leaf 0]
        }
    }
    return $deepest_leaves
}

# Each group of new clock pins that picks one leaf gets a buffer of its own,
# a copy of that leaf's driver on the same parent net. The new pins then see
# the insertion delay of the leaves around them, and the start tree keeps its
# loads but for one buffer input.
set groups [dict create]
foreach request $clock_requests {
    lassign $request inst_name pin root_name
    set inst [find_inst $block $inst_name]
    lassign [$inst getLocation] x y
    set best "NULL"
    set best_distance 0
    foreach leaf [clock_leaves [find_net $block $root_name]] {
        set driver "NULL"
        foreach iterm [$leaf getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            continue
        }
        set point [pin_centre $driver]
        set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
        if {$best eq "NULL" || $distance < $best_distance} {
            set best $driver
            set best_distance $distance
        }
    }
    if {$best eq "NULL"} {
        utl::error FLW 949 "No buffered leaf of the clock tree below $root_name for $inst_name/$pin."
    }
    dict lappend groups [[$best getInst] getName] [list $inst $pin]
}

set clock_buffers 0
dict for {leaf_driver_name pins} $groups {
    set leaf_driver [$block findInst $leaf_driver_name]
    set parent "NULL"
    foreach iterm [$leaf_driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            set parent [$iterm getNet]
        }
    }
    set buffer_name ${prefix}clock_buffer_$clock_buffers
    set buffer [odb::dbInst_create $block [$leaf_driver getMaster] $buffer_name]
    set net [odb::dbNet_create $block ${buffer_name}_net]
    $net setSigType CLOCK
    foreach iterm [$buffer getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm connect $parent
        } elseif {[$iterm isOutputSignal]} {
            $iterm connect $net
        }
    }
    set x 0.0
    set y 0.0
    foreach entry $pins {
        lassign $entry inst pin
        set iterm [$inst findITerm $pin]
        if {[$iterm getNet] ne "NULL"} {
            dict set touched [[$iterm getNet] getName] 1
            $iterm disconnect
        }
        $iterm connect $net
        lassign [$inst getLocation] ix iy
        set x [expr {$x + $ix}]
        set y [expr {$y + $iy}]
    }
    $buffer setLocation [expr {int($x / [llength $pins])}] [expr {int($y / [llength $pins])}]
    $buffer setPlacementStatus PLACED
    lappend added $buffer
    dict set touched [$parent getName] 1
    dict set touched [$net getName] 1
    puts [format "  clock buffer %s (%s) on %s for %d pins, like %s" $buffer_name [[$leaf_driver getMaster] getName] \
        [$parent getName] [llength $pins] $leaf_driver_name]
    incr clock_buffers
}
puts "Clock buffers for new clock pins: $clock_buffers"

# The next scan input after a net, through buffers and the inverters of
# repaired nets; END where the chain reaches its scan output
proc next_scan_input {net} {
    set queue [list $net]
    set seen [dict create]
    while {[llength $queue] > 0} {
        set queue [lassign $queue current]
        if {[dict exists $seen [$current getName]]} {
            continue
        }
        dict set seen [$current getName] 1
        foreach bterm [$current getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                return END
            }
        }
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set load [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI" || [string match scan_out_buffer_* [$load getName]]} {
                return $iterm
            }
            if {[regexp {^(BUF|HB|INV)} [[$load getMaster] getName]]} {
                foreach output [$load getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [$output getNet]
                    }
                }
            }
        }
    }
    return "NULL"
}

# Scan
# New flops become scan flops on the scan enable net of the nearest flop of
# their clock domain, and go into that flop's chain right after it.
# Clock domain of a pin, as the scan stitch finds it. The proc is a copy of
# the stitch's own, since the released layout scripts stay as they are.
proc clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver "NULL"
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver $other }
        }
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

set new_flops [dict create]
foreach inst $added {
    if {[$inst findITerm SI] ne "NULL"} {
        dict lappend new_flops [clock_root [$inst findITerm CLK]] $inst
    }
}
set start_flops [dict create]
foreach inst [$block getInsts] {
    if {[$inst findITerm SI] ne "NULL" && [lsearch -exact $added $inst] < 0} {
        dict lappend start_flops [clock_root [$inst findITerm CLK]] $inst
    }
}


set enable_buffers {}
dict for {root flops} $new_flops {
    if {$root eq "" || ![dict exists $start_flops $root]} {
        utl::error FLW 946 "New flops have no clock domain with a scan chain: [[lindex $flops 0] getName]."
    }
    # Anchor: the start flop nearest the new flops' centre
    set x 0.0
    set y 0.0
    foreach flop $flops {
        lassign [$flop getLocation] fx fy
        set x [expr {$x + $fx}]
        set y [expr {$y + $fy}]
    }
    set x [expr {$x / [llength $flops]}]
    set y [expr {$y / [llength $flops]}]
    set anchor "NULL"
    set anchor_distance 0
    foreach flop [dict get $start_flops $root] {
        lassign [$flop getLocation] fx fy
        set d [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$anchor ne "NULL" && $d >= $anchor_distance} {
            continue
        }
        set following [next_scan_input [[$flop findITerm QN] getNet]]
        if {$following ni {NULL END} && [[$following getMTerm] getName] eq "SI"} {
            set anchor $flop
            set anchor_distance $d
        }
    }
    set scan_enable [[$anchor findITerm SE] getNet]
    set next [next_scan_input [[$anchor findITerm QN] getNet]]
    if {$next in {NULL END} || [[$next getMTerm] getName] ne "SI"} {
        utl::error FLW 947 "The chain after [$anchor getName] has no next scan input."
    }
    set chain_net [$next getNet]

    # Nearest-neighbour order from the anchor
    set order {}
    set left $flops
    set current $anchor
    while {[llength $left] > 0} {
        set best_index 0
        set best_distance [distance_between $current [lindex $left 0]]
        for {set index 1} {$index < [llength $left]} {incr index} {
            set d [distance_between $current [lindex $left $index]]
            if {$d < $best_distance} {
                set best_index $index
                set best_distance $d
            }
        }
        set current [lindex $left $best_index]
        lappend order $current
        set left [lreplace $left $best_index $best_index]
    }

    # The new flops take the scan enable through a buffer of their own, so
    # the anchor's enable net gains one load
    set enable_buffer [odb::dbInst_create $block [$db findMaster $::env(ECO_ISOLATION_BUFFER)] \
        ${prefix}scan_enable_buffer_[llength $enable_buffers]]
    set enable_net [odb::dbNet_create $block [$enable_buffer getName]_net]
    [$enable_buffer findITerm A] connect $scan_enable
    [$enable_buffer findITerm Y] connect $enable_net
    $enable_buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $enable_buffer setPlacementStatus PLACED
    lappend added $enable_buffer
    lappend enable_buffers $enable_buffer
    dict set touched [$enable_net getName] 1

    dict set touched [$chain_net getName] 1
    $next disconnect
    set previous $chain_net
    foreach flop $order {
        [$flop findITerm SE] connect $enable_net
        [$flop findITerm SI] connect $previous
        set output [$flop findITerm QN]
        if {[$output getNet] eq "NULL"} {
            $output connect [odb::dbNet_create $block "[$flop getName]_scan_qn"]
        }
        set previous [$output getNet]
        dict set touched [$previous getName] 1
    }
    $next connect $previous
    dict set touched [$scan_enable getName] 1
    puts "Scan: [llength $order] new flops of $root after [$anchor getName], before [[$next getInst] getName]"
}

# Spares
if {[eco_setting ECO_SPARES_TCL ""] ne ""} {
    source $::env(ECO_SPARES_TCL)
}

# Clock buffers one level up
# Each listed buffer moves from its parent net to the net above it, so that
# the clock gate behind it no longer clocks its flops a level late.
set lifted 0
foreach name [eco_setting ECO_LIFT_CLOCK_BUFFERS ""] {
    set buffer [find_inst $block $name]
    set input [$buffer findITerm A]
    set parent [$input getNet]
    set driver "NULL"
    foreach iterm [$parent getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "NULL" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
        utl::error FLW 963 "Clock buffer $name has no buffer above it on [$parent getName]."
    }
    set above [[$driver findITerm A] getNet]
    $input disconnect
    $input connect $above
    dict set touched [$parent getName] 1
    dict set touched [$above getName] 1
    puts "Clock buffer $name from [$parent getName] to [$above getName]"
    incr lifted
}
puts "Clock buffers moved up: $lifted"

# Legal places
# Every start cell is locked until the repair is done, so only the new cells
# move.
set locked {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $added $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement

# Repair of the touched paths
# Start cells and the nets that the edit left alone are held as they are.
# A start net that drives new loads first gets a buffer in front of those
# loads, so that its own paths keep their timing, then slew, setup and hold
# are repaired on the new cells and nets alone.
estimate_parasitics -placement
set new_names [dict create]
foreach inst $added {
    dict set new_names [$inst getName] 1
}
set isolated 0
dict for {name -} $touched {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} {
        continue
    }
    set driver "NULL"
    set new_loads {}
    set old_loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[string match spare_* [[$iterm getInst] getName]]} {
            continue
        } elseif {[dict exists $new_names [[$iterm getInst] getName]] && ![string match {*\[*} [[$iterm getInst] getName]]} {
            lappend new_loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        } else {
            incr old_loads
        }
    }
    if {$driver eq "NULL" || [dict exists $new_names [[$driver getInst] getName]] || $old_loads == 0
        || [llength $new_loads] == 0 || [string match ICG* [[[$driver getInst] getMaster] getName]]} {
        continue
    }
    if {[string match clknet* $name] || $net eq [$block findNet scan_en]} {
        continue
    }
    set buffer_name ${prefix}isolation_$isolated
    insert_buffer -buffer_cell $::env(ECO_ISOLATION_BUFFER) -load_pins [get_pins $new_loads] \
        -buffer_name $buffer_name -net_name ${buffer_name}_net
    incr isolated
}
puts "Isolation buffers on start nets with new loads: $isolated"

set added {}
foreach inst [$block getInsts] {
    if {![dict exists $start [$inst getName]]} {
        lappend added $inst
    }
}
set held_cells {}
foreach cell [get_cells *] {
    set name [[sta::sta_to_db_inst $cell] getName]
    if {[dict exists $start $name]} {
        lappend held_cells $cell
    } else {
        foreach pattern $held_patterns {
            if {[string match $pattern $name]} {
                lappend held_cells $cell
                break
            }
        }
    }
}
set held_nets {}
foreach net [get_nets *] {
    set name [[sta::sta_to_db_net $net] getName]
    if {[dict exists $touched $name]} {
        continue
    }
    set free 0
    foreach pattern $free_nets {
        if {[string match $pattern $name]} {
            set free 1
        }
    }
    if {!$free} {
        lappend held_nets $net
    }
}
set_dont_touch $held_cells
set_dont_touch $held_nets
puts "Held: [llength $held_cells] cells, [llength $held_nets] nets"
repair_design
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
report_worst_slack -max
report_worst_slack -min
unset_dont_touch $held_cells
unset_dont_touch $held_nets

# Start cells keep their kind and place
# They are locked and held through the repair, so any change is a fault.
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start $name]} {
        continue
    }
    lassign [dict get $start $name] master_name location
    if {$master_name ne [[$inst getMaster] getName] || $location ne [$inst getLocation]} {
        utl::error FLW 948 "The repair changed start cell $name to [[$inst getMaster] getName] at [$inst getLocation]."
    }
}

# New cells of the repair
set added {}
foreach inst [$block getInsts] {
    if {![dict exists $start [$inst getName]]} {
        lappend added $inst
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                dict set touched [$net getName] 1
            }
        }
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
puts "ECO cells after repair: [llength $added]"

# Fillers back where they fit, then new ones in the gaps
set restored 0
set blocked {}
foreach inst $added {
    set box [$inst getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach filler $fillers {
    lassign $filler name master_name fx fy orient
    set master [$db findMaster $master_name]
    set fx2 [expr {$fx + [$master getWidth]}]
    set fy2 [expr {$fy + [$master getHeight]}]
    set clear 1
    foreach box $blocked {
        lassign $box bx1 by1 bx2 by2
        if {$fx < $bx2 && $fx2 > $bx1 && $fy < $by2 && $fy2 > $by1} {
            set clear 0
            break
        }
    }
    if {$clear} {
        set inst [odb::dbInst_create $block $master $name]
        $inst setOrient $orient
        $inst setLocation $fx $fy
        $inst setPlacementStatus PLACED
        $inst setSourceType DIST
        incr restored
    }
}
filler_placement -prefix [string toupper $prefix]FILLER_ $::env(FILL_CELLS)
global_connect
check_placement -verbose
puts "Fillers put back: $restored of [llength $fillers]"

# Wires of the touched nets
set cut 0
dict for {name -} $touched {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr cut
    }
}
puts "Nets routed again: $cut of [dict size $touched] touched"
global_route -end_incremental
detailed_route -output_drc $reports/${prefix}drc.rpt -droute_end_iter 64 -verbose 1

# Record of the new cells, nets and chains
set record [open $reports/${prefix}cells.txt w]
foreach inst $added {
    lassign [$inst getLocation] x y
    puts $record [format "%s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
close $record
set record [open $reports/${prefix}nets.txt w]
foreach name [lsort [dict keys $touched]] {
    puts $record $name
}
close $record

# Stitch report of the chains as they now run, in the form that the scan
# stitch writes
set report [open $reports/scan_chains.txt w]
for {set chain 0} {$chain < 16} {incr chain} {
    set iterm [next_scan_input [[$block findBTerm "scan_in\[$chain\]"] getNet]]
    set members {}
    while {$iterm ni {NULL END} && [[$iterm getMTerm] getName] eq "SI"} {
        set flop [$iterm getInst]
        lappend members $flop
        if {[llength $members] > 20000} {
            utl::error FLW 950 "Scan chain $chain does not end."
        }
        set iterm [next_scan_input [[$flop findITerm QN] getNet]]
    }
    if {$iterm ne "END" || [llength $members] == 0} {
        utl::error FLW 951 "Scan chain $chain does not reach its scan output."
    }
    puts $report "chain $chain [clock_root [[lindex $members 0] findITerm CLK]] [llength $members] [[lindex $members 0] getName] [[lindex $members end] getName]"
}
close $report

write_db $results/5_route.odb
