SLVT clock trees and the routed ECO
===================================

The first layout of the gated RTL (`gated_rvt`_) missed setup by 7 ps at
sign-off on the stream port paths, because most registers now sit two gates
deep and the RVT tree's mean insertion had grown to 378 ps at SS. Three tree
settings were tried on the placement of that layout, each through routing at
a fixed thread count (4 or 8 threads gave the same layout). The figures are
the flow's own, from its extraction of the routed layout.

=============================== ============ ============ ============ ==============
Tree                            CTS latency  Mean at SS   Setup at SS  Register tree
                                (ps)         (ps, final)  (ps, final)  spread (ps)
=============================== ============ ============ ============ ==============
RVT buffers (967e369 settings)  425 to 443   377.7        -11.1        64.0
RVT, ``-clone_clock_gates``     425 to 443   same tree, no gate copied
SLVT buffers                    330 to 344   296.0        +9.7         35.0
SLVT, clusters of 30 in 50 um   328 to 342   288.7        +13.9        61.9
=============================== ============ ============ ============ ==============

The SLVT tree (9b35057) takes 82 ps out of the insertion, and the derates on
the uncommon part of each port path give that back as setup. The larger
clusters bought 4 ps more but doubled the register tree's spread, which the
root delay of ``clk_reg`` is sized from, so they were not taken.

The routed ECO (9b35057, af2d9f4) runs after detailed routing on the flow's
extraction of the routed database. It found no port register 15 ps or more
ahead of the core's mean arrival, then repaired setup and hold at both corners
and routed the changed nets again:

::

    worst slack max 10.22     (before the ECO)
    worst slack min 4.57
    worst slack max 17.64     (after, with a 15 ps setup aim)
    worst slack min 10.35
    ECO cells new or changed: 451
    [INFO DRT-0199]   Number of violations = 0.

With a setup aim of 3 ps the whole sign-off run of that layout (``signoff
run``, commit 3803fe1 less its last change) passed every check but the
record, whose figures had moved with the new RTL: setup +3.6 ps at SS,
hold +10.3 ps at FF, clock skew 47.9 ps, port-register skew 19.3 ps, clock
pin slew 31.9 ps, IR drop 2.30%, 57,157 placed cells at 69.3%, router and DRC
violations 0. The worst path runs from ``scan_in[10]``, 355 ps into the
period, through three hold buffers to the chain head in the output stage,
which sits on the free clock. With the 15 ps aim (3803fe1) sign-off's
``slack`` check gave +7.0 ps at SS on the same path and the same hold.

::

    Startpoint: scan_in[10] (input port clocked by clk_core)
    Endpoint: u_pixel_path.u_axis_out.skid_data[58]$_DFFE_PP_
                                            0.0070   slack (MET)

Setup is thinner than the frozen layout's +19.3 ps. The frozen layout's worst
paths were inside the shading and the kernel lanes, on one gated branch. Here
the worst are port paths whose capture register is on the free clock and
whose budget counts from a register two gates deep, so they carry the early
and late derates on about 300 ps of tree that they do not share. Their hold
padding, which the same derates call for at FF, takes the rest.

.. _gated_rvt: gated_rvt.rst
