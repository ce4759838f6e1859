ENABLE mends: releases 1.5 and 2.2, and the derivative
======================================================

Two cases of a fall of ENABLE still broke the rule of the plan (Dibber-UDC
design plan, Enable, tables and errors) in releases 1.4 and 2.1 and in the
derivative, which carry the port mends. Each now has a bench run that fails
on that RTL, and one RTL change, carried as ``eco/eco5/rtl.patch`` (1.5),
``eco/grade22/rtl.patch`` (2.2) and ``eco/lanes2/rtl_enable.patch`` (the
derivative). Releases 1.5 and 2.2 are new layouts of their lines, made by
``make eco5`` and ``make grade22`` with the settings of 1.4 and 2.1, and the
derivative's layout was built again from its patches.

Fall during the start-up clear
------------------------------

``udc_core_ctrl`` read ENABLE only while running. At the end of the clear it
went to RUNNING whatever ENABLE was, so the input's ready rose for a cycle,
a waiting TUSER beat transferred, and the port then owed the whole frame,
which it completed before the core stopped. A fall and a rise both inside the
clear left no trace, so values written there never took effect. The control
now keeps a fall seen during the clear until the clear's end, and then goes
to STOPPED instead of RUNNING. If ENABLE is 1 again, the next cycle starts
the core anew, with the registers' values and a clear of its own.

Frames shorter than the geometry
--------------------------------

The port counts the frame in progress by the configured geometry, and an
early TUSER started the count again. Once the fall had reached the core, the
ready let in every beat that the count owed, so a source whose frames were
shorter than the geometry put a TUSER beat among the owed beats of every
frame, and the core never stopped. The port now marks each beat that it let
in only because the frame in progress owed it (the ready without the fall
held a copy, ``ready_free``). A marked TUSER beat ends the count and starts
no frame. It travels through the beat buffer with its mark, the sequencer
treats it as an early TUSER of the frame in progress, pads that frame to its
end, and then drops it and the one beat that may follow it. So from the fall
on the input takes at most W/2 x H beats from the TUSER beat of the frame in
progress, and one more. Without a fall every beat is free, so nothing else
changes.

Bench
-----

Both runs were written from the specification and the defects' descriptions
and added to each line's bench (``eco/eco5/tb.patch``,
``eco/grade22/tb.patch``, ``eco/lanes2/tb_enable.patch``).
``clearfall`` offers a 64 x 32 frame to the stopped core, sets ENABLE and
clears it inside the clear: issued at B + 10, answered at B + 70 and at B +
130 to B + 136, and by ``rst_reg_n`` low for 16 cycles from B + 10. It then
writes BLEND 200, CTRL 0 and CTRL 1 inside the clear, and clears ENABLE at
two points of a restart's clear. ``shortframes`` sends one 64 x 32 frame and
then 32 x 32 frames back to back to a core set to 64 x 32, clears ENABLE
after the first short frame's TUSER beat, once left at 0 and once after
writing FRAME_SIZE 32 x 32 and setting ENABLE again.
``tests/bench_cases/enable_fail.txt`` gives the failures that each run must
show on the RTL without the mends, and those that would mean a fault of the
bench.

====================================== ===================================================
Run                                    Result
====================================== ===================================================
``make eco5-cases-on-eco4``            each of the 2 runs fails as it must (39 and 22
                                       failed checks)
``make grade22-cases-on-grade21``      each of the 2 runs fails as it must (39 and 22)
``make lanes2-cases-on-ports``         each of the 2 runs fails as it must (39 and 22)
Whole bench on the mended 1.5 copy     16 passed, 0 failed
Whole bench on the mended 2.2 copy     19 passed, 0 failed
Whole bench on the mended derivative   24 passed, 0 failed
====================================== ===================================================

Without the mends, ``clearfall`` reports in every round ``STATUS reads
00000001 46 edges after the start-up clear's end, expected 0`` and ``a beat
transferred with ENABLE at 0 ... 0 edges after the clear's end, 1024 in all``,
and in the BLEND round ``the input opened ... 0 edges after the first
start-up clear's end`` with the frame out on weight 0. ``shortframes`` reports
``1975 beats transferred from the first short frame's TUSER beat on, expected
at most 1025``, STATUS still 1 6,000 cycles after the fall, and output frames
started after the first short frame's. With the mends, a fall inside the
clear leaves the waiting frame at the port until ENABLE is set again, and
the frame's TUSER beat then transfers as after any start (146 edges after the
write response on the 1.x line, 147 on the grade). With BLEND, CTRL 0 and CTRL
1 written inside the clear the input opens 144 edges after the first clear's
end (145 on the grade), one whole clear later, and the frame goes out on
weight 200. In ``shortframes`` the input takes 514 beats from the first short
frame's TUSER beat: that frame, the second frame's TUSER beat and one more
beat, the limit that the mend sets.

Every stray beat after a restart raises FRAME_ERROR again, as the interface
gives for stray beats that follow no early or missing TLAST, so the bench
clears IRQ_STATUS after the third short frame's TUSER beat before it checks
that frame. The two bench runs were checked on the mended copies with the
joined names that sign-off runs (``lastbeaterror,enablefall,axilreset,
clearfall,shortframes`` on 1.5, with ``resets`` in front on 2.2 and
``resets,commitreset`` on the derivative).

Layouts
-------

Each line was laid out anew from its own synthesis, and the derivative again
from its patches:

======= ============= =============== ============== ============== ================ =====================
Layout  Synthesized   Setup at SS     Hold at FF     Routing, DRC   Spare clusters,  6_final.def sha256
        cells         (flow, final)   (flow, final)                 tie alternates
======= ============= =============== ============== ============== ================ =====================
1.5     44,110        +16.4 ps        +10.0 ps       0, 0           49, 4            b2d6b6af...
2.2     43,982        +18.9 ps        +9.2 ps        0, 0           51, 4            0019ab6d...
3.0     36,330        +13.5 ps        +10.1 ps       0, 0           44, 8            59837de7...
======= ============= =============== ============== ============== ================ =====================

Release 2.2 took two runs. The first, on 2.1's settings, stopped in the
spares stage: ``[ERROR FLW-0951] Scan chain 15 does not reach its scan
output``. Repair had resized ``_050091_`` to a CKINVDCx20 and made
``rebuffer1430`` one, on the chain, where the stage's walk of the chains
stops at clock cells, the fault that 1.4 and the derivative met before. The
second run takes 1.4's bar on clock inverters in both repairs and holds the
input ports' buffers, and completed with every check below passing. 1.5 and
the derivative completed at the first run. The route check (10 planted
cases each), the floorplan and scan check, the spare distance and the
revision trace pass on all three, each with its bad inputs; the derivative's
floorplan check keeps its listed slave fence (329 of 622 registers outside
the quarter, at most 5.2 um), and its starting utilization is 62.45% against
62.0% within 0.25, both rows of ``signoff/pending``. The derivative's eight
tie alternates are those of its four REVISION and four GRADE bits. ``make eqcheck-eco5``,
``eqcheck-grade22`` and ``eqcheck-lanes2`` prove each synthesis equal to its
patched RTL (EQUIVALENT).

Sign-off
--------

``signoff run signoff/dibber_udc_eco5.toml --record`` on the 1.5 layout at
commit db61871:

::

    PASS  bench        16 of 16 items passed
    PASS  slack        33 of 33 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  faults       6 of 6 items passed
    SIGNOFF PASS dibber_udc_eco5: 30 passed; not applicable: antenna, rebuilt, levels, record

Setup +17.4 ps at SS and hold +9.6 ps at FF, IR drop 2.35%, mutants 96.7%
(control 95.0%), 59,243 placed cells at 70.2% of the core, 2,000 pixels per
1,000 cycles at a latency of 527 cycles.

``signoff run signoff/dibber_udc_grade22.toml --record`` on the 2.2 layout at
the same commit:

::

    PASS  bench        16 of 16 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  faults       8 of 8 items passed
    SIGNOFF PASS dibber_udc_grade22: 30 passed; not applicable: antenna, rebuilt, levels, record

Setup +24.0 ps at SS and hold +7.9 ps at FF, IR drop 2.88%, mutants 96.7%
(control 90.0%), 59,732 placed cells at 71.8%, 2,000 pixels per 1,000 cycles
at 529 cycles. The figures are in ``runs/signoff.csv`` and the worst paths in
``runs/paths_eco5.rst`` and ``runs/paths_grade22.rst``. The layout, logic and
timing groups had passed on each layout before the whole runs
(``--only logic,layout,decks,timing``, 22 of 22).

The first whole run on 1.5 stopped at ``mutants``: the configuration named
the two new runs as one bench item, ``+test=clearfall,shortframes``, which
the 1.x bench does not dispatch (``unknown test clearfall,shortframes``). Two
items of their own then failed ``design`` (``14 runs (at most 12)``). The
runs now join the port runs' item, whose joined names the 1.x and grade
benches dispatch, and the derivative's bench takes any list.

On the derivative's rebuilt layout the whole run first failed ``faults``:
the commit-cut fault named the bench item
``resets,commitreset,lastbeaterror,enablefall,axilreset``, which now also
holds the two new runs, so the fault was caught under the item's new name
only (``no item of bench:run/test=resets,commitreset,lastbeaterror,
enablefall,axilreset went from pass to fail``). With the name mended in
``signoff/dibber_udc_2lane.toml``, the whole run at commit 270a649:

::

    PASS  bench        16 of 16 items passed
    PASS  mutants      2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  faults       7 of 7 items passed
    SIGNOFF PASS dibber_udc_2lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Setup +16.0 ps at SS and hold +7.3 ps at FF, IR drop 1.88%, mutants 93.3%
(control 85.0%), 51,711 placed cells at 70.8%, and the bench figures
unchanged: 2,000 pixels per 1,000 cycles at 108 highlights, 1,106 at 256,
and 927 and 2,110 cycles of rebuild hold against bounds of 960 and 2,144.
The worst paths are in ``runs/paths_2lane.rst``. On it the scan shift
through all 16 chains, four-state and the reset fan-out pass as well. The
derivative's power runs, metrics and hand-off views wait for its release.

Own checks
----------

On the final layouts:

======= =========== ========== =========== ===============================
Layout  Gated flops SLVT cells Utilization Port-register balance (SS, FF)
======= =========== ========== =========== ===============================
1.5     97.7%       17.9%      70.2%       1.6 ps, 11.6 ps
2.2     97.9%       20.6%      71.8%       10.7 ps, 5.2 ps
======= =========== ========== =========== ===============================

``make metrics``, ``make fourstate``, the scan shift through all 16 chains
with every SE pin on ``scan_en`` (``make scan-sim scan-enable``), the reset
fan-out with the two gated responses and its check without them failing
(``make reset-outputs-bad``), and the worst-path tables
(``runs/paths_eco5.rst``, ``runs/paths_grade22.rst``) pass on both. ``make
crossings`` wrote the rows of 1.5, 2.2 and the rebuilt derivative in
``runs/crossings.rst``: the bound on ``clk_reg``'s arrival is 26.5 ps later
and 30.2 ps earlier on 1.5, 29.4 and 19.0 ps on 2.2, and 34.8 and 25.4 ps
on the derivative, each set by a hold margin.

Power
-----

``make eco5-power`` and ``make grade22-power`` on the final layouts with
their extracted parasitics, TT, standard cells only, macros left out of the
ratios:

======= =========== =============== ===============
Layout  Full load   Idle            Half rate
======= =========== =============== ===============
1.5     43.10 mW    1.838 mW, 4.3%  20.77 mW, 48.2%
2.2     51.90 mW    1.615 mW, 3.1%  24.62 mW, 47.4%
======= =========== =============== ===============

The derivative's power runs belong to its release and were not run again.

Hand-off views
--------------

``make handoff-eco5`` and ``make handoff-grade22`` wrote the views of
``handoff/1.5`` and ``handoff/2.2``, each timing model in a session of its
own for each corner and from constraints without driving cells, and checked
each mode's SS model against flat timing of the layout with every port delay
at zero (2 ps of optimism allowed). Both func models meet it on 674 of 674
port figures and both shift models on 678 of 678. The 1.4 shift model's
miss from ``s_axil_wvalid`` does not recur on the 1.5 layout. The views of
1.4 stay in ``handoff/1.4`` with that miss listed.
