# Routing room of a layout for the spare cluster table: the spare cells, the
# drawn signal wiring and the global router's gcell grid, as text for room.py

set layout $::env(ROOM_LAYOUT)
set out $::env(ROOM_DIR)

# Layout
if {[file extension $layout] eq ".odb"} {
    read_db $layout
} else {
    foreach lef $::env(ROOM_LEFS) {
        read_lef $lef
    }
    read_def $layout
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Spare cells
set spares [open $out/spares.txt w]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match spare_c* $name]} {
        set box [$inst getBBox]
        puts $spares "cell $name [[$inst getMaster] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
}
close $spares

# Drawn signal wiring
set wires [open $out/wires.txt w]
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
        continue
    }
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            continue
        }
        set box [$shape getBox]
        puts $wires "wire [[$shape getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
}
close $wires

# Router's grid
# The first route finds every net wired and keeps the wires as its usage. The
# wires are then taken out and the router is run again without routing any
# net, so that its usage is only what macros, the power grid and the layer
# reserve block. The reserve is set here because an .odb keeps the flow's and
# a DEF does not.
set room_layers $::env(ROOM_LAYERS)
set layer_range [lindex $room_layers 0]-[lindex $room_layers end]
set_routing_layers -signal $layer_range
set_global_routing_layer_adjustment $layer_range $::env(ROOM_ADJUSTMENT)

proc write_usage {file} {
    set block [ord::get_db_block]
    set grid [$block getGCellGrid]
    set columns [llength [$grid getGridX]]
    set rows [llength [$grid getGridY]]
    set channel [open $file w]
    foreach layer $::room_layers {
        set tech_layer [[ord::get_db_tech] findLayer $layer]
        for {set column 0} {$column < $columns} {incr column} {
            for {set row 0} {$row < $rows} {incr row} {
                puts $channel "gcell $layer $column $row [$grid getCapacity $tech_layer $column $row] [$grid getUsage $tech_layer $column $row]"
            }
        }
    }
    close $channel
}

global_route -allow_congestion
write_usage $out/grid_wired.txt

foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
suppress_message GRT 280
global_route -allow_congestion -skip_large_fanout_nets 0
write_usage $out/grid_blocked.txt

# Grid lines and layers
set grid [$block getGCellGrid]
set die [$block getDieArea]
set lines [open $out/grid.txt w]
puts $lines "units [$tech getDbUnitsPerMicron]"
puts $lines "reserve $::env(ROOM_ADJUSTMENT)"
puts $lines "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
puts $lines "columns [$grid getGridX]"
puts $lines "rows [$grid getGridY]"
foreach layer $room_layers {
    set tech_layer [$tech findLayer $layer]
    puts $lines "layer $layer [$tech_layer getDirection] [$tech_layer getPitch]"
}
close $lines
