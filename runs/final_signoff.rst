Frozen RTL to GDS, and the whole sign-off run
=============================================

This is the layout that the README's figures come from. The RTL was frozen
at d80a850 and synthesized with the settings of 967e369, and ``make final``
took it from synthesis to GDS in about eight minutes on 8 threads. The whole
sign-off command then ran on that layout (``signoff run
signoff/dibber_udc.toml --record``, from a clean checkout of 967e369 with an
empty pending list), and ``make power`` and ``make scan-sim`` ran on the same
final netlist.

Two faults decided this run
---------------------------

The scan shift simulation of the earlier layouts saw X on every chain.
Synthesis ties the test enable of each clock gate that it infers low, so in
shift the flops behind those gates never clocked. The scan swap now joins
every gate's test enable to ``scan_mode`` and removes the tie cell (2,033
gates on the first netlist, 755 on this one). All 16 chains then shift a
known stream with no wrong bit.

The power of the earlier final layout gave an idle run at 20.5% and a half-rate
run at 51.3% of the workload, against 15% and 50%. Synthesis had given every
enable its own gate, about 2,000 in all, and the clock tree above them ran at
the full rate whether or not anything moved. Each inferred gate now serves at
least 16 register bits (``-min_bits 16``), which gives 781 gates with 93.5%
of the flops still behind one. The tree buffers fell from 2,444 to 1,708, and
the clock power of the idle run from 9.1 to 5.3 mW. That is not yet enough:
the idle run stays at 16.6%.

Results
-------

=================================== ====================== ======================
Figure                              Before (393e903)       This run (967e369)
=================================== ====================== ======================
Standard cells placed               57,628                 56,860
Standard-cell area (um2)            9,423                  8,797
Design area with macros, use        21,804 um2, 69%        21,347 um2, 69%
Clock gates                         2,059                  781
Setup WNS at SS, flow (ps)          +6.4                   +16.7
Hold WNS at FF, flow (ps)           +5.9                   +5.9
Router DRC, overflow                0, 0                   0, 0
Scan shift, 16 chains               every bit X            PASS, no wrong bit
Workload power, cells (mW)          47.6                   40.4
Idle, share of workload             20.5%                  16.6% (limit 15%)
=================================== ====================== ======================

Power is at TT and 25 C for the standard cells alone, from the testbench's
runs on the final netlist with its extracted parasitics. In the idle run the
clock tree takes 5.3 mW, the flops 1.4 mW and the logic 0.06 mW.

Sign-off
--------

The whole run took 49 minutes on the shared machine and ended in SIGNOFF
PASS, with every check passed or not applicable (the kit has no antenna rules,
nothing is frozen, rebuilt or hardened, no project fault is listed, and
``--record`` wrote ``runs/signoff.csv`` rather than comparing with it). Its
verdict lines::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 85 s
    PASS  design       14 of 14 items passed, 98 s
    PASS  size         2 of 2 items passed, 102 s
    PASS  structure    7 of 7 items passed, 123 s
    PASS  grid         7 of 7 items passed, 136 s
    PASS  bench        14 of 14 items passed, 263 s
    PASS  crossings    3 of 3 items passed, 305 s
    PASS  equiv        6 of 6 items passed, 533 s
    PASS  macros       19 of 19 items passed, 593 s
    PASS  coverage     3 of 3 items passed, 595 s
    PASS  lvs          7 of 7 items passed, 799 s
    PASS  electrical   13 of 13 items passed, 1348 s
    PASS  parasitics   3 of 3 items passed, 1354 s
    PASS  slack        33 of 33 items passed, 1358 s
    PASS  corners      11 of 11 items passed, 1358 s
    PASS  drc          3 of 3 items passed, 2736 s
    PASS  gatesim      20 of 20 items passed, 2749 s
    PASS  routing      6 of 6 items passed, 2757 s
    PASS  mutants      2 of 2 items passed, 2832 s
    PASS  power        4 of 4 items passed, 2913 s
    PASS  rtl          7 of 7 items passed, 2956 s
    PASS  exceptions   3 of 3 items passed, 2993 s
    PASS  clocks       16 of 16 items passed, 2995 s
    PASS  sdc          21 of 21 items passed, 2997 s
    PASS  constrained  19 of 19 items passed, 3002 s
    PASS  ir           2 of 2 items passed, 3068 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dibber_udc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its main figures: setup slack +19.3 ps at SS and hold slack +8.3 ps at FF in
``func`` (+8.3 ps in ``shift``), clock skew 53.7 ps, port-register skew
15.8 ps, clock-pin slew 30 ps at TT, static IR drop 2.29% (16.1 mV), 56,860
placed cells at 69.0% utilization, no router or DRC violation, 100% of lines
and 99.9% of branches covered, and 96.7% of the mutants caught (95% in
control logic). Two mutants survived and are open. Number 92 changes the
load enable of the detector's event registers. A comparison of the detector
and highlight store made outside the repository was taken as showing no
difference at their outputs; that was wrong, since the store's
``abort_list`` can differ after a ``core_init`` in a stall. ``make
mutant-equiv`` (run record Formal equivalence proof of mutant 92) later proved the mutant
equal at the outputs of the pixel path and the correction side together,
where that difference is masked. Number 3 holds one bit of the correction banks' fetch-drop flag
(``drop_now[1]``, rtl/udc_corr_banks.sv line 475) at 0 and still needs a
test.

``make power`` on the same netlist::

    run          cells mW     seq mW    comb mW   clock mW    macros mW
    workload       40.400     16.400     10.600     13.400       58.800
    idle            6.721      1.410      0.060      5.250        2.320
    halfrate       19.350      6.890      4.500      7.960       14.700
    Macros are left out of every ratio.
    FAIL idle/workload 16.6% (at most 15%)
    PASS halfrate/workload 47.9% (at most 50%)

``make metrics`` on the final layout gives 93.5% of the flops behind a clock
gate, 16.2% SLVT cells, 69.0% utilization, and at TT the port registers of
the two trees 6.8 ps apart in mean insertion (skew 15.0 ps on ``clk_core``
and 9.2 ps on ``clk_reg``). ``make scan-sim`` shifts all 16 chains of the
final netlist with no wrong bit. The SS and FF parts of the metrics run were
still running when this record was written.

Not met here: the idle ratio, which misses its limit by 1.6 points. The
half-rate run passes at 47.9%. The next step for idle is a
coarse gate at each unit's clock root, held open by a registered busy level,
so that the tree below it stops when the unit is idle.
