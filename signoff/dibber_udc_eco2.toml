# Release 1.2: spare clusters and a metal-programmable revision, as an ECO on
# the release 1.1 layout
include = "signoff/dibber_udc_eco2.limits.toml"
design = "eco/eco2/design.json"

# Clocks of one source, timed together
related_clocks = [["clk_core", "clk_reg"]]

[files]
synth = "build/eco2/synth/dibber_udc.v"
def = "build/eco2/flow/results/asap7/dibber_udc/base/6_final.def"
gds = "build/eco2/flow/results/asap7/dibber_udc/base/6_final.gds"

# The release 1.1 layout is the start. Cells may only be added to it, and
# the start cells that the revision change replaces are removed.
[frozen]
start = "build/eco1/flow/results/asap7/dibber_udc/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "spares and a metal-programmable revision on the signed-off 1.1 routed layout: ports, pins, outline and every start cell's place stay as released; the cells under except are the gates of the old cones of the read data register's bits 7 to 4, which took their constant REVISION from the address decode and drive nothing once those bits take their tie cells (build/eco2/flow/reports/asap7/dibber_udc/base/eco2_edits.txt lists them)"
except = [
    "_049565_", "_049569_", "eco1__050017_", "eco1__050018_", "eco1__050019_", "eco1__050020_",
    "eco1__050021_", "eco1__050022_", "eco1__050025_", "eco1__050026_", "eco1__050027_",
    "eco1__050028_", "eco1__050030_", "eco1__050031_", "eco1__050032_", "eco1__050033_",
    "eco1__050035_", "eco1__050036_", "eco1__050037_"
]

# Targets of the ECO, derived in the run record Second ECO: no start cell
# moves; the removed cells are the old cones found by the edit; the added
# cells are the spare plan's, the edit's, the alternate ties and one
# isolation buffer for each start net that the new cones read, with a tenth
# for repair; the rerouted nets are the nets that the stage touches, those
# of the removed cells and the neighbours that the router moves, at the
# share measured on a trial layout

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 19

[[goal]]
figure = "cells_added"
max = 1420

[[goal]]
figure = "nets_rerouted"
max = 1100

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
hold = { scan_en = 0, scan_mode = 0, "SDFH*/SI" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the 16 chains are stitched by location after global placement, the first ECO's new flops and the spare flops joining a chain of their clock; the test enables of the clock gates that synthesis infers, and of the spare clock gates, are joined to scan_mode there too. The scan inputs are held as well: the last spare flop of each cluster reaches the design only through the next functional flop's SI, which the equivalence otherwise left undecided (53 registers), and in function no scan flop selects SI, since make scan-enable finds every SE pin on scan_en through buffers and inverter pairs"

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
build = "make eco2-copy"
fails = "bench:run/test=highlights"

[[fault]]
name = "bank_forwarding_oldest"
patch = "tests/faults/bank_forwarding_oldest.patch"
build = "make eco2-copy"
fails = "bench:run/test=highlights"

[[fault]]
name = "late_row_build"
patch = "tests/faults/late_row_build.patch"
build = "make eco2-copy"
fails = "bench:run/test=workload"

[[fault]]
name = "late_row0_build"
patch = "tests/faults/late_row0_build.patch"
build = "make eco2-copy"
fails = "bench:run/test=workload"

[[fault]]
name = "stage_wake_from_port_register"
patch = "tests/faults/stage_wake_from_port_register.patch"
build = "make eco2-copy"
fails = "bench:run/test=workload"

[[fault]]
name = "unit_wake_from_core_init"
patch = "tests/faults/unit_wake_from_core_init.patch"
build = "make eco2-copy"
fails = "bench:run/test=idle"
