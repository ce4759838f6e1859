# Floorplan check on a placed or routed DEF: outline and utilization,
# keep-outs, pins, macro orientation, scan chains and layers. Exits 1 on any
# failure that the pending list does not hold under the layout's key.

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
if {[catch {read_def $::env(FLOW_DEF)} message]} {
    puts "FAIL def: $message"
    exit 1
}

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failures 0
set passes 0

# Pending misses: lines of the list whose key is the layout's key, an
# underscore and the item's name
set pending {}
if {[info exists ::env(FLOW_CHECK_PENDING_KEY)] && $::env(FLOW_CHECK_PENDING_KEY) ne ""} {
    if {[catch {open $::env(FLOW_CHECK_PENDING)} list]} {
        puts "FAIL pending: $list"
        exit 1
    }
    foreach line [split [read $list] "\n"] {
        set key [lindex [split [string trim $line]] 0]
        if {[string match "$::env(FLOW_CHECK_PENDING_KEY)_*" $key]} {
            lappend pending $key
        }
    }
    close $list
}

# The hold-buffer strips are taken off before the clock tree, so a routed
# layout keeps only the closed gaps among its blockages.
set stage $::env(FLOW_CHECK_STAGE)
if {$stage ni {place final}} {
    puts "FAIL stage: $stage is neither place nor final"
    exit 1
}

proc check {name ok detail} {
    global failures passes pending
    if {$ok} {
        incr passes
        puts "pass $name: $detail"
    } elseif {"$::env(FLOW_CHECK_PENDING_KEY)_$name" in $pending} {
        puts "pending $name: $detail"
    } else {
        incr failures
        puts "FAIL $name: $detail"
    }
}
proc um {value} { return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}] }
proc inside {box x0 y0 x1 y1} {
    return [expr {[$box xMin] >= $x0 && [$box yMin] >= $y0 && [$box xMax] <= $x1 && [$box yMax] <= $y1}]
}
proc corners {box} { return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]

# Outline
set aspect [expr {$core_width / $core_height}]
lassign $::env(FLOW_CORE_SIZE) planned_width planned_height
set sized [expr {abs($core_width - $planned_width) < 0.0005 && abs($core_height - $planned_height) < 0.0005}]
check outline [expr {$sized && abs($aspect - $::env(FLOW_ASPECT)) < 0.01}] \
    [format "core %.3f x %.3f um, aspect %.3f, planned %s x %s um" $core_width $core_height $aspect \
        $planned_width $planned_height]

# Utilization
set cell_area 0.0
set macro_area 0.0
set macros [list]
set cells [list]
set fillers 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master getType] eq "CORE_SPACER"} {
        incr fillers
        lappend cells $inst
    } elseif {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
        lappend cells $inst
    }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
check utilization [expr {$utilization <= $::env(FLOW_MAX_UTILIZATION)}] \
    [format "%.1f%% of the core (cells %.0f um2, macros %.0f um2, %d fillers left out), at most %s%%" \
        $utilization $cell_area $macro_area $fillers $::env(FLOW_MAX_UTILIZATION)]
check macro_count [expr {[llength $macros] == 18}] "[llength $macros] macros, 18 planned"

set unplaced 0
foreach inst $cells {
    if {![$inst isPlaced]} { incr unplaced }
}
check placed [expr {$unplaced == 0}] "$unplaced cells unplaced"

# Macros: inside the core, apart, unrotated, pins toward room for a channel
set bad [list]
foreach inst $macros {
    set box [$inst getBBox]
    set orientation [$inst getOrient]
    if {![inside $box [$core xMin] [$core yMin] [$core xMax] [$core yMax]]} {
        lappend bad "[$inst getName] outside the core"
    }
    if {$orientation ne "R0" && $orientation ne "MY"} {
        lappend bad "[$inst getName] is $orientation"
        continue
    }
    # The pin edge is west in R0 and east in MY, and the channel in front of it
    # holds no other macro
    set reach [expr {round($::env(FLOW_MIN_CHANNEL) * $dbu)}]
    if {$orientation eq "R0"} {
        set front [list [expr {[$box xMin] - $reach}] [$box yMin] [$box xMin] [$box yMax]]
    } else {
        set front [list [$box xMax] [$box yMin] [expr {[$box xMax] + $reach}] [$box yMax]]
    }
    if {[lindex $front 0] < [$core xMin] || [lindex $front 2] > [$core xMax]} {
        lappend bad "[$inst getName] faces the die edge"
    }
    foreach other $macros {
        if {$other eq $inst} continue
        if {[overlap [corners $box] [corners [$other getBBox]]]} {
            lappend bad "[$inst getName] overlaps [$other getName]"
        }
        if {[overlap $front [corners [$other getBBox]]]} {
            lappend bad "[$inst getName] faces [$other getName] within $::env(FLOW_MIN_CHANNEL) um"
        }
    }
}
check macros [expr {[llength $bad] == 0}] [expr {[llength $bad] ? [join [lrange $bad 0 4] "; "] : "18 unrotated, pins toward their channels"}]

# Register slave in the north-west quarter of the core, the cells furthest
# out named first
set bad [list]
set members 0
set east [expr {[$core xMin] + [$core dx] / 4}]
set south [expr {[$core yMin] + [$core dy] / 2}]
foreach inst $cells {
    if {![string match $::env(FLOW_REGISTER_SLAVE) [$inst getName]]} continue
    incr members
    lassign [$inst getLocation] x y
    set out [expr {max(0, $x - $east) + max(0, $south - $y)}]
    if {$out > 0} { lappend bad [list [$inst getName] [um $out]] }
}
set bad [lsort -real -decreasing -index 1 $bad]
set furthest [join [lmap item [lrange $bad 0 2] { format "%s %.1f um" {*}$item }] ", "]
check register_slave [expr {$members > 0 && [llength $bad] == 0}] \
    "[llength $bad] of $members registers outside the north-west quarter[expr {[llength $bad] ? ", furthest $furthest" : ""}]"

# Output stage in its fence on the south edge, where the settings fence it
if {[info exists ::env(FLOW_OUTPUT_STAGE)]} {
    lassign $::env(FLOW_OUTPUT_STAGE_BOX) box_width box_height
    set region [$block findRegion output_stage]
    set boxes [expr {$region eq "NULL" ? {} : [$region getBoundaries]}]
    set bad [list]
    set members 0
    if {[llength $boxes] != 1} {
        lappend bad "[llength $boxes] fence boxes"
    } else {
        set fence [lindex $boxes 0]
        if {abs([um [$fence getDX]] - $box_width) > 0.0005 || abs([um [$fence getDY]] - $box_height) > 0.0005} {
            lappend bad [format "fence %.3f x %.3f um" [um [$fence getDX]] [um [$fence getDY]]]
        }
        if {[$fence yMin] != [$core yMin]} {
            lappend bad "fence off the south edge of the core"
        }
        foreach inst $cells {
            if {![string match $::env(FLOW_OUTPUT_STAGE) [$inst getName]]} continue
            incr members
            if {![inside [$inst getBBox] [$fence xMin] [$fence yMin] [$fence xMax] [$fence yMax]]} {
                lappend bad "[$inst getName] outside the fence"
            }
        }
        if {$members == 0} {
            lappend bad "no cell matches $::env(FLOW_OUTPUT_STAGE)"
        }
    }
    check output_stage [expr {[llength $bad] == 0}] [expr {[llength $bad] ? [join [lrange $bad 0 4] "; "] \
        : "$members cells inside the $box_width x $box_height um fence"}]
}

# Keep-outs: no cell on a macro or in a blockage, the hold-buffer strips
# beside every macro's pin edge among them
set blockages [lmap blockage [$block getBlockages] { corners [$blockage getBBox] }]
set keepouts [concat $blockages [lmap inst $macros { corners [$inst getBBox] }]]
set bad [list]
foreach inst $cells {
    set box [corners [$inst getBBox]]
    foreach keepout $keepouts {
        if {[overlap $box $keepout]} {
            lappend bad "[$inst getName] ([[$inst getMaster] getName])"
            break
        }
    }
}
set faults [list]
if {[llength $bad]} {
    lappend faults "[llength $bad] cells in keep-outs: [join [lrange $bad 0 4] {; }]"
}
set strips [expr {$stage eq "place" ? [llength $macros] : 0}]
if {[llength $blockages] < $strips} {
    lappend faults "[llength $blockages] blockages, fewer than the $strips hold-buffer strips"
}
check keepouts [expr {[llength $faults] == 0}] \
    [expr {[llength $faults] ? [join $faults "; "] : "[llength $blockages] blockages and [llength $macros] macros clear"}]

# Pins: edge, layer and order as the committed pin order gives
proc pin_box {bterm} {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            return [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return ""
}
set order [open $::env(FLOW_PIN_ORDER)]
set edges [dict create]
set bad [list]
while {[gets $order line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} continue
    lassign $line edge layer port
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [pin_box $bterm] eq ""} {
        lappend bad "$port missing or unplaced"
        continue
    }
    lassign [pin_box $bterm] pin_layer x0 y0 x1 y1
    if {$pin_layer ne $layer} { lappend bad "$port on $pin_layer, not $layer" }
    if {$edge eq "south"} {
        if {$y0 != [$die yMin]} { lappend bad "$port not on the south edge" }
        dict lappend edges south [expr {($x0 + $x1) / 2}]
    } elseif {$edge eq "west"} {
        if {$x0 != [$die xMin]} { lappend bad "$port not on the west edge" }
        dict lappend edges west [expr {($y0 + $y1) / 2}]
    } else {
        lappend bad "$port on an unknown edge $edge"
    }
}
close $order
dict for {edge positions} $edges {
    for {set index 1} {$index < [llength $positions]} {incr index} {
        if {[lindex $positions $index] <= [lindex $positions [expr {$index - 1}]]} {
            lappend bad "$edge pin [expr {$index + 1}] out of order"
        }
    }
}
set positions [dict get $edges south]
set pitch [expr {round($::env(FLOW_SOUTH_PIN_PITCH) * $dbu)}]
for {set index 1} {$index < [llength $positions]} {incr index} {
    if {[lindex $positions $index] - [lindex $positions [expr {$index - 1}]] != $pitch} {
        lappend bad "south pitch broken at pin [expr {$index + 1}]"
    }
}
set planned [expr {[llength [dict get $edges south]] + [llength [dict get $edges west]]}]
if {$planned != [llength [$block getBTerms]] - 2} {
    lappend bad "$planned pins planned, [llength [$block getBTerms]] in the layout with the supplies"
}
check pins [expr {[llength $bad] == 0}] [expr {[llength $bad] ? [join [lrange $bad 0 4] "; "] \
    : "[llength [dict get $edges south]] south, [llength [dict get $edges west]] west, in order"}]

# Layers: signal pins and wires on M7 or below, supply pins on M8 and M9
set signal_layers {M1 M2 M3 M4 M5 M6 M7}
set bad [list]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    lassign [pin_box $bterm] layer
    if {$net eq "NULL"} {
        lappend bad "[$bterm getName] has no net"
        continue
    }
    if {[$net getSigType] in {POWER GROUND}} {
        if {$layer ni {M8 M9}} { lappend bad "supply pin [$bterm getName] on $layer" }
    } elseif {$layer ni $signal_layers} {
        lappend bad "[$bterm getName] on $layer"
    }
}
# Each path, branch and via of a wire sets the layer that its next segment
# runs on
set decoder [odb::dbWireDecoder]
set layer_codes [lmap code {PATH JUNCTION SHORT VWIRE VIA TECH_VIA} { set ::odb::dbWireDecoder_$code }]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $decoder begin $wire
    for {set code [$decoder next]} {$code != $::odb::dbWireDecoder_END_DECODE} {set code [$decoder next]} {
        if {$code ni $layer_codes} continue
        set name [[$decoder getLayer] getName]
        if {$name ni $signal_layers} {
            lappend bad "[$net getName] routed on $name"
            break
        }
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach layer {M8 M9} { set found($layer) 0 }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            set name [[$box getTechLayer] getName]
            if {$name in {M8 M9}} { set found($name) 1 }
        }
    }
    if {!$found(M8) || !$found(M9)} { lappend bad "[$net getName] has no M8 and M9 straps" }
}
check layers [expr {[llength $bad] == 0}] [expr {[llength $bad] ? [join [lrange $bad 0 4] "; "] \
    : "signals on M1 to M7, supplies on M8 and M9"}]

# Scan chains: traced from scan_in[i] along SI to scan_out[i]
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
# Scan inputs and scan outputs behind a net, also through buffers and
# inverters that repair has put in, clock inverters among them
proc next_in_chain {net} {
    set found [list]
    set nets [list $net]
    for {set index 0} {$index < [llength $nets] && $index < 256} {incr index} {
        set net [lindex $nets $index]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set name [[$iterm getMTerm] getName]
            set inst [$iterm getInst]
            if {$name eq "SI"} {
                lappend found [list flop $inst]
            } elseif {[regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} { lappend nets $output }
            }
        }
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { lappend found [list port $bterm] }
        }
    }
    return $found
}

set bad [list]
set lengths [dict create]
set chained [dict create]
set chains 0
for {set chain 0} {$chain < 16} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        lappend bad "scan_in\[$chain\] missing"
        continue
    }
    set net [$bterm getNet]
    set length 0
    set root ""
    set last ""
    set end ""
    set inverted 0
    for {set step 0} {$step < 100000 && $end eq ""} {incr step} {
        set next [next_in_chain $net]
        set flops [lsearch -all -inline -index 0 $next flop]
        set ports [lsearch -all -inline -index 0 $next port]
        if {[llength $flops] == 1 && [llength $ports] == 0} {
            set inst [lindex $flops 0 1]
            set domain [clock_root [$inst findITerm CLK]]
            if {$root eq ""} { set root $domain }
            if {$domain ne $root} { lappend bad "chain $chain mixes $root and $domain" }
            if {[dict exists $chained [$inst getName]]} {
                set end "a loop at [$inst getName]"
                break
            }
            dict set chained [$inst getName] $chain
            if {[[$inst findITerm SE] getNet] eq "NULL"} { lappend bad "[$inst getName] has no scan enable" }
            incr length
            set last $inst
            set net [[$inst findITerm QN] getNet]
        } elseif {[llength $flops] == 0 && [llength $ports] == 1 \
                  && [[lindex $ports 0 1] getName] eq "scan_out\[$chain\]"} {
            set end port
        } else {
            set end "[llength $flops] scan inputs and [llength $ports] scan outputs after $length flops"
        }
    }
    if {$end ne "port"} {
        lappend bad "chain $chain does not reach scan_out\[$chain\] ($end)"
        continue
    }
    foreach pattern $::env(FLOW_SCAN_EXCLUDE) {
        if {$last ne "" && [string match $pattern [$last getName]]} {
            lappend bad "chain $chain ends on [$last getName]"
        }
    }
    dict lappend lengths $root $length
    incr chains
}
set scan_flops 0
foreach inst $cells {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        incr scan_flops
        if {![dict exists $chained [$inst getName]]} { lappend bad "[$inst getName] in no chain" }
    }
}
set longest 0
dict for {root list} $lengths {
    set longest [expr {max($longest, [tcl::mathfunc::max {*}$list])}]
    if {[tcl::mathfunc::max {*}$list] - [tcl::mathfunc::min {*}$list] > 1} {
        lappend bad "chains of $root range from [tcl::mathfunc::min {*}$list] to [tcl::mathfunc::max {*}$list]"
    }
}
set ideal [expr {int(ceil($scan_flops / 16.0))}]
if {$longest > 1.1 * $ideal + 1} {
    lappend bad "the longest chain has $longest flops, against $ideal for an even split"
}
set summary [join [lmap {root list} $lengths { format "%s %s" $root $list }] ", "]
check scan [expr {$chains == 16 && [llength $bad] == 0}] [expr {[llength $bad] ? \
    "[join [lrange $bad 0 4] {; }] ([llength $bad] in all)" : "16 chains, $scan_flops flops: $summary"}]

puts "floorplan check: $passes passed, $failures failed"
exit [expr {$failures > 0}]
