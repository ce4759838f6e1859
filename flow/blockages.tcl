# Placement blockages around the macros
# The strip beside each pin edge is kept for the hold buffers of the macro's
# inputs. The global placer fills soft blockages like open rows, so the strips
# are hard, and they come off ahead of hold repair. Each strip starts past the
# end cap of the rows that the macro's halo cuts.
# Gaps between the back edges of two macros that are too narrow for useful
# rows are closed to all cells.

global macro placed

set min_gap $::env(FLOW_MIN_GAP)
set halo [expr {$::env(FLOW_MACRO_HALO) + $::env(FLOW_END_CAP)}]
set strips 0
set closed 0

foreach role [lsort [array names placed]] {
    lassign $placed($role) x0 y0 x1 y1 orientation
    set width [hold_strip $macro($role)]
    set width [expr {ceil($width / 0.216) * 0.216}]
    if {$orientation eq "R0"} {
        set region [list [expr {$x0 - $halo - $width}] $y0 [expr {$x0 - $halo}] $y1]
    } else {
        set region [list [expr {$x1 + $halo}] $y0 [expr {$x1 + $halo + $width}] $y1]
    }
    create_blockage -region $region
    incr strips
}

# Back-to-back gaps in the lower tier
set tier [list]
foreach role [array names placed] {
    if {[string match delay* $role] || [string match kernel* $role] || [string match list* $role]} continue
    lappend tier [concat [list $role] $placed($role)]
}
set tier [lsort -real -index 1 $tier]
for {set index 1} {$index < [llength $tier]} {incr index} {
    lassign [lindex $tier [expr {$index - 1}]] west_role wx0 wy0 wx1 wy1 west_orientation
    lassign [lindex $tier $index] east_role ex0 ey0 ex1 ey1 east_orientation
    if {$west_orientation ne "R0" || $east_orientation ne "MY"} continue
    if {$ex0 - $wx1 < $min_gap} {
        create_blockage -region [list $wx1 [expr {min($wy0, $ey0)}] $ex0 [expr {max($wy1, $ey1)}]]
        incr closed
    }
}
puts "Blockages: $strips hold-buffer strips, $closed closed gaps"
