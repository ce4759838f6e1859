Release 1.2 run
===============

Release 1.2 was built from a clean clone of commit 6b0ecff with an empty
build folder and an empty ``HOME``, at the pinned eight threads, by ``make
signoff-eco2``. Once its sign-off command had given its verdict, ``signoff
run signoff/dibber_udc_eco2.toml --release`` ran in the same clone, beside
the project's own checks that were still running. The later commits add the
generated views, pictures and tables of this run, documents and records,
and a clean-up of scripts (the 1.2 synthesis checked by the revision trace
alone, one layout reader for the sign-off extraction, the clock buffers'
move in the ECO stage itself), after which ``make eco1`` and ``make eco2``
repeat 2272f741... and 4708a5b4... and the 1.2 synthesis repeats
4f66c197....

=============================== ========== ==========================================
Step                            End        Result
=============================== ========== ==========================================
clone                           00:15      commit 6b0ecff
release 1.0 layout              00:17:54   ``6_final.def`` sha256 7f0a4c72..., the
                                           released one
release 1.1 layout              00:19:02   ``6_final.def`` sha256 2272f741..., the
                                           released one
1.2 synthesis, spare plan       00:20:25   43,401 cells, 53 clusters
1.2 layout and final stage      00:20:42   ``6_final.def`` sha256 4708a5b4..., the
                                           recorded one
``signoff run`` (whole)         00:37:17   SIGNOFF PASS, 30 checks, frozen, goals 6
                                           of 6, faults 6 of 6, record 18 of 18
power, scan shift, scan         00:50:11   see below
enables, metrics, four-state,
reset fan-out, eqcheck, spare
distance, revision trace
``signoff run --release``       00:54:12   SIGNOFF PASS, nothing open (1,015 s)
worst paths, density picture,   00:57:26   ``make signoff-eco2`` exit 0 (2,499 s)
hand-off
=============================== ========== ==========================================

::

    PASS  frozen       6 of 6 items passed
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       6 of 6 items passed, 142 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS dibber_udc_eco2: 30 passed; not applicable: lock, antenna, rebuilt, levels

The lock check is not applicable in the clone, which lies outside the
project's workspace. It passed in the recorded run of the same layout in
the project's checkout (``--record``, whose figures 6b0ecff commits).

=============================== ===================== ==========================================
Figure                          This run              Target or 1.1
=============================== ===================== ==========================================
Setup slack, func, SS           +3.9 ps               >= 0 (1.1: +5.8 ps)
Worst functional setup path     +14.4 ps              ``m_axis_tready`` into ``ev_frame_done``
Hold slack, FF                  +6.6 ps               >= 0 (1.1: +10.3 ps)
Setup slack, shift, SS          +2,525 ps             >= 0
Port-register skew              25.4 ps               <= 35.5 ps (1.1: 19.0 ps)
Clock skew                      68.1 ps               not a limit (1.1: 76.1 ps)
Clock pin slew, TT              35.9 ps               <= 60 ps
IR drop                         2.31%                 <= 3%
Cells moved, removed, added     0, 19, 1,267          0, <= 19, <= 1,420
Nets rerouted                   987                   <= 1,100
Placed cells                    58,699 (57,477        57,447
                                without spares)
Utilization                     70.0%                 <= 75% (1.1: 69.4%)
=============================== ===================== ==========================================

The project's own checks on the 1.2 layout, in the same run:

=============================== ==============================================================
Check                           Result
=============================== ==============================================================
``make power`` (laypnr, TT)     workload 43.7 mW, idle 1.434 mW (3.3%), half rate 20.96 mW
                                (48.0%), macros left out of every ratio
``make metrics``                97.9% of flops gated (11,821 of 12,077; 12,032 of 12,288 with
                                the spare flops), SLVT 17.1% (9,817 of 57,477), utilization
                                70.0%
``make scan-sim``               16 of 16 chains, 0 wrong bits, longest chain 829 (chain 4)
``make scan-enable``            all 12,284 scan flops take SE from ``scan_en``; the copy with
                                one SE on ``scan_in[0]`` fails
``make spare-distance``         worst 21.87 um (``clk_core``), 21.36 um (``clk_reg``); both bad
                                layouts fail
``make revision-trace``         4 of 4 bits from their own ties, alternates 0.16 to 0.59 um
                                away; the 1.1 layout fails on all four bits
``make fourstate``              pass on the patched copy
``make reset-fanout``           pass on the 1.2 layout's and synthesis's netlists
``make eqcheck-eco2``           EQUIVALENT (exit 0)
``make handoff``                21 files in the hand-off folder, 1.0 and 1.1 manifests kept
=============================== ==============================================================

Power of releases 1.0 and 1.1 with laypnr, which the release notes give as
a correction, comes from the runs of ``tools/logs/laypnr_power_tables.txt``
on the released activity (workload 43.462 and 43.500 mW, half rate 20.758
and 20.790 mW, idle unchanged), not from this run.

What was not run again
----------------------

The whole sign-offs of 1.0 and 1.1 did not run again. Both layouts came out
byte for byte the released ones, and their RTL, constraints and sign-off
configurations are unchanged. What changed around them keeps their results:
the ECO stage's new variables default to the first ECO's values (``make
eco1`` repeated 2272f741... before and in this run), the synthesis script's
``SYNTH_KEEP_NETS`` is unset for both syntheses (their netlists repeat,
sha256 1c43283d... and 37b9b11d...), their power runs keep openroad, and
``make metrics`` in laypnr repeats every line of their records
(``tools/logs/laypnr_metrics_releases.txt``). ``make handoff-1.1`` ran in the
project's checkout on the rebuilt 1.1 layout with its openroad power runs:
17 files equal to the kept manifest and 4 equal but for the time stamp that
it names. ``make handoff-1.0`` and ``make lanes`` were not run again.

CI
--

``.ci/run`` ran on a clean clone of 6b0ecff with only ``PATH`` in the
environment and an empty ``HOME``, beside the end of the release run: 22
passed, 0 failed, in 1,057 s. The new steps are the 1.2 bench on its
patched copy (54 s), the 1.2 layout through routing from the rebuilt 1.1
layout (112 s), its equivalence with the scan enables (59 s), and the spare
distance and revision trace with their bad inputs (15 s and 13 s).

CI ran again on the final commit of the release (3678667), after the script
clean-up, from a clean clone in the same way: 22 passed, 0 failed, in
1,029 s.
