First ECO: the highlight drop count on the release layout
==========================================================

Release 1.1 adds HL_DROPPED as a functional ECO on the routed release 1.0
database. The patched RTL (``eco/eco1/rtl.patch``) is synthesized with the
release script, and ``make eco1`` rebuilds the release layout, checks that
its ``6_final.def`` repeats the released one (sha256 7f0a4c72...), and edits
a copy of its database. Every figure below is from the layout of commit
d958bbb, whose whole sign-off run was recorded at 2984449
(``signoff run signoff/dibber_udc_eco1.toml --record``: SIGNOFF PASS, 30
checks).

What the change needs
---------------------

``flow/eco/eco_edits.py`` simulates the release and the patched synthesis
from the same random register, port and macro values, and in the five
modules that the patch touches it asks the z3 solver about every register
whose cone differs in structure. Random values alone had missed six bits of
the read data, whose new decode of 0x030 they seldom hit, so the solver's
answer counts. The new cones are then built from the patched synthesis. A
net of those cones is taken from the routed netlist only where a net there
has the same simulated values and the solver proves the two equal.

::

    registers added 64
    registers changed 37, pins 55 (random values 48, solver 55 of 991 registers compared, undecided 0)
    nets of the new cones 707, found in the routed netlist 191 (solver 169 of 241 pairs)
    cells added 329 (of them registers 64)
    cells removed 109
    clock pins on the tree 21

The 37 changed registers are the nine bits of the store's closed count and
of its crossing copy, whose enables now share a clock gate with the drop
count, the change flag of that crossing, all sixteen low bits of the read
data, and the read and write responses, since 0x030 now answers OKAY. The
109 removed cells are the gates of their old cones that drive nothing once
the new cones are in.

The layout stage
----------------

``flow/eco/eco_layout.tcl`` runs in the router on a copy of the release
database. It takes the fillers out, makes the edits, and puts each new cell
at the mean of its placed neighbours. New clock pins hang below the leaf
level of the tree under their root, each group on a copy of the nearest leaf
buffer fed from that buffer's parent net. New clock gates are the ICGx4 of
the flow's macro clocks, since they drive their registers with no tree, and
their test enables join the scan-mode net of the nearest start gate. The 48
new ``clk_core`` flops go into chain 4 and the 16 new ``clk_reg`` flops into
chain 15, each group behind its own scan enable buffer as placed. The
repair later took the ``clk_reg`` group's buffer out again
(``eco1_scan_enable_buffer_1`` is not in the layout), so those 16 flops sit
on the chain's own scan enable net, which the 1.1 layout times and shifts
with them (sign-off and ``make scan-sim``). Every start cell is
locked and held while the new cells are legalized and the touched paths are
repaired, and a start net that feeds new loads first gets a buffer in front
of them. Fillers go back wherever no new cell stands, and only the nets whose
pins changed lose their wires.

::

    ECO edits: 329 cells added, 109 removed
    Clock buffers for new clock pins: 7
    Isolation buffers on start nets with new loads: 178
    Start cells given their own master and place back: 0
    ECO cells after repair: 399
    Fillers put back: 64942 of 65444
    Nets routed again: 85 of 669 touched
    [INFO DRT-0199]   Number of violations = 0.

The ``Nets routed again`` line counts the touched nets that still had a wire
when the stage cut them. Of the 669, 400 are new nets without a wire, and 269
are release nets, 184 of which had lost theirs already to the isolation
buffers and the repair (the GRT-1347 warnings in the stage's log), so the
router wired every touched net. The sign-off's ``nets_rerouted`` of 862
counts the nets whose wiring on some layer differs between the 1.0 and the
1.1 DEF, which a net-by-net comparison of the two splits into 265 of those
269 release nets (four came out as before), 399 new nets (the repair took
out ``eco1_scan_enable_buffer_1`` and its net), the 109 nets that went with
the removed cells and 89 untouched neighbours that the detailed router moved.

=============================== ================= ======================
Figure                          Release 1.0       ECO layout
=============================== ================= ======================
Setup, func, SS (sign-off)      +7.0 ps           +5.8 ps
Worst functional setup, SS      +16.7 ps          +15.5 ps
Hold, FF (sign-off)             +10.3 ps          +10.3 ps
Setup, SS (flow's extraction)   \-                +12.6 ps
Port-register skew              19.3 ps           19.0 ps
Clock skew                      47.9 ps           76.1 ps
Clock pin slew, TT              31.9 ps           35.9 ps
Static IR drop                  2.31%             2.31%
Placed cells, utilization       57,157, 69.3%     57,447, 69.4%
Scan chains                     15 x 761, 594     14 x 761, 809, 610
=============================== ================= ======================

The worst setup path is the release's, ``scan_in[10]`` into the scan input
of ``skid_data[58]``, and the worst functional one ``m_axis_tready`` into
``ev_frame_done``. The clock skew grew with the new gates' registers, which
sit a gate deeper than their neighbours. It is not a limit, and the port
registers' skew, which is, stayed as it was.

Targets
-------

The ECO's own targets are goals in ``signoff/dibber_udc_eco1.toml``, each
bound derived from the edit above.

=================== ======= ===================================================== ========
Figure              Bound   Derivation                                            Measured
=================== ======= ===================================================== ========
``cells_moved``     0       no start cell may move                                0
``cells_removed``   109     the old cones that the edit finds                     109
``cells_added``     600     329 cells of the patched synthesis, one buffer for    399
                            each of the 191 start nets that new cells read, 21
                            clock pins and two scan enables at most, and a tenth
                            of that for repair
``nets_rerouted``   1,500   the 669 nets whose pins change, and as many again     862
                            for neighbours that the router moves
=================== ======= ===================================================== ========

The ``[frozen]`` table keeps ports, pins, pin order, outline and placement,
and names the 109 removed cells under ``except`` (written by
``make eco1-except`` from the edit's report).

Trials that failed
------------------

=========================================== ===========================================================
Trial                                       What failed, and the fix that followed
=========================================== ===========================================================
laypnr's ``update_netlist``                 turned 12,009 scan flops back into plain flops and took
                                            the clock pins off the tree (``tools/logs``), so the ECO
                                            is computed by the project's own script
Edit by random values alone                 six bits of the read data were left unchanged; the solver
                                            now compares the touched modules' registers
First layout                                setup -345 ps at SS (flow): a start inverter took new
                                            loads (417 ps slew) and the new gates drove 16 flops each
                                            at 220 ps slew; start nets with new loads now get a
                                            buffer, gates are ICGx4, and new clock pins sit below
                                            the leaf level
Repair on the first layouts                 moved and resized start cells; they are now locked and
                                            held through the repair, and checked after it
Nets reused by name (sign-off run)          equiv failed on 18 registers and gate-level simulation
                                            on table writes answered SLVERR. A repaired net of the
                                            release layout carries the inverse of its synthesized
                                            namesake, and pins that only the solver found were not
                                            rewired; nets are now proved equal before reuse
Scan enables on the anchor's net            31 scan enable pins over the 320 ps slew limit; new flops
                                            now have their own enable buffer
New gates' test enables tied low            chains 3 and 4 shifted X in ``make scan-sim``; they now
                                            join the scan mode
Repair without swaps or clones              setup -12 ps at SS (flow) on the drop count's gate
                                            enable; swaps, clones and buffer removal are allowed on
                                            new cells, which gave +12.6 ps
=========================================== ===========================================================

Each check of the stage was seen to fail on a bad input. The start check
refuses the ECO's own ``6_final.def`` in place of the release one, the
solver turned down 72 of the 241 pairs of nets that simulation had matched,
``make scan-sim`` failed on the layout with tied-low test
enables, and ``flow/eco/frozen_except.py`` stops on a configuration without
an except list.

What was not done
-----------------

eqcheck proves the patched synthesis equal to the patched RTL, but it left
the ECO netlist undecided against both (``tools/logs/eqcheck_eco1.txt``), so
the layout's netlist rests on the sign-off command's ``equiv`` and ``rtl``
checks, which both passed. The placement estimate after repair still read
-30 ps, against +12.6 ps on the routed extraction. The 16 register-side
copies of the drop count sample on every edge, as the highlight count's do,
so they have no clock gate. A first version loaded them only on a change,
but synthesis keeps a multiplexer for an enable on the crossing's timed path
and gated nothing.
