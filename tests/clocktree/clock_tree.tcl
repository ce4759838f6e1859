# Clock network walk from each clock's source ports, shared by the tree
# account and the power runs
#
# Every cell that a clock reaches gets a record: clock, level (cells from the
# port, the first cell being 1), part (above, gate, below, register, macro),
# the gate it hangs on and the cell that drives it. Buffers, inverters and any
# other logic on the way count as tree cells, above the gates until the walk
# has passed a clock gate.

namespace eval clock_tree {
    variable records [dict create]
}

proc clock_tree::walk {} {
    variable records
    set records [dict create]
    set registers [dict create]
    foreach register [all_registers] {
        dict set registers [get_full_name $register] 1
    }

    foreach clock [all_clocks] {
        set clock_name [get_name $clock]
        set queue {}
        foreach source [get_property $clock sources] {
            set port [[ord::get_db_block] findBTerm [get_full_name $source]]
            if {$port ne "NULL" && [$port getNet] ne "NULL"} {
                lappend queue [list [get_nets [[$port getNet] getName]] 1 above - [get_full_name $source]]
            }
        }
        while {[llength $queue]} {
            set queue [lassign $queue item]
            lassign $item net level part gate driver
            foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
                set cell [get_cells -of_objects $pin]
                set name [get_full_name $cell]
                if {[dict exists $records $name]} {
                    continue
                }
                if {[get_property $cell is_clock_gate]} {
                    set kind gate
                } elseif {[get_property $cell is_memory] || [get_property $cell is_macro]} {
                    set kind macro
                } elseif {[dict exists $registers $name]} {
                    set kind register
                } else {
                    set kind $part
                }
                dict set records $name [dict create clock $clock_name level $level part $kind \
                    gate $gate driver $driver input [get_full_name $pin] pin $pin cell $cell]
                if {$kind in {register macro}} {
                    continue
                }
                set below [expr {$kind eq "gate" ? $name : $gate}]
                set next_part [expr {$kind eq "above" ? "above" : "below"}]
                foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
                    foreach next [get_nets -quiet -of_objects $output] {
                        lappend queue [list $next [expr {$level + 1}] $next_part $below $name]
                    }
                }
            }
        }
    }
    return $records
}

# Output net and its loads of a tree cell or gate
proc clock_tree::loads {cell} {
    set loads {}
    foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
        foreach net [get_nets -quiet -of_objects $output] {
            foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
                lappend loads $pin
            }
        }
    }
    return $loads
}

proc clock_tree::output_net {cell} {
    foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
        foreach net [get_nets -quiet -of_objects $output] {
            return $net
        }
    }
    return ""
}
