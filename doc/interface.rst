Dibber-UDC interface
====================

Dibber-UDC has two pixel streams on ``clk_core``, an AXI4-Lite register port
and an interrupt on ``clk_reg``, and scan. This document gives everything that
can be seen at those ports, enough to verify the block from outside. The
processing itself is in the Dibber-UDC design plan.

Ports
-----

=================== ===== ====== ========= ===================================================
Port                Dir   Width  Clock     Use
=================== ===== ====== ========= ===================================================
clk_core            in    1                core clock, 709 ps
clk_reg             in    1                register clock, 1,418 ps, rises with every other
                                           rising edge of clk_core
rst_core_n          in    1                core reset, active low, at least 8 clk_core cycles
rst_reg_n           in    1                register reset (ARESETn), at least 8 clk_reg cycles
s_axis_tdata        in    96     clk_core  input pixel pair
s_axis_tuser        in    1      clk_core  first beat of a frame
s_axis_tlast        in    1      clk_core  last beat of a row
s_axis_tvalid       in    1      clk_core
s_axis_tready       out   1      clk_core  driven by a register
m_axis_tdata        out   96     clk_core  output pixel pair
m_axis_tuser        out   1      clk_core  first beat of a frame
m_axis_tlast        out   1      clk_core  last beat of a row
m_axis_tvalid       out   1      clk_core
m_axis_tready       in    1      clk_core
s_axil_awaddr       in    14     clk_reg   byte address, bits 1:0 ignored
s_axil_awvalid      in    1      clk_reg
s_axil_awready      out   1      clk_reg
s_axil_wdata        in    32     clk_reg
s_axil_wstrb        in    4      clk_reg
s_axil_wvalid       in    1      clk_reg
s_axil_wready       out   1      clk_reg
s_axil_bresp        out   2      clk_reg   OKAY (0) or SLVERR (2)
s_axil_bvalid       out   1      clk_reg   low while rst_reg_n is low (from 1.4 and 2.1)
s_axil_bready       in    1      clk_reg
s_axil_araddr       in    14     clk_reg
s_axil_arvalid      in    1      clk_reg
s_axil_arready      out   1      clk_reg
s_axil_rdata        out   32     clk_reg
s_axil_rresp        out   2      clk_reg   OKAY (0) or SLVERR (2)
s_axil_rvalid       out   1      clk_reg   low while rst_reg_n is low (from 1.4 and 2.1)
s_axil_rready       in    1      clk_reg
irq                 out   1      clk_reg   level, high while an enabled status bit is set
scan_en             in    1                scan shift enable, 0 in functional mode
scan_mode           in    1                scan test mode, 0 in functional mode
scan_in             in    16               scan chain inputs
scan_out            out   16               scan chain outputs
=================== ===== ====== ========= ===================================================

Pixel streams
-------------

Both streams follow AXI4-Stream. A beat transfers when TVALID and TREADY are
both high at a rising edge of ``clk_core``. TDATA holds lane 0 (the even
pixel) R, G and B in bits 15:0, 31:16 and 47:32 and lane 1 in 63:48, 79:64 and
95:80, each unsigned. A frame is H rows of W/2 beats, TUSER marks its first
beat and TLAST the last beat of each row.

The output carries the same frame size, with TUSER and TLAST in the same
places, one row and at most 24 cycles after the input when nothing stalls.
Output row y goes out in step with input row y+1. The last row of a frame is
taken in step with the next frame's row 0 when that frame's TUSER beat is
waiting as the row starts, and it then pauses whenever the source pauses.
Otherwise the last row goes out alone. From releases 1.4 and 2.1, and in the
derivative, it also goes out alone after a framing error in the frame's last
row, so that the abort of the frame's list reaches the next frame's row 0
before that row's first output beat takes its correction sample.

The input may be held (TREADY low) by output backpressure, by a correction
row that is not ready, by the start-up clear and a kernel rebuild, and while
the core is stopped or in reset. ``s_axis_tready`` changes only at clock
edges. When a write sets ENABLE while the core is stopped, out of reset and
with the geometry in range, ``s_axis_tready`` first rises 145 ``clk_core``
cycles after the rise of ``s_axil_bvalid`` that answers the write.

A frame is in progress at the input from the transfer of its TUSER beat
until its last beat has transferred. That includes a frame whose TUSER beat
came early inside a broken frame and waits for the padding. From releases 1.4
and 2.1, and in the derivative, a fall of ENABLE is judged at this port
against the rise of ``s_axil_bvalid`` that answers the write clearing ENABLE
(edge 0, counting ``clk_core`` edges from it). A frame whose TUSER beat
transfers in a cycle that begins at or before edge 1 is completed at the
input and drained at the output on the old values. No beat of a frame whose
TUSER beat is offered from edge 4 on transfers until the core has started
again and its start-up clear is over. In between the outcome is free, and
the design completes a frame whose TUSER beat transfers in a cycle that
begins at or before edge 2. A beat that the frame in progress still owes is
taken. In releases 1.4 and 2.1 a TUSER beat offered inside it, a framing
error, starts a frame in progress of its own. A register reset alone clears
ENABLE at its edge ER (Row rebuild interrupt) with the same effect.

From releases 1.5 and 2.2, and in the derivative, a TUSER beat among the beats
owed after the fall starts no frame. The frame in progress ends at the input
there and goes out padded from that beat, as after an early TUSER, and the
TUSER beat and at most one beat after it transfer and are dropped. So after
the fall the input takes at most W/2 x H beats, counted from the TUSER beat of
the frame in progress, and one more, and the core stops once the path has
drained. A source that sends 32 x 32 frames to a core set to 64 x 32, for
example, has the first of them taken and padded to 64 x 32, and the TUSER
beat of the second ends it. A fall of ENABLE during the start-up clear, with
edge 0 ten or more edges before the input would open, stops the core as the
clear ends, and no beat transfers. If ENABLE is 1 again by then, the core
starts anew on the values in the registers at that moment, with a clear of
its own. A fall closer to the opening may act as on a running core instead.

Registers
---------

Addresses are byte addresses. All registers are 32 bits wide. Bits not listed
read as 0 and ignore writes. Registers take the write strobes byte by byte.

====== ============= ====== ============ ======================================================
Offset Name          Access Reset        Fields
====== ============= ====== ============ ======================================================
0x000  CTRL          RW     0x0000_0000  0: ENABLE
0x004  STATUS        RO     see fields   0: ACTIVE (core started and not stopped),
                                         1: CORE_RESET (core domain in reset),
                                         2: CONFIG_ERROR (ENABLE set with geometry out of range)
0x008  IRQ_STATUS    W1C    0x0000_0000  0: FRAME_DONE, 1: FRAME_ERROR, 2: HL_OVERFLOW,
                                         3: ROW_REBUILD (from release 1.3)
0x00C  IRQ_ENABLE    RW     0x0000_0000  3:0, one bit for each IRQ_STATUS bit (bit 3 from
                                         release 1.3)
0x010  FRAME_SIZE    RW     0x0300_0400  10:0 WIDTH, 27:16 HEIGHT (bit 0 of each reads 0)
0x014  THRESHOLD     RW     0x0000_0000  15:0, luma threshold of the detector
0x018  FIELD_CENTRE  RW     0x0000_0000  9:0 CENTRE_X, 27:16 CENTRE_Y
0x01C  TILE_PHASE    RW     0x0000_0000  2:0 PHASE_X (in steps of four pixels), 20:16 PHASE_Y
0x020  BLEND         RW     0x0000_0000  7:0 WEIGHT (U0.8)
0x024  HL_COUNT      RO     0x0000_0000  8:0, records in the last closed highlight list
0x028  FRAME_COUNT   RO     0x0000_0000  15:0, output frames completed, wrapping
0x02C  ID            RO     0x5544_C04n  3:0 KERNEL_LANES (n), 7:4 REVISION (4 from release 1.4,
                                         3 in 1.3, 2 in 1.2, 1 in 1.1, 0 in 1.0; 1 in the grade's 2.1,
                                         0 in 2.0), 11:8 GRADE (0 for the
                                         1.41 GHz line, 1 for the 1.5 GHz grade, 2 for the
                                         two-lane derivative), 31:12 0x5544_C
0x030  HL_DROPPED    RO     0x0000_0000  15:0 DROPPED, highlights dropped from the last closed
                                         list, saturating at 0xFFFF (from release 1.1)
====== ============= ====== ============ ======================================================

``irq`` is high while ``IRQ_STATUS & IRQ_ENABLE`` is not zero. FRAME_DONE
reports that the last beat of an output frame transferred, FRAME_ERROR a
framing error and HL_OVERFLOW a highlight dropped because its list is full.
Each of these events crosses from the core to the register slave as
ROW_REBUILD does, with the edges E0, R1 and R2 named in Row rebuild interrupt.
Here E0 is the ``clk_core`` edge that ends the cycle after the event, which
for FRAME_DONE is the edge after the one at which the frame's last output
beat transfers. The bit is set at R2, and a core or register reset around the
event keeps or loses it as the table in that section gives. An event and a
write of 1 to the same bit in the same cycle leave the bit set.

FRAME_COUNT counts each FRAME_DONE event at its R2, so a frame is counted
exactly when its FRAME_DONE event survives a core reset by that table.
``rst_reg_n`` clears FRAME_COUNT, and ``rst_core_n`` leaves it as it was.

FRAME_ERROR is set before the output stream reaches the faulty beat's place
in the frame, and its latency is free within that bound. The design sets it
6 or 7 ``clk_core`` cycles after the faulty beat transfers when nothing
stalls, and later while the pipeline is stalled, at two lanes up to about
500 cycles when the engine holds the pixel path.

The geometry is in range when WIDTH is 32 to 1,024 and HEIGHT is 32 to 4,094.
While ENABLE is 1 with a geometry out of range the core stays stopped and
CONFIG_ERROR reads 1.

ID reads 0x5544_C00n in release 1.0, 0x5544_C01n in release 1.1,
0x5544_C02n in release 1.2, 0x5544_C03n in release 1.3, 0x5544_C04n in
release 1.4 and 0x5544_C05n from release 1.5, so software tells the releases
apart by REVISION. A 1.0 block
answers a read of 0x030 with SLVERR.

From release 1.2 each of the four REVISION bits is set by a tie cell of its
own, with a tie cell of the other value beside it in the layout. Release 1.2
is a new base-layer revision and reads 2. A later revision that changes only
metal layers moves each bit that has to change onto its other tie, so the
first such revision reads 3, the next 4, and so on, all on the base layers
of release 1.2. Release 1.3 is that first one: bit 4 is on its other tie.
Release 1.4 is a new base-layer revision again, laid out afresh with the port
mends, and reads 4 from ties of its own with their alternates beside them.
Release 1.5, laid out afresh with the ENABLE mends, reads 5 in the same way.

The 1.5 GHz grade (release 2.0) is a layout of its own with the function of
release 1.3. GRADE reads 1 there and 0 in every 1.x release, so software tells
the grade apart by GRADE and the metal revisions of each line by REVISION. The
grade starts at REVISION 0 (ID 0x5544_C10n), its four REVISION bits again on
tie cells of their own with a tie of the other value beside each, and a later
metal-only revision of the grade counts up from there as the 1.x line does.
Release 2.1, the grade laid out afresh with the port mends, reads REVISION 1
(ID 0x5544_C11n), and release 2.2, laid out afresh with the ENABLE mends,
reads REVISION 2 (ID 0x5544_C12n).

The two-lane derivative (release 3.0) has the function of release 1.5 with
two kernel lanes. GRADE reads 2 there, so its ID reads 0x5544_C202 at REVISION
0, and its GRADE and REVISION bits are again set by tie cells of their own.
Software finds a block's features by GRADE and REVISION as below, and a driver
written for release 1.3 reads the drop count and enables the row rebuild bit
wherever the table gives them.

===== ======== ======= ==================== ========== =============
GRADE REVISION Release Clock (core, reg)    Kernel     HL_DROPPED,
                                            lanes      ROW_REBUILD
===== ======== ======= ==================== ========== =============
0     0        1.0     709 ps, 1,418 ps     8          neither
0     1        1.1     709 ps, 1,418 ps     8          HL_DROPPED
0     2        1.2     709 ps, 1,418 ps     8          HL_DROPPED
0     3        1.3     709 ps, 1,418 ps     8          both
0     4        1.4     709 ps, 1,418 ps     8          both
0     5        1.5     709 ps, 1,418 ps     8          both
1     0        2.0     666 ps, 1,332 ps     8          both
1     1        2.1     666 ps, 1,332 ps     8          both
1     2        2.2     666 ps, 1,332 ps     8          both
2     0        3.0     709 ps, 1,418 ps     2          both
===== ======== ======= ==================== ========== =============

Releases 1.4, 2.1 and later also carry the port mends: a fall of ENABLE
judged at the input port (Pixel streams), the drain row alone after a framing
error in a frame's last row, and BVALID and RVALID low while ``rst_reg_n`` is
low. Releases 1.5, 2.2 and 3.0 also carry the ENABLE mends: a fall during the
start-up clear stops the core as the clear ends, and after a fall the input
takes a bounded number of beats whatever framing errors the source makes
(Pixel streams).
A later metal-only revision of a line keeps the features of the revision
before it unless its release notes say otherwise.

Row rebuild interrupt
---------------------

From release 1.3, ROW_REBUILD (IRQ_STATUS bit 3) tells software that the
correction engine rebuilt row 0 of a frame in progress, so that the input may
have been held for up to ``64 + N * ceil(16/L) + 32`` cycles for a row 0 covered
by N highlights (608 at eight lanes and 256 highlights, 960 on the two-lane
derivative at 108 and 2,144 at 256). The engine rebuilds row 0 when a
kernel write, or the abort of the highlight list that the row is built from,
lands after it has begun the row and before the frame's first output beat has
taken its correction sample (Dibber-UDC design plan, Correction banks). Each
late commit starts the rebuild again, so a reload of many half rows holds the
input until up to one such bound after its last late commit. Only a rebuild
while the core is running counts: started, past its start-up clear, and not
stopping. A rebuild while the core is stopped, clearing or draining (ENABLE
cleared and the frame in progress finishing, which lasts to the frame's end
even when ENABLE is set again before it) holds no frame and leaves the bit
alone. Software that clears ENABLE, loads kernels and sets ENABLE again
therefore never sees it. Once the start-up clear is done, the engine has
begun row 0 of the first frame, so a kernel commit after that and before the
first frame's first output beat takes its sample rebuilds the row and sets
the bit.

The event goes from the core to the register slave as the other three do.
With the clock edges of a rebuild named as below, the bit is set at R2, and
``irq`` rises at R2 when IRQ_ENABLE bit 3 is 1.

==== ==================================================================================
Edge Meaning
==== ==================================================================================
E0   the rising edge of ``clk_core`` that ends the cycle in which the banks rebuild
     row 0 (the cycle in which the late kernel word or the list abort reaches them)
R1   the first rising edge of ``clk_reg`` after E0 (a ``clk_reg`` edge at E0 is not it)
R2   the next rising edge of ``clk_reg``, at which IRQ_STATUS bit 3 is set
==== ==================================================================================

When a kernel write causes the rebuild, R2 shows at the ports. It is the
``clk_reg`` edge at which ``s_axil_bvalid`` rises to answer the write that
committed the late word (the write of tap 7 or 15 of its half row). The
commit's response and the event leave the core at E0 and cross to the register
slave in the same way, so this holds whether the word reached the kernel macro
at once or waited for a free cycle of it, and it holds in release 1.3 and in
the 1.5 GHz grade alike. E0 itself does not show, since that wait also decides
whether it falls on a ``clk_reg`` edge or between two. A rebuild after a list
abort has no such edge, because the abort reaches the banks through the pixel
path's stages, which move with the output stream.

Register reads and writes meet these edges as Responses gives. A read whose
data is taken at R2 still returns the bit as 0, and any later read returns 1
until it is cleared. Each reset passes a two-stage synchronizer: the domain's
registers take their reset values from the third rising edge of their clock
at which the reset input is low (EC for the core, ER for the register slave)
up to the second edge at which it is high again.

================================================ ======================================
Around a rebuild                                 IRQ_STATUS bit 3 afterwards
================================================ ======================================
Core reset with EC at or before E0               0, the rebuild does not count
Core reset with EC after E0 and before R1        0, the event is lost with the core
Core reset with EC at R1 or later                1, the core reset leaves the bit set
Register reset in force at R2, alone or with a   0, the event is lost
core reset
Register reset with ER after R2                  0, the reset clears the bit
Write of 1 to bit 3 taking effect before R2      1
Write of 1 to bit 3 taking effect at R2          1, event and clear in the same cycle
Write of 1 to bit 3 taking effect after R2       0
================================================ ======================================

Two rebuilds are always at least one engine job apart, so each is reported.

Highlight counts
----------------

A highlight list holds 256 records. The highlights of a frame beyond the
first 256 are dropped, and each drop raises HL_OVERFLOW. When a frame ends
its list is closed, HL_COUNT takes the list's length and, from release 1.1,
HL_DROPPED takes the number of highlights that the list dropped. DROPPED
stops at 0xFFFF and stays there until the next list closes. For example, a
frame with 300 highlights reads HL_COUNT 256 and HL_DROPPED 44, and a
following frame with 12 reads 12 and 0.

Both registers come from the core through one crossing and change in the
same ``clk_reg`` cycle. A read returns either the old or the new value,
never a mix of the two. Once a read of one of them shows a new list, every
later read of the other shows that list too. Software that needs a matching
pair reads HL_COUNT, HL_DROPPED and HL_COUNT again, and keeps the pair when
the two HL_COUNT reads agree. The values follow the core and the resets:

======================================== ===========================================
Event                                    HL_COUNT and HL_DROPPED
======================================== ===========================================
Frame end                                length and drop count of the frame's list
Frame broken by a framing error          0 and 0, because its list is emptied and closed
Core start (ENABLE rising)               0 and 0, because both lists are emptied
Core stop (ENABLE falling)               unchanged
``rst_core_n``                           0 and 0
``rst_reg_n`` alone                      unchanged, still read from the core
======================================== ===========================================

Tables
------

The tables are write-only windows. A 64-bit or 240-bit macro word is written
from several 32-bit writes, and the last of them commits the word.

====== ============= ==================================================================================
Offset Name          Layout
====== ============= ==================================================================================
0x1000 TILE          entry (tx, ty) at ``0x1000 + 4 * (ty * 32 + tx)``; bits 9:0 R, 19:10 G, 29:20 B
0x2000 KERNEL        tap (q, u, t) at ``0x2000 + 4 * (q * 256 + u * 16 + t)``; bits 9:0 R, 19:10 G, 29:20 B
====== ============= ==================================================================================

A tile entry with bit 1 of tx clear is held in the staging register of its
lane and written to the macro together with entry tx + 2, whose write commits
the word. A kernel tap with t mod 8 below 7 is held in the staging register
of its position t mod 8, and the write of tap 7 or 15 commits the eight taps
of that half row. The two lanes' and the seven positions' staging registers
are each shared by every word, so a commit writes whatever its staging
registers last took, whichever words those writes addressed. Writing every
table in ascending address order therefore writes every word completely.

Responses
---------

========================================================= ======= ===========================================
Access                                                    Resp    Outcome
========================================================= ======= ===========================================
Read or write of a register                               OKAY    as the table above
Write to a read-only register                             OKAY    ignored
Table write that only stages                              OKAY    the staging register takes the value
Table write that commits                                  OKAY    response once the word is in the macro
Table write that commits, core reset while it waits       SLVERR  the word may or may not be in the macro,
                                                                  staging unchanged, so the same write
                                                                  after the reset writes the word
Table write with WSTRB other than 0xF                     SLVERR  nothing written
Table write while the core domain is in reset             SLVERR  nothing written, staging unchanged
Read of a table window                                    SLVERR  data 0
Access to any other address                               SLVERR  read data 0, write ignored
========================================================= ======= ===========================================

From release 1.1, 0x030 is a read-only register, so a read of it answers OKAY
and a write answers OKAY and is ignored.

A register write takes effect at the ``clk_reg`` edge at which
``s_axil_bvalid`` rises to answer it. Read data is registered, so a read's
data is taken at the edge at which ``s_axil_rvalid`` rises. The slave handles
one write and one read at a time. AW and W may arrive in either order, and
the write is performed when both have. A read and a write of the same
register performed in the same cycle give the read the value from before the
write. A committing table write waits at most a few core cycles for a free
cycle of its macro, and never stalls the pixel path.

1.5 GHz grade
-------------

The grade of release 2.0 has the ports, registers, tables and responses of
release 1.3 and runs ``clk_core`` at 666 ps and ``clk_reg`` at 1,332 ps, with
the same port budgets in ps. Its new pipeline stages change the cycle
figures below and nothing else. Each figure lies within the bound that this
interface gives, so software and the chip around the block need no change
but the clock. The start is counted from the edges that Pixel streams names,
and the other figures are those of the bench's runs on both patched copies
at W = 1,024.

========================================== ================== ==================
Figure                                     Release 1.3        1.5 GHz grade
========================================== ================== ==================
Output after input, nothing stalling       one row + 15       one row + 17
                                           cycles (W/2 + 15)  cycles (W/2 + 17)
Correction row built from highlights       engine job         one cycle longer,
                                                              two when a fetch
                                                              holds the engine
Start, ``s_axis_tready`` first high after  145 cycles         146 cycles
the response to the write of ENABLE
R2 after the commit's write response       at the rise of     the same
                                           ``s_axil_bvalid``
Throughput at full rate                    2,000 px per       the same
                                           1,000 cycles
========================================== ================== ==================

The engine's longer jobs hold the input for a few cycles more where a row is
late, as in the narrow stripe of 64 pixels, where the bench counts 17,947
stall cycles against 17,858. Counted from the queueing of a frame, a rebuild
may set ROW_REBUILD one ``clk_reg`` edge later than in 1.3, since E0 itself
comes a core cycle later; R2 keeps its place against E0 and against the
commit's write response.

Two-lane derivative
-------------------

The derivative of release 3.0 has the ports, registers, tables, responses and
clocks of release 1.3, with two kernel lanes and GRADE 2 in its ID. Software
writes the kernel taps at the same addresses and in the same order. Inside,
a half row of eight taps is four macro words, and a commit writes the four in
consecutive free cycles of their macro before the write is answered, so the
committing write answers a few cycles later than in 1.3 and ROW_REBUILD keeps
its place against the write response. A commit still never stalls the pixel
path.

A core reset during a commit leaves the half row with some words new and the
rest old, and the committing write answers SLVERR. The staging registers keep
their taps, so writing the committing tap (7 or 15) again once the core is out
of reset writes the whole half row.

The figures below are those of the specification and of the bench's runs on
the derivative's copy at W = 1,024. The bench measures 927 and 2,110 cycles
of input hold for a late kernel write at 108 and 256 highlights, within the
bounds (``+test=rebuildhold``). Four back-to-back frames of 1,024 x 32 pixels
with 256 highlights each run at 1,106 pixels per 1,000 cycles after a start
(``+test=fullload``), a data-sheet figure that holds for the bench's
placement alone, since the engine's time for a row follows the highlights
that cover it. Each frame has 128 highlights on each of two image rows, at
x = 1 + 8i + a on the first and x = 5 + 8i + b on the second for i = 0 to
127, with a drawn from 0 to 2 and b from 0 to 1, so neighbours on a row are
about 8 pixels apart. The rows are 14 and 16 in the second and fourth frames,
and in the first and third a row drawn from 14 to 16 and one 2 or 3 rows
below it.

========================================== ================== ==================
Figure                                     Release 1.3        Derivative
========================================== ================== ==================
Output after input, nothing stalling       W/2 + 15 cycles    W/2 + 15 cycles
Start, ``s_axis_tready`` first high after  145 cycles         the same
the response to the write of ENABLE
Highlights a row with no input stall       432                108
Row 0 rebuild hold bound, 108 highlights   312 cycles         960 cycles
Row 0 rebuild hold bound, 256 highlights   608 cycles         2,144 cycles
R2 after the commit's write response       at the rise of     the same
                                           ``s_axil_bvalid``
Throughput, 108 highlights a frame         2,000 px per       at least 1,990 px
                                           1,000 cycles       per 1,000 cycles
========================================== ================== ==================
