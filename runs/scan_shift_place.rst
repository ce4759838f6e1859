Scan shift of the layout's netlist
==================================

The 16 scan chains of the placed layout were shifted in gate-level simulation
with ``make scan-sim`` (scripts at commit 536e4b9). The netlist was written
from ``3_place.def`` of the high-effort synthesis (RTL at 31d86f0). Both
clocks ran at 5 ns in phase with ``scan_en`` and ``scan_mode`` at 1, and each
scan input took a pseudo-random stream of 1,478 bits. Chain lengths come
from the stitch report and each chain's polarity from the netlist, traced
back from ``scan_out`` through the flops' QN and any repair inverters.

Result
------

Every chain fails: no scan output ever leaves X. The chains themselves are
stitched correctly, but most of their flops are never clocked in shift.

Cause
-----

Synthesis inferred 1,961 of the 1,987 clock gates, and it ties their test
enable (SE) low with a tie cell. Only the 26 gates that the SRAM wrappers
instantiate take ``scan_mode``. In shift, a flop behind an inferred gate
therefore clocks only when the gate's functional enable is 1, which the
shifting state does not hold. This breaks the plan's rule that
``scan_mode`` holds the clock gates' test enables on (Dibber-UDC design plan,
Clocks, resets and modes). The fix belongs in synthesis, which should connect
the inferred gates' test enable to ``scan_mode``.

To tell this fault apart from the chains', ``make scan-sim-open`` runs the
same check on a copy whose tied-low test enables take ``scan_mode``. All 16
chains then shift correctly. ``make scan-sim-broken`` on that copy swaps the
scan inputs of the 100th and 200th flop of chain 0, and the check fails on
chain 0 alone.

================================== ====== ============ ===================================
Netlist                            Chains Bits checked Result
================================== ====== ============ ===================================
Placed, as written from the DEF    16     12,110       FAIL, every bit X
Copy with the gates' SE on         16     12,110       PASS, none wrong
``scan_mode``
The same with two scan inputs      16     12,110       FAIL, chain 0 has 392 of 749 wrong,
swapped in chain 0                                     the others none
================================== ====== ============ ===================================

Chain lengths are 730 or 731 flops for the 15 core chains and 594 for the
register chain, 11,554 scan flops in all. Chains 1, 2, 4, 5, 7, 8, 10, 11, 13
and 14 invert, the others do not.

After the fix
-------------

Commit 393e903 moves the test enable of every clock gate to ``scan_mode`` in
the layout's scan swap. The RTL at d80a850 was then synthesized, placed and
taken to the final stage again, and ``make scan-sim`` passed on both the
placed and the final netlist: every chain gave its stream back with no
wrong bit. The chains now hold 760 or 761 flops on the core clock and 594 on
the register clock (11,999 in all), and 12,625 bits were checked. Chains 2,
5, 8, 11 and 14 invert. ``make scan-sim-broken`` on the placed netlist
itself fails on chain 0 (405 of 779 bits wrong) and on no other chain.

Not checked here: shift at speed or with the layout's delays (the cells'
timing was off), and capture.
