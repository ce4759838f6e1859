Layout for sign-off
===================

The layout of commit 3a74c03 was built with ``make final`` from the placement
of the netlist with the clock gates' test enables on ``scan_mode`` (12,003
flops, 2,059 clock gates), and checked with sign-off's slack, electrical and
clock checks.

Changes since `route_balanced`_
-------------------------------

.. _route_balanced: route_balanced.rst

* The scan enable trees are freed from case analysis for the slew repair
  after global routing. The run before this one, on the same netlist, then
  passed the electrical check (+14.1 ps setup, +6.8 ps hold at sign-off).
* In that run the builder had taken HB1xp67 delay cells as leaf buffers for
  12 of the SRAM clock gates, since the delay cells are free from the tree on.
  They are now barred until the tree is built. The core tree's spread at SS
  fell from 88 to 47 ps, and every SRAM gate now takes its clock one level up
  (26 of 26, against 14).
* Setup is repaired with a 5 ps margin, which took the flow's extracted slack
  at SS from -1.0 to +7.9 ps in the trial variant. The repair margins now
  apply from the tree on only.

Results
-------

Sign-off's slack, electrical and clock checks all pass. Each still reports
its row in the pending list, which nothing fails under any more.

=============================== ============ ============ ============
Sign-off figure                 SS           TT           FF
=============================== ============ ============ ============
Setup WNS, func (ps)            +15.3        +105.9       +144.5
Hold WNS, func and shift (ps)   +20.1        +12.7        +8.8
Worst data slew (ns)            0.252        0.167        0.139
clk_core mean arrival (ps)      355.9        256.5        199.6
clk_reg mean arrival (ps)       361.2        255.4        194.9
Port registers off the mean     22 ps        13 ps        9 ps
=============================== ============ ============ ============

Sign-off reads 40 ps of clock skew, 37.7 ps of clock-pin slew at TT (limit
60) and no slew over the limit. Setup in shift has over 2.5 ns to spare.

The flow's own figures:

=============================== =========================================
Figure                          Value
=============================== =========================================
Setup WNS, flow SS / FF (ps)    +7.9 / +147.4, TNS 0
Hold WNS, flow SS / FF (ps)     +19.6 / +7.9
Global route overflow           0 (no edge over capacity after repair)
Router DRC                      0
Antenna violations              0 (ASAP7 has no antenna rules)
Standard cells                  57,952, of which 9,399 repair and hold
                                buffers and 2,202 clock buffers
Area                            21,852 um2 with the macros (69%)
=============================== =========================================

Insertion is the mean clock arrival at the registers, from the flow's final
report with the SPEF read for each corner.

======== ========== ========== ========== ========================== =========
Clock    SS (ps)    TT (ps)    FF (ps)    Spread at SS (ps)          TT slew
======== ========== ========== ========== ========================== =========
clk_core 354.1      254.6      197.7      330.0 to 376.6 (46.6)      49.2 ps
clk_reg  363.5      256.4      195.3      351.5 to 378.2 (26.8)      36.9 ps
======== ========== ========== ========== ========================== =========

The core tree has 2,093 buffers for 11,433 sinks and the register tree 103
for 596, with four BUFx4 stages at its root. The scan enable reaches its
11,587 loads through a tree of 820 buffers and inverters, 14 levels deep, at
a fanout of 32 at most.

Stage times on 8 threads: clock tree and repair 124 s, global route and
repair 32 s, detailed route 19 s, fill 3 s, final report 19 s, GDS merge
18 s. ``make route`` after placement takes about three minutes.

Not checked here: drc, lvs, routing, antenna, power and ir by sign-off, and
the shift mode's clock slew beyond what sign-off's clock check reads.
