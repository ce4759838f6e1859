# Dibber-UDC 1.5 GHz grade, functional mode (ps, fF)

# Clocks
# clk_reg runs at half the rate of clk_core from the same source and rises
# with every other clk_core edge, so the two are timed together and every
# crossing is a single-cycle 666 ps path.
create_clock -name clk_core -period 666 -waveform {0 333} [get_ports clk_core]
create_clock -name clk_reg -period 1332 -waveform {0 666} [get_ports clk_reg]

set_clock_uncertainty -setup 21 [get_clocks clk_core]
set_clock_uncertainty -setup 43 [get_clocks clk_reg]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_reg}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so their own delays get 10% each way
set macro_cells [get_lib_cells {*/fakeram_256x64 */fakeram_256x128 */fakeram7_64x256 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late 1.10 -cell_delay $macro_cells

# Test controls
# Scan shift and test mode are off in this mode, which closes the scan muxes,
# opens the macros' enables and lets the reset synchronizers drive the resets.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets count from the registers' mean clock arrival
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]
set reg_edge [at_mean_arrival clk_reg]

# Pixel input stream
set pixel_in [get_ports {s_axis_tdata* s_axis_tuser s_axis_tlast s_axis_tvalid}]
set_input_delay {*}$core_edge -max 280 $pixel_in
set_input_delay {*}$core_edge -min 0 $pixel_in
set_output_delay {*}$core_edge -max 390 [get_ports s_axis_tready]
set_output_delay {*}$core_edge -min 0 [get_ports s_axis_tready]

# Pixel output stream
set pixel_out [get_ports {m_axis_tdata* m_axis_tuser m_axis_tlast m_axis_tvalid}]
set_output_delay {*}$core_edge -max 320 $pixel_out
set_output_delay {*}$core_edge -min 0 $pixel_out
set_input_delay {*}$core_edge -max 390 [get_ports m_axis_tready]
set_input_delay {*}$core_edge -min 0 [get_ports m_axis_tready]

# Register port and interrupt
set axil_in [get_ports {s_axil_awaddr* s_axil_awvalid s_axil_wdata* s_axil_wstrb* s_axil_wvalid
    s_axil_bready s_axil_araddr* s_axil_arvalid s_axil_rready}]
set axil_out [get_ports {s_axil_awready s_axil_wready s_axil_bresp* s_axil_bvalid s_axil_arready
    s_axil_rdata* s_axil_rresp* s_axil_rvalid irq}]
set_input_delay {*}$reg_edge -max 700 $axil_in
set_input_delay {*}$reg_edge -min 0 $axil_in
set_output_delay {*}$reg_edge -max 700 $axil_out
set_output_delay {*}$reg_edge -min 0 $axil_out

# Scan ports
set scan_ports_in [get_ports {scan_in* scan_en scan_mode}]
set_input_delay {*}$core_edge -max 355 $scan_ports_in
set_input_delay {*}$core_edge -min 0 $scan_ports_in
set_output_delay {*}$core_edge -max 355 [get_ports scan_out*]
set_output_delay {*}$core_edge -min 0 [get_ports scan_out*]

# Resets
# The raw resets go only into the first stage of their two-stage synchronizers,
# which take both edges, so they carry no input delay. A bound of one period
# of the domain's clock keeps each wire short.
set_max_delay 666 -ignore_clock_latency -from [get_ports rst_core_n]
# Register reset bounded like the core reset, at one clk_reg period
set_max_delay 1332 -ignore_clock_latency -from [get_ports rst_reg_n]
# Either reset edge may come at any time and the first stage resolves it, so
# no hold check applies to the raw resets
set_false_path -hold -from [get_ports {rst_core_n rst_reg_n}]
