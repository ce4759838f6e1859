Dibber-UDC floorplan
====================

Dibber-UDC is placed as one flat block, a 1.6:1 rectangle with its long edge
to the south, where both pixel streams enter and leave. The pixel datapath
runs in a band along that edge, the macros stand in two rows above it, and
the register port comes in from the west. This document derives the outline,
pins, macro positions, channels and power grid that the layout scripts in
``flow/`` build. The outline is the one fixed at RTL freeze. The other
figures below are those of the first placement of the full netlist, whose run
record is First placement of the full netlist.

.. image:: ../runs/layout_place.png
   :width: 100%

The picture shows the placed block with the power grid and wires hidden.
Hatched strips beside the macros' pin edges are placement blockages.

Outline
-------

The core is sized from the synthesized netlist at 62% starting utilization,
counting the standard cells and the macros. Its width is the square root of
1.6 times the core area, rounded to 0.432 um (eight placement sites, nine M5
tracks), and its height is the width over 1.6, rounded to whole rows of
0.27 um. A margin of 1.08 um (four rows, twenty sites) separates core and die.

The numbers below are those of the frozen netlist, the high-effort synthesis
of the RTL frozen at d80a850. Its cell count and area come from the synthesis
summary, and the macro area from the macros' LEF footprints.

================================ ==========================
Quantity                         Value
================================ ==========================
Standard cells in the netlist    6,807.6 um2 (41,946 cells)
Macros (18)                      12,381.8 um2
Core area at 62%                 30,951 um2
Core                             222.480 x 139.050 um
Die                              224.640 x 141.210 um
================================ ==========================

For example, the width is the square root of 1.6 x 30,951 um2, 222.53 um,
which rounds to 515 steps of 0.432 um, 222.480 um. The height is 222.480 um
over 1.6, exactly 515 rows. The rounded core holds 30,936 um2 and the die
31,721 um2.

The outline is now fixed. ``FLOW_CORE_SIZE`` in ``flow/config.mk`` holds
the core size, so every later netlist is placed in the same outline whatever
its size, and the die follows from it with the 1.08 um margin. The die area
is also one of the specification's goals, at most 31,722 um2, which sign-off
checks against its own measure of the layout (31,721.4 um2 in the whole
sign-off run of the frozen layout). Before the freeze the outline followed
whichever netlist the flow was given: the first placement, with 42,910 cells
(6,985 um2), had a core of 223.776 x 139.860 um.

Pins
----

The pin order is the committed file ``flow/pins/dibber_udc.pins``, generated
from the top level's ports by ``flow/pins/make_pin_order.py``. The generator
fails if a port is left out or named wrongly.

The south edge carries the 200 pins of the two pixel streams on M5, west to
east in the order of the ISP spine:

#. the framing bits of both streams, each input beside its output:
   ``s_axis_tuser``, ``m_axis_tuser``, ``s_axis_tlast``, ``m_axis_tlast``,
   ``s_axis_tvalid``, ``m_axis_tvalid``, ``s_axis_tready``,
   ``m_axis_tready``,
#. lane 0 R, G and B, then lane 1 R, G and B, as ``s_axis_tdata[0]``,
   ``m_axis_tdata[0]``, ``s_axis_tdata[1]`` and so on up to bit 95.

The pitch is 0.96 um, which is 20 M5 tracks, so the row spans 191 um and is
centred on the core, leaving 16 um at each end. Each color's shading,
subtract and blend logic then sits above its own 32 pins.

The west edge carries the other 149 pins. From north to south they are the
register port by channel (write address, write data, write response, read
address, read data), ``irq``, ``clk_reg``, ``rst_reg_n``, ``clk_core``,
``rst_core_n``, ``scan_mode``, ``scan_en`` and the 16 ``scan_in`` and
``scan_out`` pairs. The pitch is the core height over the pin count, rounded
down to 0.192 um, which is whole tracks on both M4 (0.048 um) and M6
(0.064 um). For this outline that is 0.768 um. Pins alternate between M4 and
M6, so each layer has a pin every 1.536 um. Every pin reaches 0.24 um into
the die from its edge.

Macros
------

Each macro has all of its signal pins on one long edge, on M4, so it is
placed unrotated: R0 puts the pins to the west, MY to the east. The pin edge
always faces the channel that holds the macro's own logic.

============== ================================================== ======= ===================
Macro          Instance                                           Orient  Lower left (um)
============== ================================================== ======= ===================
delay0         ``u_pixel_path.u_row_delay.u_delay_ram0``          MY      1.080, 31.080
delay1         ``u_pixel_path.u_row_delay.u_delay_ram1``          R0      208.136, 31.080
luma0          ``u_pixel_path.u_luma_window.u_line_ram0``         MY      21.688, 31.080
luma1          ``u_pixel_path.u_luma_window.u_line_ram1``         R0      187.528, 31.080
bank0 to 7     ``u_correction.u_corr_banks.gen_bank[n]``          MY, R0  44.712 to 173.000,
                                                                          31.080
tile0          ``u_pixel_path.u_shading.u_tile_ram0``             MY      21.600, 98.940
list0          ``u_correction.u_highlight_store.u_list_ram0``     MY      46.008, 98.940
kernel0        ``u_correction.u_kernel_engine.u_kernel_ram0``     MY      68.904, 94.140
kernel1        ``u_correction.u_kernel_engine.u_kernel_ram1``     R0      123.754, 94.140
list1          ``u_correction.u_highlight_store.u_list_ram1``     R0      163.080, 98.940
tile1          ``u_pixel_path.u_shading.u_tile_ram1``             R0      187.488, 98.940
============== ================================================== ======= ===================

The south band is 30 um high and holds the pixel datapath. The lower tier
starts on top of it. The two row-delay macros (84 um high) stand against the
west and east edges with their pins toward the centre and nothing stacked on
them. Beside them, facing the centre too, are the luma line macros of lane 0
and lane 1. The eight banks stand between the luma macros in facing pairs,
bank 2k in MY and bank 2k+1 in R0, so each pair shares one channel. The
kernel macros face each other in the middle of the north edge, a highlight
list stands on each side of them with its pins toward the kernels, and the
gain tiles stand outermost over their lanes. The kernel engine fills the
space between the tiers above the banks. The register slave is fenced into
the north-west corner, above the west delay column and down its channel to
the lower tier. West-edge signals reach it over the delay macro on M5 to M7,
since the macros block only M1 to M4.

This arrangement departs from the plan in two ways, both because the lower
tier is too narrow.

* The gain tiles were to share the lower tier with the luma macros, a facing
  pair over each lane. The delay columns with their channels take 41.2 um,
  the two lane pairs 83.3 um, the eight banks 66.9 um, the pin share of the
  four bank channels 39.2 um, and the five gaps between groups 10 um. That is
  240.6 um against a core 223.8 um wide, before any of the banks' pipelines.
  The tiles moved to the north edge, where they are read once every two
  beats at an address from the row and column counts, so the longer wires
  cost little. With them gone the tier has 16.0 um for each bank channel.
* Each bank channel would need 24.2 um to hold the pair's whole
  read-add-write pipeline: 9.8 um for the pins and 14.4 um for the rest of
  the pipeline. In the 16.0 um available, 43% of that rest fits, and the
  placer puts the remainder just above the banks, beside the kernel engine
  that feeds them.

Channels
--------

A channel is sized from the macro pins that face it. Every macro input needs
50 ps of hold at every corner, which we allow for with five BUFx2 cells an
input. Every signal pin has one register beside it, since read data goes
straight into a register and the macros' inputs are driven from registers.
With the hold buffers and registers at 60% density along the macro's edge,
plus 1 um for pin access, the width of one macro's share is

   w = (inputs x 5 x 0.0729 um2 + signals x 0.3645 um2) / (0.6 x edge) + 1 um

where 0.0729 um2 is a BUFx2 and 0.3645 um2 a scan flop (SDFHx1). Clock pins
and inputs held by tie cells are left out of the counts, since they need no
hold buffers. Widths are rounded up to 0.216 um.

=========================== ====== ======= ========= ========== ============
Macro                       Inputs Signals Edge (um) Share (um) Channel (um)
=========================== ====== ======= ========= ========== ============
fakeram_256x64 (tile, luma) 74     138     42.0      4.07       4.10
fakeram_256x128 (delay)     132    260     84.0      3.83       3.89
fakeram7_64x256 (kernel)    248    504     46.8      10.76      21.60 (pair)
fakeregfile_128x64 (bank)   76     140     33.6      4.91       15.98 (pair)
=========================== ====== ======= ========= ========== ============

The bank channel adds the pipeline's registers beyond those at the pins,
found by their names under ``gen_bank[n]``, with as much area again for the
adders and forwarding muxes between them. That comes to 14.4 um a pair, of
which 6.2 um fit (see Macros).

Blockages keep the channels for their own logic:

* Beside each pin edge, past the macro's 1 um halo and the rows' end cap,
  a hard blockage as wide as the hold buffers of that edge need at 60%
  (1.1 to 3.2 um). The global placer fills soft blockages like open rows,
  so these are hard. Each belongs to its macro, and the clock tree step
  removes them first (``flow/strips_off.tcl``), so that hold repair can use
  the room.
* Gaps narrower than 6 um between the back edges of two macros are closed.
  Three such gaps are between the bank pairs.

Power grid
----------

============= ========== ========== ========== ==========================================
Layer         Direction  Width (um) Pitch (um) Role
============= ========== ========== ========== ==========================================
M1, M2        along rows 0.018      0.54       rails on every row
M5            vertical   0.120      5.4        straps, 7% of the layer's tracks
M6            horizontal 0.288      5.4        straps
M7            vertical   0.544      20         straps carrying vias up to M8
M8            horizontal 1.6        20         power only, supply pins
M9            vertical   1.6        20         power only, supply pins
M5 over SRAMs vertical   0.120      2.7        macro grid to each SRAM's M4 supply pins
============= ========== ========== ========== ==========================================

The M6 to M7 vias use a cut pitch of 0.08 um and the M8 to M9 vias 0.114 um,
which keeps the via arrays within the design rules above M6. The core grid's
straps stop 0.5 um from each SRAM. With 1 um the rails of the row above each
delay column had no via up, and that row set the worst drop.

The static drop was estimated at placement at the typical corner
(``make place-ir``), with vectorless cell power at an input activity of 0.2
(74 mW) and the specification's figures for the macros (2.5 mW each 128x64,
2 mW each 256x64 and 3 mW each larger macro, 44 mW in all). The supplies are
fed over their M8 and M9 pins. The worst drop was 13.3 mV on VDD and 13.2 mV
on VSS, 1.9% of 0.7 V, against the specification's 3% per rail. The clock
tree will add power, so the margin is worth keeping.

Scan
----

After the floorplan every plain rising-edge flop is swapped for the scan
flop of the same drive and threshold, with its enable on ``scan_en``. The
flops of the two reset synchronizers stay out of the chains. After a first
global placement the 12,009 scan flops are cut into 16 chains by location,
each inside one clock domain: 15 chains of 761 flops on ``clk_core`` and one
of 594 on ``clk_reg`` (release run). A domain's flops are split into vertical
slabs of equal count, and each slab is walked in 10 um rows of alternating
direction. The scan flop has only QN, so each chain inverts. Each chain ends
on a buffer that drives its ``scan_out`` port. The placer's repair builds
``scan_en`` into a buffer tree with at most 32 loads on each leaf net.

Spare cells (from release 1.2)
------------------------------

From release 1.2 the layout carries spare clusters, so that a later change
can be made on the metal layers alone while the base layers stay frozen.
They were added to the signed-off 1.1 layout as an ECO. No start cell moved,
the spares took sites that filler cells held, and the tap cells stayed. The
fixes that the spares must serve are an inverted or masked enable, a missing
term in a decode, a 2:1 select, a changed reset value and one or two added
register bits.

Each cluster holds the cells below. Their instance names start with
``spare_cNNN_``, the cluster's own name. The ECO stage's spares script
(``flow/eco/spares.tcl``) lists the logic, and the plan reads its list.

.. list-table::
   :header-rows: 1
   :widths: 14 22 12 8 44

   * - Cell
     - Master
     - Per cluster
     - Vt
     - Why this flavour
   * - Spare flops
     - SDFHx1
     - 2 (4 in dense)
     - RVT
     - The functional flops' kind (9,775 of the 10,898 SDFHx1 in the 1.1
       layout are RVT)
   * - Hold flop
     - SDFHx1
     - 1
     - RVT
     - As the spare flops
   * - Clock gate
     - ICGx1
     - 1
     - RVT
     - As most functional gates (635 of 763 ICGx1)
   * - Clock buffer
     - BUFx4
     - 1
     - RVT
     - See below
   * - Logic
     - INVx1 x2, NAND2x1 x2, NOR2x1 x2, AND2x2, OR2x2, AOI22x1, AO22x1,
       OAI21x1, NAND3x1, XOR2x1
     - 13
     - RVT
     - Idle leakage stays low, and a fix goes on a path that met timing
       without it. The x1 drives are those that the repair may use (the
       flow bars the xp sizes of these functions).
   * - Hold delay
     - HB1xp67
     - 2
     - RVT
     - As the repair's hold cells (5,885 of 6,347 HB1xp67)
   * - Ties
     - TIELOx1, TIEHIx1
     - 1 each
     - RVT
     - Lowest leakage of the three

The clock buffer sits between the spare gate and the flops, where
functional flops see their leaf buffer. BUFx4 in SLVT was tried first and
clocked the spare flops about 19 ps before their neighbours, and leaks
23.8 nW idle, more than the rest of a cluster. HB1xp67 matched the latency
within 10 ps but left 54.6 ps of clock slew at the spare flops against the
limit of 60 ps. BUFx4 in RVT lies between the two, 7 ps later than the SLVT
cell.

A fix is built from one cluster as follows. Each input that it uses is
moved off the low tie and each output that it uses is connected.

.. list-table::
   :header-rows: 1
   :widths: 22 66 12

   * - Fix
     - Cells
     - Levels
   * - Inverted enable
     - INVx1 in the enable
     - 1
   * - Masked enable
     - AND2x2 of the enable and the mask's complement, or NOR2x1 of their
       complements, with INVx1 where the mask has the wrong polarity
     - 1 or 2
   * - Missing decode term
     - AND2x2 or NAND3x1 on the decode output for a missing literal, OR2x2
       for a missing product, AOI22x1 or OAI21x1 with INVx1 where the term
       joins a pair
     - 1 or 2
   * - 2:1 select
     - AO22x1 with INVx1 on the select, so the data pins see one level
     - 2
   * - Changed reset value
     - The resets are synchronous, so the reset value is a term of the D
       logic: AND2x2 with the active low reset for 1 to 0, OR2x2 with the
       active high reset for 0 to 1 (NAND2x1 with INVx1 on the next value
       where only the active low one is at hand)
     - 1 or 2
   * - One or two added bits
     - Spare flops with D from the new logic and INVx1 on QN (SDFHx1 has only
       QN), the gate's enable moved from the hold flop to the bits' enable or
       the high tie, AO22x1 to hold a second bit on an enable of its own, and
       HB1xp67 on D where hold needs it
     - 1 to 3

XOR2x1 serves a changed comparison or a polarity under a control bit. A
dense cluster can add four bits on one enable.

Spares used from release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 builds the row rebuild interrupt from 34 spare cells of six
clusters, on metal alone: the rebuild toggle in c028, among the correction
banks' flops, the crossing and the two register bits in c047 and c048 in the
register slave, and logic from c014, c027 and c046 (run record Third ECO).
The three spare gates used have their enable on the high tie, so the three
hold flops behind them are spare flops again.

=================== ========= ==== ====================================================
Kind                In 1.2    Used Left
=================== ========= ==== ====================================================
Spare flops         158       5    153, and 3 freed hold flops
Clock gates         53        3    50
Logic               689       25   664 (INV 103, NAND2 101, NOR2 104, AND2 48, OR2 52,
                                   AOI22 51, AO22 49, OAI21 53, NAND3 52, XOR2 51)
Hold delay cells    106       0    106
Alternate ties      4         1    3 (REVISION bits 5, 6 and 7)
=================== ========= ==== ====================================================

Every register of the 1.3 layout, the five new ones among them, still lies
within 25 um of an unused spare flop or freed hold flop of its clock
(``make spare-cover``): 140 are left on ``clk_core`` and 16 on ``clk_reg``,
and no register lost its cover.

Spacing
~~~~~~~

Every placed register must be within 25 um, counted as ``|dx| + |dy|`` between
cell centres, of a spare flop of its own clock. A spare of the other clock is
no cover, and the hold flop is no spare. The plan measures from a register
to a cluster's centre, so the bound is cut by a margin for the cluster's own
spread and for legalization. A dense cluster takes 256 sites, 13.82 um of
row, or 17.97 um with 30% left for packing. A diamond of radius R holds
2R\ :sup:`2`/0.27 um of row, of which 45.3% is free in the 1.1 layout, so R
is 2.32 um, rounded up to 2.5 um. With 1 um for legalization the margin is
3.5 um. A checkerboard lattice of pitch p, the points (i p, j p) with i + j
even, puts every point within ``|dx| + |dy|`` of p of a lattice point, so p is
25 - 3.5 = 21.5 um.

Clusters of ``clk_reg`` lie inside the register slave's fence, and those of
``clk_core`` outside it. Each clock's lattice keeps the points whose diamond
holds registers of that clock. Each point moves to the nearest free site
within 4 um whose surroundings pack a whole dense cluster within 2.5 um, or
else towards its nearest registers. Free sites are those of filler cells,
away from macros and blockages. Registers still more than 21.5 um from a
centre get clusters greedily, and clusters that cover no register alone are
dropped. Of nine lattice offsets, the one with the fewest clusters is kept.

Eighteen ``clk_reg`` registers lie outside the fence: the two flops of the
register reset synchronizer near the west edge at y = 30 um, and flops of
the drop count that the 1.1 ECO placed east of the fence. A fenced cluster
cannot reach some of them (up to 61 um), so those get ``clk_reg`` clusters
outside the fence, which the ECO stage keeps out of the fence's group.

A cluster is dense when it is the nearest of more registers than the median
cluster (222), so the spares are densest where the registers are.

.. list-table::
   :header-rows: 1
   :widths: 14 10 12 10 12 10 12 20

   * - Clock
     - Clusters
     - From the lattice
     - Added
     - Outside the fence
     - Dense
     - Spare flops
     - Worst register to centre
   * - ``clk_core``
     - 44
     - 32
     - 12
     - 0
     - 26
     - 140
     - 21.41 um
   * - ``clk_reg``
     - 9
     - 3
     - 2
     - 4
     - 0
     - 18
     - 21.41 um

Clock and scan
~~~~~~~~~~~~~~

Each spare gate hangs on the clock input of the gate that clocks most of
the eight functional flops nearest its cluster. Where those flops have no
gate of their own below their unit's stage gate, it hangs on the net two
cells above their clock pins. The spare gate and its clock buffer then
stand in for the gate and leaf buffer that the neighbours see, and the
spare flops get about their latency. The nearest functional gate served
worse in a trial: it could be a stage gate high in the tree, or a gate on a
short branch, which clocked some clusters 40 to 110 ps early. A gate hung
below a leaf buffer, as the 1.1 gates were, would clock its flops a level
late, and a metal-only change could not rebalance it.

The gate's test enable is the scan mode net of the nearest functional gate.
Its enable would be tied low, but a tied enable is a constant to the timer,
which then passes no clock through the gate in any mode and leaves the
chain after the spares untimed, as a trial sign-off showed. Instead the
cluster's hold flop loads a one from the high tie and drives the enable
from QN, so the gate closes at the first edge. In shift, ``scan_mode`` holds
the gate open and the hold and spare flops shift with their chain. In
function they stand still. The spare flops' D pins are on the low tie and
their SE on the scan enable net of the chain.

The hold flop and the spare flops are linked after the nearest functional
scan flop of the cluster's clock that has a scan input after it, so no spare
starts or ends a chain and none becomes a port register. A metal-only fix
that uses a spare flop keeps the gate's clock on the tree and moves only its
enable, or moves the flop's clock pin to a functional gate's leaf net.

Cost
~~~~

The figures below are the plan's, from the 1.1 DEF, made by ``make
spare-plan``. Those of the 1.2 layout are in the run record Second ECO.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Quantity
     - Plan
   * - Cells added
     - 1,218 (53 clusters)
   * - Cell area added
     - 178.1 um2
   * - Utilization (cells, taps and macros over the core)
     - 69.39% before, 69.97% after
   * - Standard cells and taps over the core less the macros
     - 48.97% before, 49.93% after
   * - Leakage added at TT
     - 0.172 uW, 0.09% of the 186.6 uW of standard-cell leakage in the 1.1
       idle power run
   * - Clock pins added
     - 53 spare gates on the trees, 211 flops behind them (184 on
       ``clk_core``, 27 on ``clk_reg``)
   * - Longest chain
     - 809 to 829 flops, 20 more shift cycles
   * - Nets added
     - 423, per cluster two tie nets, two clock nets, the enable and one scan
       link a flop
   * - Tie loads
     - 34 or 36 on the low tie, 1 on the high tie
   * - Scan links
     - about 437 um of extra wire in all

The leakage is taken at the idle state, every tied input low, with the
gate's clock and the flops' scan inputs left free.

1.5 GHz grade (release 2.0)
---------------------------

The grade is laid out afresh from its own synthesis in the outline, pins,
pin order, supply pins and grid of release 1.0, with the same 18 macros in
the same places. The data flow that set them has not changed: the grade's
RTL adds stages inside the units, not paths between them. Its layout
settings are ``flow/grade1500/config.mk``, which reads the block's own and
changes what follows.

Output stage. ``m_axis_tready`` reaches the hold selects of the 98 port
registers of the skid buffer, whose budget leaves 666 - 390 - 21 = 255 ps for
the whole path. In release 1.3 those registers followed their pins from 44 to
203 um, and the trunk from the pin at x = 23 um took about 284 ps. In the
grade the 201 cells and 13 clock gates of the output stage are fenced in a
box of 36 x 14 um on the south edge from x = 5.5 um, beside the pin, and
``m_axis_tdata`` spends its own 666 - 320 - 21 = 325 ps on the wires from
the box to its pins (``flow/grade1500/blockages.tcl``).

Scan. ``scan_in`` and ``scan_out`` keep 355 ps of the 666 ps cycle in the
functional mode, so each chain begins at the flop nearest its ``scan_in``
pin and ends at the flop nearest its ``scan_out`` pin. Between them the
chain walks its slab as in 1.x. The grade has 13,380 scan flops in 15 chains
of 851 or 852 on ``clk_core`` and one of 614 on ``clk_reg``, and 872 at most
once the spares join.

REVISION ties. The floorplan's tie repair gives each load a tie of its own
and would drop the four REVISION ties, so they are held as cells of their own
before it runs (``flow/grade1500/pins.tcl``).

Spares. The grade carries spare clusters of the same make as 1.2's, planned
on its own routed layout (``make grade1500-spare-plan``): 53 clusters, 47 on
``clk_core`` and 6 on ``clk_reg``, with 211 flops behind their gates, 178 um2
of cells and utilization from 71.3% to 71.9%. Each REVISION tie gets a tie of
the other value beside it. In 1.2 that alternate's output was left open, and
the metal revision of 1.3 joined it to bit 4, which sign-off's frozen check
counts as an added cell, since a cell with no connected pin became one with
a connected pin (the 1.3 'tool:' row). In the grade each alternate drives a
net of its own (``spare_revision_N_alt_out``) with no load. A later metal
revision of the grade swaps the nets of the two ties of a bit, so both cells
keep one connected pin each, and no cell is added, removed, moved or resized.
The revision trace still finds the alternate, since its net drives nothing.

Register tree. The root delay of ``clk_reg`` aims 25 ps under the core
tree's mean arrival, not 18 ps as in 1.x. A stage is some 30 ps at SS, and
the grade's core tree reaches its port registers about 8 ps ahead of its
mean, so the 1.x bias took a fourth stage and put the register slave's port
registers 33.5 ps after the core's. With three stages they are 2.9 ps apart
at SS (``make metrics``).

Last repair. After the spares, a routed ECO (``flow/eco/hold_trim.tcl``)
buffers nets that the spares took over their slew limit, and takes hold
padding off paths within 12 ps of setup where the fast corner keeps 10 ps of
hold without it. The clocks of the chain heads come about 40 ps before the
core's mean arrival, from which the port budgets count, at SS and about
40 ps after it at FF, so hold repair pads their paths, and it padded them for
a tree that the spares' taps then moved (run record 1.5 GHz grade).

Two-lane derivative (release 3.0)
---------------------------------

The derivative has an outline of its own, fixed at its RTL freeze in the same
way as 1.0's, with the pin order, edges and layers of 1.x. Its settings are
``flow/lanes2/config.mk``, which reads the block's own and changes what
follows.

Outline. The frozen netlist has 34,380 cells (5,679.7 um2), and the 18
macros take 10,674.0 um2, so 62% of their sum is 26,377 um2. The width is
the square root of 1.6 times that, 205.43 um, which rounds to 476 steps of
0.432 um, 205.632 um, and the height is 476 rows, 128.520 um. The core holds
26,428 um2 (61.9% used at the start) and the die, with the 1.08 um margin,
is 207.792 x 130.680 um, 27,154 um2, against the limit of 28,550 um2
(``make start-util`` measures the three figures on the routed layout, and
fails on the 1.x outline).

Macros. The data flow is that of 1.x: the pixel band along the south edge
feeds the luma lines, the delay columns and the banks above it, the engine
reads the kernels and the highlight lists and writes the banks, and the
detector fills the lists. The kernels are now 256x64 macros, 16.7 um wide
instead of 33 um, and the engine has two lanes instead of eight. So the
plan's tiers stand, and ``flow/macros.tcl`` places them from the
derivative's own netlist:

============================ ============================ =================================
Tier                         Height (um)                  Contents
============================ ============================ =================================
South band                   30.0                         pixel datapath, output stage fence
Lower tier                   42.0 (banks 33.6)            luma lines, eight banks in pairs
Engine band                  22.9 above the banks         kernel engine, bank pipelines
North row                    42.0                         tiles, lists, kernels
============================ ============================ =================================

The delay columns stand against the west and east edges from the band to
115.1 um. Between their channels the lower tier has 164.4 um, of which the
luma macros and their channels take 41.6 um and the eight banks 66.9 um,
which leaves four bank channels of 11.45 um. A channel's pins and hold
buffers need 4.3 um, so 11% of the pipelines' logic fits beside the banks
and the rest goes into the band above them, which is 22.9 um high because
the banks are 8.4 um shorter than the luma macros. The band holds both,
and it is the densest part of the core in the density picture
(``runs/layout_density_2lane.png``).
The north row needs 6 x 16.7 um of macros and 28.6 um of channels, 128.8 um
of the 164.4 um between the columns, with the kernel pair's channel of
8.0 um in the centre over the engine.

Output stage, scan and ties. The output stage is fenced beside the
``m_axis_tready`` pin as in the 1.5 GHz grade, the chains begin and end at
the flops nearest their ports, and the four REVISION and four GRADE ties are
held before the floorplan's tie repair (``flow/lanes2/pins.tcl``).

Cells. Repair took clock inverters (``CKINVDCx16`` and ``CKINVDCx20``) for
data paths on the first run, three of them on scan chains, where the spare
stage's walk of the chains stops. The derivative's layout bars them.

Spares. The spare plan of 1.2 on the derivative's routed layout, rebuilt
with the ENABLE mends, gives 44 clusters, 38 on ``clk_core`` and 6 on
``clk_reg``, with 132 flops and 1,012 cells in all, and every ID tie, REVISION and GRADE, gets a tie of the other
value beside it on a net of its own, as in the grade.

Checking the floorplan
----------------------

``make floorplan-check`` runs ``flow/check_floorplan.tcl`` on a layout's DEF
with the settings that it was laid out with, by default the placed DEF of
release 1.0 and ``flow/config.mk``. It fails on any of these:

* a core that is not the size in the settings (``FLOW_CORE_SIZE``) or not
  1.6:1, or more than 75% of the core in cells and macros, filler cells left
  out,
* a macro that is missing, rotated, outside the core, overlapping another,
  facing the die edge or facing another macro within 3 um,
* a cell in a blockage or on a macro, fewer blockages than macros in a placed
  DEF, or a register-slave register outside the north-west quarter of the
  core,
* where the settings fence the output stage, a fence of another size or off
  the south edge of the core, or a cell of the stage outside it,
* a pin that is missing, on the wrong edge or layer, or out of order, or a
  south pitch other than 0.96 um,
* a signal pin or wire above M7, or a supply net without M8 and M9 straps,
* a scan chain that does not run from ``scan_in[i]`` to ``scan_out[i]``,
  mixes clock domains, ends on a synchronizer flop, or is out of balance,
  and any scan flop outside the chains.

The hold-buffer strips come off before the clock tree, so a routed DEF
(``FLOORPLAN_STAGE=final``) is held to its remaining blockages alone.

Each layout is checked as follows, and ``make floorplan-check-NAME`` runs the
check on it together with ``make floorplan-check-bad``, which plants a fault
for each of the outline, macro, keep-out, register slave, pin, scan and
output stage items in a copy of the DEF and fails unless the check fails each
item on its planted object.

========== ===================================== =============================
Layout     DEF                                   Settings
========== ===================================== =============================
1.0        placed                                ``flow/config.mk``
1.1 to 1.3 routed, since an ECO has no placement ``flow/config.mk``
2.0        placed                                ``flow/grade1500/config.mk``
3.0        placed                                ``flow/lanes2/config.mk``
========== ===================================== =============================
