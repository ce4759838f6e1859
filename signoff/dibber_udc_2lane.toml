# Release 3.0: the two-lane derivative of the release 1.3 function, with the
# kernels in two 256x64 macros, laid out in an outline of its own
include = "signoff/dibber_udc_2lane.limits.toml"
design = "eco/lanes2/design.json"

# Clocks of one source, timed together
related_clocks = [["clk_core", "clk_reg"]]

[files]
synth = "build/lanes2/synth/dibber_udc.v"
def = "build/lanes2/layout/results/asap7/dibber_udc/base/6_final.def"
gds = "build/lanes2/layout/results/asap7/dibber_udc/base/6_final.gds"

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
# Deliberate bugs planted in the derivative's patched copy by make
# lanes2-plant: a bank fetch that holds the engine two cycles, the bank
# path's forwarding with one compare dropped, the rebuild raised at the first
# word of a commit instead of after the last, a commit cut short by a core
# reset answered OKAY, and row 0 swept twice on a rebuild

[[fault]]
name = "fetch_two_cycles"
build = "make lanes2-plant MUTANT=tests/faults/lanes2_fetch_two_cycles.patch"
fails = "bench:run/test=fullload,fetchphase"

[[fault]]
name = "compare_dropped_oldest"
build = "make lanes2-plant MUTANT=tests/faults/lanes2_compare_dropped_oldest.patch"
fails = "bench:run/test=sameword,rowready"

[[fault]]
name = "compare_dropped_middle"
build = "make lanes2-plant MUTANT=tests/faults/lanes2_compare_dropped_middle.patch"
fails = "bench:run/test=sameword,rowready"

[[fault]]
name = "compare_dropped_youngest"
build = "make lanes2-plant MUTANT=tests/faults/lanes2_compare_dropped_youngest.patch"
fails = "bench:run/test=sameword,rowready"

[[fault]]
name = "rebuild_first_word"
build = "make lanes2-plant MUTANT=tests/faults/lanes2_rebuild_first_word.patch"
fails = "bench:run/test=rebuildphase,rebuildhold"

[[fault]]
name = "commit_cut_okay"
build = "make lanes2-plant MUTANT=tests/faults/lanes2_commit_cut_okay.patch"
fails = "bench:run/test=resets,commitreset,lastbeaterror,enablefall,axilreset,clearfall,shortframes"

[[fault]]
name = "row_sweep_twice"
build = "make lanes2-plant MUTANT=tests/faults/lanes2_row_sweep_twice.patch"
fails = "bench:run/test=rebuildphase,rebuildhold"
