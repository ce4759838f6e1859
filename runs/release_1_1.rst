Release 1.1 run
===============

Release 1.1 was built from a clean clone of commit 2984449 with an empty
build folder and an empty ``HOME``, at the pinned eight threads. ``make
signoff`` built and signed off release 1.0 first. Once its sign-off command
had given its verdict, ``make signoff-eco1`` ran in the same clone, beside
the 1.0 checks that were still running, and once the ECO's sign-off command
had given its verdict, ``signoff run signoff/dibber_udc_eco1.toml --release``
ran beside the ECO's own checks. ``make lanes`` ran at the start. The later
commits change documents and records only.

Release 1.0 again
-----------------

The release layout came out byte for byte the released one (``6_final.def``
sha256 7f0a4c72...), and ``make signoff`` passed, 5,351 s in all.

=============================== ========== ======================================
Step                            End        Result
=============================== ========== ======================================
clone                           17:03      commit 2984449
synthesis                       17:04      43,068 cells
placement, final DEF and GDS    17:08      ``6_final.def`` sha256 7f0a4c72...
``signoff run`` (whole)         17:33      SIGNOFF PASS, 30 checks, faults 6 of
                                           6, record 18 of 18
power, scan shift, metrics,     18:32      idle 3.2%, half rate 47.8%, 16 of 16
four-state, reset fan-out,                 chains, 97.9% gated, 17.1% SLVT
worst paths, density picture
``make handoff-1.0``            18:32      11 files equal to the kept manifest,
                                           7 equal but for the time stamp that
                                           it names
=============================== ========== ======================================

The power runs gave the release's figures to the last digit (43.300,
1.376 and 20.710 mW), and so did the metrics at TT, SS and FF and the scan
shift. Only the power reports' layout line differs, which now gives the
DEF's digest in place of the time of the copy.

``make lanes`` (982 s) passed at 3, 5, 6, 7 and 2 lanes, the last with 108
and 256 highlights, as in the release record.

Release 1.1
-----------

``make signoff-eco1`` started at 17:33. The rebuilt release DEF repeated the
released one, so the ECO stage went on. Its layout repeated the one of the
recorded run (``6_final.def`` sha256 2272f741...).

=============================== ========== ======================================
Step                            End        Result
=============================== ========== ======================================
patched synthesis               17:34      44,004 cells
ECO edit, layout, final stage   17:36      399 cells added, 109 removed
``signoff run`` (whole)         18:12      SIGNOFF PASS, 31 checks, frozen,
                                           goals 6 of 6, faults 6 of 6, record
                                           18 of 18
``signoff run --release``       18:47      SIGNOFF PASS, 31 checks, nothing
                                           open
power, metrics, scan shift,     19:06      see below
four-state, reset fan-out,
equivalence, worst paths,
density picture, hand-off
=============================== ========== ======================================

::

    PASS  frozen       6 of 6 items passed
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       6 of 6 items passed, 358 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS dibber_udc_eco1: 31 passed; not applicable: antenna, rebuilt, levels

=============================== =============== =============== ==================
Figure                          Release 1.0     Release 1.1     README before
                                (this run)      (this run)      the run
=============================== =============== =============== ==================
Setup slack, func, SS           +7.0 ps         +5.8 ps         +7.0 ps (1.0)
Hold slack, FF                  +10.3 ps        +10.3 ps        +10.3 ps
Setup slack, shift, SS          +2,508 ps       +2,509 ps       +2,508 ps
Port-register skew              19.3 ps         19.0 ps         19.3 ps
Clock pin slew, TT              31.9 ps         35.9 ps         31.9 ps
Static IR drop                  2.31%           2.31%           2.31%
Placed cells, utilization       57,157, 69.3%   57,447, 69.4%   57,157, 69.3%
Idle / workload                 3.2%            3.2%            3.2%
Half rate / workload            47.8%           47.9%           47.8%
Flops behind clock gates        97.9%           97.9% (11,821   97.9%
                                                of 12,077)
SLVT share                      17.1%           17.1% (9,817)   17.1%
Scan chains, no wrong bit       16 of 16        16 of 16        16 of 16
Cells moved, removed, added     \-              0, 109, 399     \-
Nets rerouted                   \-              862             \-
=============================== =============== =============== ==================

The README before this run gave release 1.0 alone, and every 1.0 figure of
this run equals it. The 1.1 figures equal those of the recorded ECO run
(runs/signoff.csv), which the record check held within its bounds.

Power of the ECO layout, ``make power`` at TT, 25 C, standard cells alone::

    run          cells mW     seq mW    comb mW   clock mW    macros mW
    workload       43.300     16.300     10.500     16.500       58.700
    idle            1.394      0.286      0.058      1.050        2.320
    halfrate       20.740      6.770      4.500      9.470       14.700
    PASS idle/workload 3.2% (at most 15%)
    PASS halfrate/workload 47.9% (at most 50%)

The ECO adds 18 uW to the idle run. Its clock network takes 20 uW more,
since the register side's 16 new flops and the new clock buffers run on the
free ``clk_reg`` tree, and its sequential part 2 uW less.

The other checks of the ECO layout::

    chain 15: length 610, not inverting, 1025 bits checked, 0 wrong
    SCAN PASS
    PASS gated_flops 97.9% (11821 of 12077 flops behind a clock gate, at least 90%)
    PASS slvt_cells 17.1% (9817 of 57447 standard cells, 14.8% of their area, at most 35%)
    FOURSTATE PASS
    RESET FANOUT PASS
    Verdict: EQUIVALENT (exit 0)   (patched synthesis against the patched RTL)

``make handoff`` built 21 files from the ECO layout into ``build/handoff/out``
and the text views into ``handoff/``, with the 1.0 manifest kept in
``handoff/1.0/``. The abstract's 349 signal and 2 supply pins agree with
the pin order and the netlist, and the SS timing models hold 674 port
slacks in ``func`` and 678 in ``shift`` within 2 ps over and 20 ps under
the flat layout's. The abstract is byte for byte that of release 1.0. The
ECO's ``make signoff-eco1`` took 5,567 s in all, beside the 1.0 checks.

The worst-path table of the ECO layout is ``runs/paths_eco1.rst``. Both
worst-path tables were first written against the newest row of the recorded
figures, whichever configuration it named, and so the 1.0 table compared
itself with the ECO's +5.8 ps. The table writer now takes the
configuration's own row, and both tables were written again from the same
layouts in the development checkout after this run.

What was not run
----------------

The ECO layout's netlist is held to the patched synthesis by the sign-off
command's equiv check, which passed in both whole runs; eqcheck proved only
the patched synthesis against the patched RTL.

``.ci/run`` ran on a clean clone of 66c341b, with ``env -i`` and an empty
``HOME``: 17 passed, 0 failed, in 21 minutes, the ECO's bench (80 s),
layout (127 s) and equivalence (84 s) among them.

After the run, d3474b3 turned the ECO stage's restore of a changed start
cell into a stop, since none had changed, and took out dead code. ``make
final`` and ``make eco1`` on it gave the same two DEFs again (7f0a4c72... and
2272f741...).
