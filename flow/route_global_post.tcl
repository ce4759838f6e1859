# Slew after hold repair
# Hold repair ends the step, and its delay cells are weak drivers. Slew is
# repaired once more, and hold again where the resizing took delay away.
# Case analysis holds scan_en and scan_mode in both modes, which hides their
# trees' slew from repair, so they are freed for it.
global_route -start_incremental
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design_helper
set ::clock_tree_built 1
source $::env(FLOW_ROUTE_SDC)
repair_timing_helper -hold
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_slew.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
