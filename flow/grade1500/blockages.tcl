# The block's blockages and register slave fence, then the output stage's
# fence beside the m_axis_tready pin

source [file join [file dirname [info script]] .. blockages.tcl]

# Output stage fence
# The box sits on the south edge, centred on the pin as far as the core
# allows. The fence is inclusive, and the clock gates of its registers join
# it, so that the gates' enables from the pin stay short too.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set pin [$block findBTerm $::env(FLOW_OUTPUT_STAGE_PIN)]
set pin_box [[lindex [$pin getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
lassign $::env(FLOW_OUTPUT_STAGE_BOX) box_width box_height
set x0 [expr {max([$core xMin], $pin_x - round($box_width * $dbu / 2.0))}]
set y0 [$core yMin]
set x1 [expr {$x0 + round($box_width * $dbu)}]
set y1 [expr {$y0 + round($box_height * $dbu)}]
set region [odb::dbRegion_create $block output_stage]
odb::dbBox_create $region $x0 $y0 $x1 $y1
set group [odb::dbGroup_create $region output_stage]

set members 0
set registers [dict create]
foreach inst [$block getInsts] {
    if {[string match $::env(FLOW_OUTPUT_STAGE) [$inst getName]]} {
        $group addInst $inst
        dict set registers [$inst getName] 1
        incr members
    }
}

# Clock gates whose gated clock reaches one of the fenced cells
set gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated eq "NULL"} continue
    foreach sink [$gated getITerms] {
        if {[dict exists $registers [[$sink getInst] getName]]} {
            $group addInst $inst
            incr gates
            break
        }
    }
}
puts [format "Fence: %d cells and %d clock gates of the output stage in %.1f x %.1f um at x %.1f um" \
    $members $gates $box_width $box_height [expr {double($x0) / $dbu}]]
