Release 1.3 run
===============

Release 1.3 was built from a clean clone of commit c767a7c with an empty
build folder and an empty ``HOME``, at the pinned eight threads, by ``make
signoff-eco3``. Once its sign-off command had given its verdict, ``signoff
run signoff/dibber_udc_eco3.toml --release`` ran in the same clone, beside
the project's own checks that were still running. CI ran at the same time
on another clean clone of the same commit, at lower priority. The later
commits add the generated pictures, worst-path table and hand-off views of
this run, and documents and records.

=============================== ========== ==========================================
Step                            End        Result
=============================== ========== ==========================================
clone                           04:56:08   commit c767a7c
release 1.0 layout              04:58:19   ``6_final.def`` sha256 7f0a4c72..., the
                                           released one
release 1.1 layout              04:59:47   ``6_final.def`` sha256 2272f741..., the
                                           released one
release 1.2 layout              05:01:52   ``6_final.def`` sha256 4708a5b4..., the
                                           released one
1.3 synthesis                   05:02:47   43,219 cells, sha256 ae6c78e0..., REVISION
                                           trace 3
edit and proof                  05:03:12   METAL PROOF PASS, 976 of 976 registers
held route and final stage      05:03:40   ``6_final.def`` sha256 d2490d61..., the
                                           recorded one
``signoff run`` (whole)         05:23:39   SIGNOFF OPEN, 29 passed, open: goals
power, scan shift, scan         05:53:15   all pass, see below
enables, metrics, four-state,
reset fan-out, eqcheck, bad
maps, bench on 1.2, spare
cover, revision trace, new
paths, room, masks
``signoff run --release``       05:57:00   SIGNOFF FAIL, goals alone (1,683 s)
worst paths, density picture    05:57:37   within 1 ps of sign-off
hand-off                        06:01:44   views built; the model check failed on one
                                           of 674 port figures, so ``make
                                           signoff-eco3`` exits 2 (3,936 s)
=============================== ========== ==========================================

::

    PASS  frozen       7 of 7 items passed
    OPEN  goals        6 of 7 items passed, 0 s
            fail cells_added: 1 (at most 0) [open: tool: the frozen check reads 1 cell added ...]
    PASS  faults       6 of 6 items passed, 196 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF OPEN dibber_udc_eco3 (not signed off): 29 passed; open: goals; not applicable: lock, antenna, rebuilt, levels

The one open item is the row of ``signoff/pending``: the frozen check
counts ``spare_revision_4_alt`` as an added cell, since the 1.2 netlist
writes it with no pin connected, while its own dumps of the two layouts are
equal and its placement, base layers and clock tree items pass (run record
Third ECO). ``--release`` admits no open item, so it fails on that row
alone, with every other check passing as in the whole run. The lock check
is not applicable in the clone, which lies outside the project's workspace;
it passed in the recorded run of the same layout in the checkout
(``--record``, whose figures 87226c4 commits, SIGNOFF OPEN with the same
row).

=============================== ===================== ==========================================
Figure                          This run              Target or 1.2
=============================== ===================== ==========================================
Setup slack, func, SS           +3.9 ps               >= 0 (1.2: +3.9 ps)
Hold slack, FF                  +6.6 ps               >= 0 (1.2: +6.6 ps)
Setup slack, shift, SS          +2,523 ps             >= 0
Port-register skew              25.4 ps               <= 35.5 ps (1.2: 25.4 ps)
Clock skew                      68.6 ps               not a limit (1.2: 68.1 ps)
Clock pin slew, TT              35.9 ps               <= 60 ps
IR drop                         2.31%                 <= 3%
Cells added, removed, moved,    1 (counted), 0, 0, 0  0 each
resized
Nets rerouted                   65                    <= 65
Power, workload (laypnr, TT)    43.7 mW               1.2: 43.7 mW
Idle / workload                 3.3% (1.45 mW)        <= 15% (1.2: 3.3%, 1.434 mW)
Half rate / workload            48.1% (21.0 mW)       <= 50% (1.2: 48.0%)
Flops gated                     97.8% (11,821 of      >= 90%
                                12,082)
SLVT share                      17.1% (9,817 of       <= 35%
                                57,511)
Scan shift                      16 of 16 chains       all
Spare cover                     21.87 um, 21.52 um,   <= 25 um
                                none lost
Worst paths against sign-off    -0.9 ps setup, 0 hold within 1 ps
=============================== ===================== ==========================================

The five new flops stand behind spare gates whose enable is on the high tie,
so ``make metrics`` counts them as ungated and the gated share falls by one
tenth of a point. The idle power rises by 16 uW with the three spare gates
open and the five flops clocked.

The hand-off model check compares each port's worst setup and hold slack in
the timing model with flat timing of the layout, and allows the model to be
2 ps kinder or 20 ps more pessimistic. In this run it gave::

    FAIL hold slack from s_axil_rready: layout -220.12 ps, model -243.25 ps (-23.13)
    673 passed, 1 failed

The model errs on the safe side, by 3.1 ps beyond the bound. The new read
logic of bit 3 gives ``s_axil_rready`` a path into ``rdata_q[3]`` through
three gates. The same port was already near the bound in 1.2: ``make
handoff-1.2``, run in the checkout after the release run, rebuilt the 1.2
views from the 1.2 layout (17 files equal to the kept manifest, 4 equal but
for the named time stamp) and read there::

    note hold slack from s_axil_rready: layout -232.01 ps, model -251.76 ps (-19.75), pessimistic

The hand-off views of this run are committed with the miss listed, and
``make signoff-eco3`` exits 2 on it.

CI (``.ci/run`` on a clean clone of c767a7c, empty ``HOME``, run beside the
release run at lower priority): 28 passed, 0 failed, 2,299 s. Alone, on a
clean clone of 80970a7 (the records and documents of this run added): 28
passed, 0 failed, 1,627 s. After the script clean-up that followed (one
layout loader for both path reports, one clock-path walker for the edit and
its proof; ``make eco3`` repeats d2490d61...), CI on a clean clone of
72d8501: 28 passed, 0 failed, 1,553 s.
