# Dibber-UDC synthesis with gatesyn
# Usage: gatesyn tools/synth.tcl OUT_DIR [KERNEL_LANES]

set out [lindex $argv 0]
set lanes [lindex $argv 1]
if {$out eq ""} { error "usage: gatesyn tools/synth.tcl OUT_DIR \[KERNEL_LANES\]" }
if {![info exists ::env(FLOW_HOME)]} { error "FLOW_HOME must point at OpenROAD-flow-scripts" }
file mkdir $out/reports

set platform $::env(FLOW_HOME)/platforms/asap7
set nldm $platform/lib/NLDM

# Libraries, slow corner
# RVT comes first for the time unit and the clock gate. The macros' views,
# which are in ns and pF, come last.
foreach vt {RVT LVT SLVT} {
    read_liberty [glob $nldm/asap7sc7p5t_{AO,OA,SIMPLE}_${vt}_SS_nldm_211120.lib.gz \
                        $nldm/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
                        $nldm/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
}
set macros {fakeram_256x64 fakeram_256x128 fakeram7_64x256 fakeregfile_128x64}
foreach macro $macros {
    read_liberty $nldm/$macro.lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef [glob $platform/lef/asap7sc7p5t_28_{R,L,SL}_1x_220121a.lef]
foreach macro $macros {
    read_lef $platform/lef/$macro.lef
}
flow_source $platform/setRC.tcl

# Cells
# Scan flops are swapped in by the layout flow. DFFHQx4 has no scan twin, so
# every flop is mapped to the DFFHQN family. ICGx1 is the only clock gate.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* ICG*}
unset_dont_use {ICGx1_ASAP7_75t_R}

set_thread_count 8

# Design
# SYNTH_RTL_DIR names another copy of the RTL, such as a patched one.
set rtl_dir rtl
if {[info exists ::env(SYNTH_RTL_DIR)]} {
    set rtl_dir $::env(SYNTH_RTL_DIR)
}
set rtl [lsort [glob $rtl_dir/*.sv]]
if {$lanes ne ""} {
    read_rtl -top dibber_udc -parameter KERNEL_LANES=$lanes $rtl
} else {
    read_rtl -top dibber_udc $rtl
}

# Registers
# Keep every register of the RTL under its own name and polarity, so that the
# sign-off comparison against the RTL can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Kept nets
# SYNTH_KEEP_NETS names nets, such as the outputs of the revision tie cells,
# that keep their names, drive only the loads that the RTL gives them and get
# no buffers. Nothing else holds an instantiated tie cell to its own readers,
# and a metal-only change that moves one revision bit needs that net whole.
if {[info exists ::env(SYNTH_KEEP_NETS)] && $::env(SYNTH_KEEP_NETS) ne ""} {
    set kept_nets [get_nets $::env(SYNTH_KEEP_NETS)]
    if {[llength $kept_nets] == 0} { error "SYNTH_KEEP_NETS matches no net: $::env(SYNTH_KEEP_NETS)" }
    set_dont_touch $kept_nets
}

# Clock gating
# A gate serves at least 16 register bits. With a gate for every enable, the
# 2,000 gates needed a clock tree above them that ran at the full rate and
# cost the idle run 20% of the workload's power.
set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 16

# Constraints
# SYNTH_SDC names another functional SDC, such as a speed grade's.
set sdc flow/constraints/func.sdc
if {[info exists ::env(SYNTH_SDC)]} {
    set sdc $::env(SYNTH_SDC)
}
read_sdc -read_dir /opt/signoff $sdc

# High effort also builds at medium effort and keeps the better netlist; on
# this design it took 3.5% off the cells and a third off the SLVT count for
# about a minute of run time.
synthesize -effort high -stages $out/hints
write_hints $out/hints
write_netlist $out/dibber_udc.v

# Reports
report_results > $out/reports/results.txt
report_cell_usage -flat > $out/reports/cells.txt
report_design_area > $out/reports/area.txt
report_checks -path_count 20 > $out/reports/paths.txt
report_estimate -path_count 4 > $out/reports/estimate.txt
report_check_types > $out/reports/checks.txt
write_register_record -flat $out/reports/registers.tsv

# Flops, clock gates and threshold mix
set cells 0
set area 0.0
array set flavour {L 0 R 0 SL 0}
foreach cell [get_cells *] {
    if {[get_property $cell is_macro]} continue
    incr cells
    set area [expr {$area + [get_property $cell area]}]
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [get_property $cell ref_name] -> vt]} { incr flavour($vt) }
}
set slvt $flavour(SL)

set flops {}
foreach flop [all_registers -edge_triggered -cells] {
    if {![get_property $flop is_macro]} { lappend flops $flop }
}
set gated 0
foreach flop $flops {
    set clock_pin [get_pins -of_objects $flop -filter "is_register_clock == true"]
    set drivers [get_fanin -to $clock_pin -only_cells -levels 1]
    foreach driver $drivers {
        if {[string match ICG* [get_property $driver ref_name]]} { incr gated; break }
    }
}
set flop_count [llength $flops]
set gate_count [llength [get_cells -filter "ref_name =~ ICG*" *]]

set summary [open $out/reports/summary.txt w]
puts $summary [format "%-28s %s" "KERNEL_LANES" [expr {$lanes eq "" ? "default" : $lanes}]]
puts $summary [format "%-28s %d" "standard cells" $cells]
puts $summary [format "%-28s %.1f" "standard cell area (um2)" $area]
puts $summary [format "%-28s %d" "macros" [llength [get_cells -filter "is_macro == true" *]]]
puts $summary [format "%-28s %d" "flops" $flop_count]
puts $summary [format "%-28s %d" "clock gates" $gate_count]
puts $summary [format "%-28s %d" "gated flops" $gated]
puts $summary [format "%-28s %.1f" "gated share (%)" [expr {$flop_count ? 100.0 * $gated / $flop_count : 0}]]
puts $summary [format "%-28s %d / %d / %d" "LVT / RVT / SLVT cells" $flavour(L) $flavour(R) $flavour(SL)]
puts $summary [format "%-28s %.1f" "SLVT share (%)" [expr {$cells ? 100.0 * $slvt / $cells : 0}]]
puts $summary [format "%-28s %.1f" "worst slack, unrepaired (ps)" [worst_slack -max]]
puts $summary [format "%-28s %.1f" "total negative, unrepaired (ps)" [total_negative_slack -max]]
close $summary
