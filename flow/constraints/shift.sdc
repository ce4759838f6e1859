# Dibber-UDC scan shift mode (ps, fF)

# Clocks
# Both clocks run at 200 MHz from the tester in shift, in phase, and are timed
# together like in the functional mode.
create_clock -name clk_core -period 5000 -waveform {0 2500} [get_ports clk_core]
create_clock -name clk_reg -period 5000 -waveform {0 2500} [get_ports clk_reg]

set_clock_uncertainty -setup 50 [get_clocks {clk_core clk_reg}]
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
# Shift holds scan_en and scan_mode high: the chains shift through the scan
# muxes, the macros' enables are off, the clock gates are open and the reset
# synchronizers' outputs are held inactive.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets count from the registers' mean clock arrival
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]
set reg_edge [at_mean_arrival clk_reg]

# Core side, scan and resets
set core_in [get_ports {s_axis_tdata* s_axis_tuser s_axis_tlast s_axis_tvalid m_axis_tready
    scan_in* scan_en scan_mode rst_core_n}]
set core_out [get_ports {s_axis_tready m_axis_tdata* m_axis_tuser m_axis_tlast m_axis_tvalid scan_out*}]
set_input_delay {*}$core_edge -max 2000 $core_in
set_input_delay {*}$core_edge -min 0 $core_in
set_output_delay {*}$core_edge -max 2000 $core_out
set_output_delay {*}$core_edge -min 0 $core_out

# Register side
set reg_in [get_ports {s_axil_awaddr* s_axil_awvalid s_axil_wdata* s_axil_wstrb* s_axil_wvalid
    s_axil_bready s_axil_araddr* s_axil_arvalid s_axil_rready rst_reg_n}]
set reg_out [get_ports {s_axil_awready s_axil_wready s_axil_bresp* s_axil_bvalid s_axil_arready
    s_axil_rdata* s_axil_rresp* s_axil_rvalid irq}]
set_input_delay {*}$reg_edge -max 2000 $reg_in
set_input_delay {*}$reg_edge -min 0 $reg_in
set_output_delay {*}$reg_edge -max 2000 $reg_out
set_output_delay {*}$reg_edge -min 0 $reg_out
