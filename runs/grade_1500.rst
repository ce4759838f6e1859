1.5 GHz grade
=============

Release 2.0 is a speed grade of the release 1.3 function at 666 ps
(1.50 GHz) for ``clk_core`` and 1,332 ps for ``clk_reg``, laid out afresh
in the outline, pins and pin order of 1.x. Every port budget stays in ps as
the specification gives it, so every internal slack falls by 43 ps and the
ports keep what they had. This record gives the measurement that set the
work list, the changes by endpoint class, the placement judged against the
1.0 loss of each class, and the grade's layout on sign-off's own extraction.
Figures name the make target that gave them. Unless said otherwise, the
layout is the one that ``make grade1500`` builds at commit 628dfc4 (sha256
of ``6_final.def`` given in the run record Release 2.0 run).

The 1.3 layout at 666 ps
------------------------

``make grade1500-whatif`` extracts the 1.3 routed layout as sign-off does
(``tests/clocktree/signoff_parasitics.tcl``, equal to sign-off's own SS
SPEF), times it with the grade's SDC and sorts every endpoint within 50 ps
of failing into classes by its start and end (``tests/grade/endpoints.tcl``,
``tests/grade/endpoint_classes.py``). Depth is the cells of the worst path
and, in brackets, the buffers and inverters among them.

========================== ======= ========= ========== =============== ===============
Class                      Below 0 Below +50 Worst (ps) Worst at 709 ps Cells (buffers)
========================== ======= ========= ========== =============== ===============
m_axis_tready              6       10        -29.4      +13.6           6 (5)
scan_in                    2       13        -40.1      +2.9            4 (4)
pixel in                   0       12        +1.0       +44.0           10 (2)
pixel out                  0       1         +44.2      -               15 (12)
clock-gate enables         0       29        +3.0       +46.0           28 (13)
SRAM access                0       8         +12.0      -               25 (19)
kernel multiply            77      376       -21.4      +21.6           33 (13)
kernel products into banks 82      308       -24.6      +18.4           34 (12)
correction banks           26      365       -15.0      +28.0           28 (11)
kernel engine control      2       42        -9.8       +33.2           34 (14)
shading                    56      252       -22.2      +20.8           30 (14)
luma window and detector   5       16        -18.2      +24.8           29 (11)
subtract and blend         13      293       -13.3      +29.7           31 (13)
stream ports               0       39        +33.3      -               26 (17)
========================== ======= ========= ========== =============== ===============

The classes not listed (scan_out, AXI4-Lite and ``irq``, register slave,
row delay, core control) have no endpoint below +50 ps. In all 269
endpoints fail and 1,764 lie below +50 ps; the worst is -40.1 ps. Hold at
FF stays +6.6 ps and shift +2,520.7 ps at SS, since neither depends on the
period. The 1.3 RTL synthesized against the grade's SDC gives 43,594 cells
and misses 666 ps by 8 ps on the synthesis estimate
(``build/grade1500/synth_13``). Every class with an endpoint below +50 ps at
666 ps is on the work list.

Changes by class
----------------

The RTL changes are patches after release 1.3's (``eco/grade1500/rtl_*.patch``,
``model.patch``, ``tb.patch``), applied by ``make grade1500-copy``. The
worst slacks on the right are the grade's signed-off layout on sign-off's
extraction (``make grade1500-whatif`` with ``WHATIF_LAYOUT`` on the grade's
``6_final.def``).

.. list-table::
   :header-rows: 1
   :widths: 16 60 12 12

   * - Class
     - Change
     - 1.3 at 666
     - Grade
   * - ``m_axis_tready``
     - The output stage (201 cells, 13 clock gates) fenced in 36 x 14 um
       beside the pin, so the trunk to the 98 hold selects is short and
       ``m_axis_tdata`` spends its own 325 ps on the wires to its pins
       (Dibber-UDC floorplan, 1.5 GHz grade)
     - -29.4
     - +14.8
   * - ``scan_in``
     - Chains begin and end at the flops nearest their ports; hold padding
       that the final tree left on the heads comes off in the last routed
       ECO
     - -40.1
     - +16.5
   * - pixel in
     - ``stage_hold_q`` and the line-RAM address no longer read
       ``s_axis_tvalid`` or the advance; the stage hold count runs off
       registered levels
     - +1.0
     - +43.9
   * - clock-gate enables
     - The enables of the kernel queue's slot gates, which came from
       ``row_q`` through the row compare, come straight from registers
       (``slot_open_q``) set from the record on its way from the list, a
       cycle ahead; the unit's wake and hold count run off registered
       levels (``pixel_wake_q``)
     - +3.0
     - above +50
   * - SRAM access
     - Line-RAM address from registers, off the advance
     - +12.0
     - +37.2
   * - kernel multiply
     - The lane's product as four 7 x 5 partial products, registered, then
       a rounded sum (lane multiply 402 to 342 ps standalone at SS)
     - -21.4
     - +24.5
   * - kernel products into banks
     - The product registered in the lane; the bank request delayed one
       stage in the engine beside it, so each bank keeps three cycles from
       read to write and three compares (design review row 34)
     - -24.6
     - above +50
   * - correction banks
     - The read-add-write loop restructured, not staged: two-way operand
       choice, carry-select add, the clear carried as a flag (363 to
       306 ps standalone)
     - -15.0
     - +36.5
   * - kernel engine control
     - Row limits registered at the job start; lane masks from a counted
       down room; the new stage counted in the engine's empty state
     - -9.8
     - above +50
   * - shading
     - The gain product in three parts with a rounding stage of its own
     - -22.2
     - +18.0
   * - luma window and detector
     - Luma and the window sum started in carry-save form
     - -18.2
     - +42.4
   * - subtract and blend
     - Sample registered before the subtraction, a local blend weight, the
       clamp in a stage of its own
     - -13.3
     - +19.6
   * - stream ports, pixel out
     - none
     - +33.3, +44.2
     - above +50

Placement against sign-off
--------------------------

Port paths lost about 37 ps from the first placement to sign-off in 1.0, so
each class is judged at placement against the loss that it showed in 1.0.
``make grade1500-placed-classes`` times the grade's placement (placement
parasitics, ideal clocks) and the 1.0 placement and signed-off layout at
709 ps with the same script. Expected is the grade's placed worst less the
1.0 loss. The port classes lie above +50 ps at placement, so their placed
worst is read from the list (``build/grade1500/whatif/grade_placed.tsv``).

========================== ============ ========== ============== ====== ======== ===========
Class                      Grade placed 1.0 placed 1.0 signed off Loss   Expected Grade signed
========================== ============ ========== ============== ====== ======== ===========
m_axis_tready              +60.8        +83.8      +16.7          67.1   -6.3     +14.8
scan_in                    +178.2       +100.3     +7.0           93.3   +84.9    +16.5
pixel in                   +154.4       +76.8      +44.2          32.6   +121.8   +43.9
kernel multiply            +15.4        +20.3      +24.8          -4.5   +19.9    +24.5
correction banks           +38.4        +23.1      +30.5          -7.4   +45.8    +36.5
kernel engine control      +40.6        +27.3      +33.2          -6.0   +46.6    above +50
shading                    +12.6        +20.5      +21.4          -0.9   +13.5    +18.0
luma window and detector   +20.6        +40.8      +21.9          18.8   +1.8     +42.4
subtract and blend         +14.5        +19.8      +29.5          -9.6   +24.1    +19.6
========================== ============ ========== ============== ====== ======== ===========

The core classes gain or lose a few ps from placement to sign-off, as in
1.0, and land near their expected figures. ``m_axis_tready`` was expected at
-6.3 ps and signed off at +14.8 ps: in 1.0 much of its loss came from the
trunk's wire, which the fence has taken away. ``scan_in`` has no hold
padding at placement, and its loss is almost all that padding: the chain
heads are clocked about 40 ps before the core's mean arrival at SS and 40 ps
after it at FF, so the paths must be slow at FF and fast at SS at once. In
the first routed layout two heads signed off at -0.7 and -0.3 ps with
37.6 ps of hold to spare at FF; the routed ECO that takes such padding off
(``flow/eco/hold_trim.tcl``) brought the class to +16.5 ps. The luma class
lost 18.8 ps in 1.0 and was expected at +1.8 ps; the carry-save start kept
it at +42.4 ps. No class missed at placement, so no setting of the tools was
changed for timing.

Synthesis and layout
--------------------

=================================== ============== ==================
Figure                              Release 1.3    Grade
=================================== ============== ==================
Period of ``clk_core`` (ps)         709            666
Synthesized cells                   43,219         44,365
Synthesized flops                   12,082         13,384
Clock gates                         794            883
SLVT share at synthesis             11.1%          9.4%
Synthesis estimate against period   11 ps short    6 ps short
Placed standard cells (with spares) 58,699         60,493
of them spare cells                 1,222 (1.2)    1,222
Utilization                         70.0%          71.9%
SLVT share of cells                 17.1%          18.6%
Flops behind clock gates            97.8%          98.0%
=================================== ============== ==================

Synthesis is ``make grade1500-synth`` (``tools/synth.tcl`` at the grade's
SDC), the layout figures ``make metrics`` on the grade's layout. The grade
has 1,302 flops more than 1.3, the new stages; its gated share is 98.0%
(13,123 of 13,384). The layout is ``make grade1500``: the grade's own
floorplan, placement, clock tree, repair and route (``build/grade1500/flow``),
then the spares and the REVISION ties' alternates by the 1.2 ECO stage and
the last routed ECO (``build/grade1500/layout``). The first layout had four
root delay stages on ``clk_reg`` and put its port registers 33.5 ps after
the core's at SS, over the 30 ps that ``make metrics`` allows; the grade's
bias of 25 ps gives three stages and 2.9 ps.

Signed-off timing
-----------------

On sign-off's extraction the grade's worst setup at SS in ``func`` is
+14.8 ps, from ``m_axis_tready`` to ``u_pixel_path.u_axis_out.m_axis_tuser``
(six cells, three of them buffers). The worst core path is the kernel lane's
partial product into ``high_high_q`` at +24.5 ps. The worst hold at FF is
+6.5 ps. 233 endpoints lie below +50 ps, against 1,764 of the 1.3 layout at
666 ps. Sign-off's own checks of the layout and its timing, run alone
(``signoff run signoff/dibber_udc_1500.toml --only`` frozen, electrical,
slack, clocks, sdc, constrained, exceptions, structure, placement, routing,
parasitics, corners, grid and macros), pass all 14, with the same worst
setup and hold (+14.821 and +6.532 ps) and the frozen ports, pins, pin order
and outline of the 1.0 layout:

::

    PASS  frozen       4 of 4 items passed, 125 s
    PASS  electrical   13 of 13 items passed, 200 s
    PASS  slack        33 of 33 items passed, 203 s
    PASS  clocks       16 of 16 items passed
    figures: die_area_um2=31721 core_area_um2=30936 cell_area_um2=9691.8 wire_length_um=5.6102e+05
    period_ns=0.666 setup_slack_ns=0.014821 hold_slack_ns=0.006532 timed_endpoints=56027

The first grade layout failed ``electrical`` on 52 pins: a spare cluster by
the reset synchronizer in the south-west took its scan enable from a net of
the register slave's fence, at 406 ps of slew against 320 ps. The last
routed ECO buffers such nets (one buffer), with the scan case lifted for
that repair. The same run failed ``frozen`` on the netlist, where each
alternate tie's net had the cell's own name; the nets are now
``spare_revision_N_alt_out``.

Power at 1.5 GHz
----------------

``make power`` on the grade's layout, with the grade's bench at 666 ps on
the routed netlist and the grade's SDC, at TT 25 C, standard cells alone
(``POWER_TOOL=laypnr`` as for 1.2 and 1.3):

========= ========== ======== ======== ========= ========== ======================
Run       Cells (mW) Seq (mW) Comb     Clock     Macros     Ratio to full load
========= ========== ======== ======== ========= ========== ======================
workload  51.0       20.6     11.7     18.7      63.0       
idle      1.538      0.320    0.068    1.150     2.32       3.0% (at most 15%)
halfrate  23.91      8.22     4.99     10.7      15.6       46.9% (at most 50%)
========= ========== ======== ======== ========= ========== ======================

Release 1.3 draws 43.7 mW at 709 ps (30.98 mW per GHz), the grade 51.0 mW at
666 ps (33.97 mW per GHz). The clock alone would give 46.5 mW; the other
4.5 mW come from the new flops and their logic: the kernel engine draws
5.94 mW against 4.02 (the registered partial products), the shading 6.02
against 4.59 (the product in three parts and its rounding stage), the
subtract and blend 4.28 against 3.40, and the clock tree 18.7 mW against
16.7, of which 1.1 mW is the clock's rate and the rest the 1,302 new flops
and 89 new gates. The SLVT share went from 17.1% to 18.6%, which adds
leakage only, and idle power rose from 1.45 to 1.54 mW. Half rate keeps
3.1 points of room, one more than 1.3 had.

Equivalence
-----------

Sign-off's ``rtl`` check first failed on 78 registers of the subtract stage:
the two halves of the window sum's carry-save pair (``s7_window_sum``,
``s7_window_carry``) and the detail computed from them (``s8_detail``), whose
next states differ from the RTL's one by one. Synthesis splits the pair
otherwise than the RTL. ``make eqcheck-grade1500`` proves the synthesized
netlist equal to the grade's RTL, with registers free (exit 0, 23 s), and
sign-off's ``equiv`` check holds the layout's netlist to that synthesis.
The configuration lists those registers as retimed, and ``rtl`` passes its 7
items; 805 of 42,750 compare points, the kernel lanes' partial products
among them, rest on 20,000 random cycles, as its note says.

Bench and findings of the plan's review
---------------------------------------

The locked bench and the 1.1 to 1.3 bench patches run on the grade's copy,
with the grade's own edits in ``eco/grade1500/tb.patch``: the rebuild run's
ID checks expect 0x5544_C10n, and two pairs of runs are joined
(``rebuild,rebuildtime`` and ``sameword,rowready``), since sign-off takes at
most twelve runs. The new runs are ``sameword`` (operations on one bank word
1 to 5 cycles apart, with the (100, 40), (164, 40), (100, 42) case of review
row 34), ``rowready`` (rows whose last write lands just before their fetch)
and ``rebuildtime`` (R2 from the commit's write response, and the read at
R2). They run on the 1.3 copy (``make eco3-cases``, ``make
eco3-rebuildtime``) and on the grade's, and each is seen to fail on its
bugs (``tests/faults/eco3_*``, ``grade1500_*`` and ``rebuild_*``): a dropped
compare of the bank forwarding, each of the three, a row taken as ready in
the cycle of the engine's done, the grade's new request stage left out of
the engine's empty state, and the rebuild's crossing a cycle late on either
side. A row marked ready one RTL cycle earlier than now is not a bug: the
fetch decides two cycles after readiness and reads a cycle later, so the
last write has landed by then, and no test can catch it. The catchable
bug is a row ready before its last write lands, which ``rowready`` fails.

Sign-off's mutants check passes (96.7% of all, 90% of control); three
mutants survive. 17 and 92 survived in 1.x too. 109 holds the correction
unit's clock-gate wake (``unit_work``) at 1, which keeps the unit's clock
running and changes no port, so no port bench can see it; it costs idle
power alone, within the idle ratio's room.

What failed or was not checked
------------------------------

- The first routed layout failed ``make metrics`` (the two clocks' port
  registers 33.5 ps apart) and sign-off's ``electrical`` and ``frozen``
  (above); each was fixed and the layout built again.
- The placement's own reports (``place_timing_func.txt``) are written only
  by ``make grade1500-place``, so the placed figures above come from the
  endpoint lists.
- The synthesis aim stayed at the project's setting; the synthesis estimate
  is 6 ps short of 666 ps, and the placement met 666 ps with +12.6 ps on
  its endpoint list.
- Mutant 109 survives, as said above.
