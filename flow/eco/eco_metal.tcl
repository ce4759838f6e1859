# Metal-only change on the routed database
#
# The pin edits of metal_edits.py are made on a copy of the released routed
# database: spare cells take their nets, and a few start pins move. No cell
# is added, removed, resized or moved, and the fill stays, so the base layers
# are those of the start. ECO_METAL_STEP=edit writes the edited netlist for
# the proof; ECO_METAL_STEP=held makes the same edits again, checks that the
# netlist is the one proved, cuts the touched nets' wires and writes the
# design for route_held.tcl, which routes those nets with every other wire
# held as it is.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_start.odb 6_start.sdc

set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)
set results $::env(RESULTS_DIR)
set step $::env(ECO_METAL_STEP)

# Start cells
proc cell_record {block} {
    set record [dict create]
    foreach inst [$block getInsts] {
        dict set record [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $record
}
set start [cell_record $block]
puts "ECO start: [dict size $start] instances"

# Pin edits
proc find_net {block name} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        utl::error FLW 971 "ECO edit names net $name, which the design lacks."
    }
    return $net
}

set touched [dict create]
set connects 0
set edits [open $::env(ECO_EDITS) r]
while {[gets $edits line] >= 0} {
    if {[string match #* $line] || $line eq ""} {
        continue
    }
    set words [split $line " "]
    switch [lindex $words 0] {
        net {
            if {[$block findNet [lindex $words 1]] ne "NULL"} {
                utl::error FLW 972 "ECO net [lindex $words 1] exists already."
            }
            odb::dbNet_create $block [lindex $words 1]
        }
        connect {
            lassign $words - inst_name pin net_name
            set inst [$block findInst $inst_name]
            if {$inst eq "NULL"} {
                utl::error FLW 973 "ECO edit names instance $inst_name, which the design lacks."
            }
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL"} {
                utl::error FLW 974 "ECO edit names pin $pin, which $inst_name lacks."
            }
            if {[$iterm getNet] ne "NULL"} {
                dict set touched [[$iterm getNet] getName] 1
                $iterm disconnect
            }
            $iterm connect [find_net $block $net_name]
            dict set touched $net_name 1
            incr connects
        }
        default {
            utl::error FLW 975 "ECO edit line not understood: $line"
        }
    }
}
close $edits
puts "ECO edits: $connects pins moved, [dict size $touched] nets touched"

# The cells are those of the start, in the same places
set now [cell_record $block]
if {[dict size $now] != [dict size $start]} {
    utl::error FLW 976 "The edits changed the cell count from [dict size $start] to [dict size $now]."
}
dict for {name record} $start {
    if {![dict exists $now $name] || [dict get $now $name] ne $record} {
        utl::error FLW 977 "The edits changed cell $name."
    }
}

set record [open $reports/eco3_nets.txt w]
foreach name [lsort [dict keys $touched]] {
    puts $record $name
}
close $record

if {$step eq "edit"} {
    write_verilog $results/5_1_edit.v
    puts "Edited netlist written for the proof"
    exit
}

# The netlist to be routed is the one that was proved
write_verilog $results/5_2_edit.v
set proved [open $results/5_1_edit.v r]
set routed [open $results/5_2_edit.v r]
if {[read $proved] ne [read $routed]} {
    utl::error FLW 978 "The netlist to be routed differs from the proved one."
}
close $proved
close $routed

# Wires of the touched nets
set cut 0
dict for {name -} $touched {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr cut
    }
}
puts "Wires cut: $cut of [dict size $touched] touched nets"

write_def $results/5_2_edit.def
write_db $results/5_2_edit.odb
