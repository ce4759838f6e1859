Third ECO: the row rebuild interrupt on the 1.2 spares, by metal only
=====================================================================

Release 1.3 adds ROW_REBUILD (IRQ_STATUS and IRQ_ENABLE bit 3) and steps
REVISION to 3 on the routed release 1.2 database, with the base layers
frozen: the same cells in the same places, fill too. ``make eco3`` rebuilds
the 1.2 layout (and 1.1 and 1.0 on the way), checks that its ``6_final.def``
repeats the released one (sha256 4708a5b4...), and makes the change from a
hand-written map onto the 1.2 spare cells (``eco/eco3/mapping.txt``,
``tools/eco.mk``). The bit is specified in Dibber-UDC interface, Row
rebuild interrupt. Unless stated otherwise, the figures below are from the
layout with ``6_final.def`` sha256 d2490d61... and the runs named beside
them. The release run (run record Release 1.3 run) rebuilt the same layout.

The change
----------

The correction banks flip a fourth event toggle when they rebuild row 0 in
the running state (``run`` without ``stop_req``), and the register slave
takes it as it takes the other three: two flops, an edge detect masked by
``core_ready``, a W1C status bit, an enable bit and the interrupt's OR
(``eco/eco3/rtl.patch``). The 1.3 synthesis has five registers more than
1.2's and three changed data pins (``u_regs.irq_q``, ``u_regs.rdata_q[3]``
and, for REVISION, ``u_regs.rdata_q[4]``), which the first ECO's edit script
found when it was run on the two syntheses as a probe. The spares were
chosen before the RTL was written, and each register sits in the module
whose clock its spare sees:

=============================== ==================== ======= ================================= ===================
Register                        Spare                Cluster Clock (gate above the spare gate) Spare gate's enable
=============================== ==================== ======= ================================= ===================
``u_corr_banks.rebuild_toggle`` ``spare_c028_flop0`` c028    ``clk_core`` (``u_banks_gate``)   high tie
``u_regs.event_q[3]``           ``spare_c047_flop0`` c047    ``clk_reg`` (none)                high tie
``u_regs.event_last[3]``        ``spare_c047_flop1`` c047    ``clk_reg`` (none)                high tie
``u_regs.irq_status[3]``        ``spare_c048_flop0`` c048    ``clk_reg`` (none)                high tie
``u_regs.irq_enable[3]``        ``spare_c048_flop1`` c048    ``clk_reg`` (none)                high tie
=============================== ==================== ======= ================================= ===================

Cluster c028 sits among the banks' schedule flops (``row0_started_q`` is
3 um away), and its gate hangs on the banks' gated clock. The ``clk_reg``
clusters c047 and c048 hang on the ungated ``clk_reg`` tree; c048 lies in
the interrupt logic of the register slave and c047 halfway from c028 to it.
The new bits have no enable of their own that a gate would save, so each
spare gate's enable moves from its hold flop to the high tie, and the
synchronous reset and the register enables go into the D logic. The three
hold flops that this frees become spare flops again.

The map
-------

Each line of the map puts one spare cell's pins on nets of the 1.2 layout
or on new ``eco3_*`` nets. The nets that the cones read were found by the
solver on the 1.2 routed netlist: for example the write strobe of IRQ_ENABLE
(``_017468_``), the clear strobe of IRQ_STATUS (``_017424_``), the
register slave's reset (``net2459``), and the value of the interrupt's
bits 2:0 with the reset (``_021999_``), which the old ``irq_q`` data pin
takes under its old update condition. The rebuild term of the banks is one
net of the layout (``_018755_``), and ``run`` and ``stop_req`` each have one
near the core controller, so c014, beside them, makes ``frame_running`` on
one net to c028.

========================== =============================================== ========================================
Function                   Spare cells                                     Reads
========================== =============================================== ========================================
Running state              c014 AND2                                       ``run``, ``stop_req`` (QN)
Rebuild toggle             c028 NAND2, XOR2, AND2                          rebuild, running state, core reset
Crossing and edge          c047 INV x2, XOR2; c048 AND2, NAND2             toggle, ``core_ready_q``
IRQ_STATUS bit 3           c048 AOI22, AO22                                event, clear strobe, write data bit 3,
                                                                           register reset
IRQ_ENABLE bit 3           c048 NAND2; c027 AND2, AOI22; c046 AND2         write strobe, byte strobe 0, write data
                                                                           bit 3, register reset
Interrupt                  c046 AO22; c027 NAND2 x2, INV, AO22             old value, new bits, event or clear of
                                                                           bit 3, old data pin
Read data bit 3            c048 NOR2 x2, NAND3, OR2; c047 AO22             read address, read load, register reset
REVISION bit 4             ``spare_revision_4_alt``                        \-
========================== =============================================== ========================================

The stage's report (``eco3_mapping.txt`` in its reports) lists each new
register and gate with its spare, cluster, clock gates and the nets that it
reads, and each logic cell's inputs. In all the change uses 34 spare cells
in six clusters: 5 flops, 3 clock gates, 25 logic cells and one tie; it
moves 99 pins, adds 26 nets and moves five pins of start cells (the data
pins of ``irq_q`` and ``rdata_q[3]``, two inputs of the old interrupt gate
and the revision input of bit 4's read logic). No HB1xp67 was needed: the
least hold of the new paths is +28.3 ps at FF (below).

Proof before routing
--------------------

``make eco3-proof`` runs the edit step (``flow/eco/eco_metal.tcl``,
``ECO_METAL_STEP=edit``), which makes the pin edits in laypnr, checks that
no cell changed and writes the netlist. ``flow/eco/metal_proof.py`` then
compares every register that an edited pin can reach, 976 of them, with the
1.3 synthesis: the same clock port and edge, and the same next state, taken
as "enable ? D : Q" over the clock gates on the way, for all values of the
registers, macros and ports, with the scan enables at 0::

    Edited nets 55; registers reached 976 (spare flops of the map 5)
    METAL PROOF PASS: 976 of 976 registers proved equal to the synthesis

The route step makes the same edits again and stops unless its netlist is
byte for byte the one that was proved.

Routing
-------

The change touches 65 nets: the 26 new ones, 21 start nets that gain or
lose a pin, and 18 nets of the six clusters (their low and high ties, the
three gate enables and the five spare flops' QN nets, which now also feed
logic). ``flow/eco/route_held.tcl`` makes every other wired net special,
its wire copied shape by shape, so that the router takes it as fixed, and
routes the 65 alone. Clock nets with the non-default rule get temporary
obstructions for their double spacing, since special wires lose it.
``route_held.py`` splices the 65 nets' wiring into the edited design and
fails on any other difference, and ``route_held_load.tcl`` loads it and runs
the router's check on the whole design::

    Held: 61910 nets, 1159537 shapes as special wire, 2258 obstructions for rule spacing; routed: 65 nets
    Violations: 0; rule spacing kept beside 4254 touched shapes

The route's own last count (2,788 in the route log, with the warning that
the layout does not close) includes the obstructions, which overlap their
clock wires; the check without them, and the whole-design check, find 0.
The step takes 17 s. Sign-off's frozen check counts 65 rerouted nets, the
touched ones.

Timing of the new paths
-----------------------

``make eco3-new-paths`` times every path into the map's spare flops and
into the moved data pins on sign-off's own extraction
(``tests/clocktree/signoff_parasitics.tcl``), func mode. The timer passes no
clock edge through a gate whose enable is a constant, so for this report
alone the three spare gates' enables are cut from their tie; sign-off times
those flops as they stand. The budget is the clock period less uncertainty
and setup, or the hold requirement, as the slack shows. The figures are
those of the 1.3 layout (``6_final.def`` d2490d61..., the same in the
release run). On the first layout of the change, routed before the held
route replaced the incremental one, the same paths read within 25 ps of
these (setup +205.2 ps and hold +27.8 ps at their least).

================================ ===================== ============ ===================== ===========
Endpoint                         Setup, SS             From         Hold, FF              From
================================ ===================== ============ ===================== ===========
``rebuild_toggle`` (c028)        +203.4 ps             pixel path   +61.0 ps              itself
``event_q[3]`` (c047)            +459.9 ps             toggle       +28.3 ps              toggle
``event_last[3]`` (c047)         +1,206.1 ps           ``event_q``  +43.5 ps              ``event_q``
``irq_status[3]`` (c048)         +671.6 ps             ``aw_full``  +87.3 ps              itself
``irq_enable[3]`` (c048)         +632.9 ps             ``aw_full``  +105.9 ps             itself
``irq_q``                        +343.5 ps             ``aw_full``  +84.7 ps              itself
``rdata_q[3]``                   +258.4 ps             ``rready``   +43.3 ps              ``rready``
================================ ===================== ============ ===================== ===========

The toggle's setup path runs from the pixel path through the banks'
rebuild term to c028; the crossing into ``event_q[3]`` is timed as a
709 ps path, as the other event toggles are. Sign-off's worst figures of the
whole layout did not move more than 1 ps: setup +3.9 ps (the
``scan_in[10]`` arc, as in 1.2) and hold +6.6 ps.

Spares after the change
-----------------------

=================== ========= ==== ====================================================
Kind                In 1.2    Used Left
=================== ========= ==== ====================================================
Spare flops         158       5    153, and the 3 freed hold flops
Hold flops          53        0    50 closing their gates, 3 freed
Clock gates         53        3    50
Logic               689       25   664 (INV 103, NAND2 101, NOR2 104, AND2 48, OR2 52,
                                   AOI22 51, AO22 49, OAI21 53, NAND3 52, XOR2 51)
Hold delay cells    106       0    106
Alternate ties      4         1    3 (bits 5, 6 and 7)
=================== ========= ==== ====================================================

``make spare-cover`` counts the used spare flops as registers that need
cover and give none, and the freed hold flops as cover: 140 flops of
``clk_core`` in 44 clusters and 16 of ``clk_reg`` in 9 clusters are left, the
worst register lies 21.87 um and 21.52 um from one, and no register lost
its 25 um cover. ``make metrics`` with the used spares list counts the 34
cells as functional: 11,821 of 12,082 flops gated (97.8%; the five new
flops sit behind spare gates on the high tie and count as ungated), 9,817
SLVT cells of 57,511 (17.1%).

``make spare-room`` measured the routing room on the 1.2 layout within
each cluster's 25 um: the global router's capacity on M2 to M7, less its
reserve and the blockages, against the drawn wiring. M4 is the tightest
layer everywhere. The tightest clusters on M2 to M5 are c010 and c018
(62.2% left, M4 at 34.8% and 43.3%), c017, c009 and c031; c027 and c048,
which this change used, come eighth and ninth (66.8% and 66.9%). The
change used most around c027 (135 um of M4 track) and c048 (126 um), and
left 66.4% and 66.5% there.

Masks
-----

``make mask-diff`` compares the 1.2 and 1.3 GDS files layer by layer. M1 to
M7 and V1 to V6 change; no base layer does. M1's change is 9 small polygons
(0.0007 um2), the M1 enclosures of new V1 vias. The same script on 1.1
against 1.2 (``make mask-diff-base``) lists Gate, GCut, Active, LIG, LISD,
SDT, SLVT and LVT among the changed layers, as it must for the ECO that
added the spares.

Goals
-----

=================== ==== ====== ===================================================================
Figure              Goal Layout Derivation
=================== ==== ====== ===================================================================
``cells_added``     0    1      none; sign-off counts ``spare_revision_4_alt``, which the 1.2 netlist
                                writes with no pin connected (listed in ``signoff/pending``)
``cells_removed``   0    0      none
``cells_moved``     0    0      none
``cells_resized``   0    0      none
``nets_rerouted``   65   65     the map's touched nets: 26 new, 21 start nets that gain or lose a
                                pin and 18 cluster nets, with every other wire held
=================== ==== ====== ===================================================================

Sign-off's frozen check keeps ports, pins, pin order, outline, placement,
base layers and clock tree against the 1.2 DEF, with no exception, and
passes; its own dumps of the two layouts' instances are equal line for line.

Bench
-----

The 1.3 bench (``eco/eco3/tb.patch``, ``eco/eco3/model.patch``) adds
``+test=rebuild``: a late kernel write and a list abort set bit 3, with
``irq`` high only when IRQ_ENABLE bit 3 is; a stop, a kernel load and a
restart leave it 0; a write of 1 clears it, and an event and a clear in the
same cycle leave it set; ID reads 0x5544_C03n; and the core reset, the
register reset and both, at their minimum lengths, and the clear are swept
over every ``clk_core`` edge from before the rebuild to past R2, each
outcome from the interface's table. The 1.2 runs still run on the 1.3 copy,
with these edits:

============ ======================================================= =============================================
Run          Edit                                                    Why
============ ======================================================= =============================================
all          the model reads REVISION 3                              ID checks in the power-on, idle and registers
                                                                     runs
all          a passive recorder of ``irq`` edges                     R2 for the rebuild run
framing      IRQ_STATUS expected 0xB (was 0x3), after the W1C of     the frame broken at beat 2 of its last row
             FRAME_ERROR 0x9 (was 0x1), then a W1C of bit 3          aborts its list after row 0 of the next frame
             expects 0x1; the stray-beats compare stays 0x3          was begun, so that row is rebuilt while
                                                                     running; stray beats change no list
registers    IRQ_ENABLE writable mask 0xF (was 0x7)                  bit 3 of IRQ_ENABLE is new
idle         IRQ_ENABLE written 0xF (was 0x7)                        ``irq`` stays low while idle with bit 3 on
============ ======================================================= =============================================

Workload, highlights and the registers run's W1C sweep keep their exact
compares with bit 3 predicted 0: their kernels are written while the core
is stopped, and the one broken frame of the highlights run breaks before
row 0 of the next frame is begun. The other runs compare ``irq`` with the
registers as read, which holds bit 3 too. On the 1.2 RTL the new run fails
on checks of bit 3 and REVISION alone (``make eco3-bench-on-eco2``).

Trials that failed
------------------

- The first map took the interrupt's update from the new event alone. The
  proof failed on ``u_regs.irq_q`` (975 of 976): a write of 1 to bit 3 also
  updates ``irq_q`` in the RTL. The update now takes the event or that
  clear.
- The first route destroyed the touched nets' wires and ran the detailed
  router on the whole design. It routed clean, but moved 70 untouched
  neighbours, so 135 nets differed from 1.2. The held route replaced it.
- The first 1.3 bench read the banks' rebuild term inside the design to
  find E0, which sign-off's rules bar and which broke the bench on the
  netlists (gatesim, power). The bench now finds R2 at the ports, from the
  rise of ``irq`` in a calibration round, and the RTL asserts that two
  rebuilds never come in successive cycles.

Checks seen to fail
-------------------

=================================== ================================================================
Check                               Bad input and what it did
=================================== ================================================================
``make eco3-proof-bad``             a second XOR in c047 and a spare used twice stop the edit; the
                                    toggle built in c027 (ungated ``clk_core``) fails the proof with
                                    its gate enable named; the interrupt's update without the clear
                                    and read data bit 3 with the registers swapped fail it too
Held route (by hand)                the route without obstructions breaks the clock rule's spacing
                                    in 26 places; a wire over a neighbour fails the violation check;
                                    one rewritten point fails the DEF compare; the unheld 1.3 DEF
                                    fails the splice
``make spare-cover-bad``            a missing instance and a short line fail; every flop of c034
                                    used uncovers 193 registers, a failure without the option
``make metrics-spares-bad``         six bad used lists fail, each for its reason
``make spare-room-bad``             a cluster without cells, an unread line, a layer without capacity
``make mask-diff-base``             1.1 against 1.2 fails the metal-only rule
``make paths-broken``               a sign-off run of another layout and one that the table misses
                                    by 2 ps fail
``make eco3-bench-on-eco2``         the new run fails on the 1.2 RTL on checks of bit 3 and REVISION
                                    alone
``make revision-trace-bad``         the 1.1 netlist fails on all four bits
=================================== ================================================================

What was not run
----------------

The held route runs without timing; the final timing is sign-off's. The
mask comparison reads the merged GDS files and not the SRAMs' layouts,
which are empty cells as in 1.2.
