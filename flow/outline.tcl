# Die and core outline, sized from the netlist as loaded

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Core size
# Widths snap to eight sites (nine M5 tracks) and heights to whole rows.
set site_width 0.054
set row_height 0.270
set width_step [expr {8 * $site_width}]
if {[info exists ::env(FLOW_CORE_SIZE)] && $::env(FLOW_CORE_SIZE) ne ""} {
    lassign $::env(FLOW_CORE_SIZE) core_width core_height
    puts "Outline: core fixed at $core_width x $core_height um"
} else {
    set utilization [expr {$::env(FLOW_UTILIZATION) / 100.0}]
    set aspect $::env(FLOW_ASPECT)
    set core_area [expr {($cell_area + $macro_area) / $utilization}]
    set core_width [expr {sqrt($core_area * $aspect)}]
    set core_width [expr {round($core_width / $width_step) * $width_step}]
    set core_height [expr {round($core_width / $aspect / $row_height) * $row_height}]
}
set margin $::env(FLOW_CORE_MARGIN)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
    [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
unset -nocomplain ::env(CORE_UTILIZATION)

puts [format "Outline: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um (%.1f um2), %.1f%% used" \
    $cell_area $macro_area $core_width $core_height [expr {$core_width * $core_height}] \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
