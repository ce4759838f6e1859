Port mends: releases 1.4 and 2.1, and the derivative
=====================================================

Three defects at the ports were found in the release 1.3 function, so the
1.41 GHz line (1.3), the 1.5 GHz grade (2.0) and the two-lane derivative all
had them. Each now has a bench case that fails on the unmended copy, and one
RTL change, carried as ``eco/eco4/rtl.patch`` (1.4), ``eco/grade21/rtl.patch``
(2.1) and ``eco/lanes2/rtl_ports.patch`` (the derivative). Releases 1.4 and
2.1 are new layouts of their lines, made by ``make eco4`` and
``make grade21`` with the flow and floorplan of 1.0 and of the grade, and the
derivative's layout was built again from its patches.

Framing error in a frame's last beats
-------------------------------------

The abort of a broken frame's highlight list travels with the faulty beat
through the row delay and reaches the store at the detector's last stage. The
next frame's row 0, taken in step with the broken frame's drain row, takes
its first correction sample at the window stage one to three slots after the
faulty beat's column has passed it, so the sample was taken before the abort
could rebuild the row, and rows 0 and 1 of the next frame went out with the
broken list's correction and no ROW_REBUILD.

The first trial sent the sequencer's abort of a last-row error straight to
the store. On the 1.3 copy it failed two runs that passed before,
``framing`` and ``rebuild`` (``IRQ_STATUS 3, expected b`` for a list aborted
in row 31): the abort then landed before the engine had begun row 0, so no
rebuild took place, while the specification counts an abort as landing with
its beat. The mend keeps the abort's path and moves the next frame instead.
After a framing error in a frame's last row the drain row runs on its own,
and the next frame's row 0 starts a row later, so its first correction sample
comes a whole row after the abort. Only a frame broken in its last row pays
the row, and the flow of whole frames is unchanged.

Fall of ENABLE
--------------

The ready was ``run & (in_frame | ~stop_req)``, with ``in_frame`` the slot
sequencer's, which runs behind the port register and the three-beat buffer,
and a frame could start only while ``stop_req`` was low. So the port took
the first beats of the next frame after the fall, and a frame whose TUSER
beat waited in the buffer as the fall arrived was held, three beats deep,
until the next start. The port now counts the frame in progress from the
transfer of its TUSER beat (an early TUSER starts the count again) until its
last beat has transferred. Once ``stop_req`` is up, the ready lets in only
the beats that the frame in progress still owes. Every frame whose TUSER
beat has transferred is started, also during the drain, and the core stops
only when the port owes nothing and the path is empty.

Counting ``clk_core`` edges from the rise of ``s_axil_bvalid`` for the write
that clears ENABLE (edge 0), ``stop_req`` rises at edge 2, so a TUSER beat
that transfers in a cycle beginning at edge 2 or before is taken and its
frame completed. A characterization on the 1.4 copy, with 64 x 32 frames back
to back and the write answered at each of the clk_reg edges around the next
frame's TUSER beat, took the frame with the beat one edge after the rise and
held it three edges after (no bench run lands on two). The interface gives
edge 1 and edge 4 as the bounds and leaves the cycles between free.

Responses in the register reset
-------------------------------

``s_axil_bvalid`` and ``s_axil_rvalid`` came straight from their flops, which
see ``rst_reg_n`` only through the two-stage synchronizer, so they stayed
high for two ``clk_reg`` edges after the reset fell. Both are now gated by
the raw ``rst_reg_n``. The new path from the port to the two outputs is
bounded at one ``clk_reg`` period with the port's output budget
(``flow/constraints/reset_responses.sdc``), as the reset's other paths are.

Bench
-----

Each line's bench gained three runs, written from the specification and the
defects' descriptions: ``lastbeaterror`` (a missing TLAST on a frame's last
beat, an early TUSER on each of beats 28 to 31 of its last row, and an early
TLAST on beat 30 of row 31 with seeded pauses at the source and the sink),
``enablefall`` (a fall of ENABLE during a frame with the source always
valid, left at 0 and set again, one just after the next frame's TUSER beat
with the source valid every other cycle and a new blend weight, and one with
a TUSER beat waiting for a broken frame's padding) and ``axilreset`` (a
write and a read answered and held, then ``rst_reg_n`` low between two
``clk_reg`` edges at two phases). ``tests/bench_cases/cases_fail.txt`` gives
the failure each run must show on a copy without the mends, and the failures
that would mean a fault of the bench instead.

====================================== ===================================================
Run                                    Result
====================================== ===================================================
``make eco4-cases-on-eco3``            each of the 3 runs fails as it must (24, 21 and 4
                                       failed checks)
``make grade21-cases-on-grade1500``    each of the 3 runs fails as it must (24, 21 and 4)
``make lanes2-cases-on-present``       each of the 3 runs fails as it must (14, 21 and 4)
``make eco4-bench``                    14 passed, 0 failed
``make grade21-bench``                 17 passed, 0 failed
``make lanes2-bench``                  22 passed, 0 failed
====================================== ===================================================

On 1.3 without the mends, ``lastbeaterror`` reports output row 0 of the frame
after the broken one corrected from the broken list and ``IRQ_STATUS 3,
expected b``; ``enablefall`` a beat of the next frame taken one edge after the
last beat of the frame in progress; ``axilreset`` BVALID high at 12 of 41
checks while ``rst_reg_n`` was low. Before the new runs, the mended copies
with REVISION held at the released value passed every earlier run: the
eleven of 1.3 (2,000 pixels per 1,000 cycles, latency 527 cycles, no stall),
the fourteen of the grade and the nineteen of the derivative.

Layouts
-------

Each line was laid out anew from its own synthesis. The synthesis chose
other structures for the mended RTL than for the released one, most in the
grade (47,098 cells against 44,365 for 2.0).

======= ============= =============== ============== ============== =========================
Layout  Synthesized   Setup at SS     Hold at FF     Routing, DRC   6_final.def sha256
        cells         (flow, final)   (flow, final)
======= ============= =============== ============== ============== =========================
1.4     43,442        +13.9 ps        +9.1 ps        0, 0           2bf01a85...
2.1     47,098        +11.2 ps        +8.9 ps        0, 0           6bd87950...
3.0     36,475        +15.9 ps        +9.9 ps        0, 0           71721319...
======= ============= =============== ============== ============== =========================

Release 1.4 took three runs. On the block's own settings (flow/config.mk)
the floorplan's tie repair replaced the four REVISION ties, so the spares
stage found none to put an alternate beside, and the revision trace failed
on all four bits (``no spare_revision_4_alt in the netlist``). Holding the
ties alone left eight ``u_core_ctrl.table_word`` registers by the top edge,
near x = 65 um, where no spare cluster of ``clk_core`` fitted within reach,
so the spare plan stopped (worst 26.41 um against its 21.5 um bound). The
grade's settings, which hold the ties and fence the output stage, passed the
plan at the 1.x clocks, but repair put a clock inverter (CKINVDCx14) on scan
chain 12, where the spares stage's walk of the chains stops (FLW-0951).
With clock inverters barred from repair the third run completed: 50 spare
clusters, four tie alternates, every check below passing.

The derivative's rebuild met two faults of its own. Placement's setup repair,
whose stage sets no cell bar, put a CKINVDCx16 on scan chain 14 (FLW-0951),
so that stage now takes the derivative's bar (FLOW_PLACE_DONT_USE). The clock
tree stage's repair then folded the input buffer of ``s_axil_awaddr[10]``
into an AO22, which sign-off's electrical check failed (``1 ports meet logic
with no buffer or pad between``), so that repair now holds the input ports'
buffers where a layout asks (FLOW_KEEP_PORT_BUFFERS). 1.4 takes both.

Sign-off's layout, logic and timing groups (size, equivalence, RTL,
structure, crossings, frozen, placement, macros, grid, routing, DRC, LVS,
corners, parasitics, slack, clocks, electrical, SDC, constrained and
exceptions) passed on each of the three layouts, 20 of 20, antenna not
applicable. The route check, the floorplan check (the derivative's slave
fence aside, listed in signoff/pending), the spare distance, the revision
trace and the reset fan-out with the two gated responses pass on 1.4 and 2.1.

Power
-----

``make eco4-power`` and ``make grade21-power`` on the final layouts with
their extracted parasitics, TT, standard cells only, macros left out of the
ratios:

======= =========== =============== ===============
Layout  Full load   Idle            Half rate
======= =========== =============== ===============
1.4     43.10 mW    1.698 mW, 3.9%  20.79 mW, 48.2%
2.1     51.00 mW    1.760 mW, 3.5%  23.65 mW, 46.4%
======= =========== =============== ===============

Sign-off
--------

``signoff run signoff/dibber_udc_eco4.toml --record`` on the 1.4 layout:

::

    PASS  bench        16 of 16 items passed
    PASS  slack        33 of 33 items passed
    PASS  mutants      2 of 2 items passed
    PASS  faults       6 of 6 items passed
    SIGNOFF PASS dibber_udc_eco4: 30 passed; not applicable: antenna, rebuilt, levels, record

Setup +18.1 ps at SS and hold +9.2 ps at FF, IR drop 2.36%, mutants 96.7%
(control 95.0%), 58,534 placed cells at 69.9% of the core; the figures are in
``runs/signoff.csv`` and the worst paths in ``runs/paths_eco4.rst``.

``signoff run signoff/dibber_udc_grade21.toml --record`` on the 2.1 layout:

::

    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    ERROR faults       0 of 8 items passed
            error rebuild_toggle_core_late: the fault's build failed, ... make: *** No rule to make target 'grade21-plant'.
    SIGNOFF FAIL dibber_udc_grade21 (not signed off): 29 passed; failed: faults

Every other check passed: setup +11.5 ps at SS, hold +8.8 ps at FF, IR drop
2.51%, mutants 96.7% (control 90.0%), 62,358 placed cells at 72.2%. The
configuration's faults are planted by ``make grade21-plant``, which did not
exist when the run started; it was added after it, and the faults group run
on its own then passed (``--only faults``: ``PASS faults 8 of 8 items
passed``). The whole run was then repeated at commit 8c2d90e:

::

    PASS  faults       8 of 8 items passed
    SIGNOFF PASS dibber_udc_grade21: 30 passed; not applicable: antenna, rebuilt, levels, record

with the same figures as the first run, so 2.1 is signed off.

On the derivative's rebuilt layout the whole run first failed ``faults``:
its commit-cut fault named the bench run ``resets,commitreset``, which now
also holds the three port cases, so the fault was caught under the run's new
name only. With the name mended in ``signoff/dibber_udc_2lane.toml`` the
whole run at commit 111e1ce gives ``SIGNOFF PASS dibber_udc_2lane: 29
passed`` (setup +22.6 ps, hold +9.8 ps, IR 1.85%, mutants 93.3%).

Own checks
----------

``make metrics`` at first stopped on 1.4 and 2.1 (``get_property wants one
object``) at the path from ``rst_reg_n`` to the responses, which no clock
launches; it now leaves such paths out of the port registers, and
``make signoff-eco4`` and ``signoff-grade21`` give it each line's constraints.
Then, on the final layouts:

======= =========== ========== =========== ===============================
Layout  Gated flops SLVT cells Utilization Port-register balance (SS, FF)
======= =========== ========== =========== ===============================
1.4     97.7%       17.7%      69.9%       12.8 ps, 15.3 ps
2.1     97.9%       15.3%      72.2%       13.4 ps, 18.0 ps
======= =========== ========== =========== ===============================

``make fourstate`` and ``make eqcheck-eco4`` and ``eqcheck-grade21``
(EQUIVALENT) pass on both, and so do the scan shift through all 16 chains,
the spare distance, the revision trace and the reset fan-out with the two
gated responses (and its check without them failing, ``make
reset-outputs-bad``).

Hand-off views
--------------

``make handoff-eco4`` and ``make handoff-grade21`` wrote the views of
``handoff/1.4`` and ``handoff/2.1`` and checked each mode's SS model against
flat timing of the layout with every port delay at zero (2 ps of optimism
allowed). Both func models and 2.1's shift model pass on every port figure.
1.4's shift model gives 4.02 ps more setup slack from ``s_axil_wvalid``
(4,982.26 ps against 4,978.24), so that check stops there.

Cause, read afterwards on the path to ``u_regs.w_full`` at SS, in the flat
timer (OpenSTA, ``report_checks -from s_axil_wvalid``) and in the model
writer's timer with the views' shift constraints: both give the same clock
latency (237.6 ps) and setup time (32.4 ps), but the data path is 176.93 ps
in the flat timer and 172.97 ps in the writer's. The difference is the
output slew of the NOR2xp33 ``_054217_``: 67.9 ps against 52.9 ps. Its other
input, ``net1745``, comes from the register reset synchronizer, which
``scan_mode`` holds by case analysis in the shift mode. The flat timer keeps
that held net's slew from its driver (96.4 ps) and takes it into the gate's
output slew; the writer's timer gives a held net 8.2 ps. In the func mode the
net is live and both timers give 67.9 ps, which is why the func model meets
flat timing.

OpenSTA's own model writer, run once on the same layout, parasitics and
shift constraints, missed 650 of the 678 shift figures at SS (hold up to
47 ps optimistic, setup up to 33 ps pessimistic), so it does not stand in
for the writer. The views stand with the miss, listed in ``signoff/pending``
as ``handoff_model_eco4_shift``.
