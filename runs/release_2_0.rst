Release 2.0 run
===============

Release 2.0 was built from a clean clone of commit 8436398 with an empty
build folder and an empty ``HOME``, at the pinned eight threads, by ``make
signoff-1500``. Once its sign-off command had given its verdict, ``signoff
run signoff/dibber_udc_1500.toml --release`` ran in the same clone, beside
the project's own checks that were still running. CI ran later on another
clean clone (of daf9312, which adds a sentence to the design review), at
lower priority, while the own checks finished. The later commits add this
record and the documents.

=============================== ========== ==========================================
Step                            End        Result
=============================== ========== ==========================================
clone                           17:36:17   commit 8436398
release 1.0 layout              17:38:55   ``6_final.def`` sha256 7f0a4c72..., the
                                           released one
release 1.1 layout              17:40:17   ``6_final.def`` sha256 2272f741..., the
                                           released one
release 1.2 layout              17:42:26   ``6_final.def`` sha256 4708a5b4..., the
                                           released one
release 1.3 layout              17:44:13   ``6_final.def`` sha256 d2490d61..., the
                                           released one (``make released-layouts``
                                           checks all four)
grade synthesis                 17:45:10   44,365 cells, sha256 d7a1c883...,
                                           REVISION trace 0
grade routed layout             17:47:46   ``build/grade1500/flow``
spares, last routed ECO, final  17:50:18   ``6_final.def`` sha256 e399575d..., the
                                           layout of the run record 1.5 GHz grade
``signoff run`` (whole)         18:14:51   SIGNOFF PASS, 30 passed
power, scan shift, scan         18:30:57   all pass, see below
enables, metrics, four-state,
reset fan-out, spare distance,
revision trace
``signoff run --release``       18:43:30   SIGNOFF PASS (1,364 s)
grade bench, bank hazard runs   19:13      grade bench 14 passed; bank hazard runs
on both copies, their bugs                 2 of 2 on the 1.3 and grade copies;
                                           ``eco3-cases-mutants`` 0 of 4 bugs missed
grade bugs, rebuild timing      not ended  the machine stopped at about 19:25, in
runs, eqcheck, worst paths,                ``grade1500-cases-mutants``; the later
density picture, hand-off                  steps did not run
=============================== ========== ==========================================

The whole sign-off command's verdict, on the layout that the run record 1.5
GHz grade describes::

    PASS  bench        16 of 16 items passed, 166 s
    PASS  slack        33 of 33 items passed, 189 s
    PASS  frozen       4 of 4 items passed, 194 s
    PASS  rtl          7 of 7 items passed, 797 s
    PASS  ir           2 of 2 items passed, 958 s
    PASS  faults       8 of 8 items passed, 329 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS dibber_udc_1500: 30 passed; not applicable: lock, antenna, rebuilt, levels

The lock check is not applicable in the clone, which lies outside the
project's workspace; in the workspace it passes (``signoff run ... --record``
on the same layout, build/signoff/1500-record, also SIGNOFF PASS). With
``--release`` the command gives the same verdict, with nothing open.

Figures
-------

=============================== ===================== =========================
Figure                          Measured              Limit
=============================== ===================== =========================
Setup, func, SS                 +14.8 ps              >= 0 at 666 ps
Hold, every mode and corner     +6.5 ps (FF)          >= 0
Shift, SS                       +2,507.6 ps           >= 0 at 5 ns
Port-register skew, SS          18.5 ps               <= 33.3 ps
Clock pin slew, TT              43.6 ps               <= 60 ps
Clock skew                      64.7 ps               not a limit
Throughput                      2,000 px/kcycle       >= 1,990
Pixel latency                   529 cycles            <= W/2 + 24 (536)
Idle / full load                3.0% (1.54, 51.0 mW)  <= 15%
Half rate / full load           46.9% (23.9 mW)       <= 50%
Gated flops                     98.0%                 >= 90%
SLVT share                      18.6%                 <= 35%
Scan chains                     16 of 16 shift        all 16
Static IR drop                  2.52% (17.6 mV)       <= 3%
DRC, router violations          0, 0                  0
Spare flop distance             23.7 um, 20.5 um      <= 25 um
REVISION, GRADE                 0, 1                  0, 1
Utilization                     71.9%                 at most 75%
=============================== ===================== =========================

The power and ratios are ``make power`` at TT with the grade's bench at
666 ps (``POWER_TOOL=laypnr``); sign-off's own power check, at its workload
and with the SRAM powers of the grade's limits, gives 129.1 mW with the
SRAMs.

The CI run on the clone of daf9312 had passed every step up to
``eco3-function`` when the machine stopped; its whole time was not measured.
