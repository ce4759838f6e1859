# Standalone constraints of one mode, written from the routed layout with
# every corner loaded, so that each port budget's reference register is the
# one that sign-off picks

source [file dirname [info script]]/libraries.tcl
source [file dirname [info script]]/slack_summary.tcl

set corners [dict keys $::env(HANDOFF_SPEFS)]
define_corners {*}$corners
foreach corner $corners {
    read_corner_libraries $corner -corner $corner
}
read_db $::env(HANDOFF_ODB)
dict for {corner spef} $::env(HANDOFF_SPEFS) {
    read_spef -corner $corner $spef
}

set ::clock_tree_built 1
source $::env(HANDOFF_SDC)
write_slack_summary $::env(HANDOFF_SLACK) $corners

# Written file
# The writer names the slow corner's library in each set_driving_cell, which
# a session of another corner lacks, so the cell is left to be found by name.
# A derate repeated for each corner's copy of a macro view is kept once, and
# the writer's stamp is dropped.
set written $::env(HANDOFF_SDC_OUT).written
write_sdc $written
set source [open $::env(HANDOFF_SDC)]
gets $source title
close $source
if {![string match "#*" $title]} {
    set title "# [[ord::get_db_block] getName] constraints"
}
set input [open $written]
set output [open $::env(HANDOFF_SDC_OUT) w]
puts $output "[string trimright $title], written from the routed layout"
set seen {}
while {[gets $input line] >= 0} {
    if {[string match "# generated-by:*" $line]} continue
    if {[string match "set_driving_cell *" $line]} {
        regsub { -library \S+} $line {} line
    }
    if {[string match "set_timing_derate *" $line]} {
        if {[dict exists $seen $line]} continue
        dict set seen $line 1
    }
    puts $output $line
}
close $input
close $output
file delete $written
