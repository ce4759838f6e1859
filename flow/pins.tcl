# Pins from the committed pin order: the pixel streams along the south edge at
# a fixed pitch, centred on the core, and the west edge spread evenly

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

set order [open $::env(FLOW_PIN_ORDER)]
set south [list]
set west [list]
while {[gets $order line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} continue
    lassign $line edge layer port
    if {[$block findBTerm $port] eq "NULL"} {
        utl::error FLW 911 "Pin order names $port, which the netlist lacks."
    }
    lappend $edge [list $layer $port]
}
close $order
set planned [expr {[llength $south] + [llength $west]}]
if {$planned != [llength [$block getBTerms]]} {
    utl::error FLW 912 "Pin order has $planned pins, the netlist [llength [$block getBTerms]]."
}

# Pins reach this far into the die from its edge
set depth 0.12

# South edge
# The pitch is a whole number of M5 tracks, and the row starts on a track.
set pitch $::env(FLOW_SOUTH_PIN_PITCH)
set track 0.048
set track_offset 0.012
set centre [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
set x [expr {$centre - ([llength $south] - 1) * $pitch / 2.0}]
set x [expr {round(($x - $track_offset) / $track) * $track + $track_offset}]
foreach pin $south {
    lassign $pin layer port
    place_pin -pin_name $port -layer $layer -location [list $x $depth] -pin_size [list 0.024 [expr {2 * $depth}]]
    set x [expr {$x + $pitch}]
}

# West edge
# The pitch is a multiple of 0.192 um, which is whole tracks on both M4 and M6.
set step 0.192
set height [expr {([$core yMax] - [$core yMin]) / double($dbu)}]
set pitch [expr {floor($height / [llength $west] / $step) * $step}]
set centre [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]
set y [expr {$centre - ([llength $west] - 1) * $pitch / 2.0}]
set y [expr {round($y / $step) * $step}]
foreach pin $west {
    lassign $pin layer port
    set offset [expr {$layer eq "M4" ? 0.012 : 0.016}]
    place_pin -pin_name $port -layer $layer -location [list $depth [expr {$y + $offset}]] \
        -pin_size [list [expr {2 * $depth}] [expr {$layer eq "M4" ? 0.024 : 0.032}]]
    set y [expr {$y + $pitch}]
}
puts [format "Pins: %d south at %.3f um, %d west at %.3f um" [llength $south] \
    $::env(FLOW_SOUTH_PIN_PITCH) [llength $west] $pitch]
