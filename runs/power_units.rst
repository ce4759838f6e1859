Power by unit of the frozen layout
==================================

Each power run now writes the power of every cell beside its report, and
``make power`` sums them by unit into ``units.txt`` next to the summary, whose
figures and format are unchanged. Registers and instantiated cells carry their
unit in their hierarchical name. The logic that synthesis builds, and every
cell of the tree and of timing repair, carries none, so each such cell counts
with the unit that most of its loads belong to: enable logic goes with the
registers its gate shields, a hold buffer with the register or SRAM it feeds.
The clock network is taken out of the units and has three rows of its own: the
tree above the gates, the gates, and the tree below them. The registers' own
clock pins stay with their units.

The run
-------

``make power LAYOUT_STAGE=final`` (scripts at b4f7a90) ran on the final
layout of the whole sign-off run (run record Frozen RTL to GDS, and the whole
sign-off run), with its extracted SPEF, at TT, 0.70 V and 25 C. The bench was
that of 0e34896. Every run passed on the netlist, and the windows were those of
the record (49,221, 3,004 and 33,322 core cycles). The summary is the
record's::

    run          cells mW     seq mW    comb mW   clock mW    macros mW
    workload       40.400     16.400     10.600     13.400       58.800
    idle            6.721      1.410      0.060      5.250        2.320
    halfrate       19.350      6.890      4.500      7.960       14.700
    FAIL idle/workload 16.6% (at most 15%)
    PASS halfrate/workload 47.9% (at most 50%)

The cells of each run add up to the report's total less its Macro row within
the report's three digits (40.433 against 40.5, 6.721 against 6.72 and 19.343
against 19.3 mW).

Results
-------

In milliwatts, with each row's share of the run's standard cells:

================================ ================ ================ ================
Unit                             Workload         Idle             Half rate
================================ ================ ================ ================
``u_pixel_path``                 15.302 (37.8%)   0.430 (6.4%)     9.868 (51.0%)
  ``u_axis_in``                  1.123 (2.8%)     0.231 (3.4%)     1.037 (5.4%)
  ``u_axis_out``                 0.510 (1.3%)     0.012 (0.2%)     0.375 (1.9%)
  ``u_correct``                  3.470 (8.6%)     0.020 (0.3%)     2.096 (10.8%)
  ``u_detector``                 0.514 (1.3%)     0.009 (0.1%)     0.296 (1.5%)
  ``u_luma_window``              2.777 (6.9%)     0.031 (0.5%)     1.762 (9.1%)
  ``u_row_delay``                2.238 (5.5%)     0.016 (0.2%)     1.358 (7.0%)
  ``u_shading``                  4.668 (11.5%)    0.109 (1.6%)     2.943 (15.2%)
``u_correction``                 11.441 (28.3%)   0.808 (12.0%)    1.222 (6.3%)
  ``u_corr_banks``               7.170 (17.7%)    0.524 (7.8%)     0.938 (4.8%)
  ``u_highlight_store``          0.082 (0.2%)     0.059 (0.9%)     0.059 (0.3%)
  ``u_kernel_engine``            4.190 (10.4%)    0.225 (3.3%)     0.225 (1.2%)
``u_regs``                       0.163 (0.4%)     0.163 (2.4%)     0.163 (0.8%)
``u_core_ctrl``                  0.073 (0.2%)     0.062 (0.9%)     0.068 (0.4%)
Reset synchronizers (two)        0.006            0.006            0.006
Top-level logic at the ports     0.062 (0.2%)     0.000            0.055 (0.3%)
Clock tree above the gates       4.660 (11.5%)    4.660 (69.3%)    4.660 (24.1%)
Clock gates                      1.914 (4.7%)     0.437 (6.5%)     1.018 (5.3%)
Clock tree below the gates       6.813 (16.9%)    0.156 (2.3%)     2.284 (11.8%)
Standard cells                   40.433           6.721            19.343
Macros (left out)                58.843           2.320            14.699
================================ ================ ================ ================

The sub-units of ``u_pixel_path`` and ``u_correction`` add up to their unit
(``u_pixel_path`` has 0.002 mW of cells of its own). Fill, decap and tap cells
draw nothing at TT.

When the design is idle, the clock tree above the gates is 69% of the
standard cells' power, and it costs as much as in the workload. The units
together take 1.47 mW, most of it the clock pins of registers that have no
gate or whose gate stays open (``u_corr_banks``, ``u_kernel_engine``,
``u_axis_in`` and ``u_regs``). In the workload the pixel path takes the most,
then the correction banks, and the clock network as a whole takes 13.4 mW.
The half-rate run pays the same 4.66 mW above the gates for half the traffic,
and its kernel engine draws no more than when idle.

The check
---------

``units.txt`` is written only when every run's cell file is read whole and
adds up to its report. Each of these inputs made it stop with exit 1:

* a cell file that is missing: ``FAIL idle: [Errno 2] No such file or
  directory``;
* a cell file without the rows of the tree above the gates: ``FAIL idle: the
  cells add up to 2.062 mW, the report to 6.720 mW``;
* a report without its Total row: ``FAIL idle: ... no complete power table``.

Not checked here
----------------

Where a cell without a name drives loads in more than one unit, the unit with
the most loads takes it all. Power is at TT alone, glitches are not simulated,
and the macros' own power is listed but not split.
