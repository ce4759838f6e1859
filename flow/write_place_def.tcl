# Placed DEF for the open tools, the floorplan check and the early sign-off run
read_db $::env(RESULTS_DIR)/3_place.odb
write_def $::env(RESULTS_DIR)/3_place.def
