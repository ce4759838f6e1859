Layout checks on every routed layout
====================================

The route check, the floorplan and scan check, the planted bad inputs of both
and the released DEF digests ran at commit 1f93829 by ``make
route-check-NAME``, ``make floorplan-check-NAME``, ``make
floorplan-check-bad``, ``make route-check-bad``, ``make layout-digests`` and
``make layout-digests-bad``. They read the layouts of a full build made
beside this work, in place, through ``LAYOUT_BUILD``. Its routed DEFs of 1.0
to 1.3 and 2.0 are the released ones: ``make layout-digests`` found all five
digests, and each digest held against the next release's DEF failed, 5 of 5.

Route check
-----------

Every router DRC report of every layout was empty. The slack is that of
``6_final_timing.txt``, in ps.

====== ====================================================== ============= ============= ======
Layout DRC reports                                            Slow setup,   Fast setup,   Result
                                                                            hold          hold
====== ====================================================== ============= ============= ======
1.0    ``5_route_drc.rpt``, ``5_4_eco_drc.rpt``               +12.9, +24.2  +153.1, +10.3 pass
1.1    ``eco1_drc.rpt``                                       +12.6, +24.1  +152.9, +10.3 pass
1.2    ``eco2_drc.rpt``                                       +10.0, +24.0  +151.9, +7.9  pass
1.3    ``eco3_held_drc.rpt``, ``eco3_drc.rpt``                +10.0, +24.0  +151.9, +7.9  pass
2.0    ``5_route_drc.rpt``, ``5_4_eco_drc.rpt``,              +7.4, +20.6   +128.5, +6.1  pass
       ``grade_drc.rpt``, ``5_5_trim_drc.rpt``
3.0    the same with ``lanes2_drc.rpt``                       +11.2, +28.4  +156.2, +10.7 pass
====== ====================================================== ============= ============= ======

The 3.0 row is that of the derivative's first layout (``6_final.def``
sha256 93ddcbc2...), read by the same checks before their last message
changes. In the run at 1f93829 the build held a new derivative layout whose
spares stage had stopped on a scan chain that did not reach its output, so
``5_5_trim_drc.rpt`` and the final reports were missing, and the check
failed on the missing report.

On its bad inputs the check failed each planted fault with the layout's own
figure: a Short marker added to each stage's report (``1 router DRC markers
in ... (1 Short)``), ``setup -3.0 ps at slow``, ``hold -2.0 ps at fast``, the
last DRC report removed (``... is missing``), the fast slack line removed
(``no slack line for the fast corner``) and a stray line in the first DRC
report (``... is not a line of a router DRC report``), each read against a
pending list with the other levels' routing and slack rows. The first marker
with setup -3.0 ps, listed under the layout's own level, passed. That is 8
cases on 1.0 and 1.3, 7 on 1.1 and 1.2 and 10 on 2.0 and 3.0, all judged
rightly.

Floorplan and scan check
------------------------

1.0, 2.0 and 3.0 were checked on their placed DEF and the ECO layouts on
their routed DEF.

====== ====== ===================================================================
Layout Result Failed items
====== ====== ===================================================================
1.0    pass   none of 10
1.1    fail   macros, register_slave, scan
1.2    fail   macros, register_slave, scan
1.3    fail   macros, register_slave, scan
2.0    pass   none of 11
3.0    fail   register_slave
====== ====== ===================================================================

Macros. On the routed DEF of each ECO layout the two row-delay macros stand
outside the core: ``u_delay_ram0`` at x = 1.034 um, 46 nm west of the core's
edge at 1.080 um, and ``u_delay_ram1`` ending at 223.588 um, 28 nm east of
the core's edge at 223.560 um. The clock tree stage moves each macro by up to
72 nm in x to put its pins on tracks (``flow/cts_pre.tcl``), after the
placement that the 1.0 check reads, and nothing holds the moved macro inside
the core. The routed DEFs of 1.0, 2.0 and the derivative's first layout,
checked once outside CI, show the same two macros at the same places.

Register slave. On 1.1 to 1.3, 12 of the 610 register-slave registers are
outside the north-west quarter, all of them bits of the drop count
``hl_dropped_q`` that the 1.1 ECO added and placed east of the fence
(Dibber-UDC floorplan, Spare cells), bit 10 furthest at 14.4 um. On
the derivative's placement 309 of 622 are outside, at most 5.2 um
(``commit_entry[12]``, ``[16]``, ``[19]``); on its first layout it was 325 of
622, at most 5.2 um (``centre_y[1]``). The derivative's fence ends at the
west highlight list macro's halo, x = 59.048 um, where the quarter ends at
52.488 um of its 205.632 um core; in 1.0 the fence ends at 44.144 um against
56.700 um.

Scan. The chains of ``clk_core`` are no longer within one flop of each other:
761 to 809 on 1.1, where the ECO put its 48 new ``clk_core`` flops on chain
4, and 766 to 829 on 1.2 and 1.3, where the spares joined the chains
nearest them. The ECO stages' own ``scan_chains.txt`` give the same lengths.
The routed DEF of 2.0, checked once outside CI, has 856 to 872.

On its planted DEF of each layout the check failed every planted item and
named the planted object: the core one site wider (222.534 um, 205.686 um on
3.0), ``gen_bank[0]`` turned R180, a buffer on a macro, ``u_regs.ar_addr[10]``
in the south band (135.4 um out, 125.9 um on 3.0), ``m_axis_tdata[0]`` on M4,
the last flop of chain 3 cut off its scan input, and on 2.0 and 3.0
``skid_valid`` out of the output stage fence.

New layouts
-----------

The 1.4 and 2.1 layouts of the same build, given their own folders, settings
and level names to the same targets, passed both checks (1.4: slow +13.9 ps
setup, fast +7.7 ps hold, 10 floorplan items; 2.1: +11.2 ps and +8.9 ps, 11
items), and the checks failed every planted fault on both.

Time
----

On the shared machine, the steps that CI adds took 166 s in all: the 1.0
bad inputs 15 s and 2 s, each ECO layout's route check 3 s and floorplan
check 28 to 30 s, the grade's 3 s and 27 s, the derivative's 3 s and 22 s,
and the digests 2 s. A placed DEF takes about 13 s to check and a routed one
about 25 s; the floorplan target runs the check and its planted copy side by
side.
