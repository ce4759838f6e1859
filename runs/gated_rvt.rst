Coarse unit clock gates, first layout
=====================================

The frozen layout left idle at 16.6% of the workload against the
specification's 15%. Its idle run spent 5.25 of 6.72 mW in the clock tree,
which ran at full rate above the 781 gates that synthesis infers, and 1.41 mW
in the clock pins of flops. The RTL now stops each large unit's clock at its
root (90ae28d): the pixel path's stages behind one gate, and the highlight
store, the kernel engine and the correction banks behind three gates that
share one level. Each level is a register raised a cycle ahead of the work.
The one-sample tail register of the correction banks came in with it
(4c904a1), since the bench's full-rate case at W = 1,010 fails without it.

Synthesis of 90ae28d gave 43,068 cells (41,946 frozen), 789 gates and 97.9%
of 12,013 flops behind a gate. The layout is the stock flow of 967e369 at 8
threads, and ``make power LAYOUT_STAGE=final`` ran on its routed netlist with
the extracted parasitics (TT, 25 C, cells only):

========== ====================== ======================
Run        Frozen layout (mW)     Gated, RVT tree (mW)
========== ====================== ======================
workload   40.40                  40.70
idle       6.72 (clock 5.25)      1.06 (clock 0.70)
halfrate   19.35                  19.42
========== ====================== ======================

::

    run          cells mW     seq mW    comb mW   clock mW    macros mW
    workload       40.700     16.400     10.600     13.700       58.800
    idle            1.061      0.298      0.062      0.701        2.320
    halfrate       19.420      6.810      4.570      8.040       14.700
    PASS idle/workload 2.6% (at most 15%)
    PASS halfrate/workload 47.7% (at most 50%)

In the bench's idle run the pixel stages' clock was open for 27 of 4,257
cycles and the correction units' for 182, the start-up clear. Half rate
barely moves, since the units' clocks stay open through a frame that moves a
beat every other cycle.

The layout did not close. Sign-off's ``slack`` and ``clocks`` on it
(``--only clocks,slack``) gave:

::

    fail setup/func/SS: -0.00717 ns (at least 0), m_axis_tready to
         u_pixel_path.u_axis_out.m_axis_tuser$_DFFE_PP_/D; 4 of 26613 endpoints miss
    port_skew/func/SS/clk_core: 0.0216 ns (at most 0.03545) ... 0 of 241 port registers over
    clock_skew_ns 0.0676, hold_slack_ns 0.0090, clock_slew_ps 43.0

The core tree's mean insertion at SS grew from 355 to 378 ps, since most
registers now sit two gates deep. The failing paths run from ``m_axis_tready``
(390 ps into the 709 ps period) to the output registers, which stay on the
free clock. Their capture clock takes the early derate on a branch that shares
only the root with the register that the port budgets count from, and three
hold buffers that the tree stage put on the path for the fast corner take the
rest. The tree, not the logic, is the cause, and `gated_slvt`_ follows it.

Tried and left: ``-clone_clock_gates`` for the tree builder, to split the
coarse gates and flatten the tree below them, built the same tree, with no
gate copied.

.. _gated_slvt: gated_slvt.rst
