Second ECO: spares and a metal-programmable revision on the 1.1 layout
======================================================================

Release 1.2 adds spare clusters and a metal-programmable REVISION to the
routed release 1.1 database, so that the next fix can be made on the metal
layers alone. ``make eco2`` rebuilds the 1.1 layout (which rebuilds 1.0 on
the way), checks that its ``6_final.def`` repeats the released one (sha256
2272f741...), and edits a copy of its database with the first ECO's stage
script under the second ECO's names (``tools/eco.mk``). The spare plan is in
Dibber-UDC floorplan, Spare cells, and the revision in Dibber-UDC interface,
Registers. Unless stated otherwise, the figures below are from the layout
with ``6_final.def`` sha256 4708a5b4..., built at 1bc1b83, and its whole
sign-off run (``signoff run signoff/dibber_udc_eco2.toml --out
build/signoff/eco2-cand``). The release run (run record Release 1.2 run)
rebuilt the same layout.

The change
----------

The revision is a logic change in the register slave. The patched RTL
(``eco/eco2/rtl.patch``, after the first ECO's) takes ID bits 7:4 from four
``udc_tie_cell`` instances that hold REVISION 2, and the synthesis keeps
their nets whole (``SYNTH_KEEP_NETS``), so each tie drives only its own
bit's read logic. ``flow/eco/eco_edits.py`` compares the 1.1 and 1.2
syntheses. Random values found bit 5 changed and the solver bit 4. Bits 6
and 7 keep their value, so the edit would have kept their 1.1 cones, in
which the address decode holds the constant. The stage therefore rebuilds
all four D pins of ``u_regs.rdata_q[7:4]`` whatever their function
(``ECO_FORCE_PINS``), and builds every gate that a tie feeds afresh
(``ECO_FRESH_CELLS``), since the solver would otherwise match the new cone
to the old one and keep it. From the edit report::

    registers changed 4, pins 4 (random values 1, solver 2 of 517 registers compared, undecided 0)
    register pins rebuilt whatever their function 4, nets fed by fresh cells 12
    nets of the new cones 111, found in the routed netlist 42 (solver 35 of 58 pairs)
    cells added 25 (of them registers 0)
    cells removed 19

The 19 removed cells are the old cones (17 of them cells of the first ECO)
and are the frozen table's ``except`` list. Beside each of the four revision
ties the stage places a tie of the other value, ``spare_revision_<bit>_alt``,
with its output open.

The spares follow the plan's 53 sites (``make spare-plan``): 44 clusters on
``clk_core`` and 9 on ``clk_reg``, four of them outside the register
slave's fence. The stage places each cluster's cells at its site, ties
their inputs, hangs its clock gate, links its flops into a chain of its
clock, and legalizes them with every start cell locked
(``flow/eco/spares.tcl``). Repair then runs on the new cells and the
touched nets alone, and only the touched nets are routed again.

Cells added
-----------

================================ ====== ============================================
Kind                             Cells  Note
================================ ====== ============================================
Spare logic                      689    13 a cluster, inputs on the low tie
Spare flops                      158    2, or 4 in the 26 dense clusters
Hold flops                       53     one a cluster, closing its gate
Spare clock gates                53     ICGx1 RVT
Spare clock buffers              53     BUFx4 RVT
Spare hold delay cells           106    HB1xp67, inputs tied
Spare ties                       106    TIELOx1 and TIEHIx1
Revision logic                   21     the new cones of bits 7:4
Revision ties                    4      one a bit
Alternate revision ties          4      ``spare_revision_<bit>_alt``
Isolation buffers                3      of 40 placed, the rest taken out by repair
Hold buffers of the repair       21     HB1xp67 to HB4xp67
================================ ====== ============================================

That is 1,271 cells by the stage's own list, and sign-off's frozen check
counts 1,267 added. The plan's 1,218 spare cells are all there. The layout
holds 58,699 placed cells (69.98% of the core, against 69.4% in 1.1), of
which 1,218 are spares, so 57,481 without them.

Plan against layout
-------------------

=============================================== ================= =================================
Figure                                          Plan              Layout
=============================================== ================= =================================
Clusters, ``clk_core`` and ``clk_reg``          44 and 9          44 and 9
Spare flops (hold flops apart)                  158               158
Worst register to a spare flop, ``clk_core``    21.41 um (centre) 21.87 um (``make spare-distance``)
Worst register to a spare flop, ``clk_reg``     21.41 um (centre) 21.36 um
Utilization                                     69.97%            69.98% (sign-off)
Longest chain                                   829 flops         829 flops (chain 4)
Nets added                                      423               709 touched, of which 196 had wires
=============================================== ================= =================================

Clock latency of the spare flops
--------------------------------

``flow/eco/spare_latency.tcl`` times each spare flop's clock pin at TT from
the final SPEF and compares it with the mean of its eight nearest
functional flops of the same clock (``6_spare_latency.txt`` in the stage's
reports)::

    clock clk_core spare flops 184 delta_ps min -24.2 max 12.4 mean 0.5
    clock clk_reg spare flops 27 delta_ps min -19.5 max 4.5 mean -3.8

(hold flops included). The spare gate hangs on the clock input of the gate
that clocks most of those eight flops, so the spare gate and its BUFx4
stand in for their gate and leaf buffer.


Targets of the ECO
------------------

=================== ====== ========== ================================================================
Figure              Goal   Layout     Derivation
=================== ====== ========== ================================================================
``cells_moved``     0      0          no start cell moves
``cells_removed``   19     19         the old cones that the edit finds
``cells_added``     1,420  1,267      1,218 spare cells of the plan, 25 of the edit, 4 alternate ties
                                      and one isolation buffer for each of the 42 start nets that
                                      the new cones read (1,289), with a tenth for repair
``nets_rerouted``   1,100  987        the touched nets, estimated from the plan at 755 (423 spare
                                      nets, four taps a cluster, about 120 of the revision), the 19
                                      removed cells' nets, and 41% for neighbours that the router
                                      moves, the share measured on a trial layout (991 rerouted,
                                      687 touched)
=================== ====== ========== ================================================================

The stage's log says ``Nets routed again: 196 of 709 touched``: of the nets
whose pins changed, 196 still had wires to cut, and the rest are new nets
or lost their wires to the repair. Sign-off's ``nets_rerouted`` counts every
net whose wiring differs from the 1.1 DEF, the untouched neighbours that
the detailed router moved among them.

Clock skew of the 1.1 layout
----------------------------

Sign-off's clock skew is, for each clock, mode and corner, the spread
between the earliest and the latest register clock pin. A pin's latency is
that of its active edge, midway between early and late arrival, and clock
gates and macros are no sinks. The figure is the largest spread of any
clock, mode and corner, on parasitics that the sign-off extracts itself
with the kit's rules and via resistances (one set for all corners on ASAP7).
On that extraction ``tests/clocktree/sink_latency.tcl`` repeats the
sign-off figures of both releases to the tenth of a ps, and both are the
spread of ``clk_core`` at SS. The flow's own ``6_final_slow.spef``, which
has no via resistance, gives 49.0 and 78.5 ps instead. We timed the func
mode alone, since it gives both figures.

======= ======== ====== ========================================== ===================================================== =======
Layout  Clock    Sinks  Earliest                                   Latest                                                Spread
======= ======== ====== ========================================== ===================================================== =======
1.0, SS clk_core 11,417 273.0 ps, ``u_row_delay.last_abort``       320.9 ps, ``u_highlight_store.stage_record[33]``      47.9 ps
1.0, SS clk_reg  596    297.7 ps, ``u_regs.kernel_stage[5][9]``    335.1 ps, ``u_regs.commit_low[24]``                   37.4 ps
1.1, SS clk_core 11,465 272.9 ps, ``u_row_delay.last_abort``       348.9 ps, ``u_highlight_store.dropped_q[5]`` (new)    76.1 ps
1.1, SS clk_reg  612    297.0 ps, ``u_regs.hl_dropped_q[9]`` (new) 335.5 ps, ``u_regs.commit_low[24]``                   38.5 ps
1.1, TT clk_core 11,465 208.0 ps, ``u_row_delay.last_abort``       270.6 ps, ``u_core_ctrl.status_hl_dropped[13]`` (new) 62.6 ps
1.1, FF clk_core 11,465 173.6 ps, ``u_row_delay.last_pixels[106]`` 229.3 ps, ``u_core_ctrl.status_hl_dropped[13]`` (new) 55.7 ps
======= ======== ====== ========================================== ===================================================== =======

The earliest ``clk_core`` sinks are the row delay's registers, ten cells
from the port behind two SLVT clock gates (``u_stage_gate.u_icg`` and
``clockgate$_210``), in both releases. In 1.0 the latest was the highlight
store's stage record, eleven cells deep behind two RVT gates. In 1.1 the
latest 66 sinks of ``clk_core`` (341.9 to 348.9 ps) are all those of the
five new ``eco1_clockgate_*`` gates: the 48 new flops, and the nine bits of
the closed count (``u_core_ctrl.status_hl_count``) and of its crossing copy
(``u_highlight_store.hl_count``), which moved onto the new gates and went
from 313 ps to 343 to 349 ps. Without those 66 sinks the spread of 1.1
would be 48.0 ps.

Each new gate hangs on its own ``eco1_clock_buffer_*``, a copy of the
nearest leaf buffer on that leaf's parent net, and drives its flops with no
tree. The copy drives a single gate, so it is as fast as the leaf it copies
or a few ps faster. The ICGx4 (RVT) behind it then adds 37 to 49 ps at SS,
one level below the neighbours' leaf. The latest path, for example, leaves
``clkbuf_3_2__f__013680_`` at 263.5 ps, passes ``eco1_clock_buffer_2``
(BUFx4 SLVT, 296.7 ps at its output) and ``eco1_clockgate__79`` (ICGx4 RVT
with 16 flops, 298.6 ps at CLK and 347.1 ps at GCLK), and reaches
``dropped_q[5]`` at 348.9 ps. The leaf that the buffer copies,
``clkbuf_leaf_57__013680_``, reaches its five flops at 299.0 ps. On
``clk_reg`` the 16 new flops hang on their copies with no gate. Those
copies drive one to nine flops where the leaves drive 20 to 23, so the new
flops come 6 to 13 ps early and are now the earliest ``clk_reg`` sinks,
which widens that clock's spread by 1.1 ps only.

======================= ========================== ===== ================================ =========================== ========= ========== ========
Clock buffer            Parent net                 Sinks Gate                             Leaf copied                 Its sinks Their mean Gap
======================= ========================== ===== ================================ =========================== ========= ========== ========
``eco1_clock_buffer_0`` ``clknet_6_1__f_clk_core`` 25    ``eco1_clockgate__29``, ``__30`` ``clkbuf_leaf_25_clk_core`` 2         309.7 ps   +38.8 ps
``eco1_clock_buffer_1`` ``clknet_3_1__f__013680_`` 13    ``eco1_clockgate__77``           ``clkbuf_leaf_48__013680_`` 14        312.3 ps   +31.2 ps
``eco1_clock_buffer_2`` ``clknet_3_2__f__013680_`` 16    ``eco1_clockgate__79``           ``clkbuf_leaf_57__013680_`` 5         298.9 ps   +49.0 ps
``eco1_clock_buffer_3`` ``clknet_3_0__f__013680_`` 12    ``eco1_clockgate__78``           ``clkbuf_leaf_46__013680_`` 13        303.4 ps   +38.9 ps
``eco1_clock_buffer_4`` ``clknet_6_7__f_clk_reg``  9     none                             ``clkbuf_leaf_26_clk_reg``  23        306.1 ps   -6.1 ps
``eco1_clock_buffer_5`` ``clknet_6_8__f_clk_reg``  1     none                             ``clkbuf_leaf_27_clk_reg``  20        312.6 ps   -13.1 ps
``eco1_clock_buffer_6`` ``clknet_6_7__f_clk_reg``  6     none                             ``clkbuf_leaf_25_clk_reg``  21        305.8 ps   -8.7 ps
======================= ========================== ===== ================================ =========================== ========= ========== ========

The gap is the mean latency of the buffer's sinks less that of the copied
leaf's, at SS.

Options for release 1.2
~~~~~~~~~~~~~~~~~~~~~~~

The gate's delay has to come off the path above it, on the four clock
buffers of ``clk_core``. We made each option with odb commands on a scratch
copy of the 1.1 DEF in openroad, timed it on placement estimates
(``estimate_parasitics -placement`` with the platform's RC settings) and
took it back. The change at each sink was then added to its routed latency.
Placement estimates put the clock latencies 76 to 107 ps over the routed
ones, so the changes of wire delay are rough, while those of cell delay
hold.

=================================== ========== ================= =============== ====================================================================
Option                              Spread, SS New gates' sinks  Other sinks     Cost in the layout
=================================== ========== ================= =============== ====================================================================
1.1 as built                        76.1 ps    341.9 to 348.9 ps \-              \-
Gates of SLVT (ICGx4_SL)            62.2 ps    325.3 to 335.0 ps 0               five cells swapped, base layers only
Gates on the parent nets            58.0 ps    312.4 to 330.8 ps 0 to +5.7 ps    four buffers out, a gate's load on each parent net
Buffers one level up                51.6 ps    299.6 to 324.5 ps -2.0 to +3.5 ps metal only, 10 to 27 um of clock wire for each buffer
Buffers two levels up               48.0 ps    286.4 to 303.6 ps -4.5 to +6.9 ps metal only, 5 to 24 um for each, three on ``clknet_leaf_0__013680_``
Buffers one level up, gates of SLVT 48.0 ps    286.5 to 308.9 ps -2.0 to +3.5 ps both of the above
=================================== ========== ================= =============== ====================================================================

With the buffers one level up and the gates of SLVT, the new gates' sinks
land among their neighbours: about 1 ps before the copied leaf's sinks
under ``eco1_clock_buffer_0``, 6 ps after under ``eco1_clock_buffer_2``,
6 ps before under ``eco1_clock_buffer_3``, and 25 ps before under
``eco1_clock_buffer_1``, whose sinks come nearer (12 ps before) with their
RVT gate kept. The spread is then the release's again, 48.0 ps, set by the
start sinks. The ``clk_reg`` copies need nothing, since they stay within
that clock's spread.

The cost is in the timing of the moved sinks. Moving them 25 to 56 ps
earlier takes that much from the setup of the paths into them and from the
hold of the paths that they launch into start registers, which the 1.1
repair had timed with the late clock. On the routed 1.1 layout the worst
hold of the whole layout, +10.3 ps at FF, already ends at one of these
sinks. The changes on placement estimates, added to the routed slack of
the paths from and to the 66 sinks and of the gates' enables (gating
setup), give:

=================================== ============== ============= ============= ============= ================
Option                              Setup into, SS Hold from, SS Hold from, FF Hold into, FF Gate enables, SS
=================================== ============== ============= ============= ============= ================
1.1 as built (routed)               +84.1 ps       +39.9 ps      +13.8 ps      +10.4 ps      +144.3 ps
Buffers one level up                +44.4 ps       +13.8 ps      +7.3 ps       +3.9 ps       +121.6 ps
Buffers two levels up               +29.4 ps       +1.6 ps       +6.8 ps       +11.8 ps      +92.2 ps
Buffers one level up, gates of SLVT +30.2 ps       -1.0 ps       +8.4 ps       +5.1 ps       +140.7 ps
=================================== ============== ============= ============= ============= ================

Each option that brings the spread back to about 48 ps therefore needs a
hold repair on the paths that the moved sinks launch, at SS as well as at
FF, and the 1.2 stage has to time the routed result before it keeps one.
The buffers one level up alone (51.6 ps) keep every hold figure positive in
this estimate, with the least change to the other sinks, and are the
cheapest first step. No option was timed in the shift mode or on a routed
layout, and the hold figures rest on estimated wire delay.

Commands
~~~~~~~~

The sink tables come from the sign-off's extraction of each DEF and one
session for each layout and corner::

    export ASAP7_PLATFORM=$FLOW_HOME/platforms/asap7
    export LAYOUT_MACROS='fakeram_256x64 fakeram_256x128 fakeram7_64x256 fakeregfile_128x64'
    export LAYOUT_DEF=build/eco1/flow/results/asap7/dibber_udc/base/6_final.def LAYOUT_SPEF=rc_1.1.spef
    openroad -no_init -exit tests/clocktree/signoff_parasitics.tcl
    SINK_SDC=flow/constraints/func.sdc SINK_CORNER=SS SINK_OUT=sinks_1.1_SS.tsv \
        openroad -no_init -exit tests/clocktree/sink_latency.tcl

Its last lines give the spread of each clock::

    corner SS clock clk_core sinks 11465 min_ps 272.9 at u_pixel_path.u_row_delay.last_abort$_DFFE_PP_/CLK
        max_ps 348.9 at u_correction.u_highlight_store.dropped_q[5]$_DFFE_PP_/CLK spread_ps 76.1

``sink_latency.tcl`` writes each sink's clock, pin, cell, latency, place and
clock path, each cell with its loads. It stops with an error on a missing
parasitics file, as it was seen to. The extraction repeated itself but for
the date line. The what-if and slack sessions were scratch scripts and are
not kept.

What release 1.2 does to the skew
---------------------------------

The stage moves ``eco1_clock_buffer_0`` to ``_3`` one level up
(``ECO2_LIFT_CLOCK_BUFFERS``), the first option above, which kept every
hold figure positive in the estimate. It does not swap the gates to SLVT.
On a trial layout the whole change was worth 4 ps of sign-off skew (76.7 to
72.7 ps) for 0.5 ps of hold. On the 1.2 layout sign-off reads 68.1 ps. The
latest ``clk_core`` sink is now ``u_core_ctrl.status_hl_dropped[13]`` at
327.5 ps at SS, behind a lifted buffer, and the earliest is a spare flop,
``spare_c039_flop1`` at 259.5 ps, 13 ps before the earliest functional sink
(``u_row_delay.last_abort``, 272.6 ps). Without the spares the spread would
be 54.9 ps. The figures come from ``tests/clocktree/sink_latency.tcl`` on
sign-off's SS extraction of the candidate layout.

Trials that failed
------------------

* The spare gate's enable tied low, as first planned. On a three-cluster
  trial, sign-off's ``constrained`` check failed in both modes: the timer
  takes the tied enable as a constant, passes no clock through the gate,
  and left the scan input after each cluster unconstrained
  (``endpoints/func: 3 endpoints are unconstrained``). The hold flop that
  closes the gate at its first edge passed the same check (19 of 19).
* The clock buffer. BUFx4 SLVT clocked the spare flops 16 to 22 ps before
  their neighbours on the trial. HB1xp67 came within 10 ps, but sign-off
  then read 54.6 ps of clock slew at ``spare_c040_flop1/CLK`` against the
  limit of 60 ps. BUFx4 RVT is 7 ps slower than the SLVT cell and left the
  slew at 35.9 ps, as in 1.1.
* The tap. The nearest start gate put one cluster on a stage gate's input
  high in the tree (113 ps early), and a gate on a short branch clocked
  another 41 ps early. Taking the net two cells above the nearest flops put
  some clusters behind a gate and 45 to 52 ps late, and the stage's
  estimate then read -75 ps of setup. The clock input of the nearest
  flops' own gate gives the figures above.
* ``clk_reg`` spares inside the fence only. ``make spare-distance`` failed on
  that layout for the two reset synchronizer flops (71.5 um) and
  ``u_regs.hl_dropped_q[10]`` (33.2 um), which lie outside the fence. The
  plan now gives them clusters of their own clock outside it.
* The first 1.2 layout had no alternate revision ties, since the stage's
  pattern for the tie names held literal braces. ``make revision-trace``
  failed on it for all four bits.
* The structure check needs no ``[[allow]]`` for the spares: listing their
  constant outputs failed as a name that matches no finding, since the
  spare gates' outputs are open and no net carries their constants.
* Sign-off's equivalence left 53 registers undecided, the last spare flop
  of each cluster, which reaches the design only through the next
  functional flop's scan input. The functional comparison now holds the
  scan inputs (``"SDFH*/SI" = 0`` under ``[[inserted]]``), which is sound
  since ``make scan-enable`` finds every scan flop's SE on ``scan_en``. With
  that, equiv passed (6 of 6).

Checks seen to fail
-------------------

============================== ============================================================ =============================================
Check                          Bad input                                                    Result
============================== ============================================================ =============================================
``make spare-distance``        1.1 layout                                                   no spare flop on either clock
``make spare-distance-bad``    1.2 layout with ``spare_c026`` removed                       193 ``clk_core`` registers over 25 um
``make spare-distance-bad``    spare flops near ``u_reg_reset_sync.stage1_n`` on clk_core   ``clk_reg`` register at 25.245 um
``make revision-trace-bad``    1.1 layout                                                   all four bits held as constants
``make scan-enable``           one scan flop's SE moved to ``scan_in[0]``                   1 of 12,284 scan flops fails
``make spare-plan``            a missing cell master, or a utilization of 70.0%             stops
============================== ============================================================ =============================================
