Scan shift of the final layout, with the SRAM enables
=====================================================

In shift, ``scan_en`` holds every SRAM macro's chip and write enables off
(Dibber-UDC design plan, Clocks, resets and modes). The wrappers AND each
enable with ``~scan_en``, and the macro clocks keep running because their
gates take ``scan_mode`` as test enable. A macro that saw an enable during
shift would read or write on every shift cycle, so the shift bench now checks
the enables along with the chains.

The bench finds the macros in the netlist by their cell names: every instance
whose cell has a LEF of class BLOCK in the ASAP7 platform counts as a macro.
The enable pins come from the same LEF, ``ce_in`` and ``we_in`` on the
``fakeram`` macros and ``ren_in`` and ``wen_in`` on ``fakeregfile_128x64``
(its Liberty has the same names). After every shift edge the bench reads each
enable pin at the macro and fails on any value but 0, X included. It also
fails unless the number of macros it checked equals the number in the
netlist.

The run
-------

``make scan-sim LAYOUT_STAGE=final`` ran with the scripts of d979445 on the
final layout in ``build/flow``. That layout has 57,952 cells beside the 18
macros and 2,059 clock gates, the count of the ``route_signoff`` run in the
runs table. The netlist was written from a copy of its ``6_final.def``, and
the chain lengths come from the stitch report of the same run. Both clocks ran
at 5 ns in phase with ``scan_en`` and ``scan_mode`` at 1 and the resets high.
Each chain took a pseudo-random stream of 1,538 bits, twice the longest chain
and 16 more.

The same command, with ``LAYOUT_RESULTS`` and ``SCAN_REPORT`` pointed at a
copy of its results, also ran on the layout of the final sign-off record
(781 clock gates).

Result
------

Both layouts pass. Every chain gave its stream back with no wrong bit, and no
macro enable left 0 in any shift cycle::

    chain 14: length 761, inverting, 778 bits checked, 0 wrong
    chain 15: length 594, not inverting, 945 bits checked, 0 wrong
    sram enables: 18 macros checked of 18 in the netlist, 36 pins, 55368 checks, 0 not low (0 at 1)
    SCAN PASS

=============================== ================== ==================
Figure                          ``build/flow``     Final sign-off
                                layout             layout
=============================== ================== ==================
Chains on ``clk_core``          15 of 760 or 761   15 of 756 or 757
Chain on ``clk_reg``            1 of 594           1 of 594
Scan flops                      11,999             11,937
Inverting chains                2, 5, 8, 11, 14    4, 9, 14
Bits checked, wrong             12,625, 0          12,559, 0
Macros checked, in the netlist  18, 18             18, 18
Enable pins, checks, not low    36, 55,368, 0      36, 55,080, 0
Result                          SCAN PASS          SCAN PASS
=============================== ================== ==================

The macros checked are the 8 ``fakeregfile_128x64`` of the correction rows,
6 ``fakeram_256x64`` (gain tiles, highlight lists and luma lines), 2
``fakeram_256x128`` (one-row RGB delay) and 2 ``fakeram7_64x256``
(kernels). The trace of each run lists them with their pins.

The check fails on bad inputs
-----------------------------

``make scan-sim-enable-broken LAYOUT_STAGE=final`` runs two bad inputs, and
both must end in SCAN FAIL with every chain still right.

=========================================== ==================================================
Input                                       Result
=========================================== ==================================================
Netlist copy in which ``ren_in`` of the     FAIL: 971 of 55,368 checks not low, 591 at 1 and
first correction bank's register file       380 at X (the flop is X until the stream reaches
takes QN of flop 380 of chain 0             it), every chain right
Probes short of the last macro, on the      FAIL: 17 macros checked of 18 in the netlist,
netlist itself                              no enable high
Two scan inputs of chain 0 swapped          FAIL on chain 0 alone (398 of 779 bits wrong),
(``make scan-sim-broken``)                  enables all low
=========================================== ==================================================

The first errors of the tied copy::

    ERROR: tests/scan/scan_tb.sv:121: sram u_correction.u_corr_banks.gen_bank[0].u_bank_ram.u_macro ren_in is x in shift cycle 0
    sram enables: 18 macros checked of 18 in the netlist, 36 pins, 55368 checks, 971 not low (591 at 1)
    SCAN FAIL

Run times
---------

On the shared machine with 4 simulator threads, ``make scan-sim`` took 19 s
from the DEF (netlist, cell models and the simulation), and 6 s again with
the netlist and the compiled design kept. The two bad inputs took 15 s and
the swapped chain 9 s.

Not checked
-----------

The cells' timing was off, so neither shift at speed nor a glitch on an
enable between clock edges was simulated. ``scan_en`` was held at 1 from the
start, so the entry into shift and capture were not run. The platform's own
Verilog model of ``fakeregfile_128x64`` names its pins ``ce_in`` and
``we_in``, unlike its LEF and Liberty. The bench uses the project's model,
whose pins match the LEF.
