# Reads a written mode's constraints into a plain session, with no helper
# procedure and no flow variable, and times the routed layout with them at
# every corner. The slack must equal that of the flow's own constraints.

# Nothing sourced and no flow variable
set text [open $::env(HANDOFF_SDC_OUT)]
set number 0
foreach line [split [read $text] \n] {
    incr number
    if {[regexp {^\s*source\s|clock_tree_built|mean_clock_arrival|at_mean_arrival} $line]} {
        puts "FAIL $::env(HANDOFF_SDC_OUT) line $number needs the flow's scripts: $line"
        exit 1
    }
}
close $text

source flow/handoff/libraries.tcl
source flow/handoff/slack_summary.tcl

set corners [dict keys $::env(HANDOFF_SPEFS)]
define_corners {*}$corners
foreach corner $corners {
    read_corner_libraries $corner -corner $corner
}
read_db $::env(HANDOFF_ODB)
dict for {corner spef} $::env(HANDOFF_SPEFS) {
    read_spef -corner $corner $spef
}

read_sdc $::env(HANDOFF_SDC_OUT)
write_slack_summary $::env(HANDOFF_SLACK).readback $corners

set expected [open $::env(HANDOFF_SLACK)]
set found [open $::env(HANDOFF_SLACK).readback]
set lines 0
set differ 0
while {[gets $expected want] >= 0} {
    incr lines
    if {[gets $found got] < 0} {
        puts "FAIL the written constraints time fewer paths ($lines lines against more)"
        exit 1
    }
    if {$want ne $got} {
        if {$differ < 10} { puts "differs: flow '$want', written '$got'" }
        incr differ
    }
}
if {[gets $found got] >= 0} {
    puts "FAIL the written constraints time more paths than the flow's"
    exit 1
}
close $expected
close $found
if {$differ} {
    puts "FAIL $differ of $lines slack lines differ between $::env(HANDOFF_SDC) and $::env(HANDOFF_SDC_OUT)"
    exit 1
}
puts "PASS $lines slack lines of $::env(HANDOFF_SDC_OUT) equal those of $::env(HANDOFF_SDC)"
