# Scan stitch: 16 chains by location, each inside one clock domain
# The cells need positions, so a quick global placement runs first when the
# step before has left them unplaced. Chains start at scan_in[i] and end at
# scan_out[i]. The scan flop has only QN, so each chain inverts.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count 16

set unplaced 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} { incr unplaced }
}
if {$unplaced > 0} {
    global_placement -skip_io -density [place_density_with_lb_addon] \
        -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
        -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
}

# Clock domain of a pin: the clock port behind its buffers and clock gates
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

set scan_en [[$block findBTerm scan_en] getNet]
set domains [dict create]
foreach iterm [$scan_en getITerms] {
    if {[[$iterm getMTerm] getName] ne "SE"} continue
    set inst [$iterm getInst]
    set root [clock_root [$inst findITerm CLK]]
    if {$root eq ""} {
        utl::error FLW 931 "[$inst getName] has no clock port behind it."
    }
    lassign [$inst getLocation] x y
    dict lappend domains $root [list $inst [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# Chains per domain
# Each domain gets at least one chain, and the rest go where the longest
# chain shortens most.
set total 0
set allotted [dict create]
dict for {root flops} $domains {
    dict set allotted $root 1
    incr total [llength $flops]
}
for {set spare [expr {$chain_count - [dict size $domains]}]} {$spare > 0} {incr spare -1} {
    set worst ""
    set worst_length 0
    dict for {root flops} $domains {
        set length [expr {double([llength $flops]) / [dict get $allotted $root]}]
        if {$length > $worst_length} {
            set worst $root
            set worst_length $length
        }
    }
    dict incr allotted $worst
}

proc connect_net {iterm net} {
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect $net
}

proc port_net {block name} {
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 1 || [llength [$net getITerms]] > 0 && [$bterm getIoType] eq "OUTPUT"} {
        # A scan output starts tied off or shares a net with other ports
        if {$net ne "NULL"} { $bterm disconnect }
        set net [odb::dbNet_create $block "${name}_scan"]
        $bterm connect $net
    }
    return $net
}

# Chain ends at the ports
# With FLOW_SCAN_PORT_ENDS set, each chain starts at the flop of its domain
# nearest its scan input pin and ends at the one nearest its scan output pin,
# which keeps the ports' functional-mode paths short. The rest of the chain
# is its slab as below.
proc pin_centre {block name} {
    set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
    set dbu [$block getDbUnitsPerMicron]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc take_nearest {flops_name point} {
    upvar $flops_name flops
    lassign $point px py
    set best -1
    set best_distance 0
    set index 0
    foreach flop $flops {
        lassign $flop inst x y
        set distance [expr {abs($x - $px) + abs($y - $py)}]
        if {$best < 0 || $distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
        incr index
    }
    set flop [lindex $flops $best]
    set flops [lreplace $flops $best $best]
    return [lindex $flop 0]
}

set port_ends [expr {[info exists ::env(FLOW_SCAN_PORT_ENDS)] && $::env(FLOW_SCAN_PORT_ENDS)}]

# Stitch
# A domain's flops are cut into vertical slabs of equal count, one a chain,
# and each slab is walked in rows of alternating direction.
set row_height $::env(FLOW_SCAN_ROW_HEIGHT)
set chain 0
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
foreach root [lsort [dict keys $domains]] {
    set flops [dict get $domains $root]
    set chains [dict get $allotted $root]
    set heads [dict create]
    set tails [dict create]
    if {$port_ends} {
        for {set slab 0} {$slab < $chains} {incr slab} {
            set index [expr {$chain + $slab}]
            dict set heads $slab [take_nearest flops [pin_centre $block "scan_in\[$index\]"]]
            dict set tails $slab [take_nearest flops [pin_centre $block "scan_out\[$index\]"]]
        }
    }
    set flops [lsort -real -index 1 $flops]
    set count [llength $flops]
    for {set slab 0} {$slab < $chains} {incr slab} {
        set first [expr {$slab * $count / $chains}]
        set last [expr {($slab + 1) * $count / $chains - 1}]
        set members [list]
        foreach flop [lrange $flops $first $last] {
            lassign $flop inst x y
            set band [expr {int($y / $row_height)}]
            set key [expr {$band % 2 ? -$x : $x}]
            lappend members [list $inst $band $key]
        }
        set members [lsort -real -index 2 $members]
        set members [lsort -integer -index 1 $members]
        if {$port_ends} {
            set members [concat [list [list [dict get $heads $slab] 0 0]] $members \
                [list [list [dict get $tails $slab] 0 0]]]
        }

        set previous [port_net $block "scan_in\[$chain\]"]
        foreach member $members {
            set inst [lindex $member 0]
            connect_net [$inst findITerm SI] $previous
            set output [$inst findITerm QN]
            if {[$output getNet] eq "NULL"} {
                $output connect [odb::dbNet_create $block "[$inst getName]_scan_qn"]
            }
            set previous [$output getNet]
        }
        set tail [port_net $block "scan_out\[$chain\]"]
        # The last flop drives the scan output through a buffer, so the
        # functional net keeps its own loads
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(FLOW_SCAN_OUT_BUFFER)] "scan_out_buffer_$chain"]
        [$buffer findITerm A] connect $previous
        [$buffer findITerm Y] connect $tail
        lassign [[lindex $members end 0] getLocation] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        puts $report "chain $chain $root [llength $members] [[lindex $members 0 0] getName] [[lindex $members end 0] getName]"
        incr chain
    }
}
close $report
puts "Scan stitch: $total flops in $chain chains, [dict size $domains] clock domains"
