# Standard-cell power of one bench run at the typical corner (TT, 0.7 V, 25 C)

source [file dirname [info script]]/layout.tcl
read_libraries TT

# The tree exists from the clock tree stage on, so clocks propagate
set stage $::env(LAYOUT_STAGE)
set ::clock_tree_built [expr {$stage ne "place"}]
read_sdc $::env(POWER_SDC)

# Parasitics
if {$::env(LAYOUT_SPEF) ne ""} {
    read_spef $::env(LAYOUT_SPEF)
    set parasitics "extracted (SPEF)"
} else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    set parasitics "estimated from placement with the platform's wire RC"
}

read_saif -scope dibber_udc_tb/dut $::env(POWER_SAIF)

set out [open $::env(POWER_REPORT) w]
puts $out "Dibber-UDC power, run $::env(POWER_RUN), stage $stage"
puts $out ""
puts $out "layout      $::env(POWER_SOURCE)"
puts $out "parasitics  $parasitics"
puts $out "corner      TT, 0.70 V, 25 C"
puts $out "activity    $::env(POWER_SAIF), $::env(POWER_WINDOW)"
puts $out "macros      their power stands in the Macro row and is left out of the standard cells"
puts $out ""
close $out
report_activity_annotation >> $::env(POWER_REPORT)
report_power >> $::env(POWER_REPORT)
