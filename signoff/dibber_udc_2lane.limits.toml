# Dibber-UDC sign-off limits of the two-lane derivative: the block's limits
# at two kernel lanes, with the kernels in 256x64 macros and an outline of
# its own

kind = "block"
kit = "asap7"
cells = 96000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeregfile_128x64 = 2.5, fakeram_256x64 = 2.0, fakeram_256x128 = 3.0 }

# Clocks

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.709
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "clk_reg"
modes = ["func"]
period_ns = 1.418
uncertainty_ns = [0.008, 0.043]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.050]

# Pixel stream handshakes, from the spine's far end

[[timing.port]]
name = "s_axis_tready"
modes = ["func"]
output_ns = [0.0, 0.390]

[[timing.port]]
name = "m_axis_tready"
modes = ["func"]
input_ns = [0.0, 0.390]

# Pixel streams

[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.280]

[[timing.port]]
name = "m_axis_*"
modes = ["func"]
output_ns = [0.0, 0.320]

# Register port and interrupt

[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_ns = [0.0, 0.700]
output_ns = [0.0, 0.700]

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 0.700]

# Scan ports carry no data in functional mode
[[timing.port]]
name = "scan_*"
modes = ["func"]
optional = true
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

# Scan shift

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Drivers and loads

[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Throughput

[[goal]]
figure = "bench_pixels_per_kcycle"
min = 1990

# Outline: fixed at RTL freeze by 62% starting utilization of the
# derivative's own netlist on a 1.6:1 core with its long edge south, and at
# least 10% below the 1.x die of 31,722 um2

[[goal]]
figure = "die_area_um2"
max = 28550
