# Timing model of the routed block at one corner, in a session of its own:
# with several corners loaded, a faster corner's view takes the slow
# clock-to-output

source [file dirname [info script]]/libraries.tcl

read_corner_libraries $::env(HANDOFF_CORNER)
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

set ::clock_tree_built 1
source $::env(HANDOFF_SDC)

set design [[ord::get_db_block] getName]
set written $::env(HANDOFF_LIB).written
write_timing_model -library_name ${design}_$::env(HANDOFF_CORNER) -cell_name $design $written

# Written file, without the writer's stamp
set input [open $written]
set output [open $::env(HANDOFF_LIB) w]
while {[gets $input line] >= 0} {
    if {[string match "/\* generated-by:*" $line]} continue
    puts $output $line
}
close $input
close $output
file delete $written
