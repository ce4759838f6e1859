Release 1.2 ECO
===============

The record of the second ECO's layout and sign-off follows here.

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
