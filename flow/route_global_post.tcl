# Slew after hold repair
# Hold repair ends the step, and its delay cells are weak drivers. Slew is
# repaired once more, and hold again where the resizing took delay away.
global_route -start_incremental
repair_design_helper
repair_timing_helper -hold
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_slew.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
