
# Register reset to the write and read responses
# BVALID and RVALID are also gated by the raw rst_reg_n, since the AXI port
# must hold both low from the start of its reset. The path has no launching
# clock, so it gets the register reset's bound of one clk_reg period, counted
# with the port's output budget. The hold check is off, as for every reset.
set_max_delay 1332 -ignore_clock_latency -from [get_ports rst_reg_n] -to [get_ports {s_axil_bvalid s_axil_rvalid}]
