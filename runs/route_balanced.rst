Balanced trees and SRAM clocks
==============================

The layout of commit 50d8341 was built with ``make final`` from the same
placement as `route_first`_ and checked with sign-off's slack, electrical and
clock checks. It carries the fixes for what the first run left open.

.. _route_first: route_first.rst

Changes
-------

* The register tree's root delay is sized to end 18 ps ahead of the core
  tree on the placement estimate. The first run showed the estimate putting
  the long core tree later, against the register tree, than extraction does.
  Three BUFx4 stages now stand at the root, where the first run had four.
* A SRAM clock gate that found no room beside its pin drives the pin through
  a BUFx12f placed there (two of the 26 gated SRAM clocks). Each of the 24
  gates on a leaf buffer then takes its clock from that buffer's input, which
  gives back the gate's own delay. The SRAMs are now clocked with the
  registers rather than up to 66 ps after them.
* The 250 clock gates whose enables had less than 25 ps of slack after the
  tree take the SLVT cell of the same drive, whose setup time is about 20 ps
  shorter. The worst paths end at gates fed from ``m_axis_tready``.
* Two HB4xp67 delay cells stand behind each raw reset port, for the shift
  mode's hold into the synchronizers.
* Slew and then hold are repaired once more after the global route's own
  repair.
* Clock nets route on M4 to M7, and the global router holds back 10% of each
  layer, against the platform's 25%.

Results
-------

=============================== ================ ================
Figure                          `route_first`_   This run
=============================== ================ ================
Setup WNS, sign-off SS (ps)     +3.2             +19.6
Hold WNS, sign-off (ps)         -53.7 (shift)    +1.8 (func, FF)
Slew over the limit             16 pins          12 pins
Global route overflow           55               0
Router DRC                      0                0
Repair and hold buffers         8,588            7,953
Area (um2)                      21,802 (70%)     21,751 (69%)
clk_core insertion SS/TT/FF     342/246/191      341/246/192
clk_reg insertion SS/TT/FF      370/263/201      345/247/190
Register clock slew at TT (ps)  50.5             51.3
=============================== ================ ================

The flow's own extraction gave +10.8 ps of setup at SS and +4.5 ps of hold at
FF.

The 12 pins over the slew limit are inverters in the scan enable tree, on a
net driven by an INVx1 (0.339 ns at SS). Both modes hold ``scan_en`` by case
analysis, so no repair had seen that tree's slew. The next run frees it for
the slew repair after global routing.

Stage times on 8 threads: clock tree and repair 90 s, global route and repair
33 s, detailed route 19 s, fill 2 s, final report 21 s, GDS merge 21 s.
