# The routed layout with the Liberty of one corner, for the path reports

set corner $::env(PATHS_CORNER)
suppress_message STA 1212
set platform $::env(ASAP7_PLATFORM)
set nldm $platform/lib/NLDM

# Libraries of the corner, three thresholds. The SRAMs have one view only.
foreach flavour {RVT LVT SLVT} {
    foreach family {AO INVBUF OA SIMPLE SEQ} {
        read_liberty [lindex [lsort [glob $nldm/asap7sc7p5t_${family}_${flavour}_${corner}_nldm_2*.lib*]] 0]
    }
}
foreach macro $::env(PATHS_MACROS) {
    read_liberty $nldm/$macro.lib
}

# Layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $::env(PATHS_MACROS) {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(PATHS_DEF)
