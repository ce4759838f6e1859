# Abstract of the routed block: pins, supply pins and obstructions

read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

set raw $::env(HANDOFF_LEF_RAW)
write_abstract_lef -bloat_occupied_layers $raw

# Pin shapes by layer
set supply_layers {}
set pin_shapes {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[$bterm getSigType] in {POWER GROUND}} {
                dict set supply_layers $layer 1
            } else {
                dict lappend pin_shapes $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
}
foreach layer [dict keys $pin_shapes] {
    if {[dict exists $supply_layers $layer]} {
        error "signal pins on $layer, which also holds the supply pins"
    }
}

# Obstructions
# The writer blocks each occupied layer over the whole die, implant and supply
# pin layers too, and covers the signal pins with it. We keep the routing
# layers below the supply pins and open a window of the layer's minimum
# spacing around each signal pin, so that a router above can reach it.
proc subtract {rects hole} {
    lassign $hole hx1 hy1 hx2 hy2
    set pieces {}
    foreach rect $rects {
        lassign $rect x1 y1 x2 y2
        if {$hx2 <= $x1 || $hx1 >= $x2 || $hy2 <= $y1 || $hy1 >= $y2} {
            lappend pieces $rect
            continue
        }
        if {$hx1 > $x1} { lappend pieces [list $x1 $y1 $hx1 $y2] }
        if {$hx2 < $x2} { lappend pieces [list $hx2 $y1 $x2 $y2] }
        set left [expr {max($x1, $hx1)}]
        set right [expr {min($x2, $hx2)}]
        if {$hy1 > $y1} { lappend pieces [list $left $y1 $right $hy1] }
        if {$hy2 < $y2} { lappend pieces [list $left $hy2 $right $y2] }
    }
    return $pieces
}

set input [open $raw]
set lines [split [read $input] \n]
close $input
set occupied {}
set in_obs 0
foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} { set in_obs 1 }
    if {$in_obs && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> name]} { lappend occupied $name }
    if {$in_obs && [regexp {^\s*END\s*$} $line]} { set in_obs 0 }
}

set die [$block getDieArea]
set die_rect [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set obstructions {}
foreach name $occupied {
    set layer [$tech findLayer $name]
    if {[$layer getType] ne "ROUTING" || [dict exists $supply_layers $name]} continue
    set rects [list $die_rect]
    set spacing [$layer getSpacing]
    if {[dict exists $pin_shapes $name]} {
        foreach shape [lsort -integer -index 0 [lsort -integer -index 1 [dict get $pin_shapes $name]]] {
            lassign $shape x1 y1 x2 y2
            set hole [list [expr {max($x1 - $spacing, [lindex $die_rect 0])}] [expr {max($y1 - $spacing, [lindex $die_rect 1])}] \
                [expr {min($x2 + $spacing, [lindex $die_rect 2])}] [expr {min($y2 + $spacing, [lindex $die_rect 3])}]]
            set rects [subtract $rects $hole]
        }
    }
    lappend obstructions $name $rects
}

# Written file, without the writer's stamp
set output [open $::env(HANDOFF_LEF) w]
set in_obs 0
foreach line $lines {
    if {[string match "# generated-by:*" $line]} continue
    if {[regexp {^\s*OBS\s*$} $line]} {
        set in_obs 1
        puts $output "  OBS"
        foreach {name rects} $obstructions {
            puts $output "    LAYER $name ;"
            foreach rect [lsort -real -index 0 [lsort -real -index 1 $rects]] {
                puts $output "     RECT [join [lmap value $rect { format %.3f [expr {double($value) / $dbu}] }]] ;"
            }
        }
        puts $output "  END"
        continue
    }
    if {$in_obs} {
        if {[regexp {^\s*END\s*$} $line]} { set in_obs 0 }
        continue
    }
    puts $output $line
}
close $output
