# Picture of the routed layout: macros, standard-cell density and clock gates.
# Runs in openroad -gui with QT_QPA_PLATFORM=offscreen, since the heat map is
# only filled where the GUI exists.

# An error in GUI mode leaves openroad waiting at its prompt, and its exit
# code is 0 whatever the script passes. Every step therefore runs under catch,
# and the caller looks for the closing line instead.
if {[catch {

foreach lef $::env(FLOW_LEFS) {
    read_lef $lef
}
read_def $::env(FLOW_DEF)

set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {[$die dx] / $micron}]
set die_height [expr {[$die dy] / $micron}]

# Instances
set macros {}
set gates {}
set spares {}
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
    } elseif {[$master getType] ni {CORE_SPACER CORE_WELLTAP}} {
        incr cells
        if {[string match spare_* [$inst getName]]} {
            lappend spares $inst
        } elseif {[string match ICG* [$master getName]]} {
            lappend gates $inst
        }
    }
}
if {[llength $macros] == 0 || [llength $gates] == 0} {
    error "the layout has [llength $macros] macros and [llength $gates] clock gates"
}

# Density of the standard cells
# The heat map counts every placed instance, so the macros are unplaced while
# it is built and placed again before drawing. Taps, fill and decap are left
# out. The map is not rebuilt afterwards unless asked.
set bin 5.0
set statuses [lmap inst $macros { $inst getPlacementStatus }]
foreach inst $macros {
    $inst setPlacementStatus NONE
}
gui::set_heatmap Placement GridX $bin
gui::set_heatmap Placement GridY $bin
gui::set_heatmap Placement Taps 0
gui::set_heatmap Placement Filler 0
gui::set_heatmap Placement DisplayMin 0
gui::set_heatmap Placement DisplayMax 100
gui::set_heatmap Placement ShowLegend 1
gui::set_heatmap Placement Alpha 100
gui::set_heatmap Placement rebuild
foreach inst $macros status $statuses {
    $inst setPlacementStatus $status
}

# Highlight group 3 is magenta, a colour the heat map never takes
foreach inst $gates {
    gui::highlight_inst [$inst getName] 3
}

# Spare cells in cyan, group 2
foreach inst $spares {
    gui::highlight_inst [$inst getName] 2
}

# Caption and legend below the die, and room for the heat map's scale to
# the right of it
set entries [list \
    white "[$block getName]: [format {die %.3f x %.3f um, core %.3f x %.3f um} $die_width $die_height \
        [expr {[$core dx] / $micron}] [expr {[$core dy] / $micron}]], [llength $macros] macros, $cells standard cells" \
    white "Colour scale: standard-cell area over each $bin x $bin um bin of the core, in percent (taps, fill and decap left out)" \
    magenta "\u25a0 Clock gate ([llength $gates] ICG cells), drawn at its placed size" \
    white "Hatched outline: macro, named by its instance"]
if {[llength $spares] > 0} {
    lappend entries cyan "\u25a0 Spare cell ([llength $spares] cells in clusters), drawn at its placed size"
}
foreach region [$block getRegions] {
    lappend entries white "Grey area: placement region [$region getName]"
}
lappend entries gray "From [file tail $::env(FLOW_DEF)], drawn by $::env(FLOW_TARGET)"
set line 5.0
set text_top -4.0
set row 0
foreach {colour text} $entries {
    add_label -position [list 0 [expr {$text_top - $row * $line}]] -anchor "left center" -color $colour -size 14 $text
    incr row
}

set area [list -2 [expr {$text_top - $row * $line}] [expr {$die_width + 34}] [expr {$die_height + 2}]]
set pixels_per_micron [expr {$::env(FLOW_IMAGE_WIDTH) / ([lindex $area 2] - [lindex $area 0])}]

# Macro names: the wrapper's own level is dropped and a generate index kept,
# so gen_bank[3].u_bank_ram.u_macro reads bank3. Narrow macros get a smaller
# font.
foreach inst $macros {
    set levels [split [$inst getName] .]
    if {[lindex $levels end] eq "u_macro"} {
        set levels [lrange $levels 0 end-1]
    }
    set name [string map {u_ "" _ram ""} [lindex $levels end]]
    if {[regexp {\[(\d+)\\?\]} [join $levels .] -> index]} {
        append name $index
    }
    set box [$inst getBBox]
    set size [expr {min(16, int([$box getDX] / $micron * $pixels_per_micron / (0.85 * [string length $name])))}]
    add_label -position [list [expr {([$box xMin] + [$box xMax]) / 2 / $micron}] \
                              [expr {([$box yMin] + [$box yMax]) / 2 / $micron}]] \
        -anchor center -color white -size $size $name
}

# Display
foreach control {Layers/* Nets/* Instances/StdCells/* Instances/Physical/* Misc/Instances/Pins
        Misc/Instances/Names Misc/Instances/Blockages} {
    gui::set_display_controls $control visible false
}
gui::set_display_controls "Heat Maps/Placement Density" visible true

save_image -area $area -width $::env(FLOW_IMAGE_WIDTH) $::env(FLOW_IMAGE)
puts "Picture written: $::env(FLOW_IMAGE)"

} message]} {
    puts "Error: $message"
    exit 1
}
exit
