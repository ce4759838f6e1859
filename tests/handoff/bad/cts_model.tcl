# Generator of a bad input of the model check: the timing model of the
# layout after the clock tree, with its wires estimated from placement, as a
# hand-off taken before routing would give it

source flow/handoff/libraries.tcl

read_corner_libraries $::env(HANDOFF_CORNER)
read_db $::env(HANDOFF_ODB)
source $::env(HANDOFF_RC_SETTINGS)
estimate_parasitics -placement

set ::clock_tree_built 1
source $::env(HANDOFF_SDC)

set design [[ord::get_db_block] getName]
set written $::env(HANDOFF_LIB).written
write_timing_model -library_name ${design}_$::env(HANDOFF_CORNER) -cell_name $design $written

set input [open $written]
set output [open $::env(HANDOFF_LIB) w]
puts $output "/* Bad input of tests/handoff: the model of the clock-tree stage, made by make handoff-bad-model */"
while {[gets $input line] >= 0} {
    if {[string match "/\* generated-by:*" $line]} continue
    puts $output $line
}
close $input
close $output
file delete $written
