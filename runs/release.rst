Release run
===========

Release 1.0 was built from a clean clone of commit 185ca75 with an empty
build folder and an empty ``HOME``, by ``make signoff`` at the pinned eight
threads, on the machine shared with other runs. The routed layout came out
byte for byte equal to the one that the recorded whole sign-off run of the
same settings had judged (``6_final.def`` sha256 7f0a4c72...), and the
sign-off command gave SIGNOFF PASS on it.

=============================== ======== ==================================
Step                            Time     Result
=============================== ======== ==================================
synthesis                       1.0 min  43,068 cells, 789 gates
floorplan to placement          1.3 min  func +19.8 ps (placement estimate)
clock tree, routing, ECO, final 2.1 min  6_final.def, router violations 0
layout picture                  0.8 min  ``runs/layout_final.png``
``signoff run`` (whole)         40.2 min SIGNOFF PASS, 30 checks
power runs, first pass          stopped  read the placed layout, see below
power runs, second pass         42.3 min idle 3.2%, half rate 47.8%
scan shift                      0.2 min  16 of 16 chains, 18 of 18 macros
metrics at TT, SS and FF        7.4 min  97.9% gated, 17.1% SLVT
four-state, reset fan-out       0.7 min  FOURSTATE PASS, RESET FANOUT PASS
worst paths, density picture    6.0 min  ``runs/paths_final.rst``
hand-off views and checks       7.5 min  ``handoff/``, checks pass
=============================== ======== ==================================

The sign-off run shared the machine with a CI run from another clean clone,
which stretched its time.

A fault in the run
------------------

The first ``make power LAYOUT_STAGE=final`` of the run read the placed layout.
Its report header named ``3_place.def`` with parasitics estimated from
placement. The calling ``make signoff`` had exported ``LAYOUT_DEF`` for its
own default stage, and the sub-make kept it. The run was stopped during the
half-rate window, the variables were fixed (9a20904), and the steps from the
power runs on (power, scan shift, metrics, four-state, reset fan-out, worst
paths, density picture, hand-off) ran again in the same clone at 9a20904, on
the same routed layout. Nothing that the layout is built from changed between
the two commits. Every figure below from those steps comes from that second
pass.

Sign-off
--------

::

    PASS  slack        33 of 33 items passed
    PASS  clocks       16 of 16 items passed
    PASS  faults       6 of 6 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS dibber_udc: 30 passed; not applicable: frozen, antenna, rebuilt, levels

=============================== =================== ==========================
Figure                          Release run         README before the run
=============================== =================== ==========================
Setup slack, func, SS           +7.0 ps             +19.3 ps (frozen layout)
Hold slack, FF                  +10.3 ps            +8.3 ps
Setup slack, shift, SS          +2,508 ps           met
Clock skew                      47.9 ps             53.7 ps
Port-register skew              19.3 ps             15.8 ps
Clock pin slew, TT              31.9 ps             30 ps
Static IR drop                  2.31% (16.2 mV)     2.29%
Placed cells, utilization       57,157, 69.3%       56,860, 69.0%
Synthesized cells               43,068              41,946
Coverage, lines and branches    100%, 99.9%         100%, 99.9%
Mutants caught (control)        96.7% (95%)         96.7% (95%)
Throughput, latency             2,000 px/kcycle,    2,000 px/kcycle, 527
                                527 cycles
=============================== =================== ==========================

The figures that differ from the README as it stood before this run differ
because the README described the frozen layout; the recorded whole sign-off
run of the gated layout (runs/signoff.csv, commit 185ca75) gave every one of
them as above, and the record check found all 18 within its bounds.

Power, metrics and scan
-----------------------

``make power LAYOUT_STAGE=final`` (second pass, TT, 25 C, standard cells
alone, routed netlist with the extracted parasitics)::

    run          cells mW     seq mW    comb mW   clock mW    macros mW
    workload       43.300     16.300     10.500     16.500       58.700
    idle            1.376      0.288      0.058      1.030        2.320
    halfrate       20.710      6.790      4.500      9.420       14.700
    PASS idle/workload 3.2% (at most 15%)
    PASS halfrate/workload 47.8% (at most 50%)

By unit (``build/power/units.txt``; tree cells count with the unit that
most of their loads belong to, the clock tree on its own rows):

=============================== ========== ======== ==========
Unit (mW)                       workload   idle     halfrate
=============================== ========== ======== ==========
``u_pixel_path``                15.161     0.059    9.728
``u_correction``                11.345     0.057    1.255
``u_regs``                      0.162      0.162    0.162
``u_core_ctrl``                 0.072      0.061    0.069
clock tree above the gates      0.902      0.902    0.902
clock gates                     1.980      0.035    1.048
clock tree below the gates      13.587     0.097    7.473
all standard cells              43.296     1.380    20.711
=============================== ========== ======== ==========

Against the RVT tree of `gated_rvt`_ the SLVT tree raised the workload's
clock power from 13.7 to 16.5 mW and idle from 1.06 to 1.38 mW, which keeps
both ratios within their limits (idle 2.6% to 3.2%, half rate 47.7% to
47.8%). In idle, two thirds of what is left is the tree above the units'
gates, which must run to keep the port registers and the control awake. The
register side takes 0.16 mW in every run, so a coarse gate there, which
would cost a cycle on each register access, was not added.

``make metrics LAYOUT_STAGE=final``::

    PASS gated_flops 97.9% (11764 of 12013 flops behind a clock gate, at least 90%)
    PASS slvt_cells 17.1% (9777 of 57157 standard cells, 14.8% of their area, at most 35%)
    PASS utilization 69.3% (cells, taps and macros over a core of 30936 um2, at most 75%)
    PASS tree clk_core SS: 212 port registers, insertion 303.2 ps mean (294.0 to 313.6), skew 19.6 ps
    PASS balance SS: mean insertions 3.3 ps apart at the port registers (at most 30 ps)

``make scan-sim LAYOUT_STAGE=final``: 15 chains of 761 flops on ``clk_core``
and one of 594 on ``clk_reg``, each with no wrong bit, and 18 of 18 macros
with their chip and write enables low through 55,368 checks::

    chain 15: length 594, not inverting, 945 bits checked, 0 wrong
    sram enables: 18 macros checked of 18 in the netlist, 36 pins, 55368 checks, 0 not low (0 at 1)
    SCAN PASS

``signoff run --release``
-------------------------

Run on the same layout in the same checkout at 185ca75, with its own
output folder, while the power runs went on (33 minutes)::

    PASS  faults       6 of 6 items passed, 193 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS dibber_udc: 30 passed; not applicable: frozen, antenna, rebuilt, levels

No row is open: ``signoff/pending`` is empty.

Worst paths
-----------

``make paths`` on the release layout wrote ``runs/paths_final.rst``.
Its worst setup paths at SS are port paths (``scan_in[10]`` into the chain
head of the output stage, and ``m_axis_tready`` into the output registers),
then the shading's gain multiply and one kernel lane; its worst hold paths
at FF are scan hops inside the kernel lanes. The table times the flow's SPEF;
sign-off's own extraction gives the same worst hold (+10.3 ps) and 5.5 ps
less on the worst setup path (+7.0 ps, ``scan_in[10]`` again). From release
1.3, ``make paths`` times on sign-off's own extraction and holds its worst
setup and hold within 1 ps of a sign-off run's for the same mode and corner;
the tables of 1.0 to 1.2 stay as they were generated.

Setup stands 12 ps below the frozen layout's +19.3 ps. The frozen layout's
worst paths were the shading and kernel multiplies inside one gated branch.
Here the worst are port paths whose capture registers stay on the free clock
while the port budgets count from the mean of registers two gates deep, so
each carries the early and late derates on some 300 ps of tree that it does
not share, and the same derates ask for hold padding on those inputs at FF
(run record SLVT clock trees and the routed ECO). Hold stands 2 ps above the
frozen +8.3 ps.

The worst setup path, ``scan_in[10]`` into the SI pin of
``u_axis_out.skid_data[58]``, carries no functional transfer, yet func times
it. The mode holds ``scan_en`` at 0 by case analysis, which keeps every scan
flop on its D input, but the SI pin's setup and hold arcs are timing checks of
the flop itself and stay in the graph, and the port reaches that pin through
wire and buffers alone. The scan ports also carry a budget in func, which the
specification gives as 355 ps outside the block for every ``scan_*`` port,
noting that they carry no data in that mode. Sign-off takes each port's budget
from the specification, not from our SDC, so it times this arc like any other
port path. The budget keeps the scan wires short, and in shift the same arc
has 2 ns outside the block and leaves 2,508 ps of setup slack at SS.

The table now also lists the worst paths that a functional transfer takes. It
leaves out every endpoint at a scan flop's SI or SE pin or at a scan port, and
every path from a scan port. We reran ``make paths`` on the release layout
rebuilt in ``build/flow`` (the same ``6_final.def``) for it, and read
sign-off's figures for the same paths from its SS setup report and its
per-endpoint list at FF of the release run.

.. list-table::
   :header-rows: 1

   * - Path
     - Check
     - Table (ps)
     - Sign-off (ps)
   * - ``scan_in[10]`` to ``skid_data[58]/SI``
     - setup, SS
     - +12.5
     - +7.0
   * - ``m_axis_tready`` to ``u_axis_out.ev_frame_done/D``
     - setup, SS
     - +14.9
     - +16.7
   * - ``gen_lane[0]`` ``high_q[38]`` to ``high_q[39]/SI``
     - hold, FF
     - +10.3
     - +10.3
   * - ``u_correct.s8_difference[3][3]`` to ``s9_difference[3][3]/D``
     - hold, FF
     - +13.2
     - +13.0

The worst functional setup path is therefore ``m_axis_tready`` into the
output stage's frame-done register, at +16.7 ps in sign-off's timing, which
is the 16.7 ps that the integration notes give for that port. The next are
the other output registers on ``m_axis_tready`` and the shading's gain
multiply (+17.9 ps in the table). The worst functional hold path is a
pipeline step of the correction stage at +13.0 ps. The table times the
flow's SPEF and sign-off its own extraction, which is why the two columns
part by up to 5.5 ps on the scan path and 1.8 ps on the functional one.

Not run here: the lane builds of ``make lanes`` (19 minutes at two threads,
last run on 90ae28d) and the unit benches.

.. _gated_rvt: gated_rvt.rst
