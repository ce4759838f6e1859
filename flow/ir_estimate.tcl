# Static drop of the placed grid at the typical corner. Cell power is
# vectorless, and each macro takes the specification's figure.

foreach lib $::env(FLOW_TYPICAL_LIBS) {
    read_liberty $lib
}
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(FLOW_CONSTRAINTS)/func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl

# The platform gives M8 and M9 no resistance
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
estimate_parasitics -placement

set_power_activity -input -activity $::env(FLOW_INPUT_ACTIVITY)
report_power > $::env(REPORTS_DIR)/place_power.txt

foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $::env(FLOW_MACRO_POWER) $master]} {
        set_pdnsim_inst_power -inst [$inst getName] -power [expr {[dict get $::env(FLOW_MACRO_POWER) $master] * 1e-3}]
    }
}
foreach net {VDD VSS} {
    analyze_power_grid -net $net -corner default -voltage_file $::env(REPORTS_DIR)/place_ir_$net.csv
}
