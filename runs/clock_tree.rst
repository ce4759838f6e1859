Clock tree of the frozen layout
===============================

The idle run of the frozen layout takes 16.6% of the workload's power, over
the specification's 15%, and almost all of it is clock. This record takes the
tree of that layout apart, finds why the part above the clock gates costs as
much as it does, and tries the tree step's settings on a copy of the same
placement.

The layout is the one that passed sign-off (run record Frozen RTL to GDS, and
the whole sign-off run): RTL at d80a850, synthesis at 967e369 with 781
inferred clock gates, routed with the tree settings of that commit (an RVT
tree, ``-max_skew 20 -max_slew 55``). ``make clock-tree LAYOUT_STAGE=final``
(``tests/clocktree``, at 9283eb2) walked its clock network from each clock
port and wrote one record per cell. A cell counts as above the gates until the
walk has passed a clock gate. Arrivals are late rising arrivals at the cells'
inputs with the final SPEF and the functional mode's constraints, derates
included. Power is at TT from the activity of ``make power LAYOUT_STAGE=final``
on the same netlist (bench at 0e34896, the sign-off run's windows), whose
summary repeats the record's 6.721 mW idle and 40.400 mW workload. Net
switching counts with the cell that drives the net, and a register's clock
pin is its internal power with all its other pins held still.

The tree
--------

============================ ========= ======== =========== ================================ ========= ======== ==========
Part                         clk_core  clk_reg  Levels      Cells                            Wire (mm) Idle mW  Workload mW
============================ ========= ======== =========== ================================ ========= ======== ==========
Tree above the gates         510       44       1-8, 1-10   BUFx2 177, BUFx4 111, BUFx12f 72 7.3       4.66     4.66
Clock gates                  753       28       4-8, 8-9    ICGx1 755, ICGx4 26 (SRAMs)      1.0       0.44     1.91
Tree below the gates         1,109     45       5-9, 9-10   BUFx12f 759, BUFx2 215, BUFx3 97 32.4      0.16     6.81
Register clock pins          11,345    596      7-10, 11                                     \-        1.37     10.36
All clock                                                                                              6.63     23.74
Run total, standard cells                                                                              6.72     40.43
============================ ========= ======== =========== ================================ ========= ======== ==========

Levels count cells from the clock port. The core tree by level:

====== ====== ====== ====== ========== ====== ========== ========== =========== ============
Level  Above  Gates  Below  Registers  Fanout Wire (mm)  SS (ps)    Idle mW     Workload mW
====== ====== ====== ====== ========== ====== ========== ========== =========== ============
1      1                               1.0    0.14       14         0.02        0.02
2      1                               5.0    0.19       68         0.03        0.03
3      5                               4.8    0.43       131        0.13        0.13
4      20     4                        6.7    1.59       197        0.56        0.57
5      127    30     4                 4.2    3.25       257        1.93        2.03
6      181    458    41                1.5    4.53       298        1.46        2.71
7      142    258    575    36         7.4    18.84      329        0.62        5.34
8      33     3      484    6,695      8.9    9.42       376        0.12        8.86
9                    5      4,617      3.0    0.02       383        0.00        3.66
10                          15                           374        0.00        0.00
====== ====== ====== ====== ========== ====== ========== ========== =========== ============

The registers column counts the SRAM clock pins too. Fanout is the mean of the
level's tree cells and gates, wire the routed length of the nets they drive,
and SS the mean arrival at the level's cells. The idle column holds the
level's cells above the gates and its gates, the workload column all its tree
cells, gates and register clock pins.

The registers of clk_core see their clock at 380 ps at SS (332 to 397) and
274 ps at TT, those of clk_reg at 390 and 275 ps. The gates' clock pins are
reached at 302 ps at SS, anywhere from 199 to 355 ps: the builder puts each
gate early by what its own branch below it takes.

How the builder grouped the sinks. A leaf above the gates, a buffer that
clocks gates, ungated registers or SRAM gates, serves 3.7 of them (median 4,
at most 9) over a median span of 5.1 um; the builder's bound is 64 pins
(LPN-0154). Below the gates a leaf serves 10.7 registers (at most 16) over
8.1 um. Each register gate has 8 to 16 registers, most 14 to 16, and 754 of
the 755 drive a single BUFx12f. For 658 gates that buffer clocks the
registers, for the rest it feeds a small tree of two to ten more cells.

Balancing and delay cells. 148 cells above the gates of clk_core drive a
single cell (98 at level 6, 37 at level 7; 76 BUFx4 and 66 BUFx2). They delay
the branches to the ungated registers and to gates whose own branch is short.
The tree step's log gives the reason::

    [INFO CTS-0911] The tree is balanced: 64 ps are kept back for what cells, legalizing and
    routing may add ..., which takes up the limit of 20 ps. A limit of about 79 ps leaves room.
    [WARNING CTS-0927] clk_core reaches a clock gate or divider 190.0 ps before its last register.

clk_reg has 13 more such cells at level 9.

What the flow's own scripts added. Before the tree, 26 SRAM clock pins were
held off it, with their gates as ICGx4 beside the pins. After it the pins were
joined again (two behind a BUFx12f), and each of the 26 gates took its clock
from its leaf buffer's input, one level up: they are the ICGx4 at levels 6 to
8. Four BUFx4 at clk_reg's root (its levels 1 to 4) moved its mean arrival from
245 to 364 ps on the placement estimate, and 114 gates were moved to SLVT for
their enables' setup. These add 0.01 mW to the idle run.

The clock wires above the gates run on M6 (1.75 mm), M7 (1.64), M3 (1.34),
M4 (1.31), M5 (0.80) and M2 (0.48). Below the gates most of the 32.4 mm lies
on M6 (9.5) and M3 (7.9). The tree step prices clock wire as M5.

Why the part above the gates costs this much
--------------------------------------------

*The gates' own clock pins.* Above the gates the tree charges 781 gate clock
pins of 2.19 fF each, 1.73 pF in all, against 0.37 pF for the 773 ungated
registers, 0.59 pF for its own buffers' inputs, and 7.3 mm of wire. Each gate
shields 8 to 16 registers, and its pin weighs as much as four or five register
clock pins. The leaf buffers that drive these pins take 3.99 of the 4.66 mW.
The ICG cells from x1 to x5 have the same clock-pin load, so sizing does not
change it. Only fewer gates do.

*A buffer behind every gate.* The builder builds a tree on each gated net, and
ICGx1 has a 167 ps edge into 11.5 fF at SS, so nearly every gate drives a
BUFx12f. Every gated branch is then a stage longer than the branches to the
773 ungated registers and to the SRAM gates.

*Balancing with no room.* At ``-max_skew 20`` the builder's own reserve of
64 ps takes the whole bound, so it balanced all gated branches against the
rest to the last picosecond. It does that by placing each gate at its own
arrival, which leaves clusters of four sinks, and by delay cells on the
short branches. That is why the tree above the gates has 554 cells for about 1,550
sinks.

*Ungated registers.* The 773 registers without a gate take 1.16 mW of the idle
run's 1.37 mW of register clock pins. Nine gates stay open in idle, with 126
registers (101 of them in ``u_pixel_path.u_axis_in``) and 0.22 mW.

Trials of the tree step
-----------------------

Each trial ran the flow's tree step (``make clock-tree-trial``, with
``FLOW_WORK`` in a folder of its own, 4 threads) on a copy of the frozen
placement, and was timed in the flow's session on the placement estimate. The
reference is the tree step as it now stands on main, which builds the tree of
SLVT buffers; "frozen" repeats the settings that built the frozen layout, and
gave exactly its tree again (554 cells above the gates, 372.5 ps at SS). The
idle power of each new tree was priced with the idle run's activity on the
placement estimate, which reads the frozen tree 3% above its extracted
figure (4.81 against 4.66 mW). Setup and hold are the worst in ``func``, first
with the port budgets that the step timed against, then with budgets taken
afresh from the new tree as every later stage takes them.

================== ======= ======= =========== ========== ============= ============= ======== ========
Trial              Above   Below   Insertion   Spread TT  Setup SS      Hold FF       Above    Clock
                   gates   gates   SS (ps)     (ps)       step/afresh   step/afresh   idle mW  idle mW
================== ======= ======= =========== ========== ============= ============= ======== ========
frozen (RVT)       554     1,154   372.5       29.4       +7.1/+7.1     +10.0/+10.0   4.81     6.79
main (SLVT)        312     1,232   255.1       22.8       +16.7/+16.3   +9.5/+9.5     4.78     6.87
gates at ICGx5     454     1,348   249.8       27.9       +17.2/+17.2   +10.0/+10.0   5.42     7.51
-max_slew 80       343     1,184   251.7       26.8       +17.4/+17.4   +10.0/+10.0   4.80     6.86
diameter 30 um     266     1,587   261.9       31.7       +17.0/+10.2   +9.9/+10.0    4.77     6.88
-max_skew 55       182     997     237.7       35.8       +12.1/-1.6    +10.0/+10.0   3.76     5.86
skew 55, diam. 30  216     1,580   243.2       39.0       +18.0/+18.0   +10.0/+9.3    4.03     6.15
================== ======= ======= =========== ========== ============= ============= ======== ========

Insertion is the mean of the core registers' early and late arrival at SS,
and the spread that of 98% of them at TT (the 1st to the 99th percentile).
``-max_skew 60`` gave the same tree as 55, cell for cell.

* Sizing the register gates to ICGx5 before the tree, whose edge into 11.5 fF
  is 42 ps at SS, does not take the buffer away: the builder still builds a
  tree on every gated net, and adds cells above the gates.
* A wider slew target or a wider cluster diameter changes the cells but not
  the idle power (4.77 and 4.80 against 4.78 mW above the gates). The leaves
  above the gates were far below the 64-pin bound, as the account showed, and
  a wider diameter moves cells from above the gates to below them.
* The skew bound is what binds. At 55 ps, the bound that the builder itself
  names for the main settings (CTS-0911, "a limit of about 55 ps leaves
  room"), it stops placing gates by their branches: 649 of 753 gates sit at
  level 6, a leaf above the gates serves 10 sinks over 13.7 um, and only 24
  single-load cells remain. The tree above the gates loses 130 cells and a
  fifth of its power, the tree below 235 cells, and the mean insertion 17 ps.
  The repair after the tree added 4,185 hold buffers against 3,756 (11% more),
  and the cell area still came out 17 um2 smaller (8,487 against 8,504 um2).
* With budgets taken afresh, the ``-max_skew 55`` tree misses setup by 1.6 ps
  at SS on ``m_axis_tready`` into ``u_pixel_path.u_axis_out``: the capturing
  register is clocked 21 ps ahead of the register that the port's budget now
  counts from. Main's routed ECO stage, which gives port registers 15 ps or
  more ahead of the mean a delay buffer, found none on the routed layout, and
  its final extraction gave +15.0 ps of setup at SS (below).

Fix and its effect
------------------

The justified setting is ``-max_skew 55`` in ``CTS_ARGS``, with the rest of
main's tree settings as they stand. That trial, and the main settings for
reference, were taken on through global and detailed routing, main's routed
ECO and the final stage (``make clock-tree-trial-route``), and ``make power
LAYOUT_STAGE=final`` ran on both final layouts with new simulations of their
netlists (bench at d8ee11f, the same windows, every run passing). Setup and
hold are the final stage's own, from its extraction:

================================== ============== ============== ==============
Figure                             Frozen layout  Main settings  ``-max_skew 55``
================================== ============== ============== ==============
Cells above the gates              554            312            182
Cells below the gates              1,154          1,232          997
clk_core insertion at SS (ps)      349.6          238.0          223.4
clk_core spread at SS (ps)         93.6           99.1           107.7
Setup WNS at SS (ps)               +16.7          +18.9          +15.0
Hold WNS at FF (ps)                +5.9           +10.4          +10.3
Router DRC                         0              0              0
Port register delay buffers (ECO)  \-             0              0
Workload, standard cells (mW)      40.400         42.000         40.600
Idle (mW)                          6.721          6.729          5.713
Tree above the gates, idle (mW)    4.660          4.563          3.542
Half rate (mW)                     19.350         19.800         18.690
Idle / workload (at most 15%)      16.6% FAIL     16.0% FAIL     14.1% PASS
Half rate / workload (at most 50%) 47.9% PASS     47.1% PASS     46.0% PASS
================================== ============== ============== ==============

Against main's settings the bound takes 1.02 mW off the tree above the gates,
a fifth of it, and the idle run falls by as much, from 6.73 to 5.71 mW: 14.1%
of the workload, under the specification's 15% and a tenth of a point over
the aim of 14%. The workload falls by 1.4 mW, since the tree below the gates
is smaller too. Main's SLVT tree alone leaves the idle run where the frozen
RVT tree had it (6.73 against 6.72 mW), and its ratio falls to 16.0% only
because its cells below the gates draw 1.9 mW more in the workload. The
change is the bound and its comment in the tree settings of
``flow/config_route.mk``.

The tree settings cannot go much further alone. What the tree above the gates
still costs is mostly the gates' own clock pins, and the ungated registers'
pins stay as they are. The coarse per-unit gates of the RTL change in
progress take both out of the full-rate part of the tree, and are the fix
that this account points to.

Not checked here
----------------

Only the main settings and ``-max_skew 55`` were routed and priced on their
extracted layouts. The other trials stop after the tree step, with power from
placement estimates. Neither routed layout went through the sign-off command,
and the spread of the port registers against their mean (its clocks check) was
not measured. Power is at TT alone. The gated RTL now on main was not tried.
Its bound that leaves room should be read from its own CTS-0911 line.
