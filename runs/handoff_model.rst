Hand-off model hold from s_axil_rready
======================================

The 1.3 hand-off model check failed on one of 674 port figures: hold from
``s_axil_rready`` at SS in the func mode, the model at -243.25 ps against
-220.12 ps in flat timing of the layout, 23.13 ps on the safe side where 20 ps
is allowed. We traced it on the 1.3 layout (``6_final.def`` d2490d61...) in
``build/h_handoff``, on the hand-off's own SS parasitics, which equal
sign-off's own extraction of that layout line for line but for the date. The
runs were made on 2026-12-24 from commit 2d4c1ff with the two changes
described below, which are committed unchanged.

Cause
-----

The model is exact to the timer that writes it. The router timing the flat
layout (same DEF, SPEF, Liberty and the check's constraints) gives -243.25 ps
for the same port, to the hundredth, and openroad gives -220.12 ps. So neither
of the known faults of model writing is at work here. The views' constraints
carry no ``set_driving_cell`` (make strips them and checks it), the flat
session runs without a driver too, and each corner's model is written in a
session of its own. The FF models stay within the check's bounds of FF flat
timing, and the fixed one within 0.5 ps (see the last table), so the fast
view carries fast delays.

The gap lies mostly in one gate. The AO221 ``_049485_`` takes the buffered
port on both A2 and B2, and the router by default times inputs that carry one
signal as switching together, which makes the early edge faster. openroad, like
sign-off, takes them one by one. The OAI22 that follows gains 5.6 ps the same
way, at nearly the same input slew, since its A1 and B1 get that signal
through a buffer and an inverter.

Worst rise path from ``s_axil_rready`` to ``u_regs.rdata_q[19]`` (ps):

=============================== ========== ========== =======
Stage                           openroad   router     Gap
=============================== ========== ========== =======
``input485`` BUFx3, A to Y      19.779     19.785     +0.006
``_049485_`` AO221x2, B2 to Y   40.906     26.788     -14.118
``rebuffer6883`` BUFx2, A to Y  31.492     29.742     -1.750
``_049800_`` OAI22x1, A1 to Y   27.715     22.106     -5.609
Wires                           10.240     10.239     -0.001
Data arrival                    130.132    108.660    -21.472
Clock latency at CLK            334.813    334.763    -0.050
Hold time of the flop           7.435      9.147      +1.712
Hold slack                      -220.116   -243.250   -23.134
=============================== ========== ========== =======

The AO221's output slew drops from 47.2 to 32.3 ps with it, which speeds the
buffer, and the sharper edge at D (28.6 against 33.4 ps) asks 1.7 ps more
hold. In release 1.2 the same gate gave 11.2 ps of the 19.75 ps gap. The 1.3
edit hung the new read logic of bit 3 on its output (fanout 5 to 6, 3.9 to 7.9
fF), which raised that to 14.1 ps. With its joint timing turned off the
router's flat port timing equals openroad's within 0.5 ps on all 694 figures,
both on the 1.3 layout and on the 1.2 hand-off folder, where the default gives
17 figures apart.

The released shift-mode model has the same miss (-23.13 ps on the same port).
The release run never timed it, since make stopped at the func check.

Fix
---

``tools/handoff.mk`` takes ``HANDOFF_JOINT_INPUTS`` (0, 1 or empty). Empty,
the default, leaves the router's own setting, as the released views had it.
Set, make writes the setting into ``work/router_settings.tcl``, which
``flow/handoff/timing_model.tcl`` sources before it writes the model, and the
manifest's command line for each model carries ``HANDOFF_JOINT_INPUTS=0``. The
1.0, 1.1 and 1.2 rebuilds set it empty on their sub-make, so a value given to
make does not reach them. The 2.0 grade's target is to pass
``HANDOFF_JOINT_INPUTS=0``.

The s_axil_rready groups of the SS func model, at the first row of each table
(clock slew 0, data slew 0 to 316 ps):

================= ================================= =================================
Group             Released                          HANDOFF_JOINT_INPUTS=0
================= ================================= =================================
hold, rise        235.25 ... 217.33                 212.13 ... 193.59
hold, fall        213.40 ... 173.65                 199.32 ... 158.80
setup, rise       64.20 ... 85.15                   56.91 ... 77.77
setup, fall       76.64 ... 124.25                  70.68 ... 116.85
================= ================================= =================================

With the clock's 8 ps hold uncertainty, 212.13 ps gives -220.13 ps, against
-220.12 ps flat. 32 of the model's 349 pins change: the inputs of the AXI-Lite
address and handshake, ``m_axis_tready``, and the minimum periods of the two
clocks (clk_core 690.76 to 690.66 ps, clk_reg 1,085.53 to 1,074.47 ps).

Results
-------

Port figures of each model against flat openroad timing of the layout, gap =
model minus layout, with every port delay at zero:

============== ======= ================= ================= ================== ==================
Model          Figures Released, worst   Released, result  Fixed, worst       Fixed, result
============== ======= ================= ================= ================== ==================
func, SS       674     -23.13            673 pass, 1 fail  -0.85              674 pass
shift, SS      678     -23.13            677 pass, 1 fail  -0.85              678 pass
func, FF       674     -11.85            674 pass          -0.50              674 pass
============== ======= ================= ================= ================== ==================

``s_axil_rready`` hold, func, SS: layout -220.12 ps, released model -243.25
ps, fixed model -220.13 ps. Setup from the same port goes from -6.09 to -0.13
ps off the layout's 1,304.45 ps. Across all figures the fixed models stay
within +0.72 and -0.85 ps of the layout, and none reads as pessimistic past
2 ps, where twelve did.

Runs, with ``FLOW_HOME`` and ``PDK_ROOT`` set as the project asks:

- ``make handoff-compare HANDOFF_WORK=build/h_handoff/released`` before the
  change, then ``make handoff-check`` and ``make handoff-model-check-shift``
  on that folder: the released failure repeated.
- ``make -k handoff-build handoff-check HANDOFF_WORK=build/h_handoff/fixed
  HANDOFF_JOINT_INPUTS=0``: the check passes in both modes (4 min 10 s).
- The FF row: ``tests/handoff/port_timing.tcl`` in openroad on the FF SPEF
  and in sta on each FF model, and ``model_timing.py compare`` at the
  check's bounds.
- ``tests/handoff/port_timing.tcl`` in the router with joint timing off and
  on, held against openroad's table with ``model_timing.py differ``
  at 0.5 ps, on 1.3 and 1.2.
- After the change: ``make handoff-compare`` (1.3), ``make handoff-1.1`` and
  ``make handoff-1.2``, each in a folder under ``build/h_handoff``: 17 files
  equal to the kept manifest and 4 equal but for their named time stamps,
  and the model check passing with the released views.
- ``make -n handoff-build HANDOFF_JOINT_INPUTS=2`` stops on the bad value,
  and ``make -n handoff-1.2 HANDOFF_JOINT_INPUTS=0`` lists the six model
  commands of 1.2 without the setting.

What is unchecked
-----------------

``make handoff-1.0`` stops in this checkout at its power step, which the
change does not touch, because the 1.0 power reports it copies are not in
``build/power``. We built
its other 15 files with the 1.0 variables and held them against
``handoff/1.0/MANIFEST.rst``: all 15 equal (11 byte for byte, 4 but for the
time stamp). The power reports were not compared.

The model check times SS alone, so the TT models were not held against flat
timing, and FF only in the run above, in func. The models' minimum periods
and clock tree arcs are not compared with anything. Whether switching
together is closer to silicon than sign-off's one-by-one timing was not
studied. The fix makes the models agree with sign-off's timer, which is the
timer the check and the top use. The released 1.3 views and
``build/eco3`` were not rewritten.
