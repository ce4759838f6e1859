Runs
====

One row for each run that decided something, with its record beside this
file. Slacks are in picoseconds at the slow corner (SS) in the functional
mode. A dash means the stage does not give the figure yet.

============================ ========== ====== ========== ======== ====== ========= ====== =================
Run                          Stage      Cells  WNS (ps)   TNS (ps) Hold   Overflow  DRC    Area (um2)
============================ ========== ====== ========== ======== ====== ========= ====== =================
`synth_full_rtl`_ (10babc9)  synthesis  43,851 -12 (est.) \-       \-     \-        \-     19,053 (6,937 in
                                                                                           standard cells)
`effort_high`_ (c4934df)     synthesis  42,910 -10 (est.) \-       \-     \-        \-     19,101 (6,985 in
                                                                                           standard cells)
`place_first`_ (ccc8a15)     placement  49,798 +12.8      0        \-     \-        \-     20,630 (8,248 in
                                                                                           standard cells)
============================ ========== ====== ========== ======== ====== ========= ====== =================

.. _synth_full_rtl: synth_full_rtl.rst
.. _effort_high: synth_effort_high.rst
.. _place_first: place_first.rst
