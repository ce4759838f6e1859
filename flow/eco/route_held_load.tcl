# Routed database of the held route
#
# A design read from DEF lacks what the database carries beside it (locked
# cells, routing layers, the steps' settings), so the edited database is the
# base here and only the touched nets' wiring is taken from 5_route.def. The
# database's DEF must then repeat 5_route.def, and the whole design is
# checked for violations and for the spacing of the clock nets' rule.

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set_thread_count $::env(NUM_CORES)

read_db $results/5_2_edit.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Touched nets
set touched [dict create]
set list [open $reports/eco3_nets.txt r]
foreach name [split [string trim [read $list]] "\n"] {
    dict set touched $name 1
}
close $list

# Wiring of the touched nets in 5_route.def
set wiring [dict create]
set def [open $results/5_route.def r]
set in_nets 0
set entry ""
while {[gets $def line] >= 0} {
    if {!$in_nets} {
        set in_nets [string match "NETS *" $line]
        continue
    }
    if {[string match "END NETS*" $line]} {
        break
    }
    append entry " " $line
    if {[string index [string trimright $line] end] ne ";"} {
        continue
    }
    regexp {^\s*-\s+(\S+)} $entry - name
    set start [string first "+ ROUTED" $entry]
    if {[dict exists $touched $name] && $start >= 0} {
        dict set wiring $name [string range $entry $start [string last ";" $entry]-1]
    }
    set entry ""
}
close $def

# Regular wiring of the form that write_def gives: paths of points, vias and
# patches
proc encode_wire {block tech net text} {
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    set words [lrange [regexp -all -inline {\S+} $text] 2 end]
    set count [llength $words]
    set x ""
    set y ""
    set path 1
    for {set i 0} {$i < $count} {incr i} {
        set word [lindex $words $i]
        if {$path} {
            set layer [$tech findLayer $word]
            if {$layer eq "NULL"} {
                utl::error FLW 982 "Net [$net getName]: layer $word is unknown."
            }
            $encoder newPath $layer ROUTED
            set path 0
        } elseif {$word eq "NEW"} {
            set path 1
        } elseif {$word eq "("} {
            if {[lindex $words $i+3] ne ")"} {
                utl::error FLW 983 "Net [$net getName]: a point other than ( x y ) at word $i."
            }
            if {[lindex $words $i+1] ne "*"} {
                set x [lindex $words $i+1]
            }
            if {[lindex $words $i+2] ne "*"} {
                set y [lindex $words $i+2]
            }
            $encoder addPoint $x $y
            incr i 3
        } elseif {$word eq "RECT"} {
            lassign [lrange $words $i+2 $i+5] x1 y1 x2 y2
            $encoder addRect $x1 $y1 $x2 $y2
            incr i 6
        } elseif {[set via [$tech findVia $word]] ne "NULL"} {
            $encoder addTechVia $via
        } elseif {[set via [$block findVia $word]] ne "NULL"} {
            $encoder addVia $via
        } else {
            utl::error FLW 984 "Net [$net getName]: wiring word $word is not understood."
        }
    }
    $encoder end
}

dict for {name text} $wiring {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] ne "NULL"} {
        utl::error FLW 985 "Net $name is missing or already has wire in the edited database."
    }
    encode_wire $block $tech $net $text
}
puts "Touched nets wired from 5_route.def: [dict size $wiring] of [dict size $touched]"

# The database's DEF repeats 5_route.def
write_def $results/5_4_held.def
proc def_body {path} {
    set file [open $path r]
    set body [regsub -all -line {^#.*\n} [read $file] ""]
    close $file
    return $body
}
if {[def_body $results/5_4_held.def] ne [def_body $results/5_route.def]} {
    utl::error FLW 986 "The routed database's DEF differs from 5_route.def."
}
file delete $results/5_4_held.def
puts "The routed database's DEF repeats 5_route.def"

# Violations of the whole design
source $::env(PRE_GLOBAL_ROUTE_TCL)
detailed_route -check_only -output_drc $reports/eco3_drc.rpt -verbose 1
set drc [open $reports/eco3_drc.rpt r]
set violations [regexp -all -line {^violation type:} [read $drc]]
close $drc
if {$violations > 0} {
    utl::error FLW 987 "$violations violations in the routed design; see eco3_drc.rpt."
}

# Spacing of the non-default rules beside the touched wires. The router
# checks it only on the nets it routes, and the clock nets were held.
proc metal_boxes {block net} {
    set boxes {}
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
        if {![$shape isVia]} {
            lappend boxes [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            continue
        }
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
            set via [$shape getVia]
        }
        set origin [$via getBBox]
        set dx [expr {[$shape xMin] - [$origin xMin]}]
        set dy [expr {[$shape yMin] - [$origin yMin]}]
        foreach box [$via getBoxes] {
            if {[[$box getTechLayer] getType] eq "ROUTING"} {
                lappend boxes [list [$box getTechLayer] [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
                                   [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]
            }
        }
    }
    return $boxes
}

set touched_boxes {}
dict for {name -} $wiring {
    foreach box [metal_boxes $block [$block findNet $name]] {
        lappend touched_boxes [linsert $box 0 $name]
    }
}
set close 0
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL" || [$net getWire] eq "NULL" || [dict exists $wiring [$net getName]]} {
        continue
    }
    foreach box [metal_boxes $block $net] {
        lassign $box layer x1 y1 x2 y2
        set layer_rule [$rule getLayerRule $layer]
        if {$layer_rule eq "NULL"} {
            continue
        }
        set spacing [$layer_rule getSpacing]
        foreach other $touched_boxes {
            lassign $other name other_layer u1 v1 u2 v2
            if {$other_layer ne $layer} {
                continue
            }
            set dx [expr {max(0, $u1 - $x2, $x1 - $u2)}]
            set dy [expr {max(0, $v1 - $y2, $y1 - $v2)}]
            if {$dx * $dx + $dy * $dy < $spacing * $spacing} {
                incr close
                if {$close <= 10} {
                    puts "Rule spacing: [$net getName] and $name on [$layer getName], under $spacing at ($x1 $y1) ($x2 $y2)"
                }
            }
        }
    }
}
if {$close > 0} {
    utl::error FLW 988 "$close places where a touched wire is nearer to a net with a non-default rule than the rule's spacing."
}
puts "Violations: 0; rule spacing kept beside [llength $touched_boxes] touched shapes"

write_db $results/5_route.odb
