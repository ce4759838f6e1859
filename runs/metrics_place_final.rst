Register and tree metrics at placement and on the final layout
==============================================================

``make metrics`` (scripts at commit 198b6ac) was run on two layouts of the
high-effort synthesis (RTL at 31d86f0): the placed ``3_place.def`` and the
routed ``6_final.def`` with its extracted ``6_final.spef``, which the final
stage wrote a little later. The shares and the utilization come from the
DEF alone. The tree figures are timed at each corner (TT, SS and FF) in the
functional mode's constraints with propagated clocks. Their registers are
the flops that capture a path from a pixel-stream or register-port input or
launch one to such an output; clocks, resets and scan are left out. Each
register's insertion is the mean of its early and late clock arrival.

Results
-------

================================== ======================== ========================
Figure                             Placed                   Final
================================== ======================== ========================
Flops behind a clock gate          97.7% (11,292 of 11,558) 97.7% (11,292 of 11,558)
                                   PASS                     PASS
SLVT cells                         14.5% (7,227 of 49,798)  15.2% (8,911 of 58,655)
                                   PASS                     PASS
Utilization (core 31,297 um2)      66.5% PASS               69.7% PASS
Clock trees                        no tree, FAIL            both built, PASS
================================== ======================== ========================

The bounds are the specification's 90% and 35%, and the floorplan check's
75% for the utilization. The SLVT share by area is 8.4% placed and 12.3%
final.

On the final layout, in picoseconds, with 201 port registers on ``clk_core``
and 104 on ``clk_reg``:

====== ============= ============= ============ ============ ===========
Corner Core mean     Core skew     Reg mean     Reg skew     Gap
====== ============= ============= ============ ============ ===========
TT     246.5         8.2           261.6        17.0         15.1 PASS
SS     342.5         9.9           368.1        22.4         25.6 PASS
FF     191.9         10.6          200.5        16.7         8.6 PASS
====== ============= ============= ============ ============ ===========

The gap between the two mean insertions is judged against the plan's 30 ps
between the trees (Dibber-UDC design plan, Clock trees). At SS it leaves
4.4 ps.

The three SPEF files of the final stage are identical, so one extraction
serves every corner here.

Layouts of the frozen RTL with the scan fix
-------------------------------------------

The same run (scripts at bc0f41f) on the layouts of the RTL frozen at
d80a850, laid out after 393e903, read the copies that the power runs made.

================================== ======================== ========================
Figure                             Placed                   Final
================================== ======================== ========================
Flops behind a clock gate          97.8% (11,736 of 12,003) 97.8% (11,736 of 12,003)
                                   PASS                     PASS
SLVT cells                         13.4% (6,470 of 48,366)  17.3% (10,019 of 57,952)
                                   PASS                     PASS
Utilization (core 31,539 um2)      65.9% PASS               69.3% PASS
Clock trees                        no tree, FAIL            both built, PASS
================================== ======================== ========================

====== ============= ============= ============ ============ ===========
Corner Core mean     Core skew     Reg mean     Reg skew     Gap
====== ============= ============= ============ ============ ===========
TT     251.2         20.0          257.0        9.2          5.7 PASS
SS     348.6         30.0          364.4        13.4         15.9 PASS
FF     195.7         17.3          195.8        7.8          0.0 PASS
====== ============= ============= ============ ============ ===========

Not checked here: the tree at ``4_cts``, for which no DEF was written, and
registers that only reach a port through a macro.
