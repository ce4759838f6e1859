# Setup repair on the legal placement, so that placement is judged with the
# cells sized and buffered as the later steps would start from

# A derived layout may bar cells from this repair, which the stock stage
# leaves free: the two-lane derivative's took clock inverters for data on a
# scan chain, where the ECO stage's walk of the chains stops
if {[info exists ::env(FLOW_PLACE_DONT_USE)] && $::env(FLOW_PLACE_DONT_USE) ne ""} {
    set_dont_use $::env(FLOW_PLACE_DONT_USE)
}

estimate_parasitics -placement
repair_timing_helper -setup -repair_tns $::env(TNS_END_PERCENT)
detailed_placement
check_placement
estimate_parasitics -placement
report_worst_slack -max
report_tns
