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
reason = "a functional ECO on the signed-off routed layout: ports, pins, outline and every start cell's place stay as released; the cells under except are the gates of the old cones of the changed registers (the highlight count and its crossing, the read data and the read and write responses), which drive nothing once those registers take the new cones (build/eco1/flow/reports/asap7/dibber_udc/base/eco1_edits.txt lists them)"
except = [
    "_048980_", "_049478_", "_049481_", "_049482_", "_049493_", "_049498_", "_049503_", "_049504_",
    "_049506_", "_049507_", "_049508_", "_049509_", "_049513_", "_049527_", "_049529_", "_049533_",
    "_049534_", "_049535_", "_049539_", "_049540_", "_049541_", "_049542_", "_049543_", "_049544_",
    "_049546_", "_049547_", "_049548_", "_049549_", "_049550_", "_049551_", "_049552_", "_049553_",
    "_049554_", "_049555_", "_049556_", "_049557_", "_049558_", "_049559_", "_049560_", "_049562_",
    "_049563_", "_049564_", "_049566_", "_049567_", "_049568_", "_049570_", "_049686_", "_049687_",
    "_049690_", "_049691_", "_049698_", "_049701_", "_049702_", "_049703_", "_049704_", "_049708_",
    "_049709_", "_049712_", "_049713_", "_049752_", "_049753_", "_049779_", "_049780_", "_049781_",
    "_049784_", "_049785_", "_049788_", "_049789_", "_050293_", "_050295_", "_050296_", "_050297_",
    "_050298_", "_050299_", "_050301_", "_050302_", "_050303_", "_050305_", "_050307_", "_050309_",
    "_050419_", "_050420_", "_050430_", "_050438_", "_050448_", "_050449_", "_050456_", "_050457_",
    "_050466_", "_050467_", "_050474_", "_050475_", "_050484_", "_050485_", "_050489_", "_050490_",
    "_053846_", "_053850_", "_053851_", "_053853_", "_053854_", "_053855_", "rebuffer266",
    "rebuffer267", "rebuffer268", "rebuffer269", "rebuffer3461", "rebuffer363", "rebuffer6886"
]

# Targets of the ECO, derived in the run record of the first ECO: no start
# cell moves, the removed cells are the old cones found by the edit, the
# added cells are the patched synthesis's new cells with the buffers of the
# stage and a tenth for repair, and the rerouted nets the touched nets with
# the neighbours that the router moves

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 109

[[goal]]
figure = "cells_added"
max = 600

[[goal]]
figure = "nets_rerouted"
max = 1500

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
