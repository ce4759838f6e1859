Dibber-UDC integration notes
============================

Dibber-UDC sits on the ISP spine. It takes linear RGB as an AXI4-Stream of
two pixels a cycle, corrects the transmission loss and the diffraction glare
of the under-display camera, and returns the stream in the same format one
row later. The block is closed flat on ASAP7 at 709 ps (1.41 GHz) at SS,
0.63 V and 100 C, with 18 SRAM macros, and is handed over as a hard block
about 226 x 142 um. Its ports and registers are listed in the Dibber-UDC
interface. These notes cover what the chip has to provide around it.

.. image:: ../runs/layout_place.png
   :width: 100%

The picture is the block at its first placement, pixel streams on the south
edge and the register port on the west edge.

Deliverables
------------

The layout flow runs from the synthesized netlist through placement, the
clock trees and routing to a final stage that writes the GDS, DEF and
extracted parasitics. The placed block is handed over as DEF. The first
routed layout is recorded (First routed layout) but not signed off. Its
record leaves hold in ``shift`` from ``rst_reg_n`` and sixteen pins over the
slew limit open, and the scan chains do not shift yet (see Scan), so the
routed items are not handed over yet. The power reports come from the final
netlist.

.. list-table::
   :header-rows: 1

   * - Item
     - Content
     - Status
   * - Placed layout
     - DEF of the placed block, from ``make place``: outline, pins, macros,
       power grid, stitched scan chains and placed cells
     - available (first placement)
   * - Routed layout
     - DEF and SPEF of the routed block, for the chip's own flow
     - first routed run recorded, not signed off
   * - GDS
     - the merged layout. The SRAM macros are the platform's abstracts with
       no layout of their own, so they stay empty cells in it until their
       layouts are merged.
     - first routed run recorded, not signed off
   * - Netlist
     - the routed gate-level netlist, scan chains stitched
     - not yet
   * - Constraints
     - one set for ``func`` and one for ``shift``
     - written, used from synthesis to placement
   * - Pin-order file
     - edge, layer and order of every pin (``flow/pins/dibber_udc.pins``),
       with the positions in the placed DEF
     - available
   * - Power reports
     - ``workload``, ``idle`` and ``halfrate``
     - no recorded run yet

The power reports cover standard cells only, at TT and 25 C. ``workload`` is
back-to-back 1,024 x 32 frames with 256 highlights each, the source always
valid and the sink always ready. ``idle`` has the clocks running and no valid,
and ``halfrate`` has valid every other cycle and no highlights. Idle must
stay within 15% and half rate within 50% of the workload. The IR-drop
analysis adds a fixed power for each macro instance: 2.5 mW for
``fakeregfile_128x64``, 2.0 mW for ``fakeram_256x64`` and 3.0 mW each for
``fakeram_256x128`` and ``fakeram7_64x256``, which is 44 mW for all 18.

Outline
-------

The block is a 1.6:1 rectangle with its long edge to the south. Its outline
is computed from the synthesized netlist at 62% starting utilization, so it
follows the netlist until RTL freeze, when the core size is fixed. The figures
below are those of the first placement and the first routed layout.

================================ ==========================
Quantity                         Value
================================ ==========================
Die                              225.936 x 142.020 um
Core                             223.776 x 139.860 um
Margin between core and die      1.08 um on every side
Standard cells (placed)          49,798 cells, 8,248 um2
Standard cells (routed)          58,655 cells
Macros (18)                      12,382 um2
================================ ==========================

Pins and layers
---------------

All pins are on the south and west edges, and the north and east edges have
none. Every pin reaches 0.24 um into the die from its edge.

.. list-table::
   :header-rows: 1
   :widths: 10 42 8 10 30

   * - Edge
     - Ports, in order
     - Pins
     - Layer
     - Pitch
   * - South
     - west to east: ``s_axis_tuser``, ``m_axis_tuser``, ``s_axis_tlast``,
       ``m_axis_tlast``, ``s_axis_tvalid``, ``m_axis_tvalid``,
       ``s_axis_tready``, ``m_axis_tready``, then ``s_axis_tdata[0]``,
       ``m_axis_tdata[0]``, ``s_axis_tdata[1]`` and so on up to bit 95
     - 200
     - M5
     - 0.96 um (20 M5 tracks), a row of 191 um centred on the core
   * - West
     - north to south: the register port by channel (write address, write
       data, write response, read address, read data), ``irq``,
       ``clk_reg``, ``rst_reg_n``, ``clk_core``, ``rst_core_n``,
       ``scan_mode``, ``scan_en``, then the 16 ``scan_in`` and ``scan_out``
       pairs
     - 149
     - M4 and M6, alternating
     - 0.768 um, so 1.536 um on each layer

The south order is the ISP spine's, lane 0 R, G and B then lane 1, with each
input bit beside its output bit for the spine's bypass mux. The west pitch is
the core height over the pin count, rounded down to 0.192 um, and changes if
the outline does.

Signals are routed on M1 to M7, and nothing but power is above M7. The
macros block M1 to M4. The power grid has M1 and M2 rails, M5 and M6 straps
at a 5.4 um pitch and M7 straps at 20 um. The supply pins are the M8 and M9
straps, 1.6 um wide at a 20 um pitch, which carry power alone, and the chip
feeds the block over them. The specification's limit on static IR drop
inside the block is 3% of the supply. The estimate at placement, at the
typical corner with the macro powers above, is 13.3 mV on VDD and 13.2 mV on
VSS (1.9%), without the clock tree.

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

Both clocks must come from one source. ``clk_reg`` is ``clk_core`` divided by
two, and it rises together with every other rising edge of ``clk_core``. The
block has no synchronizer between the two domains. Every crossing is timed as
a single-cycle 709 ps path. Inside the block the root of the register tree
gets a delay sized from the core tree's insertion delay, which brings the two
trees within 30 ps of each other, so the chip must deliver the two clocks
with matched arrival at the block's pins. The SRAM clocks sit behind their
own clock gates on the core tree. In ``shift`` both clocks run at 5 ns with
50 ps setup and 8 ps hold uncertainty.

The insertion delays of the first routed layout, as the mean arrival at the
registers, are below. They are the clock latencies that the chip's timing
sees at the block's pins.

======== ======== ======== ========
Clock    SS (ps)  TT (ps)  FF (ps)
======== ======== ======== ========
clk_core 342      246      191
clk_reg  370      263      201
======== ======== ======== ========

Resets
------

Each domain has its own active-low reset. Inside the block both edges of each
reset pass through a two-stage synchronizer, so the reset may be asserted and
released at any time. Its clock must run while it is low, because the
synchronizer and every flop behind it act only at clock edges.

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
       STATUS.CORE_RESET reads 1. The tables keep their contents. When the
       reset ends the core starts again if ENABLE is 1.
   * - ``rst_reg_n``
     - ``clk_reg``
     - 8 cycles (11.4 ns)
     - The registers return to their reset values, so ENABLE falls. The
       frame in progress completes on the values taken at its start, and then
       the core stops. This is the port's ARESETn, so the AXI4-Lite master
       must be reset with it.

The readies of each port are low while its domain's synchronized reset is
active.

Pixel streams
-------------

Both streams are AXI4-Stream on ``clk_core``, 96 bits a beat. A frame is W
pixels by H rows, both even, with W from 32 to 1,024 and H from 32 to 4,094.
TUSER marks a frame's first beat and TLAST the last beat of each row. The
output carries the same frame size with TUSER and TLAST in the same places,
one row plus at most 24 cycles after the input when nothing stalls. On the
workload the block accepts at least 1,990 pixels per 1,000 core cycles.

The input is held (``s_axis_tready`` low) by output backpressure, by a
correction row that is not ready yet, during the start-up clear and a kernel
rebuild, and while the core is stopped or in reset. With 256 highlights in a
frame and eight kernel lanes, stripes narrower than 622 pixels can stall the
input.

Output row y goes out while input row y+1 comes in, beat for beat. The last
row of a frame is sent without waiting for the next frame to start. If the
next frame's first beat is already waiting when that row starts, the two go
in step, so a source that pauses inside the next frame's first row also
pauses the last row of the frame before it. For frames back to back, the
frame-done event of one frame therefore comes only once the first row of the
next has been taken.

After a framing error the broken frame is still sent to its configured size,
padded with zero pixels, so the spine always sees whole frames. A core reset
is the exception. It cuts both streams off in mid-frame, and the next output
frame starts with TUSER as usual.

Port budgets
------------

The delays below are the part of the cycle used outside the block, by the
spine or the register master. Every minimum delay is 0. Every port is driven
by ``BUFx2_ASAP7_75t_R`` and loaded with 4 fF in both modes.

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Clock
     - External delay
   * - ``s_axis_tdata``, ``s_axis_tuser``, ``s_axis_tlast``,
       ``s_axis_tvalid``
     - func
     - ``clk_core``
     - 280 ps input
   * - ``m_axis_tdata``, ``m_axis_tuser``, ``m_axis_tlast``,
       ``m_axis_tvalid``
     - func
     - ``clk_core``
     - 320 ps output
   * - ``s_axis_tready``
     - func
     - ``clk_core``
     - 390 ps output
   * - ``m_axis_tready``
     - func
     - ``clk_core``
     - 390 ps input
   * - ``s_axil_*``
     - func
     - ``clk_reg``
     - 700 ps input and output
   * - ``irq``
     - func
     - ``clk_reg``
     - 700 ps output
   * - every port
     - shift
     - both, at 5 ns
     - 2 ns input and output

The two TREADY budgets are measured from the spine's far end, which leaves
the block 298 ps of the cycle after setup uncertainty. ``m_axis_tready``
fans out inside the block to all 98 output registers along the south edge.
In the first routed layout the worst setup paths run from it into
clock-gate enables and meet the cycle by 1.0 ps at SS, so its budget has no
room to give.
The scan ports carry no data in ``func``, and a 355 ps budget applies to them
there only where they are constrained at all.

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

The core then clears its correction rows and highlight lists for 128 cycles
with the input held. Each frame is corrected with the highlights found in the
frame before it, so the first frame after every start gets no correction.

Tables are rewritten after the frame-done interrupt. A frame that is already
streaming while they are written uses a mix of old and new words. For a
clean change the next frame must not start at the input until the last table
write has been answered. A kernel write that lands after the engine has begun
row 0 of the next frame, and before that frame's first output beat, makes the
engine rebuild the row, which can hold the frame for about 600 cycles.

Geometry, threshold, centre, phase and weight are taken only when the core
starts. To change them, write the new values, then clear ENABLE and set it
again. The frame in progress completes on the old values, the core then
starts anew with the new ones, and that start costs one frame of correction
as above.

HL_OVERFLOW means a frame had more than 256 highlights, of which only the
first 256 in raster order are used. A higher THRESHOLD brings the count down.
FRAME_ERROR reports a framing error, after which the following frame gets no
correction. Every IRQ_STATUS bit is cleared by writing 1 to it.

Scan
----

There are 16 chains on ``scan_in`` and ``scan_out``, each inside one clock
domain: 15 on ``clk_core`` and one on ``clk_reg``. They are balanced and
stitched by location after global placement. At the first placement they hold
11,554 flops, 730 or 731 on each ``clk_core`` chain and 594 on the
``clk_reg`` chain, and the final lengths and order come with the routed
netlist. The scan flop has only an inverted output, so a chain can invert
what it shifts, and each chain's polarity comes with the netlist. The flops
of the two reset synchronizers are not in any chain.

For shift, both clocks run at 5 ns (200 MHz) with ``scan_en`` and
``scan_mode`` at 1. ``scan_mode`` holds the reset synchronizers' outputs
inactive and turns the clock gates' test enables on, and ``scan_en`` holds the
macros' chip and write enables off, so shifting never writes an SRAM. In
``func`` both must be tied to 0.

The chains do not shift yet. In the placed netlist synthesis ties the test
enable of every clock gate it inferred low, so in ``shift`` most flops are
never clocked (Scan shift on the placed netlist). With those enables on
``scan_mode`` all 16 chains shift correctly in simulation. Scan is usable
once synthesis connects them.
