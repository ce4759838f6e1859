First synthesis of the full RTL
===============================

This is the first synthesis of the whole design, at commit 10babc9, once the
pixel path, the correction side and the filled top were in. It was run with
``make synth`` from the committed files at the RTL's default of eight kernel
lanes, in the functional mode's constraints at SS. The tool and its settings
are described in ``tools/``.

Result
------

================================ ===================================
Figure                           Value
================================ ===================================
Cells (macros included)          43,851
Standard cells                   43,833 (LVT 7,969, RVT 27,845, SLVT 8,019)
SLVT share                       18.3% (the specification allows 35%)
Area                             19,053 um2, of which 6,937 um2 in standard cells
Flops                            11,270, all DFFHQNx1 to x3
Clock gates                      1,936 ICGx1 (1,910 inferred, 26 in the SRAM wrappers)
Flops behind a clock gate        11,004, 97.6% (the specification asks for 90%)
Worst slack, synthesis estimate  -12 ps against 709 ps
Equivalence with the RTL         proved (``make eqcheck``, 28 s)
================================ ===================================

The synthesis estimate counts wires, the clock tree and port buffers. Its two
worst paths are these (the tool's report lines are in
``tools/logs/synth_full_rtl.txt``):

============================================= =================================== ===========
Start                                         End                                 Slack (ps)
============================================= =================================== ===========
``u_pixel_path.u_axis_in.ready`` flop         port ``s_axis_tready``              -12
``gen_lane[7].u_lane.operand_intensity[4]``   ``gen_lane[7].u_lane.product[14]``  -10
============================================= =================================== ===========

The output path is an artefact of the estimate, which takes an output on a
real clock to lose the whole tree depth (36 ps here). Sign-off counts port
budgets from the registers' mean clock arrival, where the depth cancels.
The multiplier path is within the 3% by which layouts part from the estimate,
and placement repair should recover it. The synthesis report's own timing,
with ideal clocks and unbuffered nets, reads -253 ps. Its worst path starts at
``u_kernel_engine.capture_q``, which drives 104 loads through one inverter
before any buffering, so that figure says little before placement.

Kernel lanes
------------

The lane count was swept at synthesis to see how far it moves the size.

======== ======= ============ =================
Lanes    Cells   Area (um2)   Estimate (ps)
======== ======= ============ =================
2        35,624  17,919       -12
4        38,793  18,324       -10
6        41,338  18,686       -3
8        43,851  19,053       -12
======== ======= ============ =================

Each pair of lanes adds about 2,700 cells. Placement adds port buffers and
repair buffers, and the clock tree and the hold buffers in front of the SRAM
inputs come later. The first placed layout (netlist of commit 17f34c2, 44,055
cells at synthesis) holds 50,138 standard cells without the 5,791 taps, 14%
more than synthesis gave. None of that brings eight lanes near 80,000 placed
cells, so eight, the largest count allowed, is the one nearest that size. It is
also the count at which 256 highlights never stall a 1,024-pixel stripe.

Checks
------

The early sign-off run (lock, sdc, constrained and exceptions in both modes)
passed on this netlist with ideal clocks. Equivalence was also run once on a
copy of the netlist with one AND2 changed into an OR2: the checker ended with
NOT-EQUIVALENT (exit 1) and named the changed cell.

The first placed layout was checked the same way. Its netlist, written from
the placed DEF with the 16 scan chains stitched (11,298 scan flops), was proved
equal to the RTL of commit 17f34c2 with ``scan_en`` held low and the scan
outputs taken off both sides (``make eqcheck-final``, 26 s). The early sign-off
run on that DEF passed lock, the tap rule, sdc (21 items), constrained (19) and
exceptions (3) in both modes, over 49,367 timed endpoints.

Not checked here: hold (synthesis does not time it), the shift mode's slack,
and anything after placement.
