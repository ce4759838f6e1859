# Release 2.2: the 1.5 GHz speed grade with the port mends and the mends to the fall of ENABLE, laid out afresh
# from its own synthesis in the outline and pins of release 1.0
include = "signoff/dibber_udc_1500.limits.toml"
design = "eco/grade22/design.json"

# Clocks of one source, timed together
related_clocks = [["clk_core", "clk_reg"]]

[files]
synth = "build/grade22/synth/dibber_udc.v"
def = "build/grade22/layout/results/asap7/dibber_udc/base/6_final.def"
gds = "build/grade22/layout/results/asap7/dibber_udc/base/6_final.gds"

# The grade drops into the slot of the 1.x block in the SoC
[frozen]
start = "build/flow/results/asap7/dibber_udc/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the slot: release 2.2 replaces the 1.x block in the same place of the SoC, so its ports, pin shapes, pin order, die and core are those of the release 1.0 routed layout, while its cells, placement and wires are its own"

# Modes

[[mode]]
name = "func"
sdc = ["flow/constraints/func_1500.sdc", "flow/constraints/reset_responses_1500.sdc"]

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

# Registers that synthesis moved
# The grade keeps the 3x3 window's luma sum as a carry-save pair from stage
# 7 to the detail of stage 8, and synthesis splits that pair otherwise than
# the RTL does. make eqcheck-grade22 proves the synthesis equal to the RTL
# with registers free (exit 0), and the register-by-register comparison
# finds 78 registers of the pair and the detail different (run record 1.5
# GHz grade).

[[retimed]]
registers = ["u_pixel_path.u_correct.s7_window_carry*", "u_pixel_path.u_correct.s7_window_sum*", "u_pixel_path.u_correct.s8_detail*"]
reason = "synthesis splits the window sum's carry-save pair (stage 7) and the detail computed from it (stage 8) otherwise than the RTL; make eqcheck-grade22 proves the synthesized netlist equal to the RTL with registers free"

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
# Deliberate bugs planted in the grade's patched copy by make grade22-plant:
# the bank path's restructured forwarding with one compare dropped, a row
# taken as ready in the cycle of the engine's done, the engine's new request
# stage left out of its empty state, the row rebuild's crossing a cycle late
# on either side, and the unit's clock woken by the start-up clear alone

[[fault]]
name = "compare_dropped_oldest"
build = "make grade22-plant MUTANT=tests/faults/grade1500_compare_dropped_oldest.patch"
fails = "bench:run/test=sameword,rowready"

[[fault]]
name = "compare_dropped_middle"
build = "make grade22-plant MUTANT=tests/faults/grade1500_compare_dropped_middle.patch"
fails = "bench:run/test=sameword,rowready"

[[fault]]
name = "compare_dropped_youngest"
build = "make grade22-plant MUTANT=tests/faults/grade1500_compare_dropped_youngest.patch"
fails = "bench:run/test=sameword,rowready"

[[fault]]
name = "row_ready_early"
build = "make grade22-plant MUTANT=tests/faults/grade1500_row_ready_early.patch"
fails = "bench:run/test=sameword,rowready"

[[fault]]
name = "request_stage_uncounted"
build = "make grade22-plant MUTANT=tests/faults/grade1500_request_stage_uncounted.patch"
fails = "bench:run/test=sameword,rowready"

[[fault]]
name = "rebuild_event_reg_late"
build = "make grade22-plant MUTANT=tests/faults/rebuild_event_reg_late.patch"
fails = "bench:run/test=rebuild,rebuildtime"

[[fault]]
name = "rebuild_toggle_core_late"
build = "make grade22-plant MUTANT=tests/faults/rebuild_toggle_core_late.patch"
fails = "bench:run/test=rebuild,rebuildtime"

[[fault]]
name = "unit_wake_from_core_init"
build = "make grade22-plant MUTANT=tests/faults/unit_wake_from_core_init.patch"
fails = "bench:run/test=idle"
