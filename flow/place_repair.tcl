# Setup repair on the legal placement, so that placement is judged with the
# cells sized and buffered as the later steps would start from

estimate_parasitics -placement
repair_timing_helper -setup -repair_tns $::env(TNS_END_PERCENT)
detailed_placement
check_placement
estimate_parasitics -placement
report_worst_slack -max
report_tns
