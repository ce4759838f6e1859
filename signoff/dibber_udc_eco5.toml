# Release 1.5: the release 1.4 function with the mends to the fall of ENABLE, laid out afresh
# from its own synthesis in the outline and pins of release 1.0
include = "signoff/dibber_udc_eco3.limits.toml"
design = "eco/eco5/design.json"

# Clocks of one source, timed together
related_clocks = [["clk_core", "clk_reg"]]

[files]
synth = "build/eco5/synth/dibber_udc.v"
def = "build/eco5/layout/results/asap7/dibber_udc/base/6_final.def"
gds = "build/eco5/layout/results/asap7/dibber_udc/base/6_final.gds"

# The new layout drops into the slot of the 1.x block in the SoC
[frozen]
start = "build/flow/results/asap7/dibber_udc/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the slot: release 1.5 replaces the earlier 1.x block in the same place of the SoC, so its ports, pin shapes, pin order, die and core are those of the release 1.0 routed layout, while its cells, placement and wires are its own"

# Modes

[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc", "flow/constraints/reset_responses.sdc"]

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
hold = { scan_en = 0, scan_mode = 0, "SDFH*/SI" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the 16 chains are stitched by location after global placement, each beginning and ending at the flop nearest its ports, and the spare flops join a chain of their clock; the test enables of the clock gates that synthesis infers, and of the spare clock gates, are joined to scan_mode there too. The scan inputs are held as well: the last unused spare flop of each cluster reaches the design only through the next flop's SI, which the equivalence otherwise leaves undecided, and in function no scan flop selects SI, since make scan-enable finds every SE pin on scan_en through buffers and inverter pairs"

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
# patched copy by make eco5-copy

[[fault]]
name = "bank_forwarding"
patch = "tests/faults/bank_forwarding.patch"
build = "make eco5-copy"
fails = "bench:run/test=highlights"

[[fault]]
name = "bank_forwarding_oldest"
patch = "tests/faults/bank_forwarding_oldest.patch"
build = "make eco5-copy"
fails = "bench:run/test=highlights"

[[fault]]
name = "late_row_build"
patch = "tests/faults/late_row_build.patch"
build = "make eco5-copy"
fails = "bench:run/test=workload"

[[fault]]
name = "late_row0_build"
patch = "tests/faults/late_row0_build.patch"
build = "make eco5-copy"
fails = "bench:run/test=workload"

[[fault]]
name = "stage_wake_from_port_register"
patch = "tests/faults/stage_wake_from_port_register.patch"
build = "make eco5-copy"
fails = "bench:run/test=workload"

[[fault]]
name = "unit_wake_from_core_init"
patch = "tests/faults/unit_wake_from_core_init.patch"
build = "make eco5-copy"
fails = "bench:run/test=idle"
