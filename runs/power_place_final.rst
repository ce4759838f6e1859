Power of the workload, idle and half-rate runs
==============================================

``make power`` (scripts at commit 198b6ac; the placed reports were made at
9feb0d6 and the idle one remade at 198b6ac with the same figures) was run on
two layouts of the high-effort synthesis (RTL at 31d86f0). The placed
``3_place.def`` has parasitics estimated from placement with the platform's
wire RC and ideal clocks. The final ``6_final.def`` has its clock trees and
the extracted ``6_final.spef``. All figures are at TT, 0.70 V and 25 C, for
the standard cells alone. The macros' power stands in the reports' Macro row
and is left out.

Each run of the testbench went through the layout's netlist in gate-level
simulation and passed (BENCH PASS) on both layouts. A second simulation then
recorded the net activity of a window of steady traffic as SAIF, which was
spread over the cells' pins and read into openroad with ``read_saif -scope
dibber_udc_tb/dut``. About 198,000 pins were annotated on the placed layout
and 211,000 to 216,000 on the final one. The 4,439 left out in most runs are
the macros' pins and the ports. The final idle and half-rate runs left out
7,933, and the 3,494 more were not looked into. Nets that stayed unknown
through a window (data behind tables that the run never loads) count as not
toggling.

========== ============================================ ===============
Run        Window                                       Core cycles
========== ============================================ ===============
workload   input frames 1 to 3 of 4, 23.4 to 58.3 us    49,221
idle       from 100 cycles after the input is ready     3,004
halfrate   the second of two frames, 30.0 to 53.6 us    33,322
========== ============================================ ===============

Results
-------

In milliwatts:

========== ========= ======= ======= ======= ========= ======= ======= =======
Run        Placed    Seq.    Comb.   Clock   Final     Seq.    Comb.   Clock
========== ========= ======= ======= ======= ========= ======= ======= =======
workload   31.11     15.50   11.00   4.61    47.60     15.50   11.70   20.40
idle       1.74      0.58    0.06    1.10    9.74      0.59    0.07    9.08
halfrate   13.38     6.11    4.70    2.57    24.42     6.15    5.07    13.20
========== ========= ======= ======= ======= ========= ======= ======= =======

====================== ============== ==============
Ratio (limit)          Placed         Final
====================== ============== ==============
idle (at most 15%)     5.6% PASS      20.5% FAIL
halfrate (at most 50%) 43.0% PASS     51.3% FAIL
====================== ============== ==============

Cause
-----

Both ratios pass with ideal clocks and fail once the trees are built, by the
power of the ungated part of the clock trees. In the final idle run, 741 of
the 2,429 tree buffers toggle at the full clock rate and take 8.4 mW, and the
1,987 clock gates another 1.1 mW, of the 9.7 mW in all. Flops and logic are
nearly still (0.7 mW). The trees must reach a clock pin on every one of the
1,987 gates, since synthesis gives each enable its own gate, so most of the
tree sits above the gates. Fewer and larger gates, or a coarse gate ahead of
each unit's own gates held by a registered busy level, would cut that part.
The half-rate run carries the same fixed cost and misses its bound by 1.3
points.

Layouts of the frozen RTL with the scan fix
-------------------------------------------

The RTL frozen at d80a850 was laid out again after the clock gates' test
enables were joined to ``scan_mode`` (393e903), and ``make power`` ran on
both of its layouts (scripts at bc0f41f, which read one copy of the DEF and
SPEF through the whole run). The placed layout was copied at 00:31 and the
final one, written at 23:41, at 23:57. The windows were the same, every run
passed the bench on the netlist, and all 218,869 pins but the macros' and the
ports' were annotated on the final layout.

========== ========= ======= ======= ======= ========= ======= ======= =======
Run        Placed    Seq.    Comb.   Clock   Final     Seq.    Comb.   Clock
========== ========= ======= ======= ======= ========= ======= ======= =======
workload   30.24     15.80   9.69    4.75    47.60     15.90   10.60   21.10
idle       1.78      0.60    0.04    1.14    9.76      0.60    0.07    9.10
halfrate   12.94     6.17    4.16    2.61    24.06     6.20    4.66    13.20
========== ========= ======= ======= ======= ========= ======= ======= =======

====================== ============== ==============
Ratio (limit)          Placed         Final
====================== ============== ==============
idle (at most 15%)     5.9% PASS      20.5% FAIL
halfrate (at most 50%) 42.8% PASS     50.5% FAIL
====================== ============== ==============

The scan fix leaves the power where it was, and the cause above stands.

Not checked here: the power of the macros, glitches (the simulation has no
delays), and corners other than TT.
