Dibber-UDC design plan
======================

Dibber-UDC corrects the transmission loss and the diffraction glare of an
under-display front camera. It sits on the ISP spine, takes linear RGB as an
AXI4-Stream of two pixels a cycle and returns the corrected stream in the same
format one stripe row later. It is closed flat on ASAP7 at 709 ps (1.41 GHz)
at the SS corner, 0.63 V and 100 C, with 18 SRAM macros.

This document is the specification. The ports, registers and tables, with
what happens when requests meet, are in the companion document, Dibber-UDC
interface. Numbers here are the ones that the reference model and the
testbench check.

Data flow
---------

A pixel pair passes these units in order. The kernel engine works beside the
pixel path and builds each correction row one row ahead of its use.

============================ ======================= =========================================================
Unit                         Module                  Job
============================ ======================= =========================================================
Stream input                 ``udc_axis_in``         Port registers, x and y counts, framing checks, padding
Shading                      ``udc_shading``         Per-color gain from the 32x32 tile, rounding, saturation
Luma window                  ``udc_luma_window``     Luma of each shaded pixel, two line stores, 3x3 windows
Detector                     ``udc_detector``        Thresholded 3x3 luma maxima, one record each
Highlight store              ``udc_highlight_store`` Two lists of up to 256 records, one written, one read
Kernel engine                ``udc_kernel_engine``   Scatters highlights through the kernels into the banks
Correction banks             ``udc_corr_banks``      Eight read-add-write pipelines, fetch and clear
Row delay                    ``udc_row_delay``       Holds the shaded row until the row below has arrived
Subtract and blend           ``udc_correct``         Subtracts the correction, adds luma detail, clamps
Stream output                ``udc_axis_out``        Output registers and skid buffer
Core control                 ``udc_core_ctrl``       Enable, start-up clear, stop at frame end, table writes
Registers                    ``udc_regs``            AXI4-Lite slave on ``clk_reg``, status, interrupt
============================ ======================= =========================================================

The stream units from input to output form ``udc_pixel_path``, and the
highlight store, kernel engine and banks form ``udc_correction``. SRAMs, clock
gates and reset synchronizers sit behind the wrappers
``udc_sram_256x64``, ``udc_sram_256x128``, ``udc_sram_64x256``,
``udc_sram_128x64_2p``, ``udc_clock_gate`` and ``udc_reset_sync``. From
release 1.2 the four tie cells that set the ID register's REVISION field sit
behind ``udc_tie_cell`` in the register slave.

Image geometry
--------------

A frame is W pixels wide and H rows high. W is even, from 32 to 1,024, and H
is even, from 32 to 4,094. A beat carries pixels 2b (lane 0) and 2b+1
(lane 1) of a row, so a row is W/2 beats. Pixel coordinates are (x, y) with
(0, 0) the first pixel of the frame.

The correction has half the resolution of the image. Correction row r holds
one sample for each 2x2 group of image rows 2r and 2r+1, so a row has W/2
samples and a frame has H/2 rows. Sample s of row r covers pixels 2s and
2s+1 of image rows 2r and 2r+1, which are exactly the two pixels of beat s in
those two rows.

Number formats
--------------

All arithmetic is unsigned unless stated, and every result is exact integer
arithmetic on the formats below. ``>>`` is a shift toward minus infinity.

=============================== ========== ====================================
Quantity                        Format     Bits
=============================== ========== ====================================
Input pixel color               U16.0      16
Gain                            U3.7       10
Shaded pixel color              U16.4      20
Luma                            U16.0      16
Highlight intensity             U14.0      14
Kernel coefficient              U0.10      10
Kernel product                  U14.4      18
Correction accumulator, sample  U16.4      20, saturating
Blend weight                    U0.8       8
Output pixel color              U16.0      16, clamped
=============================== ========== ====================================

The steps, for each color c of a pixel:

- Shading: ``P = in * g`` (U19.7), then ``S = min((P + 4) >> 3, 2^20 - 1)``.
  That rounds half up to four fraction bits and saturates to U16.4.
- Luma: ``Y = (S_R + 2 * S_G + S_B) >> 6``. The largest value is 65,535, so
  no saturation is needed.
- Highlight intensity: ``I = S >> 6``, the upper 14 bits of the shaded value.
- Kernel product: ``Q = (I * k + 32) >> 6``, rounded half up to U14.4.
- Accumulation: ``A = min(A + Q, 2^20 - 1)``. All terms are positive, so
  the result does not depend on the order of the additions.
- Subtraction: ``D = max(S - K, 0)`` with K the correction sample (U16.4).
- Luma detail: ``T = 16 * Y(x, y) - sum(w_ij * Y(x + i, y + j))`` over the
  3x3 window with weights 1, 2, 1 / 2, 4, 2 / 1, 2, 1. T is signed and in
  units of 1/16 of a luma step, the same units as a U16.4 color.
- Blend: ``V = D + ((weight * T + 128) >> 8)``, signed.
- Output: ``out = clamp((V + 8) >> 4, 0, 65535)``.

The window for the blend takes coordinates outside the frame from the nearest
edge pixel, so row -1 is row 0, row H is row H-1, and likewise for columns.

Shading
-------

The gain tile covers a 32x32-pixel period of the display mask. The gain of
pixel (x, y) is the table entry at tile column ``tx = (x + 4 * PHASE_X) mod
32`` and tile row ``ty = (y + PHASE_Y) mod 32``. The x phase moves in steps of
four pixels, so a tile column keeps the parity of x and each lane reads only
its own half of the tile.

Each lane has its own 256x64 macro. Word ``ty * 8 + (tx >> 2)`` holds the
gains of tile columns ``4k + l`` (bits 29:0) and ``4k + 2 + l`` (bits 59:30)
for lane l, with R in the low ten bits of each triple, then G, then B. A lane
needs a new word every second beat, which leaves every other cycle free for a
table write.

Luma window and detector
------------------------

The luma window keeps the luma of the two rows above the incoming row in two
256x64 macros, one a lane. A word holds the luma of the lane's pixels of two
consecutive beats in both stored rows (four 16-bit values). While row y
arrives, the window presents the 3x3 neighbourhoods of row y-1 to the
detector and to the blend.

Pixel (x, y) is a highlight when all of these hold:

- 1 <= x <= W-2 and 1 <= y <= H-2, so all eight neighbours lie in the frame,
- ``Y(x, y) > THRESHOLD``,
- ``Y(x, y) >= Y`` of the four neighbours earlier in raster order,
  (x-1, y-1), (x, y-1), (x+1, y-1) and (x-1, y),
- ``Y(x, y) > Y`` of the four later neighbours, (x+1, y), (x-1, y+1),
  (x, y+1) and (x+1, y+1).

A plateau of equal luma therefore gives exactly one highlight, its last pixel in raster order, and the two pixels of one beat are never both highlights.
The detector emits at most one record a beat, in raster order:

====== ========= ===================================
Bits   Field     Value
====== ========= ===================================
9:0    x         pixel column
21:10  y         pixel row
35:22  R         intensity ``S_R >> 6``
49:36  G         intensity ``S_G >> 6``
63:50  B         intensity ``S_B >> 6``
====== ========= ===================================

Highlight store
---------------

Two lists of 256 records each, one a 256x64 macro. The list of input frame n
is written while frame n arrives. It is closed at the end of frame n and
holds the first 256 highlights in raster order. Further highlights of the
frame are dropped and raise the highlight overflow interrupt. ``HL_COUNT``
gives the length of the last closed list.

From release 1.1 the store also counts the highlights that the open list
drops, and ``HL_DROPPED`` gives the count of the last closed list. The count
starts at 0 with each frame and stops at 65,535, so a frame reaches it only
with 65,791 highlights or more. Because the detector cannot report two
highlights in one 2x2 group of pixels (see Luma window and detector), the
smallest frame that does is 1,024 x 260 pixels, with at most 511 x 129 =
65,919 highlights. The count is closed together with the length, in the same
cycle, and both are emptied together by a start, a core reset or a framing
error.

The kernel engine reads the list of frame n to build the correction rows of
frame n+1. It starts on row 0 of frame n+1 before frame n has ended (see
Frame and row schedule), so it reads a list that the detector is still
writing. Row 0 uses only records with y up to 17, which are final by then,
and in a cycle where both want the macro the detector's write goes first.

Kernel engine
-------------

The kernels are 16x16 taps of three colors for each field quadrant. The
quadrant of a highlight at (x, y) is ``q = (x >= CENTRE_X) + 2 * (y >=
CENTRE_Y)``. A highlight scatters over samples ``s = (x >> 1) - 8 + t`` for
taps t = 0 to 15 of correction rows ``r = (y >> 1) - 8 + u`` for kernel rows u
= 0 to 15. For each such sample inside the frame it adds, for each color, the
kernel product of the highlight's intensity and tap ``k[q][u][t][c]``.
Samples outside 0 to W/2-1 and rows outside 0 to H/2-1 are skipped, never
wrapped.

The engine builds one correction row at a time. Highlights are in raster
order, so those that cover row r are one run of the list, from a start
pointer that only moves forward within a frame to the first record whose
footprint starts below row r. For each covered highlight the engine reads
kernel row u of its quadrant and multiplies the intensity by the taps in
``KERNEL_LANES`` (L) lanes of three multipliers, taking ceil(16/L) cycles for
the sixteen taps.

Two 64x256 macros hold the kernels: taps 0 to 7 in the first and 8 to 15 in
the second. Word ``q * 16 + u`` holds eight taps, tap j in bits 30j+29:30j,
each with R in the low ten bits, then G, then B.

Correction banks
----------------

The correction rows live in eight two-port 128x64 macros. Sample s of row r
is in bank ``s mod 8`` at address ``(r mod 2) * 64 + (s >> 3)``, with R in
bits 19:0, G in 39:20 and B in 59:40. Two rows are held at a time, one being
built and one being used. Row parity comes from a correction row count that
runs on across frames.

In cycle c of a highlight's row (c from 0 to ceil(16/L)-1), lane j handles
tap ``t = L * c + j`` and so sample ``s0 + L * c + j`` with ``s0 = (x >> 1) -
8``. An 8x8 rotator sends it to bank ``(s0 + L * c + j) mod 8``, so lanes
never meet in one bank and every repeated address is in the same bank. A bank
reads the sample, adds the rounded product with saturation and writes the sum
back three cycles later. Up to three writes are in flight in a bank, so the
bank compares its read address with them and takes the youngest match.

The subtractor takes one sample a beat. Once every eight beats it takes the
read ports of all eight banks in one cycle and loads the next eight samples
into the second of two 480-bit fetch registers, so a fetch never overwrites a
sample that a stalled beat still needs. On the second image row of a pair,
each fetch is followed three cycles later by a write of zeros to the same
addresses, in the write slot that the engine leaves free, so a row is cleared
as it is consumed. A row counts as ready only when its last write has landed.

Row delay and subtract and blend
--------------------------------

The row delay keeps the shaded pixels of the previous row in two 256x128
macros, one a lane, a word holding the lane's two pixels of two consecutive
beats (two 60-bit pixels). Output row y is formed while input row y+1 arrives.
The subtractor removes the correction sample of (x >> 1, y >> 1) from each of
the four pixels of its 2x2 group, and the blend adds the weighted luma detail,
as given under Number formats.

When W/2 is odd the last beat of a row has no partner in its macro word. Its
pixels, luma and gains are kept in registers beside the macros, so each line
macro still needs only one access a beat and a row of W/2 beats never needs
more than W/2 accesses.

Frame and row schedule
----------------------

Output row y needs the luma of row y+1, so the pixel path pairs input row y+1
with output row y, beat by beat. After the last input row of a frame the block
produces the last output row itself, taking the window's bottom row from row
H-1. If the first beat of the next frame (with TUSER) is waiting when that row
starts, the next frame's row 0 is taken in step with it. Otherwise the last
row is sent alone and the next frame's row 0 follows with no output of its
own. Both cases give the same output stream.

Correction row r is built while row r-1 is being used, which takes two image
rows or W beats. The engine may use the bank read ports in seven cycles of
eight while pixels flow, so at W = 1,024 it has 896 cycles for a row. A
highlight row takes ceil(16/L) cycles, which is 512 cycles for 256 highlights
at L = 8 and would be 2,048 at L = 2.

Row r of a frame (r >= 1) is started when the first beat of output row 2r-2
takes its sample, which is when row r-2 has been cleared. Row 0 of frame n+1
is started when output row H-3 of frame n has been used and its clears have
landed, from the list of frame n. That gives row 0 the same two image rows as
any other row, also for back-to-back frames. Row 1 of a frame is therefore
never started before output row 0 of the same frame.

Besides output backpressure, the start-up clear and a kernel rebuild (see
Enable, tables and errors), the pixel path stalls, with ``s_axis_tready`` low,
when the sample that the next output beat needs is not ready. That happens
when the engine needs more cycles for a row than the two image rows give. For a correction row
covered by N highlights the engine needs at most ``N * ceil(16/L) + 32``
cycles, against ``7W/8`` while pixels flow at full rate. With 256 highlights
the stripe must be at least 622 pixels wide at L = 8 for no stall, and at
L = 2 about 108 highlights fit in a 1,024-pixel stripe. A stall holds every
stage and loses no data.

Pixel latency, from the cycle that a beat is accepted at the input to the
first cycle that the same pixels are offered at the output, is W/2 beats plus
a pipeline of at most 24 cycles, when nothing stalls.

The workload that sets the power and throughput figures is back-to-back frames
of 1,024 x 32 pixels with 256 highlights each, the source always valid and
the sink always ready. Every highlight then covers nearly every correction
row, so the engine runs about half of all cycles. The block must accept at
least 1,990 pixels per 1,000 core cycles there.

Enable, tables and errors
-------------------------

Width, height, threshold, field centre, tile phase and blend weight are taken
when the core starts and hold until it stops, because the engine builds row 0
of a frame before its TUSER. The core starts when ``ENABLE`` is 1, the core
domain is out of reset, and the geometry is in range. It then clears both
correction rows and empties both highlight lists, with ``s_axis_tready`` low,
and then accepts frames. Dibber-UDC interface, Pixel streams, gives the edge
at which the input opens. The first frame after a start therefore gets no
correction.

A fall of ``ENABLE`` acts at the end of the current frame: a frame in progress
is completed at the input and drained at the output with its correction, and
no further frame is accepted. If ``ENABLE`` is 1 again by then, the core starts
anew with the values in the registers at that moment. So clearing and setting
``ENABLE`` during a frame reconfigures the block at the frame's end. A frame
is in progress from the transfer of its TUSER beat at the input, also when
that beat came early inside a broken frame and waits for the padding, and
the input port keeps count of it. From releases 1.4 and 2.1, and in the
derivative, the port decides: once the fall has reached the core it takes the
beats that the frame in progress still owes and no beat of a later frame, and
the core stops when the port owes nothing and the path is empty.
Dibber-UDC interface, Pixel streams, gives the edges from which the fall
counts.

The port counts those beats by the geometry, so a source whose frames are
shorter could keep it owing forever if each early TUSER started the count
again. From releases 1.5 and 2.2, and in the derivative, the port marks each
beat that it took only because the frame in progress owed it. A marked TUSER
beat ends the count and starts no frame. The sequencer treats it as an early
TUSER of the frame in progress, which it pads to the end, and then drops it
with the strays after it. From the fall on the port therefore takes at most
one frame's beats and one more, whatever the source sends. A fall during the
start-up clear is remembered until the clear ends. The core then stops
instead of running, and starts anew at once if ``ENABLE`` is 1 again, so the
values written inside the clear take effect as after any restart.

Tile and kernel words can be written at any time while the core domain is out
of reset. Each write waits for a free cycle of its macro and never stalls the
pixel path. Software writes the tables between frames, after the frame-done
interrupt, and for a clean change the source holds the next frame until the
writes have been answered, since row 0 of a frame that follows back to back is
already being shaded. A write during a frame takes effect from the next read of that word,
so the frame uses a mix of old and new values. A kernel write that lands after
row 0 of the next frame was started, and before the first beat of that frame's
output row 0 takes its correction sample in the subtract stage (a few cycles
before the beat leaves at the output), makes the engine clear row 0, drop any
samples already fetched from it and build it again with the new kernels. A
write that lands after that sample was taken counts as a write during that
frame. For a row 0 covered by N highlights the rebuild holds the next frame
for at most ``64 + N * ceil(16/L) + 32`` cycles: the clear of the row, the
highlights' steps and the row overhead. That is 608 cycles at eight lanes
and 256 highlights. Each late commit starts the rebuild again, so a reload of
many half rows holds the next frame until at most one such bound after its
last late commit.

Release 1.1 states the late case, with the RTL unchanged. Once the first beat
of output row 0 has taken its sample, a kernel write no longer makes the
engine rebuild row 0. The frame keeps the row 0 it was already using, and
the new kernels take effect from the next read of the written word, in the
frame's later rows and in row 0 of the frame after it. For example, kernel
row 1 scatters a highlight at y = 15 of frame n into correction row 0 of
frame n+1, and one at y = 30 into row 8. A write of kernel row 1 that lands
during output row 0 of frame n+1 leaves row 0 on the old taps and gives row
8 the new ones.

A framing error is an early TLAST (before the row's last beat), a missing
TLAST (on the row's last beat), TUSER on any beat but a frame's first, or a
beat without TUSER where a frame must start. It sets the framing error
interrupt. The broken frame is completed at the output to its configured size:
its beats up to and including the faulty one are used, and the rest of the
frame is padded with zero pixels while the input is held. A beat with an early
TUSER is not part of the broken frame: it is held and taken as the first beat
of the next frame once the padding is done. After an early or missing TLAST,
beats are dropped until one with TUSER arrives. A beat without TUSER where a
frame must start is dropped on its own, with no frame to pad and no list
changed. The frame before the broken one drains with
its correction. The broken frame's highlight list is emptied, so the frame
after it gets no correction, and if row 0 of that frame was already built from
the list it is cleared and built again from the empty list. The emptied list
closes at the end of the padded frame, so ``HL_COUNT`` and, from release 1.1,
``HL_DROPPED`` read 0 after it, whatever the frame dropped before the error.
The abort travels with the faulty beat and reaches the list a few slots after
the beat's column has passed the window stage. From releases 1.4 and 2.1, and
in the derivative, the drain row of a frame with an error in its last row
therefore runs alone, and the next frame's row 0 follows it a row later, so
the abort always lands before that row takes its first correction sample.

Clocks, resets and modes
------------------------

========== ========== ========== ==================== =================================
Clock      Port       Period     Uncertainty (setup,  Drives
                                 hold)
========== ========== ========== ==================== =================================
Core       clk_core   709 ps     21 ps, 8 ps          all but the register slave, SRAMs
Register   clk_reg    1,418 ps   43 ps, 8 ps          ``udc_regs``, AXI4-Lite, ``irq``
========== ========== ========== ==================== =================================

Both clocks come from one source. ``clk_reg`` runs at half the rate and rises
with every other rising edge of ``clk_core``. Paths between them are timed as
single-cycle 709 ps paths, with no synchronizer. Every signal that crosses is a
level held for at least one ``clk_reg`` cycle, and requests and events cross
as toggles. The core-side registers of each crossing sit in ``udc_core_ctrl``,
beside the register slave. The highlight count and, from release 1.1, the
drop count cross as one level: ``udc_core_ctrl`` loads both in the same core
cycle, two cycles after the list closes, so the register side takes both in
the same ``clk_reg`` cycle. From release 1.3 the row rebuild event crosses as
a fourth toggle, whose core-side register sits in ``udc_corr_banks`` on the
banks' gated clock, since the spare flop that builds it in the metal-only
change is clocked there.

Each domain has its own active-low reset. ``rst_reg_n`` is the register port's
ARESETn, shared with the AXI4-Lite master. ``rst_core_n`` resets the core
alone. Each is taken through a two-stage synchronizer on both edges, so every
flop of the domain sees its reset only at a clock edge, and every other flop
takes the synchronized reset synchronously. Clock gates are held open while
their domain is in reset, so every gated flop sees the reset. A reset must be
held low for at least eight cycles of its own clock (5.7 ns for the core, 11.4
ns for the registers). Readies of a port are low while its domain's
synchronized reset is active.

A reset of the register domain alone clears the registers, so ``ENABLE`` falls
and the core stops after the frame in progress, which runs on the values taken
at its start. A reset of the core domain alone drops the frame in progress at
both streams at once, and table writes answer SLVERR until it ends. The tables
keep their contents. Once the core reset ends the core starts again if
``ENABLE`` is 1.

``HL_COUNT`` and ``HL_DROPPED`` are held in the core domain. A core reset sets
both to 0, and a register reset alone leaves them reading the core's values.

The modes are ``func`` and ``shift``. In ``shift`` both clocks run at 5 ns and
``scan_en`` and ``scan_mode`` are 1. There are 16 chains, each inside one
clock domain, balanced and stitched by location after global placement.
``scan_mode`` holds the reset synchronizers' outputs inactive and the clock
gates' test enables on, and ``scan_en`` holds the macros' chip and write
enables off. In ``func`` both are 0.

Memories
--------

================= =========================== ===== ================================================= ==================================
Memory            Macro (w x h um)            Count Organisation                                      Access
================= =========================== ===== ================================================= ==================================
Gain tile         fakeram_256x64 (16.7x42)    2     a lane each, two gain triples a word              one read every two beats
Highlight lists   fakeram_256x64              2     one 64-bit record per highlight                   one write a beat at most, reads
Luma lines        fakeram_256x64              2     a lane each, rows y-1 and y-2 of two beats        a read and a write every two beats
Kernels           fakeram7_64x256 (33x47)     2     taps 0 to 7 and 8 to 15, half a kernel row a word one read every other cycle each
One-row RGB delay fakeram_256x128 (16.7x84)   2     a lane each, two U16.4 pixels a word              a read and a write every two beats
Correction rows   fakeregfile_128x64 (8.4x34) 8     bank = sample mod 8, two rows                     one read and one write a cycle
================= =========================== ===== ================================================= ==================================

Every macro input needs 50 ps of hold at every corner. The clock-to-output of
the SRAMs is 218 ps, so read data goes straight into a register.

Floorplan
---------

The outline is a 1.6:1 rectangle with the long edge south, sized at RTL freeze
from the frozen netlist at 62% starting utilization. The derivation of the
outline, channels, pin pitch and power grid is in Dibber-UDC floorplan. The
macros' footprints total 12,381.8 um2, so with the frozen netlist's 41,946
cells (6,807.6 um2) the core comes to 222.480 x 139.050 um (30,936 um2).

The south edge carries both pixel streams in the ISP spine's order, west to
east: the framing bits, lane 0 R, G and B, then lane 1, with input and output
bits interleaved (``s_axis_tdata[0]``, ``m_axis_tdata[0]``,
``s_axis_tdata[1]`` and so on) for the spine's bypass mux. That is 200 pins on
M5 at a pitch of 0.96 um (20 M5 tracks), 192 um in all. The west edge carries
the register port, ``irq``, the clocks, resets and scan on M4 and M6. The pin
order is a committed file that the floorplan reads.

The macros stand in two tiers. A band about 30 um high along the south edge
holds the pixel datapath, each color's shading, subtract and blend above its
own pins. Above it a tier 42 um high holds lane 0's tile and luma macros over
lane 0, the eight banks in facing pairs in the centre over the subtractor, and
lane 1's luma and tile macros over lane 1. The two 84 um row-delay macros
stand alone against the west and east edges. The kernel and highlight macros
line the north edge, with the kernel engine between the tiers above the banks,
and the register slave sits in the north-west corner. Every macro's pins are
on one long edge on M4, so each is placed unrotated (R0 or MY) with that edge
facing its logic. Channels are sized from their pin counts and the rows of
hold buffers that the macro inputs need, and blockages keep other logic out.

``m_axis_tready`` arrives 390 ps into the cycle and must reach the hold select
of all 98 output registers, spread over about 190 um. It is planned as a
buffered trunk along the south edge on low-Vt cells and checked at the first
placement. The pipeline's advance enable, which also fans out over the die,
comes from registers through at most two gate levels.

Signals route on M1 to M7. The grid has M1 and M2 rails, M5 and M6 straps, M7
straps where it carries vias up, and M8 and M9 straps that carry power alone
and form the block's supply pins. Macro grids reach each SRAM's M4 supply
pins. Static IR drop stays within 3% per rail at the typical corner, with 2.5
mW for each 128x64, 2 mW for each 256x64 and 3 mW for each larger macro.

Clock trees
-----------

The tree builder balances each clock alone, so the root of the register tree
gets a delay sized from the core tree's insertion delay, to bring the two
within 30 ps of each other. The trees are built of SLVT buffers, which keep
the mean insertion near 300 ps at SS with registers two gates deep. The SRAMs' clock pins sit behind their own clock
gates on the core tree, beside their logic, rather than on a separate macro
tree. Every macro input needs 50 ps of hold at every corner, about five delay
buffers an input, so the hold delay cells are allowed and rows are left free
at the macros' pin edges.

Size
----

The planned size is the measured one at eight lanes: 43,068 synthesized
cells and 57,157 placed standard cells, from the release run. The frozen RTL
gave 41,946 and 56,860; the units' coarse clock gates and the correction
banks' tail register add 72 flops and about 1,100 cells of synthesis. The
synthesized count is that of the high-effort synthesis, 6,915.8 um2 of
standard cells and 12,013 flops. The placed count is that of the final
layout, without taps and fill. Scan, the clock trees, timing repair and the
hold buffers at the macro inputs add 33% to the synthesized count, and
cells, taps and macros fill 69.3% of the core. The outline stays the one
fixed at freeze from the frozen netlist's 6,807.6 um2.

The first estimate was 56,000 synthesized and 70,000 to 80,000 placed cells,
of which 25,000 were the kernel engine. The lane sweep of the first synthesis
(run record First synthesis of the full RTL, Kernel lanes) shows where it was
high: each pair of lanes adds only about 2,700 cells (35,624 cells at two
lanes, 43,851 at eight), so the eight lanes come to some 11,000 cells. The
growth from synthesis to placement was within the estimate.

``KERNEL_LANES`` stays at 8, the largest value, since every lane count gives
fewer cells than the estimate. No logic is added or removed to reach a size.

Power
-----

Power is reported for standard cells only, at TT and 25 C, for three runs:
the workload, ``idle`` (clocks running, no valid) and ``halfrate`` (valid every
other cycle, no highlights). Idle must stay within 15% and half rate within
50% of the workload. At least 90% of the flops sit behind clock gates,
enabled from valids registered a cycle ahead, and the operand registers of an
idle lane hold their values so its multipliers do not toggle. The SRAM clocks
are gated with their accesses. Half rate stays within 50% of full load only if
the engine's share of full load exceeds what idle costs, so the gating is
designed for idle first.

Synthesis gives each enable of 16 or more register bits its own gate, some 790
in all, so a tree that reached every one of them would run at full rate while
nothing moves. Each large unit therefore has a coarse gate at its clock root,
and the fine gates hang below it:

=============================== =================================== ===============================================
Gate                            Clocks                              Opened by
=============================== =================================== ===============================================
``u_pixel_path.u_stage_gate``   input buffer and sequencer,         ``stage_busy_q``
                                shading, row delay, luma window,
                                detector, subtract and blend
``u_correction.u_store_gate``   highlight store                     ``unit_busy_q``
``u_correction.u_engine_gate``  kernel engine                       ``unit_busy_q``
``u_correction.u_banks_gate``   correction banks                    ``unit_busy_q``
=============================== =================================== ===============================================

Each level is a register, so the gate's enable comes straight from a flop,
and it rises a cycle ahead of the work it clocks. ``stage_busy_q`` rises on a
beat offered at the port while the input is ready, a beat in the port
register or the input buffer, a stage holding data, or ``unit_wake`` from
``udc_core_ctrl``, which is raised in the cycle before ``core_init`` and
before a table request. ``unit_busy_q`` rises with the pixel path's own level
before its register, with a kernel write request, or with work still in hand
in the banks (a job, a fetch in any stage, a sample queue that would move) or
in the engine (a job, a kernel write, a request to the banks). Each level
falls eight cycles after its last cause, which covers the bank pipelines and
the one-cycle events between the units. Both are 1 during reset, so the
synchronous resets reach every flop, and the gates' test enables are
``scan_mode``.

The flops below stay on the free clock. The input port registers and the
input ready must take a beat in the cycle it is offered, and the output stage
must follow ``m_axis_tready``, so both stay ungated apart from synthesis's own
gates. ``udc_core_ctrl``, the register side, the reset synchronizers and the
two busy levels are control that must run while the units sleep. The register
side runs at half rate behind its own fine gates, and a coarse gate there
would cost an extra cycle on every register access for little power.

The stream ports' registers therefore sit two gate levels above the rest of
the core's registers on the tree. The port budgets count from the core's mean
clock arrival, so the routed ECO of the layout flow extracts the tree and
gives any port register that lies 15 ps or more ahead of that mean a delay
buffer in front of its clock pin, or in front of its gate.

Unit boundaries
---------------

The units meet at the signals below. All are in the core domain unless
stated, and a pulse lasts one cycle.

=============================== ======================= ======================= ==============================================================
Signal                          From                    To                      Meaning
=============================== ======================= ======================= ==============================================================
``core_rst_n``                  ``udc_reset_sync``      core units              synchronized core reset, active low
``cfg_*``                       ``udc_core_ctrl``       pixel path, engine      geometry, threshold, centre, phase, weight, held
``core_init``                   ``udc_core_ctrl``       all core units          pulse: clear rows and lists, reset frame state
``init_done``                   ``udc_corr_banks``      ``udc_core_ctrl``       pulse: the clear has finished
``run``                         ``udc_core_ctrl``       ``udc_axis_in``         level: frames may be accepted
``stop_req``                    ``udc_core_ctrl``       ``udc_axis_in``         level: accept no new frame
``pixel_idle``                  pixel path              ``udc_core_ctrl``       level: no frame in progress and the last row drained
``in_frame_start``              ``udc_pixel_path``      ``udc_correction``      pulse: a frame's first beat reached the detector stage
``in_frame_end``                ``udc_pixel_path``      ``udc_correction``      pulse: the frame's last beat passed the detector stage
``in_frame_abort``              ``udc_pixel_path``      ``udc_correction``      pulse: framing error, aligned to the detector stage
``hl_wr_valid``, ``hl_record``  ``udc_detector``        ``udc_highlight_store`` one record a beat at most
``corr_valid``, ``corr_sample`` ``udc_corr_banks``      ``udc_correct``         the sample for the next output beat, 60 bits
``corr_take``                   ``udc_correct``         ``udc_corr_banks``      pulse: an output beat used the sample
``tile_wr_*``                   ``udc_core_ctrl``       ``udc_shading``         request, lane, address, 60-bit word; ack pulse
``kernel_wr_*``                 ``udc_core_ctrl``       ``udc_kernel_engine``   request, half, address, 240-bit word; ack pulse
``unit_wake``                   ``udc_core_ctrl``       pixel path, correction  level: a start-up clear or a table request follows next cycle
``stage_wake``                  ``udc_pixel_path``      ``udc_correction``      level: the pixel stages' clock is open next cycle
``ev_frame_done``               ``udc_axis_out``        ``udc_core_ctrl``       pulse: last beat of an output frame transferred
``ev_frame_error``              ``udc_axis_in``         ``udc_core_ctrl``       pulse: framing error
``ev_hl_overflow``              ``udc_highlight_store`` ``udc_core_ctrl``       pulse: a highlight was dropped
``hl_count``                    ``udc_highlight_store`` ``udc_core_ctrl``       length of the last closed list
``hl_dropped``                  ``udc_highlight_store`` ``udc_core_ctrl``       drop count of the last closed list, from release 1.1
``frame_running``               top level               ``udc_corr_banks``      level: ``run`` without ``stop_req``, from release 1.3
``rebuild_toggle``              ``udc_corr_banks``      ``udc_regs``            toggle: row 0 rebuilt while running, from release 1.3
``take_due``                    ``udc_pixel_path``      ``udc_correction``      level: a sample may be taken next cycle, from release 3.0
``event_due``                   ``udc_pixel_path``      ``udc_correction``      level: a record or frame event may follow, from release 3.0
=============================== ======================= ======================= ==============================================================

On the two-lane derivative the correction side reads ``take_due`` and
``event_due`` in place of ``stage_wake``.

The correction banks count the samples taken to know which output row and
frame is being used, since every output row takes exactly W/2 samples, so the
pixel path passes no row numbers across.

Two-lane derivative
-------------------

Release 3.0 is a cost-down derivative for cameras that need fewer highlights
a row. It has the function of release 1.3, with the port mends of 1.4 and
the ENABLE mends of 1.5, at 709 ps with ``KERNEL_LANES`` at 2, the kernels in two 256x64 macros instead of two 64x256, and an outline of
its own. Ports, port budgets, clocks, modes, the register map, the table
addresses and the order in which software writes taps are those of 1.3. Every
rule above holds at L = 2 unless this section says otherwise. The ID tells the
derivative apart (Dibber-UDC interface, Registers).

Kernel table
~~~~~~~~~~~~

Two lanes need two taps of three colors a cycle, so a word of the derivative's
kernel table holds two taps. Kernel row u of quadrant q has the row index
``i = q * 16 + u``. The first macro holds taps 0 to 7 and the second taps 8 to
15, as in 1.3, now as four words each: word ``4 * i + k`` of macro h holds tap
``8h + 2k`` in bits 29:0 and tap ``8h + 2k + 1`` in bits 59:30, each with R in
the low ten bits, then G, then B, and bits 63:60 are 0.

=========== ======================== ===== ====================================== =================================
Memory      Macro (w x h um)         Count Organisation                           Access
=========== ======================== ===== ====================================== =================================
Kernels     fakeram_256x64 (16.7x42) 2     taps 0 to 7 and 8 to 15, two taps a    one read a cycle while the engine
                                           word, four words a half row            works, in bursts of four a macro
=========== ======================== ===== ====================================== =================================

Step c of a highlight (c = 0 to 7) gives tap 2c to lane 0 and tap 2c + 1 to
lane 1. Steps 0 to 3 read the first macro and steps 4 to 7 the second, one
word a step, so with highlights back to back each macro is read in bursts of
four cycles and is free during the other macro's burst.

Fetches
~~~~~~~

At two lanes the engine reads a kernel word in every cycle that it works. A
bank fetch holds the lanes and their bank requests for exactly one cycle, as
at eight lanes, and never waits for the engine. A buffer of two kernel words
sits between the macros and the lanes, and reads run ahead of the lanes into
it, so a read goes on through a fetch and the lanes never wait for a word
while highlights follow each other. A row covered by N highlights therefore
takes at most ``N * 8 + 32`` engine cycles, besides the fetches. At W = 1,024
that fits 108 highlights a row in the 896 cycles that the fetches leave
(``108 * 8 + 32 = 896``). A row covered by more highlights holds the input, as
the frame and row schedule above says, and no product is dropped or
corrupted.

Kernel commits
~~~~~~~~~~~~~~

A commit stays one event. The write of tap 7 or 15 commits eight taps as four
words of one macro. They are written in four consecutive cycles in which the
engine does not read that macro, and a read of that macro waits while they
are written. A highlight therefore reads a half row either wholly before or
wholly after a commit. A commit starts with the other macro's next burst of
reads, or at once when none is due, so its first word is written at most 11
core cycles after the request reaches the engine (seven reads and the fetches
among them) and its last word three cycles later. One written pulse follows the last word, and the write
response and any rebuild of row 0 follow that pulse exactly as in 1.3, so the
rebuild interrupt keeps its relation to the write response.

A core reset during a commit ends it. The words written before the reset
hold the new taps and the rest of the half row keeps the old ones. The
waiting write is answered with SLVERR, as every table write is once the core
domain is in reset, and the staging registers keep the taps, so software
repeats the committing write after the reset to write the whole half row.

Cycle figures
~~~~~~~~~~~~~

============================================ ===================== =====================
Figure                                       Release 1.3 (L = 8)   Derivative (L = 2)
============================================ ===================== =====================
Output after input, nothing stalling         W/2 + 15 cycles       W/2 + 15 cycles
Engine cycles for a row of N highlights      ``N * 2 + 32``        ``N * 8 + 32``
Highlights a row with no stall, W = 1,024    432                   108
Row 0 rebuild hold, N highlights             ``64 + N * 2 + 32``   ``64 + N * 8 + 32``
Row 0 rebuild hold at N = 108 and N = 256    312 and 608 cycles    960 and 2,144 cycles
============================================ ===================== =====================

Workload and power
~~~~~~~~~~~~~~~~~~

The derivative's workload, which sets its full-load power and its throughput
figure, is the 1.x workload with 108 highlights a frame on the same rows. The
block must accept at least 1,990 pixels per 1,000 core cycles there. The 1.x
frames of 256 highlights run too, to check the stall and the correction
against the model, and their throughput is a data-sheet figure.

With fewer highlights the correction unit's full-load power falls by about
5 mW, while half rate, which has no highlights, stays where it was, so the
gating of 1.x would give about 56% at half rate. Two changes take out the
cost that half rate pays on its empty cycles.

In the pixel path, each stage group's payload registers sit behind a gate of
their own below the stage gate, opened by the registered valid of the stage
before it, so that the stage clock's tree reaches the synthesis gates of an
empty stage no more. Valids, sequencers, counters and the macro wrappers stay
on the stage clock.

On the correction side the store, the engine and the banks each get a level
of their own in place of the shared ``unit_busy_q``, set a cycle ahead of the
unit's work and dropped as soon as it has none:

=============================== ================================================================
Gate                            Opened by (registered a cycle ahead)
=============================== ================================================================
``u_correction.u_store_gate``   ``unit_wake``, the detector's last stage holding a beat
                                (``event_due``), a record or a list abort arriving, the
                                engine's record walk
``u_correction.u_engine_gate``  ``unit_wake``, ``core_init``, a job waiting or starting, an
                                abort, and the engine's own work in hand, kernel writes included
``u_correction.u_banks_gate``   ``unit_wake``, ``core_init``, the banks' own work in hand and
                                four cycles of pipeline after each operation, a word in the
                                engine's buffer, a job's end, and the window stage's valid
                                (``take_due``), with which every sample take comes
=============================== ================================================================

The banks' enable is the OR of its level and ``take_due``, a register of the
pixel path, so it is still one gate from flops. At half rate the engine's
clock then runs only for its short job a row, and the store's and the banks'
for the beats and the fetches.
