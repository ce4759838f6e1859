Dibber-UDC integration notes
============================

Dibber-UDC sits on the ISP spine. It takes linear RGB as an AXI4-Stream of
two pixels a cycle, corrects the transmission loss and the diffraction glare
of the under-display camera, and returns the stream in the same format one
row later. The block is closed flat on ASAP7 at 709 ps
(1.41 GHz) at SS, 0.63 V and 100 C, with 18 SRAM macros, and is handed over as
a hard block. Its ports and registers are listed in the Dibber-UDC interface.
These notes cover what the chip has to provide around it.

Deliverables
------------

None of these exists yet. The layout items come from the first routed run,
and the power reports from the final netlist.

.. list-table::
   :header-rows: 1

   * - Item
     - Content
     - Status
   * - Routed database
     - the block after routing, for the chip's own flow
     - not yet
   * - GDS
     - the merged layout, macros included
     - not yet
   * - Netlist
     - the routed gate-level netlist, scan chains stitched
     - not yet
   * - Constraints
     - one set for ``func`` and one for ``shift``
     - not yet
   * - Pin-order file
     - side, layer and position of every pin
     - not yet
   * - Power reports
     - ``workload``, ``idle`` and ``halfrate``
     - not run yet

The power reports cover standard cells only, at TT and 25 C. ``workload`` is
back-to-back 1,024 x 32 frames with 256 highlights each, the source always
valid and the sink always ready. ``idle`` has the clocks running and no valid,
and ``halfrate`` has valid every other cycle and no highlights. Idle must
stay within 15% and half rate within 50% of the workload. The IR-drop
analysis adds a fixed power for each macro instance: 2.5 mW for
``fakeregfile_128x64``, 2.0 mW for ``fakeram_256x64`` and 3.0 mW each for
``fakeram_256x128`` and ``fakeram7_64x256``, which is 44 mW for all 18.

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
a single-cycle 709 ps path, so the chip must deliver the two clocks with
matched insertion delay at the block's pins. In ``shift`` both clocks run at
5 ns with 50 ps setup and 8 ps hold uncertainty.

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
correction row that is not ready yet, during the start-up clear, and while the
core is stopped or in reset. With 256 highlights in a frame and eight kernel
lanes, stripes narrower than 622 pixels can stall the input. Once a row is
formed the output never waits for the input, and the last row of a frame is
sent without waiting for the next frame.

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
the block 298 ps of the cycle after setup uncertainty. The scan ports carry
no data in ``func``, and a 355 ps budget applies to them there only where
they are constrained at all.

Pins and layers
---------------

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
   * - South
     - both pixel streams, in the spine's order, input and output interleaved
     - 200
   * - West
     - register port and ``irq``, clocks, resets, scan
     - 149

The exact position of every pin will be in the pin-order file. Signals are
routed on M1 to M7 and the supply pins are on M8 and M9. The block is fed
over those supply pins, and the specification's limit on static IR drop
inside it is 3% of the supply.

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
domain. They are balanced and stitched by location after global placement,
so their lengths and order come with the routed netlist. For shift, both
clocks run at 5 ns (200 MHz) with ``scan_en`` and ``scan_mode`` at 1.
``scan_mode`` holds the reset synchronizers' outputs inactive and turns the
clock gates' test enables on, and ``scan_en`` holds the macros' chip and write
enables off, so shifting never writes an SRAM. In ``func`` both must be tied
to 0.
