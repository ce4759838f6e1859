include = "signoff/dibber_udc.limits.toml"
design = "design.json"

# Clocks of one source, timed together
related_clocks = [["clk_core", "clk_reg"]]

[files]
synth = "build/synth/dibber_udc.v"
def = "build/flow/results/asap7/dibber_udc/base/6_final.def"
gds = "build/flow/results/asap7/dibber_udc/base/6_final.gds"

# Modes

[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/shift.sdc"]

# Macros

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

# Scan

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the 16 chains are stitched by location after global placement; the test enables of the clock gates that synthesis infers are joined to scan_mode there too"

# Resets

[[crossing]]
scheme = "synchroniser"
from = ["rst_core_n", "rst_reg_n"]
modes = ["func"]
reason = "raw resets from outside, each taken through a two-stage synchronizer on both edges"

[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_wdata[30]", "s_axil_wdata[31]"]
reason = "registers are word-aligned, so address bits 1:0 are ignored, and no register or table entry has bits 31:30"

# Faults

# Read-add-write forwarding in the correction banks
[[fault]]
name = "bank_forwarding"
patch = "tests/faults/bank_forwarding.patch"
fails = "bench:run/test=highlights"

[[fault]]
name = "bank_forwarding_oldest"
patch = "tests/faults/bank_forwarding_oldest.patch"
fails = "bench:run/test=highlights"

# Correction row started too late for its first image row
[[fault]]
name = "late_row_build"
patch = "tests/faults/late_row_build.patch"
fails = "bench:run/test=workload"

# Not caught yet, since the workload's frames leave row 0 time enough. With
# every highlight of a workload frame on rows 14 and 16, all of them cover
# correction row 0, and the input stalls with this patch and not without it.
[[fault]]
name = "late_row0_build"
patch = "tests/faults/late_row0_build.patch"
fails = "bench:run/test=workload"

# Clock-gate levels raised with their data instead of a cycle ahead
[[fault]]
name = "stage_wake_from_port_register"
patch = "tests/faults/stage_wake_from_port_register.patch"
fails = "bench:run/test=workload"

[[fault]]
name = "unit_wake_from_core_init"
patch = "tests/faults/unit_wake_from_core_init.patch"
fails = "bench:run/test=idle"
