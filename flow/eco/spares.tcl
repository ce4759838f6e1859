# Spare clusters for later metal-only fixes, sourced by eco_layout.tcl after
# the logic edits. Each line of the sites file places one cluster:
#   spare_cNNN CLOCK X_UM Y_UM FLOPS
# The cells start at the cluster's centre and are legalized with the other
# new cells while every start cell stays locked.

set spare_logic {
    inv   INVx1_ASAP7_75t_R     2
    nand  NAND2x1_ASAP7_75t_R   2
    nor   NOR2x1_ASAP7_75t_R    2
    and   AND2x2_ASAP7_75t_R    1
    or    OR2x2_ASAP7_75t_R     1
    aoi   AOI22x1_ASAP7_75t_R   1
    ao    AO22x1_ASAP7_75t_R    1
    oai   OAI21x1_ASAP7_75t_R   1
    nand3 NAND3x1_ASAP7_75t_R   1
    xor   XOR2x1_ASAP7_75t_R    1
    delay HB1xp67_ASAP7_75t_R   2
}
set spare_flop_master  SDFHx1_ASAP7_75t_R
set spare_gate_master  ICGx1_ASAP7_75t_R
set spare_clock_master $::env(ECO_SPARE_CLOCK_BUFFER)

proc spare_cell {block master_name name x y} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        utl::error FLW 960 "Spare cell $name needs $master_name, which the libraries lack."
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

proc spare_net {block name {type SIGNAL}} {
    set net [odb::dbNet_create $block $name]
    $net setSigType $type
    return $net
}

# Start clock gates and scan flops by clock, as candidates for taps and
# chain anchors
set gates_by_clock [dict create]
set flops_by_clock [dict create]
foreach inst [$block getInsts] {
    if {![dict exists $start [$inst getName]]} {
        continue
    }
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
        set loads 0
        set output [[$inst findITerm GCLK] getNet]
        if {$output ne "NULL"} {
            foreach iterm [$output getITerms] {
                if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isBlock]} {
                    incr loads
                }
            }
        }
        if {$loads > 0 && [[$inst findITerm SE] getNet] ne "NULL"} {
            dict lappend gates_by_clock [clock_root [$inst findITerm CLK]] $inst
        }
    } elseif {[$inst findITerm SI] ne "NULL"} {
        set following [next_scan_input [[$inst findITerm QN] getNet]]
        if {$following ni {NULL END} && [[$following getMTerm] getName] eq "SI"} {
            dict lappend flops_by_clock [clock_root [$inst findITerm CLK]] $inst
        }
    }
}

# Clock gates whose output tree holds further gates (the stage gates at the
# top of each unit's tree)
proc stage_gate {gate} {
    set queue [list [[$gate findITerm GCLK] getNet]]
    while {[llength $queue] > 0} {
        set queue [lassign $queue net]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set master [[[$iterm getInst] getMaster] getName]
            if {[string match ICG* $master]} {
                return 1
            }
            if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
                lappend queue [[[$iterm getInst] findITerm Y] getNet]
            }
        }
    }
    return 0
}

# Tap for a spare gate beside a flop: the clock input of the flop's own
# gate, or, for a flop with no gate below its unit's stage gate, the net two
# cells above its clock pin
proc tap_above {flop} {
    global stage_gates
    set net [[$flop findITerm CLK] getNet]
    set path {}
    for {set level 0} {$level < 16} {incr level} {
        set driver "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            break
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            if {![dict exists $stage_gates [$driver getName]]} {
                return [[[$driver findITerm CLK] getNet] getName]
            }
            break
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$driver findITerm A] getNet]
            lappend path [$net getName]
        } else {
            break
        }
    }
    if {[llength $path] >= 2} {
        return [lindex $path 1]
    }
    return ""
}

proc nearest_inst {insts x y} {
    set best "NULL"
    set best_distance 0
    foreach inst $insts {
        lassign [$inst getLocation] ix iy
        set d [expr {abs($ix - $x) + abs($iy - $y)}]
        if {$best eq "NULL" || $d < $best_distance} {
            set best $inst
            set best_distance $d
        }
    }
    return $best
}

set stage_gates [dict create]
dict for {clock gates} $gates_by_clock {
    foreach gate $gates {
        if {[stage_gate $gate]} {
            dict set stage_gates [$gate getName] 1
        }
    }
}
puts "Spares: [dict size $stage_gates] stage gates left out as taps"

set fence [$block findGroup register_slave]
set spare_record [open $reports/${prefix}spares.txt w]
set clusters 0
set sites [open $::env(ECO_SPARE_SITES) r]
while {[gets $sites line] >= 0} {
    if {[string match #* $line] || [string trim $line] eq ""} {
        continue
    }
    lassign $line cluster clock x_um y_um flop_count
    set x [expr {round($x_um * $dbu)}]
    set y [expr {round($y_um * $dbu)}]
    if {![dict exists $gates_by_clock $clock] || ![dict exists $flops_by_clock $clock]} {
        utl::error FLW 961 "Spare cluster $cluster names clock $clock, which has no start gate or chain."
    }
    set cells {}

    # Ties
    set low [spare_cell $block TIELOx1_ASAP7_75t_R ${cluster}_tielo $x $y]
    set low_net [spare_net $block ${cluster}_low]
    [$low findITerm L] connect $low_net
    set high [spare_cell $block TIEHIx1_ASAP7_75t_R ${cluster}_tiehi $x $y]
    set high_net [spare_net $block ${cluster}_high]
    [$high findITerm H] connect $high_net
    lappend cells $low $high

    # Logic, every input on the low tie and every output open
    foreach {kind master_name count} $spare_logic {
        for {set index 0} {$index < $count} {incr index} {
            set inst [spare_cell $block $master_name ${cluster}_${kind}$index $x $y]
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm connect $low_net
                }
            }
            lappend cells $inst
        }
    }

    # Clock gate on the tap of the nearest start flops of the clock (most
    # often the clock input of their own gate), so that the spare gate and
    # clock buffer stand in for the gate and leaf that their neighbours see.
    # The nearest start gate served worse: a stage gate high in the tree, or
    # a gate on a short branch, clocked some clusters 40 to 110 ps early,
    # and a plain two levels up put some behind a gate and 45 ps late.
    set near {}
    foreach flop [dict get $flops_by_clock $clock] {
        lassign [$flop getLocation] fx fy
        lappend near [list [expr {abs($fx - $x) + abs($fy - $y)}] $flop]
    }
    set votes [dict create]
    foreach entry [lrange [lsort -integer -index 0 $near] 0 7] {
        set net_name [tap_above [lindex $entry 1]]
        if {$net_name ne ""} {
            dict incr votes $net_name
        }
    }
    set tap "NULL"
    set most 0
    dict for {net_name count} $votes {
        if {$count > $most} {
            set tap [$block findNet $net_name]
            set most $count
        }
    }
    if {$tap eq "NULL"} {
        utl::error FLW 964 "Spare cluster $cluster finds no clock tap among its neighbours on $clock."
    }
    set neighbour [nearest_inst [dict get $gates_by_clock $clock] $x $y]
    set gate [spare_cell $block $spare_gate_master ${cluster}_gate $x $y]
    [$gate findITerm CLK] connect $tap
    set test_enable [[$neighbour findITerm SE] getNet]
    [$gate findITerm SE] connect $test_enable
    set gated [spare_net $block ${cluster}_gated CLOCK]
    [$gate findITerm GCLK] connect $gated
    set buffer [spare_cell $block $spare_clock_master ${cluster}_clock $x $y]
    [$buffer findITerm A] connect $gated
    set spare_clock [spare_net $block ${cluster}_clk CLOCK]
    [$buffer findITerm Y] connect $spare_clock
    lappend cells $gate $buffer
    dict set touched [$tap getName] 1
    dict set touched [$test_enable getName] 1
    dict set touched [$gated getName] 1
    dict set touched [$spare_clock getName] 1

    # The gate's enable comes from a flop of its own that loads a one, so
    # the gate closes at the first edge and the cluster stands still. A tie
    # on the enable would be a constant to the timer, which then passes no
    # clock through the gate in any mode and leaves the chain after the
    # spares untimed.
    set hold [spare_cell $block $spare_flop_master ${cluster}_hold $x $y]
    [$hold findITerm D] connect $high_net
    set enable [spare_net $block ${cluster}_enable]
    [$hold findITerm QN] connect $enable
    [$gate findITerm ENA] connect $enable
    lappend cells $hold

    # Flops, in the chain of the nearest start flop of the clock that has a
    # scan input after it, so that no spare ends a chain
    set anchor [nearest_inst [dict get $flops_by_clock $clock] $x $y]
    set scan_enable [[$anchor findITerm SE] getNet]
    set next [next_scan_input [[$anchor findITerm QN] getNet]]
    set chain_net [$next getNet]
    $next disconnect
    dict set touched [$chain_net getName] 1
    dict set touched [$scan_enable getName] 1
    [$hold findITerm CLK] connect $spare_clock
    [$hold findITerm SE] connect $scan_enable
    [$hold findITerm SI] connect $chain_net
    set previous $enable
    for {set index 0} {$index < $flop_count} {incr index} {
        set flop [spare_cell $block $spare_flop_master ${cluster}_flop$index $x $y]
        [$flop findITerm D] connect $low_net
        [$flop findITerm CLK] connect $spare_clock
        [$flop findITerm SE] connect $scan_enable
        [$flop findITerm SI] connect $previous
        set previous [spare_net $block ${cluster}_scan$index]
        [$flop findITerm QN] connect $previous
        dict set touched [$previous getName] 1
        lappend cells $flop
    }
    $next connect $previous
    dict set touched [$low_net getName] 1
    dict set touched [$high_net getName] 1
    dict set touched [$enable getName] 1

    # A cluster inside the register slave's fence joins its group, so that
    # legalizing keeps it there; clk_reg clusters outside serve the reset
    # synchronizer and the first ECO's flops beyond the fence.
    if {$clock eq "clk_reg"} {
        if {$fence eq "NULL"} {
            utl::error FLW 962 "Spare cluster $cluster is on clk_reg, but the register slave has no fence."
        }
        set inside 0
        foreach box [[$fence getRegion] getBoundaries] {
            if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                set inside 1
            }
        }
        if {$inside} {
            foreach inst $cells {
                $fence addInst $inst
            }
        }
    }
    lappend added {*}$cells
    puts $spare_record [format "%s %s %.3f %.3f flops %d cells %d tap %s test enable as %s anchor %s before %s" \
        $cluster $clock $x_um $y_um $flop_count [llength $cells] [$tap getName] [$neighbour getName] \
        [$anchor getName] [[$next getInst] getName]]
    incr clusters
}
close $sites

# Revision ties
# Each tie that sets a revision bit gets a tie of the other value beside it,
# so that a metal-only change can step the revision. Its output is open, or
# with ECO_REVISION_ALT_NETS on a net of its own with no load: a later
# revision then swaps the two ties' nets, and no cell goes from no connected
# pin to one, which the frozen check counts as an added cell. Where the
# revision ties are start cells (ECO_REVISION_START_TIES), every cell is
# looked at, not only the ones that this stage adds.
set alternates 0
set tie_candidates $added
if {[eco_setting ECO_REVISION_START_TIES 0]} {
    set tie_candidates [$block getInsts]
}
foreach inst $tie_candidates {
    set master [[$inst getMaster] getName]
    if {![regexp {^TIE(HI|LO)(x1_ASAP7_75t_[A-Z]+)$} $master - value flavour]} {
        continue
    }
    if {![regexp $::env(ECO_REVISION_TIES) [$inst getName] - bit]} {
        continue
    }
    set other [expr {$value eq "HI" ? "LO" : "HI"}]
    lassign [$inst getLocation] x y
    set alternate [spare_cell $block TIE${other}$flavour spare_revision_${bit}_alt $x $y]
    lappend added $alternate
    if {[eco_setting ECO_REVISION_ALT_NETS 0]} {
        set alternate_net [spare_net $block spare_revision_${bit}_alt_out]
        [$alternate findITerm [expr {$other eq "HI" ? "H" : "L"}]] connect $alternate_net
        dict set touched [$alternate_net getName] 1
    }
    puts $spare_record "spare_revision_${bit}_alt TIE${other} beside [$inst getName] (TIE$value)"
    incr alternates
}
close $spare_record
puts "Spares: $clusters clusters, $alternates alternate revision ties"

