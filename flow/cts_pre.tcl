# SRAM pins on tracks
# The macros are placed on the site grid, which leaves their pins half an M4
# track off, where the router finds no access point. Each macro moves by at
# most half a track in y to put its pins on M4 tracks. In x it moves by the
# least step, 72 nm at most, that puts the first M3 and M5 tracks inside its
# pin edge between 27 and 33 nm and between 24 and 40 nm in. Tracks nearer
# the edge or on the pin's inner end leave vias whose spacing to the macro's
# own supply pins fails, on one orientation or the other. The grid is then
# built again over the moved pins.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc track_pattern {block layer axis} {
    set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    set lines [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
    return [list [lindex $lines 0] [expr {[lindex $lines 1] - [lindex $lines 0]}]]
}
proc inset {edge direction pattern} {
    lassign $pattern origin pitch
    return [expr {($direction * ($origin - $edge)) % $pitch}]
}
lassign [track_pattern $block M4 y] y_origin y_pitch
set m3 [track_pattern $block M3 x]
set m5 [track_pattern $block M5 x]
set nm [expr {$dbu / 1000.0}]
set moved 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
            break
        }
    }
    set pin_box [$iterm getBBox]
    set macro_box [$inst getBBox]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set shift_y [expr {($y_origin - $pin_y) % $y_pitch}]
    if {$shift_y > $y_pitch / 2} {
        set shift_y [expr {$shift_y - $y_pitch}]
    }
    if {[$pin_box xMin] == [$macro_box xMin]} {
        set edge [$pin_box xMin]
        set direction 1
    } else {
        set edge [$pin_box xMax]
        set direction -1
    }
    set shift_x ""
    for {set step 0} {$step <= 72 && $shift_x eq ""} {incr step} {
        foreach sign {1 -1} {
            set shift [expr {round($sign * $step * $nm)}]
            set m3_in [expr {[inset [expr {$edge + $shift}] $direction $m3] / $nm}]
            set m5_in [expr {[inset [expr {$edge + $shift}] $direction $m5] / $nm}]
            if {$m3_in >= 27 && $m3_in <= 33 && $m5_in >= 24 && $m5_in <= 40} {
                set shift_x $shift
                break
            }
        }
    }
    if {$shift_x eq ""} {
        error "No track-aligned place for [$inst getName] within 72 nm"
    }
    if {$shift_x != 0 || $shift_y != 0} {
        lassign [$inst getLocation] x y
        set status [$inst getPlacementStatus]
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {$x + $shift_x}] [expr {$y + $shift_y}]
        $inst setPlacementStatus $status
        incr moved
    }
}
if {$moved > 0} {
    source $::env(PDN_TCL)
    pdngen -ripup
    pdngen
}
puts "Macros moved onto tracks: $moved"

# Hold-buffer strips off
source [file join [file dirname [info script]] strips_off.tcl]

# Tree cells
# The hold delay cells are free from the tree on, but the builder would take
# them as slow buffers; they stay barred until the tree is built.
set_dont_use $::env(FLOW_HOLD_CELLS)

# Clock wires on M5
# The platform's clock estimate is far above M5's resistance, which would
# size the tree for wires it never uses.
set_wire_rc -clock -layer M5

# SRAM clock pins off the tree
# Each SRAM is clocked by its own gate, and the builder would otherwise move
# them onto a macro tree of their own. The pins are joined again after the
# tree. Each gate goes beside its pin, so that the gated net stays short.
set ::flow_macro_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set macro_box [$inst getBBox]
    foreach name $::env(FLOW_MACRO_CLOCK_PINS) {
        set iterm [$inst findITerm $name]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            continue
        }
        set net [$iterm getNet]
        set pin_box [$iterm getBBox]
        set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} {
                continue
            }
            set gate [$driver getInst]
            replace_cell [$gate getName] $::env(FLOW_MACRO_CLOCK_GATE)
            set width [[$gate getMaster] getWidth]
            if {[$pin_box xMin] - [$macro_box xMin] < [$macro_box xMax] - [$pin_box xMax]} {
                set x [expr {[$macro_box xMin] - round(2.0 * $dbu) - $width}]
            } else {
                set x [expr {[$macro_box xMax] + round(2.0 * $dbu)}]
            }
            $gate setLocation $x $pin_y
            $gate setPlacementStatus PLACED
        }
        lappend ::flow_macro_clock_pins [list [$inst getName] $name [$net getName]]
        $iterm disconnect
    }
}
detailed_placement
puts "Macro clock pins held off the tree: [llength $::flow_macro_clock_pins]"
