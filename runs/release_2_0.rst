Release 2.0 run
===============

Release 2.0 was built from a clean clone of commit daf9312 with an empty
build folder and an empty ``HOME``, at the pinned eight threads, by ``make
signoff-1500``, which rebuilds the 1.x layouts, builds the grade's layout and
runs its whole sign-off, the project's own checks, the bench runs and their
bugs, the equivalence, the worst paths, the density picture and the hand-off.
``signoff run signoff/dibber_udc_1500.toml --release`` ran after it in the
same clone. Commit daf9312 differs from 8436398, on which the grade's figures
were first recorded, only in a sentence of the design review; the later
commits add this record, the worst paths and the documents.

``make signoff-1500`` ran from 19:46:21 to 22:02:29 (2 h 16 min) and exited
0; ``signoff run --release`` took 1,079 s and gave SIGNOFF PASS with
nothing open. The end times below are those of each step's last file, since
make's output reached the log only at the end of each recipe; the bench
steps' times, to the minute, are those of the folders that the next step
made.

=============================== ========== ==========================================
Step                            End        Result
=============================== ========== ==========================================
clone                           19:46:21   commit daf9312
release 1.0 layout              19:47:56   ``6_final.def`` sha256 7f0a4c72..., the
                                           released one
release 1.1 layout              19:48:57   ``6_final.def`` sha256 2272f741..., the
                                           released one
release 1.2 layout              19:50:28   ``6_final.def`` sha256 4708a5b4..., the
                                           released one
release 1.3 layout              19:51:41   ``6_final.def`` sha256 d2490d61..., the
                                           released one (``make released-layouts``
                                           checks all four)
grade synthesis                 19:52:20   44,365 cells, sha256 d7a1c883...
grade routed layout             19:53:53   ``build/grade1500/flow``
spares, last routed ECO, final  19:55:33   ``6_final.def`` sha256 e399575d..., the
                                           layout of the run record 1.5 GHz grade
``signoff run`` (whole)         20:10:57   SIGNOFF PASS, 30 passed
power, scan shift, scan         20:20:45   all pass: idle 3.0%, half rate 46.9%,
enables, metrics, four-state,              SCAN PASS, 13,591 scan flops on
reset fan-out, spare distance,             ``scan_en``, gated 98.0%, SLVT 18.6%,
revision trace                             FOURSTATE PASS, RESET FANOUT PASS, spare
                                           distance PASS (both bad copies fail),
                                           REVISION TRACE PASS
grade bench, bank hazard runs   20:33      grade bench 14 passed; ``sameword`` and
                                           ``rowready`` 2 of 2 on the 1.3 and the
                                           grade copies
bank hazard bugs                21:31      0 of 4 bugs missed on the 1.3 copy, 0
                                           of 5 on the grade's; each caught by
                                           ``rowready``, the dropped compares by
                                           ``sameword`` too
rebuild timing runs and bugs    21:56      ``rebuildtime`` passes on both copies;
                                           0 of 2 bugs missed on each
equivalence of the grade        21:56:03   eqcheck: EQUIVALENT (exit 0), registers
                                           free
worst paths, density picture    21:58:48   ``runs/paths_1500.rst`` (setup +14.8 ps,
                                           hold +6.5 ps, each within 0.0 ps of
                                           sign-off on the same path); the density
                                           picture equal byte for byte to the
                                           committed one
hand-off                        22:02:29   ``build/handoff-2.0``: both readbacks of
                                           the SDC pass; the model check passes
                                           674 of 674 port figures in ``func`` and
                                           678 of 678 in ``shift``
``signoff run --release``       22:20:28   SIGNOFF PASS (1,079 s), nothing open
=============================== ========== ==========================================

The hand-off rebuilt the committed text views of ``handoff/2.0`` byte for
byte. Its manifest's file table differs from the committed one only in the
plain digests of the GDS and the three SPEF files, which carry the time of
writing; the digests without those time stamps, which the manifest gives
for a rebuild's comparison, are equal, and the committed manifest stays.

The whole sign-off command's verdict in ``make signoff-1500``, on the layout
that the run record 1.5 GHz grade describes (checks in the order they
ended)::

    PASS  placement    4 of 4 items passed, 28 s
    PASS  bench        16 of 16 items passed, 122 s
    PASS  frozen       4 of 4 items passed, 130 s
    PASS  slack        33 of 33 items passed, 131 s
    PASS  rtl          7 of 7 items passed, 510 s
    PASS  ir           2 of 2 items passed, 598 s
    PASS  drc          3 of 3 items passed, 616 s
    PASS  mutants      2 of 2 items passed, 694 s
    PASS  faults       8 of 8 items passed, 206 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS dibber_udc_1500: 30 passed; not applicable: lock, antenna, rebuilt, levels

(ten of the 30 lines shown). The lock check is not applicable in the clone,
which lies outside the project's workspace; in the workspace ``signoff
lock`` gives LOCK PASS, and ``signoff run ... --record`` on the same layout
gave SIGNOFF PASS with the lock compared (the grade record in
``runs/signoff.csv``). With ``--release`` the command gives the same 30
passes, with nothing open; its figures line reads setup 14.821 ps, hold
6.532 ps, 44,365 synthesized cells, 2,000 px per 1,000 cycles and a latency
of 529 cycles.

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

CI
--

``.ci/run`` ran on another clean clone, of commit 09dae72, with an empty
``HOME`` and at ``nice`` 10 beside this run's bench steps: 33 steps passed,
0 failed, in 1,579 s (26 min), the grade's synthesis, equivalence and layout
through detailed routing, spares and the last routed ECO among them
(``grade1500-layout``, 1,417 s from its start, beside the 1.x steps).
