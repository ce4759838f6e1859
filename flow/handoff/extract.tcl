# Parasitics of the routed layout at one corner

foreach lef $::env(HANDOFF_LEFS) {
    read_lef $lef
}
read_def $::env(HANDOFF_DEF)

# Via resistance
# The technology LEF gives the cut layers none. The platform's RC settings give
# each in kilohms, and the extraction takes ohms.
set tech [ord::get_db_tech]
set settings [open $::env(HANDOFF_RC_SETTINGS)]
foreach line [split [read $settings] \n] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> cut kilohms]} {
        [$tech findLayer $cut] setResistance [expr {$kilohms * 1000.0}]
    }
}
close $settings

# Extraction
define_process_corner -ext_model_index $::env(HANDOFF_RC_MODEL) $::env(HANDOFF_CORNER)
extract_parasitics -ext_model_file $::env(HANDOFF_RC_RULES)
write_spef $::env(HANDOFF_SPEF)
