# Standard-cell power of one bench run at the typical corner (TT, 0.7 V, 25 C)

source [file dirname [info script]]/layout.tcl
read_libraries TT

# The tree exists from the clock tree stage on, so clocks propagate
set stage $::env(LAYOUT_STAGE)
set ::clock_tree_built [expr {$stage ne "place"}]
read_sdc $::env(POWER_SDC)

# Parasitics
if {$::env(LAYOUT_SPEF) ne ""} {
    read_spef $::env(LAYOUT_SPEF)
    set parasitics "extracted (SPEF)"
} else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    set parasitics "estimated from placement with the platform's wire RC"
}

read_saif -scope dibber_udc_tb/dut $::env(POWER_SAIF)

set out [open $::env(POWER_REPORT) w]
puts $out "Dibber-UDC power, run $::env(POWER_RUN), stage $stage"
puts $out ""
puts $out "layout      $::env(POWER_SOURCE)"
puts $out "parasitics  $parasitics"
puts $out "corner      TT, 0.70 V, 25 C"
puts $out "activity    $::env(POWER_SAIF), $::env(POWER_WINDOW)"
puts $out "macros      their power stands in the Macro row and is left out of the standard cells"
puts $out ""
close $out
report_activity_annotation >> $::env(POWER_REPORT)
report_power >> $::env(POWER_REPORT)

# Power of every cell, with the unit it belongs to
# Synthesis names registers and instantiated cells by their hierarchy, but not
# its own logic, nor do the tree and repair steps name their cells. Each such
# cell goes to the unit that most of its loads belong to, so logic and hold
# buffers count with the registers and macros that they feed. Cells of the
# clock network form their own rows: tree cells above the gates, the gates,
# and tree cells below them.
if {[info exists ::env(POWER_CELLS)] && $::env(POWER_CELLS) ne ""} {
    source [file join [file dirname [info script]] .. clocktree clock_tree.tcl]
    set clock_parts [dict create]
    dict for {name record} [clock_tree::walk] {
        set part [dict get $record part]
        if {$part in {above gate below}} {
            dict set clock_parts $name "clock tree $part"
        }
    }

    set ::cell_units [dict create]
    proc cell_unit {inst} {
        set name [string map {\\ {}} [$inst getName]]
        if {[dict exists $::cell_units $name]} {
            return [dict get $::cell_units $name]
        }
        if {[string first . $name] > 0} {
            set unit [join [lrange [split $name .] 0 end-1] .]
            dict set ::cell_units $name $unit
            return $unit
        }
        dict set ::cell_units $name "top level"
        set votes [dict create]
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            foreach load [[$iterm getNet] getITerms] {
                if {[$load isInputSignal]} {
                    dict incr votes [cell_unit [$load getInst]]
                }
            }
        }
        set unit "top level"
        set most 0
        foreach {candidate count} $votes {
            if {$candidate ne "top level" && ($count > $most || ($count == $most && $candidate < $unit))} {
                set unit $candidate
                set most $count
            }
        }
        dict set ::cell_units $name $unit
        return $unit
    }

    proc drives_a_net {inst} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                return 1
            }
        }
        return 0
    }

    set keys(dummy) 1
    set scene [sta::parse_scene keys]
    set out [open $::env(POWER_CELLS) w]
    puts $out [join {cell master row internal_w switching_w leakage_w} "\t"]
    foreach cell [get_cells *] {
        set inst [sta::sta_to_db_inst $cell]
        set master [$inst getMaster]
        set name [get_full_name $cell]
        if {[$master isBlock]} {
            set row macro
        } elseif {[dict exists $clock_parts $name]} {
            set row [dict get $clock_parts $name]
        } elseif {![drives_a_net $inst]} {
            set row "fill and taps"
        } else {
            set row [cell_unit $inst]
        }
        lassign [sta::instance_power $cell $scene] internal switching leakage
        puts $out [join [list $name [$master getName] $row $internal $switching $leakage] "\t"]
    }
    close $out
}
