# Scan swap: every plain rising-edge flop becomes the scan flop of its drive
# strength, with its enable on scan_en. The stock scan_replace fails on this
# platform, so the swap is done here in the database. Chains are stitched
# after the first global placement.

set block [ord::get_db_block]
set db [ord::get_db]

set scan_en [[$block findBTerm scan_en] getNet]
if {$scan_en eq "NULL"} {
    set scan_en [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_en
}

set excluded $::env(FLOW_SCAN_EXCLUDE)
set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> strength flavour]} continue
    set skip 0
    foreach pattern $excluded {
        if {[string match $pattern [$inst getName]]} { set skip 1 }
    }
    if {$skip} {
        incr kept
        continue
    }
    set scan_master [$db findMaster SDFHx${strength}_ASAP7_75t_$flavour]
    if {$scan_master eq "NULL"} {
        utl::error FLW 921 "No scan flop for $name."
    }

    # The scan flop has the same D, CLK and QN, so the instance keeps its name
    # and nets
    set nets [dict create]
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set inst_name [$inst getName]
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $inst_name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan_inst findITerm $pin] connect $net }
    }
    [$scan_inst findITerm SE] connect $scan_en
    incr swapped
}

foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match DFF* $name] && ![string match DFFHQN* $name]} {
        utl::warn FLW 922 "[$inst getName] ($name) has no scan twin and stays out of the chains."
    }
}
puts "Scan swap: $swapped flops swapped, $kept kept out of the chains"

# Clock gate test enables
# Synthesis ties the test enable of every clock gate that it infers low, which
# would stop the flops behind those gates in shift. Each gate's test enable
# goes to scan_mode instead, and tie cells left with no load go.
set scan_mode [[$block findBTerm scan_mode] getNet]
set rewired 0
set old_nets [dict create]
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set test_enable [$inst findITerm SE]
    set net [$test_enable getNet]
    if {$net eq $scan_mode} continue
    if {$net ne "NULL"} {
        dict set old_nets [$net getName] $net
        $test_enable disconnect
    }
    $test_enable connect $scan_mode
    incr rewired
}
dict for {name net} $old_nets {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr loads }
    }
    if {$loads > 0} continue
    foreach iterm [$net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $net
}
puts "Clock gates: $rewired test enables moved to scan_mode"
