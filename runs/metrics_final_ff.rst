Register and tree metrics of the final layout at FF
===================================================

``make metrics METRICS_CORNERS=FF LAYOUT_STAGE=final`` was run on the final
layout of the frozen RTL, the one that passed the whole sign-off run (run
record Frozen RTL to GDS, and the whole sign-off run): its ``6_final.def``
with the extracted ``6_final.spef``. The flow's slow and fast SPEF files of
this layout are identical to that one, so the corner differs from the TT run
in its Liberty alone. The run took 116 s, side by side with the SS run.

=================================== ================================= ======
Figure                              Value                             Result
=================================== ================================= ======
Flops behind a clock gate           93.5% (11,168 of 11,941)          PASS
SLVT cells                          16.2% (9,219 of 56,860), 13.7% of PASS
                                    their area
Utilization (core 30,936 um2)       69.0%                             PASS
``clk_core`` port registers (202)   196.2 ps mean insertion, 187.9    PASS
                                    to 202.5, skew 14.6 ps
``clk_reg`` port registers (104)    196.2 ps mean insertion, 192.1    PASS
                                    to 199.5, skew 7.4 ps
Gap between the mean insertions     0.1 ps (at most 30 ps)            PASS
=================================== ================================= ======

The three shares come from the layout alone and match the TT run of the same
layout. At FF the two trees' mean insertions are level, against 6.8 ps apart
at TT and 18.9 ps at SS.

The report's lines::

    PASS gated_flops 93.5% (11168 of 11941 flops behind a clock gate, at least 90%)
    PASS slvt_cells 16.2% (9219 of 56860 standard cells, 13.7% of their area, at most 35%)
    PASS utilization 69.0% (cells, taps and macros over a core of 30936 um2, at most 75%)
    PASS tree clk_core FF: 202 port registers, insertion 196.2 ps mean (187.9 to 202.5), skew 14.6 ps
    PASS tree clk_reg FF: 104 port registers, insertion 196.2 ps mean (192.1 to 199.5), skew 7.4 ps
    PASS balance FF: mean insertions 0.1 ps apart at the port registers (at most 30 ps)

Not checked here: registers that reach a port only through a macro, and the
shift mode.
