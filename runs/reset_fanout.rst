Raw reset fan-out
=================

Each domain's raw reset (``rst_core_n``, ``rst_reg_n``) goes through its own
``udc_reset_sync``, so that only the synchronizer's first stage ever sees a
raw reset edge (Dibber-UDC design plan, Clocks, resets and modes). In the RTL
both stages are plain flops on the domain's clock with no reset of their own.
The raw reset is the data input of the first stage, the second stage takes
the first, and ``scan_mode`` is ORed onto the second stage's output. Both
edges of the reset are therefore synchronized, and no flop of the design
takes a raw reset at an asynchronous pin. The scan bypass OR sits behind the
second stage, off the raw reset's path.

``make reset-fanout`` checks this on the gate-level netlists. From each raw
reset port it follows every net forward through combinational cells, whose
pin functions come from the ASAP7 Liberty (the hold delay cells included),
and lists every sequential pin that it reaches. A port passes only if all of
them belong to one two-stage synchronizer: the data or reset pins of its
first stage, or the reset pins of its second. The first stage is found by
structure, as the reached flop whose output reaches, through buffers and
inverters alone, the data pin of exactly one other flop on the same clock.
A macro, latch, clock gate, output port or cell without Liberty on the path
fails the port, as does a second reached flop or none at all.

Results
-------

Every netlist passes. On the ``build/flow`` layout's netlist::

    rst_core_n: through 2 combinational cells, HB4xp67_ASAP7_75t_R x2
    rst_core_n: first stage u_core_reset_sync.stage1_n$_DFF_P_ (DFFHQNx1_ASAP7_75t_R, clock clk_core)
    rst_core_n: second stage u_core_reset_sync.stage2_n$_DFF_P_ (DFFHQNx1_ASAP7_75t_SL), through INVx1_ASAP7_75t_R
    rst_core_n: reaches D (data) of u_core_reset_sync.stage1_n$_DFF_P_ (DFFHQNx1_ASAP7_75t_R), first stage: ok
    rst_core_n: PASS
    rst_reg_n: through 2 combinational cells, HB4xp67_ASAP7_75t_R x2
    rst_reg_n: first stage u_reg_reset_sync.stage1_n$_DFF_P_ (DFFHQNx1_ASAP7_75t_R, clock clk_reg)
    rst_reg_n: second stage u_reg_reset_sync.stage2_n$_DFF_P_ (DFFHQNx1_ASAP7_75t_R), through INVxp33_ASAP7_75t_R
    rst_reg_n: reaches D (data) of u_reg_reset_sync.stage1_n$_DFF_P_ (DFFHQNx1_ASAP7_75t_R), first stage: ok
    rst_reg_n: PASS
    RESET FANOUT PASS

==================================== ========= ============================ ========
Netlist                              Instances Cells passed, each port      Result
==================================== ========= ============================ ========
``build/flow`` layout, ``6_final.v`` 57,970    2 hold delay cells (HB4xp67) PASS
Its synthesized netlist              43,637    none                         PASS
(``1_2_yosys.v``)
``build/synth/dibber_udc.v``         41,964    none                         PASS
Final sign-off layout, ``6_final.v`` 56,878    2 hold delay cells (HB4xp67) PASS
Its synthesized netlist              41,964    none                         PASS
==================================== ========= ============================ ========

On every netlist each port reaches one pin, the D of its own first stage,
and the two stages of each synchronizer hang on the same clock port. The
synthesized netlist in ``build/synth`` is that of the current synthesis
settings, byte for byte the one that the final sign-off layout was made
from. The ``build/flow`` layout was made from the settings before
``-min_bits 16``, whose netlist the flow kept as ``1_2_yosys.v``.

The two layouts were read from their results folders, the sign-off one from
a copy outside ``build/flow``, with ``RESET_NETLISTS`` set to the files in
the table.

The check fails on a bad input
------------------------------

``make reset-fanout-broken`` writes a copy of the layout's netlist in which
``rst_core_n`` also drives the D pin of the first flop that the reset does
not reach (``u_core_ctrl.cfg_blend_weight[0]``), and the check must fail::

    rst_core_n: reaches D (data) of u_core_ctrl.cfg_blend_weight[0]$_DFFE_PP_ (SDFHx4_ASAP7_75t_SL), not a synchronizer stage: not allowed
    rst_core_n: reaches D (data) of u_core_reset_sync.stage1_n$_DFF_P_ (DFFHQNx1_ASAP7_75t_R), first stage: ok
    rst_core_n: FAIL
    rst_reg_n: PASS
    RESET FANOUT FAIL

The rule for asynchronous stages was tried on a small netlist of two
``DFFASRHQNx1`` flops with the reset on both stages' reset pins, which
passed, and with the reset also on the second stage's D, which failed. That
netlist is not kept.

Run times
---------

``make reset-fanout`` took 27 s for the two netlists on the shared machine,
about half of it reading the Liberty once for each, and ``make
reset-fanout-broken`` 25 s.

The first version of the make include named the two netlists as
prerequisites. Because the checkout's sources were newer than the
synthesized netlist, make ran synthesis into ``build/synth`` before the
check. The netlists are now read in place and never built by the check.

What this check does not show
-----------------------------

The check is structural. It shows where the raw resets go, not when their
edges arrive. A raw reset edge a few picoseconds before a clock edge is a
metastability matter of the first stage, and no simulation here shows it.
The synchronizer's second stage is what bounds it, by giving the first stage
a full clock cycle to settle. Nor does the check cover the synchronized
resets beyond the second stage, the minimum reset length of eight cycles, or
the crossing between the two domains when one is reset alone.
