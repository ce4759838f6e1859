# Liberty of one corner, from the list that make writes for it (standard
# cells first, so that their units hold, then the macros)

proc read_corner_libraries {corner args} {
    set list [open $::env(HANDOFF_LIBS)/$corner.list]
    foreach lib [split [string trim [read $list]] \n] {
        read_liberty {*}$args $lib
    }
    close $list
}
