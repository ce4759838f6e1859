First routed layout
===================

The placed block of commit ccc8a15 was taken through the clock trees, timing
repair at the slow and fast corners, global and detailed routing, fill, the
GDS merge and the final reports with ``make final`` at commit cb974a1, in
``build/flow`` (variant ``base``). Sign-off was then run on its DEF with
``--only slack,electrical,clocks``.

What it took to route
---------------------

The first global routing stopped in pin access: none of the 3,850
SRAM pins had an access point. The macros stand on the site grid, which puts
their M4 pins half a track off the M4 tracks. The clock tree step now moves
each macro by a few nanometres onto the tracks and builds the grid again.
Detailed routing then left violations at the pin edges of some of the banks,
each against the macro's own M4 supply pins. Which banks failed followed the
place of the first M3 and M5 tracks inside the pin edge, so each macro also
moves in x until both sit 24 to 40 nm inside it.

=================================== ================ ====================
Macro placement                     Router DRC       Where
=================================== ================ ====================
As placed                           no access point  every SRAM pin
On M4 tracks                        1,048            banks 2, 4 and 7
On M4 tracks, M5 inset 30 nm        150              banks 0 and 4
On M4 tracks, M3 and M5 inset       0
=================================== ================ ====================

Results
-------

The flow's own figures come from its extraction with the SPEF read for each
corner. Sign-off's are from its own extraction.

=============================== ============= ============= ==============
Figure                          Flow, SS      Flow, FF      Sign-off
=============================== ============= ============= ==============
Setup WNS, func (ps)            +1.0          +137.0        +3.2 (SS)
Setup TNS, func (ps)            0             0             0
Hold WNS, func (ps)             +22.2         +2.0          +1.6 (FF)
Hold WNS, shift (ps)            not timed     not timed     -53.7 (SS)
Slew over the limit             \-            \-            16 pins
Global route overflow           55 tracks on 54 edges
Router DRC                      0
Standard cells                  58,655 (8,588 repair and hold buffers)
Area                            21,802 um2 with the macros, 70%
=============================== ============= ============= ==============

Both trees passed sign-off's clock checks. Insertion is the mean arrival at
the registers, as sign-off measures it.

======== ============ ============ ============ ================= ===========
Clock    SS (ps)      TT (ps)      FF (ps)      Port registers    TT slew
======== ============ ============ ============ ================= ===========
clk_core 342          246          191          within 5 ps       \-
clk_reg  370          263          201          within 41 ps      \-
both     \-           \-           \-           \-                50.5 ps
======== ============ ============ ============ ================= ===========

The register tree came out 28 ps later than the core tree at SS, against a
limit of 30. Its root delay was sized on the placement estimate, which puts
the long core tree later than extraction does.

Open after this run
-------------------

* Shift-mode hold from ``rst_reg_n`` into its synchronizer's first stage
  (-54 ps at SS, two endpoints). The flow times only the functional mode, in
  which the raw resets carry no hold check.
* 16 hold delay cells drive their loads with 321 to 356 ps of slew at SS,
  over the 320 ps limit. They were added after the last slew repair.
* The 55 tracks of overflow lie beside the upper tier's west macros. They
  count against the stock reserve of a quarter of each layer, and detailed
  routing filled them without a violation.
* The clock gate of ``u_delay_ram0`` found no room beside its SRAM, and its
  gated wire gives 77 ps of slew at the SRAM's clock pin at TT.
* The worst setup paths run from ``m_axis_tready`` into clock gate enables.

Stage times on 8 threads: clock tree and repair 47 s, global route and repair
40 s, detailed route 14 s, fill 2 s, final report 20 s, GDS merge 16 s.
