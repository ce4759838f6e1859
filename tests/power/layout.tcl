# The stage's layout from its LEFs and DEF, and the Liberty of one corner, for
# the power and metrics scripts

set platform $::env(ASAP7_PLATFORM)

# Standard cells of the three flavours at TT, SS or FF. The macros have a
# single view.
proc read_libraries {corner} {
    set nldm $::platform/lib/NLDM
    foreach flavour {RVT LVT SLVT} {
        foreach family {AO INVBUF OA SIMPLE} {
            read_liberty [lindex [lsort [glob $nldm/asap7sc7p5t_${family}_${flavour}_${corner}_nldm_2*.lib*]] 0]
        }
        read_liberty $nldm/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
    }
    foreach macro $::env(LAYOUT_MACROS) {
        read_liberty $nldm/$macro.lib
    }
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $::env(LAYOUT_MACROS) {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(LAYOUT_DEF)
