Synthesis at high effort
========================

The RTL at commit c4934df was synthesized twice with ``make synth``'s script,
once at the default (medium) effort and once at high effort, which also
builds at medium effort and keeps the better netlist. Both were proved equal
to the RTL.

================================ ============ ============
Figure                           Medium       High
================================ ============ ============
Cells (macros included)          44,477       42,910
Standard cell area (um2)         7,093        6,985
SLVT cells                       7,037        4,880
SLVT share                       15.8%        11.4%
Flops behind a clock gate        97.7%        97.7%
Worst slack, synthesis estimate  -12 ps       -10 ps
Unrepaired TNS (ideal clocks)    -35.9 ns     -28.0 ns
Run time                         24 s         63 s
================================ ============ ============

High effort is better on every figure for about a minute more, so the
synthesis script now uses it. The latest path at the estimate is the same in
both, from the core reset synchronizer's second stage
(``u_core_reset_sync.stage2_n``) to the port ``s_axis_tready``. The tool's
lines are in ``tools/logs/synth_effort_high.txt``.

``s_axis_tready`` is gated by the synchronized core reset after its register,
so the port sees a gate behind the flop. The estimate also takes an output on a
real clock to lose the tree's depth, which sign-off's budgets from the mean
arrival give back, so the miss is smaller than shown. Driving the port straight
from a register that the reset clears would remove it.

Not checked here: placement, hold and the shift mode.
