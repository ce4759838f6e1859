# Every endpoint within a slack bound at one corner and one mode, one line
# each: slack, start, end, clocks, end cell and pin, cells on the data path
# and how many of them are buffers or inverters

source [file join [file dirname [info script]] .. paths layout.tcl]

# Parasitics before and after the SDC, as for the worst-path table. A placed
# layout has no SPEF: its wires are estimated and its clocks ideal, as the
# flow's placement report has them.
if {$::env(PATHS_SPEF) ne ""} {
    read_spef $::env(PATHS_SPEF)
    set ::clock_tree_built 1
    read_sdc $::env(PATHS_SDC)
    read_spef $::env(PATHS_SPEF)
} else {
    read_sdc $::env(PATHS_SDC)
    source $platform/setRC.tcl
    estimate_parasitics -placement
}
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

proc clock_name {clock} {
    expr {$clock eq "" ? "-" : [get_name $clock]}
}

# Cells between the start and the end, and the buffers among them
proc path_cells {path_end} {
    set cells 0
    set buffers 0
    set pins [[$path_end path] pins]
    foreach pin [lrange $pins 1 end-1] {
        if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} continue
        incr cells
        set master [get_property [get_cells -of_objects $pin] ref_name]
        if {[regexp {^(BUF|INV|HB)} $master]} {
            incr buffers
        }
    }
    list $cells $buffers
}

set delay $::env(PATHS_DELAY)
set bound $::env(PATHS_SLACK_MAX)
set out [open $::env(PATHS_REPORT).part w]
puts $out [join [list corner $::env(PATHS_CORNER) $delay [format %.4f [worst_slack -$delay]]] \t]
set paths [find_timing_paths -path_delay $delay -slack_max $bound -sort_by_slack \
    -group_path_count 1000000 -endpoint_path_count 1]
foreach path $paths {
    set end [get_property $path endpoint]
    if {[$end is_top_level_port]} {
        set end_cell port
        set end_pin [get_full_name $end]
    } else {
        set end_cell [get_property [get_cells -of_objects $end] ref_name]
        set end_pin [get_property $end lib_pin_name]
    }
    puts $out [join [concat [list path [format %.4f [get_property $path slack]] \
        [get_full_name [get_property $path startpoint]] [get_full_name $end] \
        [clock_name [get_property $path startpoint_clock]] [clock_name [get_property $path endpoint_clock]] \
        $end_cell $end_pin] [path_cells $path]] \t]
}
puts $out end
close $out
file rename -force $::env(PATHS_REPORT).part $::env(PATHS_REPORT)
