Dibber-UDC integration notes
============================

Dibber-UDC sits on the ISP spine. It takes linear RGB as an AXI4-Stream of
two pixels a cycle, corrects the transmission loss and the diffraction glare
of the under-display camera, and returns the stream in the same format one
row later. The block is closed flat on ASAP7 at 709 ps (1.41 GHz) at SS,
0.63 V and 100 C, with 18 SRAM macros, and is handed over as a hard block of
224.640 x 141.210 um. Its ports and registers are listed in the Dibber-UDC
interface. These notes cover what the chip has to provide around it.

Releases 1.5 and 2.2
--------------------

Releases 1.5 and 2.2 are new layouts of the 1.41 GHz line and of the 1.5 GHz
grade with the ENABLE mends (Dibber-UDC interface, Pixel streams). Nothing
changes for the chip around the block: the die, core, pins, pin order, supply
pins, constraints and port budgets are those of 1.x, and each sign-off holds
ports, pin shapes, pin order and outline to the 1.0 layout. Software reads
REVISION 5 on 1.5 and GRADE 1 with REVISION 2 on 2.2. The views, with timing
models of the func and shift modes at SS, TT and FF and the three power
reports, are in ``handoff/1.5`` and ``handoff/2.2``. Each model meets flat
timing of its layout within the 2 ps allowed on every port figure at SS. The
figures below come from the run record ENABLE mends, on the layouts made at
commit cbd19e8 and signed off at commit db61871.

=============================== ====================== ======================
Figure                          Release 1.5            Release 2.2
=============================== ====================== ======================
Period of ``clk_core``          709 ps                 666 ps
Standard cells placed           59,243                 59,732
Setup, func, SS (sign-off)      +17.4 ps               +24.0 ps
Hold, FF (sign-off)             +9.6 ps                +7.9 ps
Power, workload, idle, half     43.10, 1.84,           51.90, 1.62,
rate (mW, standard cells)       20.77                  24.62
Static IR drop                  2.35%                  2.88%
``clk_reg`` pin at most later,  26.5 ps, 30.2 ps       29.4 ps, 19.0 ps
earlier than ``clk_core``
=============================== ====================== ======================

Release 2.0
-----------

Release 2.0 is the 1.5 GHz grade of the release 1.3 function: ``clk_core``
at 666 ps and ``clk_reg`` at 1,332 ps, one source and synchronous as before,
with the same uncertainties and 5% OCV. It is laid out afresh in the die,
core, pins, pin order and supply pins of 1.x, and its sign-off holds the
ports, pin shapes, pin order and outline to the 1.0 layout, so it drops into
the 1.x block's place. The port budgets stay in ps: ``m_axis_tready`` still
arrives 390 ps into the cycle, and the scan ports keep 355 ps in the
functional mode. Figures are from the run record Release 2.0 run.

=============================== ====================== ======================
Figure                          Release 1.3            1.5 GHz grade
=============================== ====================== ======================
Period of ``clk_core``          709 ps                 666 ps
Standard cells placed           58,699 (1,222 spares)  60,493 (1,222 spares)
Setup, func, SS (sign-off)      +3.9 ps                +14.8 ps
Hold, FF (sign-off)             +6.6 ps                +6.5 ps
Port-register skew at SS        25.4 ps                18.5 ps
Clock-pin slew at TT            35.9 ps                43.6 ps
Longest scan chain              829                    872
Power, workload, idle, half     43.7, 1.45,            51.0, 1.54,
rate (mW, standard cells)       21.0                   23.9
SRAM power at full load         58.7 mW                63.0 mW
Static IR drop                  2.31%                  2.52%
=============================== ====================== ======================

The grade's hand-off views, with timing models at 666 ps for the func and
shift modes at SS, TT and FF, are in ``handoff/2.0`` with their manifest;
the 1.3 views in ``handoff/`` stay as they were. The grade's models are
written with joint timing of inputs on one net turned off, so they agree
with flat timing of the layout within 1 ps, and the chip need not pad
``s_axil_rready`` beyond what the layout asks. Software reads GRADE (ID bits
11:8) as 1 and sees the output one row and 17 cycles after the input.

Release 1.3
-----------

Release 1.3 adds ROW_REBUILD (IRQ_STATUS and IRQ_ENABLE bit 3) and reads
REVISION 3, as a change on the metal layers alone on the routed release 1.2
layout (run record Third ECO). Nothing changes for the chip around the
block: the ports, the pins and their order, the outline, the supply pins,
the port budgets and every cell are those of release 1.2, and the sign-off
configuration of 1.3 holds ports, pins, pin order, outline, placement, base
layers and clock tree to the 1.2 layout. The masks of M1 to M7 and V1 to V6
change. Figures are from the run record Release 1.3 run.

=============================== ====================== ======================
Figure                          Release 1.2            Release 1.3
=============================== ====================== ======================
Standard cells placed           58,699 (1,222 spares)  58,699 (1,188 spares
                                                       left, 34 used)
Setup, func, SS (sign-off)      +3.9 ps                +3.9 ps
Hold, FF (sign-off)             +6.6 ps                +6.6 ps
Port-register skew at SS        25.4 ps                25.4 ps
Clock-pin slew at TT            35.9 ps                35.9 ps
Longest scan chain              829                    829
Power, workload, idle, half     43.7, 1.43,            43.7, 1.45,
rate (mW, laypnr)               20.96                  21.0
=============================== ====================== ======================

``irq`` keeps its timing: the new bit reaches it through the same register.
The hand-off views of 1.3 are listed in ``handoff/MANIFEST.rst`` beside the
kept manifests of 1.0, 1.1 and 1.2. The func timing model asks for 23 ps
more hold on ``s_axil_rready`` than flat timing of the layout gives, 3 ps
beyond the project's bound for the model's pessimism (run record Release
1.3 run), so the chip may pad that input a little more than it needs.

Release 1.2
-----------

Release 1.2 adds spare clusters and a metal-programmable REVISION as an ECO
on the routed release 1.1 layout (run record Second ECO). Nothing changes
for the chip around the block: the ports, the pins and their order, the
outline, the supply pins and the port budgets are those of release 1.1, and
the sign-off configuration of 1.2 holds ports, pins, pin order, outline and
every start cell's place to the 1.1 layout. Figures are from the run record
Release 1.2 run.

=============================== ================= ====================== ======================
Figure                          Release 1.0       Release 1.1            Release 1.2
=============================== ================= ====================== ======================
Standard cells placed           57,157            57,447                 58,699 (1,222 spares)
Setup, func, SS (sign-off)      +7.0 ps           +5.8 ps                +3.9 ps
Hold, FF (sign-off)             +10.3 ps          +10.3 ps               +6.6 ps
Port-register skew at SS        19.3 ps           19.0 ps                25.4 ps
Clock-pin slew at TT            31.9 ps           35.9 ps                35.9 ps
Longest scan chain              761               809                    829
Power, workload, idle, half     43.5, 1.38,       43.5, 1.39,            43.7, 1.43,
rate (mW, laypnr)               20.8              20.8                   20.96
=============================== ================= ====================== ======================

The power figures of 1.0 and 1.1 in this table are those of laypnr on the
released activity (Dibber-UDC release notes, Release 1.2). Software tells
the releases apart by ID bits 7:4, which read 2 from release 1.2 on. A
metal-only revision will change nothing here but those bits and the logic
that a fix takes from the spares. The hand-off views of 1.2 are listed in
``handoff/MANIFEST.rst`` beside the kept manifests of 1.0 and 1.1.

Release 1.1
-----------

Release 1.1 adds one read-only register, HL_DROPPED at 0x030, and the
revision field of ID, as a functional ECO on the routed release 1.0 layout
(run record First ECO). Nothing changes for the chip around the block: the
ports, the pins and their order, the outline, the supply pins and the port
budgets are those of release 1.0, and the sign-off configuration of 1.1
holds ports, pins, pin order, outline and every start cell's place to the
1.0 layout. What changes is listed here, with figures from the run record
Release 1.1 run. The rest of these notes gives the figures of release 1.0,
which stand for 1.1 where this section does not say otherwise.

=============================== ================= ======================
Figure                          Release 1.0       Release 1.1
=============================== ================= ======================
Standard cells placed           57,157            57,447
Setup, func, SS (sign-off)      +7.0 ps           +5.8 ps
Hold, FF (sign-off)             +10.3 ps          +10.3 ps
Port-register skew at SS        19.3 ps           19.0 ps
Clock-pin slew at TT            31.9 ps           35.9 ps
Scan chains                     15 x 761, 594     14 x 761, 809 (chain 4),
                                                  610 (chain 15)
Power, workload, idle, half     43.3, 1.38,       43.3, 1.39,
rate (mW)                       20.7              20.7
=============================== ================= ======================

The register side of the drop count adds 16 registers of ``clk_reg`` to the
crossings from ``clk_core`` (Clocks), timed like the highlight count's. The
hand-off views of 1.1 are rebuilt from the ECO layout, and
``handoff/MANIFEST.rst`` lists them beside the kept manifest of 1.0
(``handoff/1.0/MANIFEST.rst``). Software tells the releases apart by ID
bits 7:4, which read 1 from release 1.1 on.

Where the figures come from
---------------------------

The figures of the layout, its timing, IR drop and power all come from one
run, recorded as run record Release run. Sign-off's figures are those of its
whole sign-off run, the scan chains and the SRAM clock arrival come from the
layout flow's reports of the same run, and the power figures from its
``make power`` on the routed netlist.

Outline and pins
----------------

The outline was fixed at RTL freeze (Dibber-UDC floorplan, Outline) and does
not follow the netlist any more.

================================ ====================================
Quantity                         Value
================================ ====================================
Die                              224.640 x 141.210 um (31,721 um2)
Core                             222.480 x 139.050 um (30,936 um2)
Margin between core and die      1.08 um on every side
Standard cells placed            57,157 cells, 8,873 um2
Macros                           18, 12,382 um2
Utilization of the core          69.3%
================================ ====================================

All signal pins are on the south and west edges, and the north and east
edges have none. Every pin reaches 0.24 um into the die from its edge. The
committed pin order (``flow/pins/dibber_udc.pins``) gives the edge, layer and
order of every pin.

.. list-table::
   :header-rows: 1
   :widths: 10 42 8 12 28

   * - Edge
     - Ports, in order
     - Pins
     - Layer
     - Pitch and span
   * - South
     - west to east: ``s_axis_tuser``, ``m_axis_tuser``, ``s_axis_tlast``,
       ``m_axis_tlast``, ``s_axis_tvalid``, ``m_axis_tvalid``,
       ``s_axis_tready``, ``m_axis_tready``, then ``s_axis_tdata[0]``,
       ``m_axis_tdata[0]``, ``s_axis_tdata[1]`` and so on up to bit 95
     - 200
     - M5
     - 0.96 um (20 M5 tracks), x = 16.812 to 207.852 um, centred on the
       core
   * - West
     - north to south: the register port by channel (write address, write
       data, write response, read address, read data), ``irq``,
       ``clk_reg``, ``rst_reg_n``, ``clk_core``, ``rst_core_n``,
       ``scan_mode``, ``scan_en``, then the 16 ``scan_in`` and ``scan_out``
       pairs
     - 149
     - M4 (75) and M6 (74), alternating
     - 0.768 um, so 1.536 um on each layer, y = 13.8 to 127.5 um

The south order is the ISP spine's, lane 0 R, G and B then lane 1, with each
input bit beside its output bit for the spine's bypass mux. The block never
reads ``s_axil_awaddr[1:0]``, ``s_axil_araddr[1:0]`` or
``s_axil_wdata[31:30]``, since the registers are word-aligned and none has
bits 31:30.

Signals are routed on M2 to M7. The abstract obstructs M1 to M7 over the
whole die, with a window of minimum spacing around each signal pin, and M8
and M9 carry nothing but the supply pins. The macros block M1 to M4 inside.

Supplies and IR drop
--------------------

The power grid has M1 and M2 rails, M5 and M6 straps at a 5.4 um pitch and
M7 straps at 20 um under the M8 and M9 straps, which form the supply pins.
The chip's grid must meet them.

======== ===================================== ===================================
Net      M9 pins, vertical                     M8 pins, horizontal
======== ===================================== ===================================
VDD      11, left edges at x = 5.48 + 20k um   7, lower edges at y = 5.48 + 20k um
VSS      12, left edges at x = 2.28 + 20k um   7, lower edges at y = 2.28 + 20k um
======== ===================================== ===================================

Every supply pin is 1.6 um wide. The M9 straps run from y = 1.07 to
140.14 um and the M8 straps across the core.

The specification's limit on static IR drop inside the block is 3% of the
supply on each rail. Sign-off computes it at TT (0.70 V), statically,
with ideal supplies at the M9 pins, from its own workload power of 118.5 mW,
of which 85.7 mW is in the macros. The macros' power is their Liberty power
plus the specification's fixed figure for each instance: 2.5 mW for each
``fakeregfile_128x64``, 2.0 mW for each ``fakeram_256x64`` and 3.0 mW for
each ``fakeram_256x128`` and ``fakeram7_64x256``, which is 44 mW for all 18.

=========== ================== ============================================
Rail        Worst static drop  Where
=========== ================== ============================================
VDD         16.2 mV (2.31%)    correction bank 1's macro (73.0, 48.0 um)
VSS         14.6 mV (2.09%)    correction bank 1's macro (73.0, 47.7 um)
=========== ================== ============================================

These are sign-off's figures in run record Release run. The drop is taken
from the M9 pins, so the chip's own drop up to them is not in it.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period in ``func``
     - Uncertainty (setup, hold)
     - Drives
   * - Core
     - ``clk_core``
     - 709 ps
     - 21 ps, 8 ps
     - everything but the register slave, SRAMs included
   * - Register
     - ``clk_reg``
     - 1,418 ps
     - 43 ps, 8 ps
     - register slave, ``irq``

In ``shift`` both clocks run at 5 ns with 50 ps setup and 8 ps hold
uncertainty.

Both trees are built of SLVT buffers. Each large unit has a coarse clock gate
at its clock root (the pixel stages, the highlight store, the kernel engine
and the correction banks), with the fine gates that synthesis infers below
it, and the SRAM clocks sit behind their own gates on the core tree
(Dibber-UDC design plan, Power and Clock trees). The stream ports' registers
stay on the free clock, two gate levels above the rest, so the routed ECO
gives each port register that lies 15 ps or more ahead of the core's mean
arrival a delay buffer on its clock. The root of the register tree has a delay sized from the
core tree's insertion delay, which brings the two trees together.

The insertion delays below are sign-off's mean clock arrival at the
registers, with the earliest and latest register in parentheses, in run
record Release run. They are the latencies that the chip's timing sees behind
the block's clock pins.

======== ====================== ====================== ======================
Clock    SS (ps)                TT (ps)                FF (ps)
======== ====================== ====================== ======================
clk_core 298.4 (273.0 to 320.9) 228.9 (208.1 to 246.9) 192.3 (173.7 to 211.5)
clk_reg  308.8 (297.7 to 335.1) 227.8 (217.8 to 245.0) 182.9 (173.9 to 196.1)
======== ====================== ====================== ======================

The layout flow's final clock report of the same run counts the 18 SRAM
clock pins of the core tree too, and gives a latest arrival on ``clk_core``
of 379.1 ps at SS, 282.9 ps at TT and 231.2 ps at FF.

Sign-off puts the port registers of ``clk_core`` within 19.3 ps of the
tree's mean at SS, and those of ``clk_reg`` within 7.2 ps, against its limits
of 35.5 ps and 70.9 ps. The worst clock-pin slew is 31.9 ps at TT.

Both clocks must come from one source. ``clk_reg`` is ``clk_core`` divided by
two, and it rises together with every other rising edge of ``clk_core``. The
block has no synchronizer between the two domains, and every crossing is
timed as a single-cycle path of one ``clk_core`` period with the two clocks
aligned at the block's pins. The hand-off views carry no relation between the
two clock pins, so the chip's own timing does not see the crossings. The
chip must therefore deliver both clocks to the pins with matched arrival, at
every corner, and the crossings' margins are the only bound on the skew
between the pins. The crossings end at these registers of each release's
RTL:

================= ================================= ==========================
Release           ``clk_reg`` registers, from       ``clk_core`` registers,
                  ``clk_core``                      from ``clk_reg``
================= ================================= ==========================
1.0               15                                331
1.1 and 1.2       31, the drop count's 16 added     331
1.3 to 3.0        32, ROW_REBUILD's ``event_q[3]``  331
                  added
================= ================================= ==========================

The layouts have no register for ``u_core_ctrl.cfg_width[0]``, which
synthesis removed, so 330 registers of ``clk_core`` end a crossing there.

The margins below are the worst slacks of the crossings from a register of
one clock to a register of the other, setup at SS and hold at FF. They come
from each layout's routed DEF with parasitics extracted as sign-off extracts
them and the func constraints of its grade, and they already count the clock
uncertainties (43 ps of setup into ``clk_reg``, 21 ps into ``clk_core`` and
8 ps of hold each way). Scan pins and ports are left out. A ``clk_reg`` that
arrives later than ``clk_core`` uses up the hold margin of the crossings into
``clk_reg`` and the setup margin of those out of it, and an earlier one uses
up the other two, so each bound is the smaller margin of its pair. The
figures, in ps, are from run record Crossings between the clocks
(``runs/crossings.rst``), which ``make crossings`` writes one layout at a
time.

======= ========== ======== ======== ======== ======== ========== ==========
\                  Into ``clk_reg``  Into ``clk_core`` ``clk_reg`` at most
------------------ ----------------- ----------------- ---------------------
Release DEF sha256 Setup SS Hold FF  Setup SS Hold FF  Later      Earlier
======= ========== ======== ======== ======== ======== ========== ==========
1.0     7f0a4c72   +339.3   +50.2    +257.4   +22.6    50.2       22.6
1.1     2272f741   +269.3   +46.1    +214.9   +22.9    46.1       22.9
1.2     4708a5b4   +291.6   +35.5    +191.8   +21.1    35.5       21.1
1.3     d2490d61   +291.1   +28.3    +191.8   +21.1    28.3       21.1
2.0     e399575d   +269.0   +35.1    +225.1   +24.3    35.1       24.3
1.4     2bf01a85   +329.4   +32.5    +275.6   +20.8    32.5       20.8
2.1     6bd87950   +264.7   +41.5    +257.2   +24.7    41.5       24.7
1.5     b2d6b6af   +359.1   +26.5    +260.1   +30.2    26.5       30.2
2.2     0019ab6d   +315.7   +29.4    +217.8   +19.0    29.4       19.0
3.0     59837de7   +279.1   +34.8    +273.6   +25.4    34.8       25.4
======= ========== ======== ======== ======== ======== ========== ==========

Every bound is set by a hold margin. The least hold into ``clk_core`` is at a
bit of ``u_core_ctrl.table_word`` on every layout. Into ``clk_reg`` it is at
``u_regs.core_active_q`` on 1.0, 1.1, 1.2 and 3.0, at ``u_regs.event_q[3]`` on
1.3 and 2.0, and at a bit of ``u_regs.hl_dropped_q`` on 1.5 and 2.2. On 1.3 that register is the spare flop ``spare_c047_flop0``,
which the ROW_REBUILD toggle reaches with +28.3 ps of hold and +459.9 ps of
setup, the figures of run record Third ECO, Timing of the new paths. Its
spare clock gate has its enable on a high tie, through which the timer passes
no clock, so the 1.3 runs cut the three such gates' enables from their tie,
as that record's runs did.

The 3.0 row is that of the derivative's layout with the port and ENABLE
mends, which stands until the derivative's release.

Resets
------

Each domain has its own active-low reset. Inside the block both edges of each
reset pass through a two-stage synchronizer, so the reset may be asserted and
released at any time. Its clock must run while it is low, because the
synchronizer and every flop behind it act only at clock edges. The raw
resets carry no input delay, and each is bounded to one period of its clock
from the pin to the synchronizer.

.. list-table::
   :header-rows: 1
   :widths: 14 12 18 56

   * - Reset
     - Clock
     - Minimum low
     - Effect when asserted alone
   * - ``rst_core_n``
     - ``clk_core``
     - 8 cycles (5.7 ns)
     - The frame in progress is dropped at both streams at once and
       ``s_axis_tready`` is low. Table writes answer SLVERR and
       STATUS.CORE_RESET reads 1. The tables and FRAME_COUNT keep their
       contents, and a frame is counted only if its FRAME_DONE event
       survives the reset (Dibber-UDC interface, Registers). When the reset
       ends the core starts again if ENABLE is 1.
   * - ``rst_reg_n``
     - ``clk_reg``
     - 8 cycles (11.4 ns)
     - The registers return to their reset values, so ENABLE falls and
       FRAME_COUNT reads 0. The frame in progress completes on the values
       taken at its start, and then the core stops. This is the port's
       ARESETn, so the AXI4-Lite master must be reset with it.

The readies of each port are low while its domain's synchronized reset is
active.

Pixel streams
-------------

Both streams are AXI4-Stream on ``clk_core``, 96 bits a beat, with TUSER on
a frame's first beat and TLAST on the last beat of each row. A frame is W
pixels by H rows, both even, with W from 32 to 1,024 and H from 32 to 4,094.
The output carries the same frame size with TUSER and TLAST in the same
places, one row plus at most 24 cycles after the input when nothing stalls.
On the workload sign-off's bench measured 2,000 pixels per 1,000 core cycles
and a latency of 527 cycles at W = 1,024 (run record Release run), against
the specification's 1,990 and 536.

The input is held (``s_axis_tready`` low) by output backpressure, by a
correction row that is not ready yet, during the start-up clear and a kernel
rebuild, and while the core is stopped or in reset. Output row y goes out
while input row y+1 comes in, so a source that pauses inside the next
frame's first row also pauses the last row of the frame before it. After a
framing error the broken frame is still sent to its configured size, padded
with zero pixels, so the spine always sees whole frames. A core reset is the
exception, since it cuts both streams off in mid-frame.

Port budgets
------------

The specification gives each port the part of the cycle that the spine or
the register master uses outside the block. Every minimum delay is 0, and
every port is driven by ``BUFx2_ASAP7_75t_R`` and loaded with 4 fF in both
modes. The budgets count from the mean clock arrival at the block's
registers, so the chip's side of each path ends, or starts, one insertion
delay after the clock pin. The timing models and the written constraints of
the hand-off hold them that way (the constraints through a reference register
pin).

The table gives what is left to the block after the outside part and the
setup uncertainty, how much of that the block's worst path takes at SS, and
the slacks. Setup is at SS and hold at FF, the worst corner for each, in
``func``, from sign-off's timing in run record Release run.

.. list-table::
   :header-rows: 1
   :widths: 30 9 11 10 10 10 10

   * - Ports
     - Clock
     - Outside (ps)
     - Left to the block (ps)
     - Used (ps)
     - Setup slack (ps)
     - Hold slack (ps)
   * - ``s_axis_tdata``, ``s_axis_tuser``, ``s_axis_tlast``,
       ``s_axis_tvalid``
     - core
     - 280 in
     - 408
     - 364
     - 44.2
     - 27.6
   * - ``s_axis_tready``
     - core
     - 390 out
     - 298
     - 207
     - 91.1
     - 86.1
   * - ``m_axis_tdata``, ``m_axis_tuser``, ``m_axis_tlast``,
       ``m_axis_tvalid``
     - core
     - 320 out
     - 368
     - 258
     - 110.4
     - 67.3
   * - ``m_axis_tready``
     - core
     - 390 in
     - 298
     - 281
     - 16.7
     - 23.3
   * - ``s_axil_*`` inputs
     - reg
     - 700 in
     - 675
     - 442
     - 233.0
     - 19.5
   * - ``s_axil_*`` outputs
     - reg
     - 700 out
     - 675
     - 304
     - 370.6
     - 77.2
   * - ``irq``
     - reg
     - 700 out
     - 675
     - 256
     - 419.3
     - 93.9
   * - ``scan_in``
     - core
     - 355 in
     - 333
     - 326
     - 7.0
     - 24.8
   * - ``scan_out``
     - core
     - 355 out
     - 333
     - 225
     - 108.3
     - 61.5

The two TREADY budgets are measured from the spine's far end.
``m_axis_tready`` fans out inside the block to all 98 output registers along
the south edge, and it has the least room of any port that carries data, so
its budget has nothing to give. ``s_axis_tvalid`` also feeds the logic that
opens the pixel stages' clock gate, and that path is the worst of the input
stream. The scan ports carry no data in ``func``, where ``scan_en`` and
``scan_mode`` are 0, and their 355 ps budget only keeps the wires short.
The block's worst setup path at SS, 7.0 ps from ``scan_in[10]``, is one of
them. In ``shift`` every port has 2 ns outside the block in both directions,
which leaves at least 2,508 ps of setup slack at SS.

Software sequence
-----------------

The register map is in the Dibber-UDC interface. To start the block:

#. Release both resets with the clocks running, and check that
   STATUS.CORE_RESET reads 0.
#. Write FRAME_SIZE, THRESHOLD, FIELD_CENTRE, TILE_PHASE and BLEND.
#. Write the TILE and KERNEL windows in ascending address order with WSTRB
   0xF. The last write of each macro word commits it, and its response comes
   once the word is in the macro.
#. Write IRQ_ENABLE.
#. Set CTRL.ENABLE. STATUS.ACTIVE reads 1 once the core has started, and
   STATUS.CONFIG_ERROR reads 1 if the geometry is out of range.

The core then clears its correction rows and highlight lists with the input
held, and ``s_axis_tready`` rises a fixed number of cycles after the response
to the write of ENABLE (Dibber-UDC interface, Pixel streams). Each frame is
corrected with the highlights found in the frame before it, so the first
frame after every start gets no correction.

Tables are rewritten after the frame-done interrupt. A frame that is already
streaming while they are written uses a mix of old and new words. For a
clean change the next frame must not start at the input until the last table
write has been answered. A kernel write that lands after the engine has begun
row 0 of the next frame, and before that frame's first output beat takes its
correction sample, makes the engine rebuild the row, which can hold the frame
for up to ``64 + N * ceil(16/L) + 32`` cycles for a row 0 covered by N
highlights: 608 cycles at eight lanes and 256 highlights, and on the two-lane
derivative 960 at 108 highlights and 2,144 at 256. Each late commit starts
the rebuild again, so a reload of many half rows holds the frame until up to
one such bound after its last late commit.

From release 1.3 such a rebuild sets ROW_REBUILD (IRQ_STATUS bit 3), and so
does one after the abort of the highlight list that row 0 is built from.
Software that reloads kernels between frames reads the bit after its last
kernel write has been answered: a 1 says that the write came too late and
that the input was held, so the next reload should start earlier, or the
source should wait for the answer before it starts the frame. With ENABLE
set, a reload after the frame-done interrupt always meets a row 0 that the
engine has begun, so it always sets the bit. So does a kernel commit after
the start-up clear and before the first frame's first output beat takes its
sample, since the engine has begun row 0 of the first frame once the clear
is done. Write 1 to clear it. IRQ_ENABLE bit 3 puts it on ``irq``, which few
drivers will want, since the hold is a loss of time and not of data. A
reload with ENABLE cleared (clear ENABLE, write the kernels, set ENABLE)
never sets it.

Geometry, threshold, centre, phase and weight are taken only when the core
starts. To change them, write the new values, then clear ENABLE and set it
again. The frame in progress completes on the old values, the core then
starts anew with the new ones, and that start costs one frame of correction
as above. From releases 1.4 and 2.1, and in the derivative, the frame in
progress is the one whose TUSER beat transferred by the edge that
Dibber-UDC interface, Pixel streams, gives against the write response of the
write that clears ENABLE, and no beat of a later frame leaves the source
until the core has started again, so a spine that routes the stream around a
stopped block loses nothing. In earlier releases the block may take the first
beats of the next frame as it stops and hold them until the next start.
From releases 1.5 and 2.2, and in the derivative, the sequence also holds
when it falls inside a start-up clear, and a source that sends frames shorter
than FRAME_SIZE no longer keeps the core from stopping: after the fall the
block takes at most one frame's beats and one more, and the restart brings
the new geometry (Dibber-UDC interface, Pixel streams). In releases 1.4 and
2.1 a fall inside the clear was lost, and such a source kept the core running
on the old values.

HL_OVERFLOW means a frame had more than 256 highlights, of which only the
first 256 in raster order are used. A higher THRESHOLD brings the count down.
FRAME_ERROR reports a framing error, after which the following frame gets no
correction. Every IRQ_STATUS bit is cleared by writing 1 to it.

Scan
----

There are 16 chains on ``scan_in`` and ``scan_out``, each inside one clock
domain, stitched by location after global placement. The layout flow's scan
chain report of run record Release run gives these lengths:

=============== ============ ===================
Chains          Clock        Flops in each chain
=============== ============ ===================
0 to 14         ``clk_core`` 761
15              ``clk_reg``  594
=============== ============ ===================

That is 12,009 scan flops, every flop of the block but the four of the two
reset synchronizers. Release 1.1 adds 64, in chain 4 (809 flops) and chain
15 (610 flops). The scan flop has only an inverted output, so a chain
can invert what it shifts, and each chain's polarity follows from the
netlist (the shift bench in ``tests/scan`` reads it from there).

For shift, both clocks run in phase at 5 ns (200 MHz) with ``scan_en`` and
``scan_mode`` held at 1 and both resets high, as in the shift bench.
``scan_mode`` holds the reset synchronizers' outputs inactive and turns the
clock gates' test enables on, and ``scan_en`` holds the macros' chip and
write enables off, so shifting never reads or writes an SRAM. The shift
bench checks every enable pin of the 18 macros after each shift edge. In
``func`` both controls must be tied to 0, as the func constraints and timing
models assume, and the shift constraints and models hold both at 1.

Power
-----

Power is reported for the standard cells only, at TT, 0.70 V and 25 C, by
``make power LAYOUT_STAGE=final`` on the routed netlist with its extracted
parasitics, with activity from the testbench's three power runs. The figures
take in the flops, the logic and the clock tree (buffers and clock gates),
with internal, switching and leakage power. The SRAM macros are left out of
every figure and ratio, so the chip must add them from the memories' own
models.

========== ================================================ =========== ============ =======
Run        Traffic                                          Cells (mW)  Of workload  Limit
========== ================================================ =========== ============ =======
workload   back-to-back 1,024 x 32 frames with 256          43.30       100%
           highlights each, source always valid, sink
           always ready
idle       clocks running, no valid                         1.38        3.2%         15%
halfrate   valid every other cycle, no highlights           20.71       47.8%        50%
========== ================================================ =========== ============ =======

These are the figures of run record Release run. The idle figure is low
because the units' coarse gates stay closed while no valid arrives, apart
from the start-up clear.

Hand-off
--------

``make handoff`` builds the hand-off folder of release 1.1 from the routed
database of the ECO alone, checks it, and copies its text views and the
hand-off manifest (``handoff/MANIFEST.rst``) into ``handoff/``. The manifest
lists every file with its size and SHA-256, the command that made it, and
whether it is committed, and ``make handoff-compare`` builds the folder again
and holds it against those digests. The manifest of release 1.0 is kept in
``handoff/1.0/MANIFEST.rst``. ``make handoff-1.0`` builds the 1.0 views again
from the release layout and its power reports, checks them, and holds them
against that manifest.

.. list-table::
   :header-rows: 1
   :widths: 32 52 16

   * - Files
     - Content
     - Committed
   * - ``dibber_udc.lef``
     - abstract: pins, supply pins and obstructions
     - yes
   * - ``dibber_udc_SS.lib``, ``dibber_udc_TT.lib``, ``dibber_udc_FF.lib``
     - timing models in ``func``
     - yes
   * - ``dibber_udc_shift_SS.lib``, ``dibber_udc_shift_TT.lib``,
       ``dibber_udc_shift_FF.lib``
     - timing models in ``shift`` (from release 1.1)
     - yes
   * - ``dibber_udc_func.sdc``, ``dibber_udc_shift.sdc``
     - standalone constraints of both modes
     - yes
   * - ``power_workload.rpt``, ``power_idle.rpt``, ``power_halfrate.rpt``
     - the three power reports
     - yes
   * - ``6_final.def``, ``6_final.gds``, ``6_final.odb``
     - routed layout, its stream and the router's database
     - no, rebuilt
   * - ``dibber_udc.v``, ``dibber_udc.pg.v``
     - logical netlist, and the physical netlist with supplies, fill, taps
       and decap
     - no, rebuilt
   * - ``dibber_udc_SS.spef``, ``dibber_udc_TT.spef``, ``dibber_udc_FF.spef``
     - parasitics of the three corners
     - no, rebuilt
   * - ``dibber_udc.pins``
     - copy of the pin order
     - no, rebuilt

The committed views must come from the same layout as the rebuilt ones, and
the manifest's digest of ``6_final.def`` names that layout. ``make handoff``
checks the abstract's pins against the pin order and the netlist, and in each
mode the SS timing model's port slacks against the flat routed layout timed
in the same mode, which the model may exceed by at most 2 ps and undercut by
at most 20 ps. The timing models have no arcs on ``scan_en`` and
``scan_mode``, which are under case analysis in both modes. The GDS holds the
SRAM macros as empty cells, since the platform gives no layout for them, so
their layout must be merged at the top.

Some files differ every time they are written, although nothing that they
describe has changed. The SPEF files and the GDS carry the time of writing,
and the power reports of release 1.0 the time at which ``make power`` copied
the layout. The manifest names each such file, with a digest that leaves the
stamp out, and a rebuild is compared by that digest.

The chip times scan shift with the shift models and
``dibber_udc_shift.sdc``, as a mode of its own at each corner. In shift both
clocks run in phase at 5 ns, ``scan_en`` and ``scan_mode`` are held at 1, and
every port has 2 ns outside the block in both directions. The shift models
hold the paths from ``scan_in`` into the chain heads and from the chain tails
to ``scan_out``, with the clock gates open, the macros' enables off and the
reset synchronizers held, as shift has them. The func models hold the block
with both controls at 0, so they cannot stand in for the shift models. On the
release 1.0 layout the SS shift model stood within the bounds above at all
678 port slacks that the check compares, from 19.5 ps under the flat layout
to 0.7 ps over it.

Open items
----------

* The SRAMs are the platform's stand-in macros. They have no layout and only
  a typical timing view, which the constraints derate by 10% each way, so the
  slacks of paths through them are estimates. The real memories' views must
  replace them at the top, and the block's timing must be checked again.
* The scan shift bench ran on this layout's netlist in the release run: all
  16 chains shifted with no wrong bit, and the 18 macros' chip and write
  enables stayed low through every shift cycle. Neither the entry into shift
  nor capture has been simulated, and no capture mode is constrained.
* Sign-off's design-rule deck ran on 69 of the die's 345 windows, and ASAP7
  has no LVS deck, so the connectivity check traced the metal to the cells'
  pins without extracting devices. The chip's own DRC and LVS must cover the
  block.
* The IR drop is static only. No dynamic drop or current density has been
  judged.
* The routed netlist was compared with the RTL with ``scan_en`` and
  ``scan_mode`` at 0 only, and ``scan_out`` was not compared. Of the 38,637
  compare points, 910 rest on 20,000 random cycles rather than a proof.
