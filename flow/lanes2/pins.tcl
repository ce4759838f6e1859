# The block's pins, then the REVISION and GRADE ties held as cells of their own

source [file join [file dirname [info script]] .. pins.tcl]

# The floorplan's tie repair would give each load a tie of its own and drop
# the ID's ties, whose alternates and metal revisions need them as they are
set revision_ties [get_cells $::env(FLOW_REVISION_TIES)]
if {[llength $revision_ties] != $::env(FLOW_REVISION_TIE_COUNT)} {
    utl::error FLW 990 "Found [llength $revision_ties] ID ties ($::env(FLOW_REVISION_TIES)),\
        not $::env(FLOW_REVISION_TIE_COUNT)."
}
set_dont_touch $revision_ties
