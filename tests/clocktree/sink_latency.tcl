# Clock latency of every tree sink of a routed layout at one corner, in the
# sign-off's terms: each register clock pin's active edge, midway between its
# early and late arrival, with clock gates and macros left out. Each sink's
# row gives its clock path from the port, cell by cell.

source [file join [file dirname [info script]] .. power layout.tcl]
read_libraries $::env(SINK_CORNER)
read_spef $::env(LAYOUT_SPEF)

set ::clock_tree_built 1
source $::env(SINK_SDC)
foreach clock [all_clocks] {
    set_propagated_clock $clock
}
sta::set_analysis_type_cmd on_chip_variation

# The SDC asked for arrivals before the final loads were set, so the
# parasitics are read again, as the sign-off does.
read_spef $::env(LAYOUT_SPEF)

# Clock path of a pin
# Paths are cached by net, since the sinks of one leaf share all of theirs.
set block [ord::get_db_block]
array set path_of_net {}
proc clock_path {net} {
    global path_of_net
    if {[info exists path_of_net($net)]} {
        return $path_of_net($net)
    }
    set path {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set path [list [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set input [expr {[string match ICG* $master] ? "CLK" : "A"}]
        set upstream [$inst findITerm $input]
        if {$upstream ne "NULL" && [$upstream getNet] ne "NULL"} {
            set path [clock_path [$upstream getNet]]
        }
        lappend path "[$inst getName]:$master:[expr {[llength [$net getITerms]] - 1}]"
    }
    set path_of_net($net) $path
    return $path
}

# Sinks
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
set out [open $::env(SINK_OUT) w]
puts $out "clock\tpin\tmaster\tlatency_ps\tx_um\ty_um\tlevels\tpath"
set dbu [$block getDbUnitsPerMicron]
dict for {clock pins} $latencies {
    dict for {pin corners} $pins {
        set iterm [sta::sta_to_db_pin $pin]
        set inst [$iterm getInst]
        lassign [$inst getLocation] x y
        set path [clock_path [$iterm getNet]]
        puts $out [format "%s\t%s\t%s\t%.2f\t%.2f\t%.2f\t%d\t%s" $clock [get_full_name $pin] \
            [[$inst getMaster] getName] [expr {[lindex $corners 1] * 1e12}] \
            [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {[llength $path] - 1}] [join $path " "]]
    }
}
close $out

# Spread of each clock
if {[dict size $latencies] == 0} {
    error "No register clock pin has a propagated clock latency"
}
dict for {clock pins} $latencies {
    set ranked [lsort -real -index 1 [lmap {pin corners} $pins { list [get_full_name $pin] [expr {[lindex $corners 1] * 1e12}] }]]
    lassign [lindex $ranked 0] earliest_pin earliest
    lassign [lindex $ranked end] latest_pin latest
    puts [format "corner %s clock %s sinks %d min_ps %.1f at %s max_ps %.1f at %s spread_ps %.1f" $::env(SINK_CORNER) $clock \
        [llength $ranked] $earliest $earliest_pin $latest $latest_pin [expr {$latest - $earliest}]]
}
