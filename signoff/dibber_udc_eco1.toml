# Release 1.1: the highlight drop count, as an ECO on the release 1.0 layout
include = "signoff/dibber_udc_eco1.limits.toml"
design = "eco/eco1/design.json"

# Clocks of one source, timed together
related_clocks = [["clk_core", "clk_reg"]]

[files]
synth = "build/eco1/synth/dibber_udc.v"
def = "build/eco1/flow/results/asap7/dibber_udc/base/6_final.def"
gds = "build/eco1/flow/results/asap7/dibber_udc/base/6_final.gds"

# The release layout is the start. Cells may only be added to it, and the
# start cells that the change replaces are removed.
[frozen]
start = "build/flow/results/asap7/dibber_udc/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "a functional ECO on the signed-off routed layout: ports, pins, outline and every start cell's place stay as released"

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
reason = "scan flops are swapped in after the floorplan and the 16 chains are stitched by location after global placement, the ECO's new flops joining a chain of their clock; the test enables of the clock gates that synthesis infers are joined to scan_mode there too"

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
# The release's planted faults, in the released RTL, carried into the
# patched copy by make eco1-copy

[[fault]]
name = "bank_forwarding"
patch = "tests/faults/bank_forwarding.patch"
build = "make eco1-copy"
fails = "bench:run/test=highlights"

[[fault]]
name = "bank_forwarding_oldest"
patch = "tests/faults/bank_forwarding_oldest.patch"
build = "make eco1-copy"
fails = "bench:run/test=highlights"

[[fault]]
name = "late_row_build"
patch = "tests/faults/late_row_build.patch"
build = "make eco1-copy"
fails = "bench:run/test=workload"

[[fault]]
name = "late_row0_build"
patch = "tests/faults/late_row0_build.patch"
build = "make eco1-copy"
fails = "bench:run/test=workload"

[[fault]]
name = "stage_wake_from_port_register"
patch = "tests/faults/stage_wake_from_port_register.patch"
build = "make eco1-copy"
fails = "bench:run/test=workload"

[[fault]]
name = "unit_wake_from_core_init"
patch = "tests/faults/unit_wake_from_core_init.patch"
build = "make eco1-copy"
fails = "bench:run/test=idle"
