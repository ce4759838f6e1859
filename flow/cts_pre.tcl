# Hold-buffer strips off
source [file join [file dirname [info script]] strips_off.tcl]

# Clock wires on M5
# The platform's clock estimate is far above M5's resistance, which would
# size the tree for wires it never uses.
set_wire_rc -clock -layer M5

# SRAM clock pins off the tree
# Each SRAM is clocked by its own gate, and the builder would otherwise move
# them onto a macro tree of their own. The pins are joined again after the
# tree. Each gate goes beside its pin, so that the gated net stays short.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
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
