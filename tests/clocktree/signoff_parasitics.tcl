# Parasitics of a routed DEF as the sign-off timing extracts them: the
# kit's extraction rules, one set for every corner, with the via resistances
# of the platform's RC settings. The rules hold none, and without them the
# clock latencies come out a few ps off the sign-off figures.

source [file join [file dirname [info script]] .. power layout.tcl]

# Via resistances in ohms; V9 as V8
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(LAYOUT_SPEF)
