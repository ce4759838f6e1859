# The block's pins, then the revision ties held as cells of their own

source [file join [file dirname [info script]] .. pins.tcl]

# Revision ties
# The floorplan's tie repair would give each load a tie of its own and drop
# the four REVISION ties, whose alternates and metal revisions need them as
# they are. Held cells keep their one load each.
set revision_ties [get_cells $::env(FLOW_REVISION_TIES)]
if {[llength $revision_ties] != 4} {
    utl::error FLW 990 "Found [llength $revision_ties] REVISION ties ($::env(FLOW_REVISION_TIES)), not 4."
}
set_dont_touch $revision_ties
