# Clock tree of a layout, cell by cell, at one corner: level, part, cell,
# fanout, place, clock arrival and slew, and with an activity file the power
# of each cell and of the registers' clock pins

source [file join [file dirname [info script]] .. power layout.tcl]
source [file join [file dirname [info script]] clock_tree.tcl]
read_libraries $::env(TREE_CORNER)

set ::clock_tree_built 1
read_sdc $::env(TREE_SDC)
if {$::env(LAYOUT_SPEF) ne ""} {
    read_spef $::env(LAYOUT_SPEF)
} else {
    # Placed tree without routing: clock wires on M5, as the tree step
    # estimates them
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}

set records [clock_tree::walk]
set tree_cells 0
dict for {name record} $records {
    if {[dict get $record part] in {above gate below}} {
        incr tree_cells
    }
}
if {$tree_cells == 0} {
    error "No clock tree cell found from the clock sources"
}

# Activity
# A tree cell that the activity file does not know, as after a new tree, runs
# at its clock's rate above the gates, and at its gate's rate below. Every
# figure is read before any is set, since each change of activity makes the
# next read propagate it through the whole design again.
set power [expr {[info exists ::env(TREE_SAIF)] && $::env(TREE_SAIF) ne ""}]
if {$power} {
    read_saif -scope $::env(TREE_SAIF_SCOPE) $::env(TREE_SAIF)
    set settings {}
    dict for {name record} $records {
        set part [dict get $record part]
        if {$part ni {above below}} {
            continue
        }
        set activity [get_property [dict get $record pin] activity]
        if {[lindex $activity 2] in {saif vcd}} {
            continue
        }
        if {$part eq "above"} {
            set period [get_property [get_clocks [dict get $record clock]] period]
            set density [expr {2.0 / $period}]
        } else {
            set gate [dict get $records [dict get $record gate] cell]
            set gate_output [lindex [get_pins -of_objects $gate -filter "direction == output"] 0]
            set density [expr {[lindex [get_property $gate_output activity] 0] * [sta::time_ui_sta 1.0]}]
        }
        lappend settings [dict get $record cell] $density
    }
    foreach {cell density} $settings {
        foreach pin [get_pins -of_objects $cell] {
            set_power_activity -pins $pin -density $density -duty 0.5
        }
    }
    puts "Tree cells without activity from the file: [expr {[llength $settings] / 2}]"
}

set keys(dummy) 1
set scene [sta::parse_scene keys]

proc arrival {pin inverted half_period} {
    set time [get_property $pin arrival_max_rise]
    if {$time eq "" || $time eq "INF" || $time eq "-INF"} {
        return -
    }
    return [format %.2f [expr {$inverted ? $time - $half_period : $time}]]
}

# Inverters between the source and each cell
set inverted [dict create]
dict for {name record} $records {
    dict set inverted $name 0
}
foreach level [lsort -integer -unique [lmap {name record} $records {dict get $record level}]] {
    dict for {name record} $records {
        if {[dict get $record level] != $level || [dict get $record part] in {register macro}} {
            continue
        }
        set flip [expr {[dict get $inverted $name] ^ [get_property [dict get $record cell] is_inverter]}]
        foreach load [clock_tree::loads [dict get $record cell]] {
            dict set inverted [get_full_name [get_cells -of_objects $load]] $flip
        }
    }
}

set out [open $::env(TREE_OUT) w]
puts $out [join {name clock level part gate driver master fanout x_um y_um net arrival_ps slew_ps
    internal_w switching_w leakage_w clock_pin_w load_span_um} "\t"]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set rows {}
dict for {name record} $records {
    set cell [dict get $record cell]
    set part [dict get $record part]
    set pin [dict get $record pin]
    set clock [get_clocks [dict get $record clock]]
    set half [expr {[get_property $clock period] / 2.0}]
    lassign [[sta::sta_to_db_inst $cell] getLocation] x y
    set fanout -
    set net_name -
    set span -
    if {$part in {above gate below}} {
        set loads [clock_tree::loads $cell]
        set fanout [llength $loads]
        set net [clock_tree::output_net $cell]
        if {$net ne ""} {
            set net_name [[sta::sta_to_db_net $net] getName]
        }
        set xs {}
        set ys {}
        foreach load $loads {
            lassign [[sta::sta_to_db_inst [get_cells -of_objects $load]] getLocation] load_x load_y
            lappend xs $load_x
            lappend ys $load_y
        }
        if {[llength $xs]} {
            set span [format %.2f [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs],
                [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]]
        }
    }
    set slew [get_property $pin slew_max]
    set watts {- - - -}
    if {$power && $part ne "macro"} {
        lassign [sta::instance_power $cell $scene] internal switching leakage
        set watts [list $internal $switching $leakage -]
    }
    lappend rows [list $name [dict get $record clock] [dict get $record level] $part [dict get $record gate] \
        [dict get $record driver] \
        [get_property $cell ref_name] $fanout [format %.3f [expr {$x / double($dbu)}]] \
        [format %.3f [expr {$y / double($dbu)}]] $net_name [arrival $pin [dict get $inverted $name] $half] \
        [format %.2f $slew] {*}$watts $span]
}

# Registers' clock pins
# With every other pin of a register held still, its internal power is that
# of its clock pin alone.
if {$power} {
    set held {}
    dict for {name record} $records {
        if {[dict get $record part] ne "register"} {
            continue
        }
        foreach pin [get_pins -of_objects [dict get $record cell]] {
            if {[get_full_name $pin] eq [dict get $record input]} {
                continue
            }
            set duty [lindex [get_property $pin activity] 1]
            lappend held $pin [expr {$duty eq "" ? 0.5 : $duty}]
        }
    }
    foreach {pin duty} $held {
        set_power_activity -pins $pin -density 0 -duty $duty
    }
    set index 0
    foreach row $rows {
        if {[lindex $row 3] eq "register"} {
            set internal [lindex [sta::instance_power [dict get $records [lindex $row 0] cell] $scene] 0]
            lset rows $index 16 $internal
        }
        incr index
    }
}

foreach row $rows {
    puts $out [join $row "\t"]
}
close $out
puts "Clock tree records: [llength $rows], tree cells and gates $tree_cells"
