# Touched nets of a metal-only change, routed around wires that stay
#
# The router moves sound wires of other nets to make way, whatever their wire
# type or dont_touch, so every net that the change leaves alone is made
# special here, its wire turned shape by shape into special wire, which the
# router takes as fixed. Only the touched nets are routed. This design exists
# for the route alone: route_held.py takes the touched nets' wiring from its
# DEF into the edited design, whose other nets keep their released text.

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set_thread_count $::env(NUM_CORES)

# Edited design, from DEF
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $results/5_2_edit.def
set block [ord::get_db_block]

# Touched nets
set touched [dict create]
set list [open $reports/eco3_nets.txt r]
foreach name [split [string trim [read $list]] "\n"] {
    if {[$block findNet $name] eq "NULL"} {
        utl::error FLW 981 "Touched net $name is not in the edited design."
    }
    dict set touched $name 1
}
close $list

# A special net's non-default rule is lost on the router, which then lays
# touched wires at the layer's spacing beside a clock wire. Each metal shape
# of a held net with a rule gets an obstruction that reaches out by the
# rule's extra spacing, so that a touched wire keeps the rule's spacing.
proc keep_rule_spacing {block net wire} {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL"} {
        return
    }
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        set boxes {}
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set origin [$via getBBox]
            set dx [expr {[$shape xMin] - [$origin xMin]}]
            set dy [expr {[$shape yMin] - [$origin yMin]}]
            foreach box [$via getBoxes] {
                lappend boxes [list [$box getTechLayer] [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
                                   [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]
            }
        } else {
            lappend boxes [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
        foreach box $boxes {
            lassign $box layer x1 y1 x2 y2
            if {[$layer getType] ne "ROUTING"} {
                continue
            }
            set layer_rule [$rule getLayerRule $layer]
            if {$layer_rule eq "NULL"} {
                continue
            }
            set extra [expr {[$layer_rule getSpacing] - [$layer getSpacing]}]
            if {$extra <= 0} {
                continue
            }
            set obstruction [odb::dbObstruction_create $block $layer [expr {$x1 - $extra}] [expr {$y1 - $extra}] \
                                 [expr {$x2 + $extra}] [expr {$y2 + $extra}]]
            $obstruction setMinSpacing [$layer getSpacing]
            lappend ::rule_obstructions $obstruction
        }
    }
}

# Held nets as special wire
set rule_obstructions {}
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
set held 0
set held_shapes 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]]} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set special [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set box [$via getBBox]
            odb::dbSBox_create $special $via [expr {[$shape xMin] - [$box xMin]}] \
                [expr {[$shape yMin] - [$box yMin]}] NONE
        } else {
            odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                [$shape xMax] [$shape yMax] NONE
        }
        incr held_shapes
    }
    keep_rule_spacing $block $net $wire
    odb::dbWire_destroy $wire
    $net setSpecial
    foreach iterm [$net getITerms] {
        $iterm setSpecial
    }
    incr held
}
puts "Held: $held nets, $held_shapes shapes as special wire, [llength $rule_obstructions] obstructions for rule spacing; routed: [dict size $touched] nets"

# Route
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route
detailed_route -droute_end_iter 64 -verbose 1

# The route's last count includes the obstructions, which overlap their own
# clock wires. Without them the count is that of the touched wires.
foreach obstruction $rule_obstructions {
    odb::dbObstruction_destroy $obstruction
}
detailed_route -check_only -output_drc $reports/eco3_held_drc.rpt -verbose 1

write_def $results/5_3_held.def
