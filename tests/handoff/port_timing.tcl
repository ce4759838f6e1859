# Worst setup and hold slack from each input and to each output port at one
# corner, of the flat routed layout or of the block's timing model in a
# wrapper, with every port delay at zero

source flow/handoff/libraries.tcl

if {$::env(HANDOFF_SIDE) eq "flat"} {
    foreach lef $::env(HANDOFF_LEFS) {
        read_lef $lef
    }
    read_corner_libraries $::env(HANDOFF_CORNER)
    read_def $::env(HANDOFF_DEF)
    read_spef $::env(HANDOFF_SPEF)
} else {
    read_liberty $::env(HANDOFF_MODEL)
    read_verilog $::env(HANDOFF_WRAPPER)
    link_design $::env(HANDOFF_WRAPPER_TOP)
}
source $::env(HANDOFF_COMPARE_SDC)

set table [open $::env(HANDOFF_PORT_TIMING) w]
foreach {direction ports} [list in [all_inputs -no_clocks] out [all_outputs]] {
    foreach port [lsort [lmap port $ports { get_full_name $port }]] {
        foreach side {max min} {
            set through [expr {$direction eq "in" ? "-from" : "-to"}]
            # A port with clocked paths and a path delay exception has a
            # group of each, and the clocked one is the figure
            set paths [find_timing_paths $through [get_ports $port] -path_delay $side -group_path_count 1 -sort_by_slack]
            set clocked {}
            foreach path $paths {
                if {![$path is_path_delay]} {
                    lappend clocked $path
                }
            }
            if {![llength $paths]} {
                set slack none
            } elseif {![llength $clocked]} {
                set slack exception
            } else {
                set slack [format %.3f [get_property [lindex $clocked 0] slack]]
            }
            puts $table "$direction $port $side $slack"
        }
    }
}
close $table
