# Placement blockages around the macros
# The strip beside each pin edge is kept for the hold buffers of the macro's
# inputs. The global placer fills soft blockages like open rows, so the strips
# are hard, and they come off ahead of hold repair. Each strip starts past the
# end cap of the rows that the macro's halo cuts, and belongs to its macro.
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
    create_blockage -region $region -inst [$macro($role) getName]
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

# Register slave fence
# The slave's registers are held to the north-west corner, above the west
# delay column and down its channel to the lower tier, and its gates follow
# them. The fence is inclusive, so other cells may share it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign $placed(delay0) dx0 dy0 dx1 dy1
lassign $placed(luma0) lx0 ly0 lx1 ly1
lassign $placed(list0) hx0 hy0 hx1 hy1
set core [$block getCoreArea]
set region [odb::dbRegion_create $block register_slave]
set boxes [list \
    [list [$core xMin] [expr {round(($dy1 + $halo) * $dbu)}] [expr {round(($hx0 - $halo) * $dbu)}] [$core yMax]] \
    [list [expr {round(($dx1 + $halo) * $dbu)}] [expr {round(($ly1 + $halo) * $dbu)}] \
          [expr {round(($hx0 - $halo) * $dbu)}] [expr {round(($dy1 + $halo) * $dbu)}]]]
foreach box $boxes {
    odb::dbBox_create $region {*}$box
}
set group [odb::dbGroup_create $region register_slave]
set members 0
foreach inst [$block getInsts] {
    if {[string match $::env(FLOW_REGISTER_SLAVE) [$inst getName]]} {
        $group addInst $inst
        incr members
    }
}
puts "Fence: $members cells of the register slave in the north-west corner"
