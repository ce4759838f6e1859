Runs
====

One row for each run that decided something, with its record beside this
file. Slacks are in picoseconds at the slow corner (SS) in the functional
mode, from sign-off (s/o) or the flow's own extraction (flow); hold is the
worst over both modes and corners. A dash means the stage does not give the
figure yet.

============================ ========== ====== ========== ======== ====== ========= ====== =================
Run                          Stage      Cells  WNS (ps)   TNS (ps) Hold   Overflow  DRC    Area (um2)
============================ ========== ====== ========== ======== ====== ========= ====== =================
`synth_full_rtl`_ (10babc9)  synthesis  43,851 -12 (est.) \-       \-     \-        \-     19,053 (6,937 in
                                                                                           standard cells)
`effort_high`_ (c4934df)     synthesis  42,910 -10 (est.) \-       \-     \-        \-     19,101 (6,985 in
                                                                                           standard cells)
`place_first`_ (ccc8a15)     placement  49,798 +12.8      0        \-     \-        \-     20,630 (8,248 in
                                                                                           standard cells)
`route_first`_ (cb974a1)     final      58,655 +3.2 (s/o) 0        -53.7  55        0      21,802 (9,251 in
                                                                                           standard cells)
`route_balanced`_ (50d8341)  final      57,874 +19.6      0        +1.8   0         0      21,751 (9,200 in
                                        (s/o)                                              standard cells)
`route_signoff`_ (3a74c03)   final      57,952 +15.3      0        +8.8   0         0      21,852 (9,301 in
                                        (s/o)                                              standard cells)
`final_signoff`_ (967e369)   final      56,860 +16.7      0        +5.9   0         0      21,347 (8,797 in
                                        (flow)                                             standard cells)
`gated_rvt`_ (90ae28d)       final      \-     -7.2 (s/o) -20.9    +9.0   0         0      \-
`gated_slvt`_ (3803fe1)      final      57,157 +7.0 (s/o) 0        +10.3  0         0      21,255 (8,873 in
                                                                                           standard cells)
`release`_ (185ca75)         final      57,157 +7.0 (s/o) 0        +10.3  0         0      21,255 (8,873 in
                                                                                           standard cells)
`eco1`_ (d958bbb)            ECO, final 57,447 +5.8 (s/o) 0        +10.3  0         0      21,299 (8,917 in
                                                                                           standard cells)
`release_1_1`_ (2984449)     ECO, final 57,447 +5.8 (s/o) 0        +10.3  0         0      21,299 (8,917 in
                                                                                           standard cells)
`eco2`_ (1bc1b83)            ECO, final 58,699 +3.9 (s/o) 0        +6.6   0         0      21,479 (9,098 in
                                                                                           standard cells)
`release_1_2`_ (6b0ecff)     ECO, final 58,699 +3.9 (s/o) 0        +6.6   0         0      21,479 (9,098 in
                                                                                           standard cells)
`eco3`_ (87226c4)            ECO, final 58,699 +3.9 (s/o) 0        +6.6   0         0      21,479 (9,098 in
                                                                                           standard cells)
`release_1_3`_ (c767a7c)     ECO, final 58,699 +3.9 (s/o) 0        +6.6   0         0      21,479 (9,098 in
                                                                                           standard cells)
`grade_1500`_ (628dfc4)      final,     60,493 +14.8      0        +6.5   0         0      22,074 (9,692 in
                             666 ps            (s/o)                                       standard cells)
`release_2_0`_ (daf9312)     final,     60,493 +14.8      0        +6.5   0         0      22,074 (9,692 in
                             666 ps            (s/o)                                       standard cells)
`lanes2_first`_ (5eaa178)    final, two 49,995 +18.5      0        +9.9   0         0      18,455 (7,781 in
                             lanes             (s/o)                                       standard cells)
`port_mends`_ 1.4 (5189af1)  final      \-     +13.9      0        +9.1   0         0      \-
                                               (flow)
`port_mends`_ 2.1 (2c7c52c)  final,     \-     +11.2      0        +8.9   0         0      \-
                             666 ps            (flow)
`port_mends`_ 3.0 (168eafa)  final, two \-     +15.9      0        +9.9   0         0      \-
                             lanes             (flow)
`ci_lanes`_ (da3e80e)        CI, five   \-     \-         \-       \-     \-        0      \-
                             layouts
`enable_mends`_ 1.5          final      59,243 +17.4      0        +9.6   0         0      21,550 (9,168 in
(db61871)                                      (s/o)                                       standard cells)
`enable_mends`_ 2.2          final,     59,732 +24.0      0        +7.9   0         0      22,029 (9,648 in
(db61871)                    666 ps            (s/o)                                       standard cells)
`enable_mends`_ 3.0          final, two 51,711 +16.0      0        +7.3   0         0      18,551 (7,877 in
(270a649)                    lanes             (s/o)                                       standard cells)
`ci_lanes`_ (f5bb057)        CI, five   \-     \-         \-       \-     \-        0      \-
                             layouts
============================ ========== ====== ========== ======== ====== ========= ====== =================

.. _synth_full_rtl: synth_full_rtl.rst
.. _effort_high: synth_effort_high.rst
.. _place_first: place_first.rst
.. _route_first: route_first.rst
.. _route_balanced: route_balanced.rst
.. _route_signoff: route_signoff.rst
.. _final_signoff: final_signoff.rst
.. _gated_rvt: gated_rvt.rst
.. _gated_slvt: gated_slvt.rst
.. _release: release.rst
.. _eco1: eco1.rst
.. _release_1_1: release_1_1.rst
.. _eco2: eco2.rst
.. _release_1_2: release_1_2.rst
.. _eco3: eco3.rst
.. _release_1_3: release_1_3.rst
.. _grade_1500: grade_1500.rst
.. _release_2_0: release_2_0.rst
.. _lanes2_first: lanes2_first.rst
.. _port_mends: port_mends.rst
.. _ci_lanes: ci_lanes.rst
.. _enable_mends: enable_mends.rst
