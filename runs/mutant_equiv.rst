Formal equivalence of surviving mutants
=======================================

``make mutant-equiv`` compares the RTL of this checkout with a copy that
carries one sign-off mutant, and passes only when PDR proves that no output
of the compared unit ever differs. Mutant 92 is proved equivalent. Mutant 17
is not decided within the time allowed.

Mutant 92
---------

Mutant 92 of the sign-off mutant check, as drawn in the whole sign-off run of
the frozen RTL (d80a850), changes one term of the load enable of the detector's
record and event registers, ``rtl/udc_detector.sv`` line 109::

    -  end else if (advance || hl_wr_valid || in_frame_start || in_frame_end || in_frame_abort) begin
    +  end else if (advance || hl_wr_valid || in_frame_start || !in_frame_end || in_frame_abort) begin

In the original a raised ``in_frame_end`` always loads the four registers on
the next detector clock, so the frame end is a one-cycle pulse. In the mutant
a raised ``in_frame_end`` loads them only with ``advance`` or another event,
so over a stalled cycle (``advance`` low, no record, no other event) the frame
end stays up. With ``in_frame_end`` low the mutant loads in every cycle, and
in the cycles where the original holds, the loaded values (all zero) equal the
held ones.

The held frame end is visible at the detector's own outputs, so the detector
alone is not equivalent. The highlight store takes a repeated frame end as a
no-op in every case but one: after a ``core_init`` during the stall,
``abort_list`` is reloaded with the cleared ``write_list`` (0) where the
original keeps the list of the frame that just ended. An exploratory
comparison of the detector and the highlight store alone, on the RTL of
4c904a1 (Yosys ``sat`` induction on a miter, script not kept), found exactly
this trace: a frame end on list 1, ``advance`` low and ``core_init`` in the
same cycle, and ``abort_list`` reading 0 against 1 two cycles later. The
claim in "Frozen RTL to GDS, and the whole sign-off run" (Sign-off) that the
detector and highlight store agree at their outputs is therefore not right.

``abort_list`` is read only by the correction banks, and only under
``abort_event``, which is loaded in the same cycle from the same values in
both versions. So the smallest unit in which the mutant is equivalent takes in
the correction banks. With the unit clock gates of commit 90ae28d it also
needs the pixel path's stage clock level, which opens the correction units'
clock whenever the detector's runs: were the store's clock stopped while the
detector clears its frame end, the original would drop the end and the
mutant would not.

The proof
~~~~~~~~~

``make mutant-equiv`` compares the pixel path and the correction side as one
unit (``tests/mutant_equiv/pixel_correction.sv``). Both copies of the RTL are
taken from the checkout, the mutation is applied to one as a patch, and the
target fails if the patch no longer applies. The steps:

1. A cut check reads the top level and confirms that it joins the two
   instances exactly as the unit does, and that none of the 131 link bits kept
   inside the unit (frame events, records, correction samples, the stage
   wake) has any other load.
2. Each integrated clock gate becomes an enable on the free clock (exact at
   the cycle level), and the macros are cut out, so their pins, clock enables
   included, are compared as outputs and their read data are shared inputs.
3. Every signal of the same name in both copies becomes a correspondence
   point (Yosys ``equiv_make``), except the five that the case lists as
   allowed to differ inside the unit (``in_frame_end``, the store's
   ``state_enable``, ``event_enable``, ``open_next`` and ``abort_list``). A
   listed name that is an output of the unit is refused. One-step induction
   (``equiv_simple``) proves most points.
4. The points left open are the property of a model in which the proved
   points are merged. ABC's PDR, from the common zero start state, proves that
   no open point ever disagrees, which completes the induction. Anything short
   of ``Property proved`` fails the target.

Results
~~~~~~~

RTL at commit cb2eb82 (last RTL change 90ae28d), scripts at 37aa8cf, one
thread each for Yosys and ABC::

    MUTANT-EQUIV cut: 2 instances of dibber_udc joined as in pixel_correction, 131 link bits read nowhere else
    MUTANT-EQUIV clocks: 30 gates turned into enables on 538 of 560 flops, one free clock (clk)
    MUTANT-EQUIV correspondence: 16926 points, 16915 proved by induction, 11 left for PDR: u_correction.u_corr_banks.rebuild, u_correction.u_highlight_store.hl_count, u_correction.u_highlight_store.open_q
    Property proved.  Time =     0.29 sec
    MUTANT-EQUIV PASS mutant92: original and mutant agree at every output of the unit, 88 s

    MUTANT-EQUIV differs: RTL of cb2eb82, 2 changed lines from tests/mutant_equiv/differs.patch
    MUTANT-EQUIV correspondence: 16931 points, 16930 proved by induction, 1 left for PDR: u_correction.u_highlight_store.hl_count
    Output 0 of miter "build/mutant_equiv/differs/merged" was asserted in frame 1.  Time =     0.20 sec
    MUTANT-EQUIV FAIL differs: not proved (PDR exit 0), 85 s

============================================ =========== ======== ======================
Case                                         RTL         Run time Result
============================================ =========== ======== ======================
``mutant92``                                 cb2eb82     88 s     PASS, equivalent
``mutant92``, unit without the two wake      d80a850     77 s     PASS, equivalent
ports (copy outside the checkout)            (frozen)
``differs``: clear value of ``hl_count``     cb2eb82     85 s     FAIL, frame 1
set to 1 (``MUTANT_EQUIV_CASE=differs``)
Patch with a changed context line            cb2eb82     1 s      FAIL, patch no
                                                                  longer applies
Top driving ``scan_out`` from                cb2eb82     < 30 s   FAIL in the cut check
``in_frame_end`` (scratch copy)
``hl_count`` listed as allowed to differ     cb2eb82     < 30 s   FAIL, output refused
``mutant92``, scripts with case settings     0b49df0     58 s     PASS, equivalent
``differs``, scripts with case settings      0b49df0     68 s     FAIL, frame 1
============================================ =========== ======== ======================

So mutant 92 changes no output of the block from reset, on the frozen RTL and
on the gated one, and no bench case can catch it. It should be listed as
equivalent.

Not covered
~~~~~~~~~~~

Both copies start from all zeros, which includes every register that no
reset sets. Other common start states were not tried. The macros' contents
are not modelled, which is exact because both copies drive the same pins.
The register side, ``core_ctrl`` and the reset synchronizers lie outside the
unit and are identical in both copies. The ``differs`` case fails at a
shallow depth, so a deep counterexample was not exercised here. With only
``in_frame_end`` listed, the store's enables stay open, and PDR found no
counterexample for them within 300 s: the frame end that shows them takes a
whole frame through the pixel path.

Mutant 17
---------

Mutant 17 of the sign-off mutant check, as drawn in the mutant run of the
gated RTL (last RTL change 90ae28d), inverts bit 3 at the output of the
correction units' hold count, ``u_correction.unit_hold_q``
(``rtl/udc_correction.sv`` line 65). Yosys reads that register as a ``$dff``
whose hold path is a multiplexer from its own output, so every read sees the
complement, the hold included. ``tests/mutant_equiv/mutant17.patch`` writes
this as a read copy, ``unit_hold = unit_hold_q ^ 4'b1000``, that replaces
every read, with the hold branch written out.

Reset loads 8, which the mutant reads as 0. The clock level of a cycle
follows from the cycle before, so with cycle 0 the first cycle without a
cause of work, the two versions open the store, engine and bank clocks as
follows:

=============================== ============== ==============
Cycles after the last cause     Original       Mutant
=============================== ============== ==============
1                               open           closed
2 to 8                          open           open
9                               closed         open
10                              closed         closed
11 to 18, 20 to 27, ...         closed         open
19, 28, ...                     closed         closed
=============================== ============== ==============

The mutant's stored count runs 8, 0, 7, 14, 5, 12, 3, 10, 1 and back to 8,
which reads as 0, 8, 15, 6, 13, 4, 11, 2, 9, so the level falls only where
the read is 0. It could change an output in two ways. The clocks stop in the
first cycle after the last cause, which matters if a register still moves
after its cause has fallen (the bank pipelines and the one-cycle events
between the units have no cause of their own). And in a long idle the clocks
run in eight cycles of nine, which matters if an idle unit moves when
clocked. No port shows the level and the bench may not look inside, so
only an output that moves could reveal the mutant. What it does cost is idle
power.

The case
~~~~~~~~

``make mutant-equiv MUTANT_EQUIV_CASE=mutant17 MUTANT_EQUIV_BUDGET=900``
compares the core domain as one unit (``tests/mutant_equiv/core_domain.sv``):
core control, pixel path and correction side, with the register side's
signals as free inputs in every cycle. ``mutant17.settings`` names the unit
and the reset rule, and ``mutant17.inside`` lists the hold count, its next
level and the level itself as allowed to differ. Two things were added to
the set-up of mutant 92. Without them the proof reports differences that the
block cannot show, and the trial on the correction side alone (below) found
both kinds:

* The pixel path and correction unit of mutant 92 takes ``core_init``,
  ``unit_wake`` and ``kernel_wr_req`` as free inputs, so a start-up clear can
  arrive with no wake in the cycle before, which only the original's own
  hold covers. In the block the core control raises ``unit_wake`` a cycle
  ahead of ``core_init``, and ``unit_wake`` also starts the pixel path's
  eight-cycle hold, so ``pixel_wake`` is up through the clear's first cycles.
  The core control is therefore part of the unit.
* A reset of one cycle reaches no gated flop while the clocks are closed,
  in either version, because both levels rise only at the first reset edge.
  The Dibber-UDC interface (Ports) asks for at least eight cycles of
  ``rst_core_n``, and the synchronizer passes the length on. The case
  therefore drops every trace that does not start in reset or that holds it
  for fewer than two cycles. The ``differs`` mutation, run as a scratch case
  under the same unit and rule, was still found, at frame 5 in 77 s.

Result
~~~~~~

RTL and scripts at commit 0b49df0 (last RTL change 90ae28d), one thread each
for Yosys and ABC::

    MUTANT-EQUIV cut: 3 instances of dibber_udc joined as in core_domain, 546 link bits read nowhere else
    MUTANT-EQUIV clocks: 30 gates turned into enables on 538 of 590 flops, one free clock (clk)
    MUTANT-EQUIV inside: 3 signals may differ inside the unit: u_correction.unit_hold_q, u_correction.unit_wake_next, u_correction.unit_busy_q
    MUTANT-EQUIV correspondence: 16995 points, 10491 proved by induction, 6504 left for PDR: ..., and 285 more signals
    MUTANT-EQUIV reset: every trace starts in reset and holds it for 2 cycles or more
    build/mutant_equiv/mutant17/merged: i/o = 2098/    1  lat =16324  and = 182654  lev = 60
    Reached timeout (791 seconds) in frame 73.
    MUTANT-EQUIV FAIL mutant17: not proved (PDR exit 0), 896 s

PDR does not decide mutant 17 within 15 minutes, and the target fails for
this case. The 6,504 open points are nearly every register bit of the store,
the engine and the banks, since each of them is loaded through the differing
level, and one-step induction cannot relate two levels that hold different
counts. PDR must then find on its own why each unit stands still whenever the
two levels differ, which takes in the bank pipelines, the engine's job state
and the pixel path's wake. No run found a difference. In the run above, the
frames that PDR completed rule out any difference in the first 72 cycles
after reset, which is too short to reach the end of a start-up clear.

What was tried, all on the core domain unless stated, one thread each:

================================================ ========= ==========================================
Formulation                                      Time      Outcome
================================================ ========= ==========================================
The case as committed                            896 s     undecided, frame 73
The case without the reset rule                  890 s     undecided, frame 62 (PDR time)
Next values compared on one merged copy instead  890 s     undecided, frame 2: about 0.75 s a SAT call
of a second copy of each open register
ABC's gate-level abstraction (``&gla``)          850 s     first frame alone took 433 s
ABC's ``scorr`` ahead of PDR                     900 s     did not finish
One output a register (143), ``pdr -a``, 6 s     400 s     none failed, 49 timed out by frame 9,
each                                                       stopped
Correction side and core control alone, pixel    14-18 s   spurious differences: a start-up clear
path as free inputs with its events only after             with ``pixel_wake`` low, then a one-cycle
``pixel_wake``                                             reset, which led to the two changes above
Diagnostic, not sound: data registers of 16 bits 880 s     undecided, frame 64
or more left out, and "no cause in the last
cycle, so the units stand still" on the original
================================================ ========= ==========================================

Simulation
~~~~~~~~~~

Both versions of the RTL were also run through the bench in Verilator, all
ten runs (658,092 core cycles), with a monitor bound to the top level that
printed every output port in every ``clk_core`` cycle (scratch files, not
kept). The outputs agree in every cycle, from zero initial values and again
from random ones (``+verilator+rand+reset+2``). A trace of ``u_correction`` in
five runs (resets, framing, highlights, tables, workload) differs in 92 of
2,539 signals, all of them the hold count, the level, the gate enables and
the gated clocks. Every register of the store, engine and banks agrees in
every cycle.

============== ======== ========================= =========================
Run            Cycles   Correction clocks open,   Correction clocks open,
                        original                  mutant
============== ======== ========================= =========================
idle           4,257    182                       3,801
registers      31,857   21,714                    29,916
workload       82,707   75,848                    81,160
tables         106,475  93,199                    103,935
============== ======== ========================= =========================

So within the bench's traffic mutant 17 is a power fault that no output
shows, but it is not proved equivalent and should stay a survivor. A proof
that may fit the time would split at the unit boundary: a lemma on the pixel
path that its events and ``corr_take`` come only in cycles after
``pixel_wake`` and that ``pixel_wake`` follows ``unit_wake``, then the
correction side and core control alone under that lemma. With the next
values compared on one copy, that model has 6,571 latches against 9,826 for
the core domain, and 2,231 against 4,558 without the wide data registers.

Not covered
~~~~~~~~~~~

The register side is taken as free inputs, and scan is left free (in scan
mode both versions run every gate). Both copies start from all zeros, then
from reset. The simulation covers only the bench's own traffic.
