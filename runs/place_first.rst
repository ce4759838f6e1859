First placement of the full netlist
===================================

These runs took the full netlist through the floorplan, macro placement,
power grid, scan swap and stitch and placement with ``make place``, and were
judged with ``make place-report``, ``make place-ir`` and ``make
floorplan-check``. Timing is at SS with the functional and shift modes'
constraints, 5% derates and the specification's uncertainty, with ideal
clocks and placement parasitics. The last run is on the netlist of the
``effort_high`` synthesis (42,910 cells).

Cause and fix
-------------

The first run placed the netlist without any setup repair after placement
and missed the core clock by 186 ps. The worst paths were the blend
multiply from the held ``cfg_blend_weight`` register and the shading
multiply, both chains of RVT full adders that synthesis had estimated within
13 ps. Their wires were short, so the miss was in the cells. A setup repair
on the legal placement (sizing, threshold swaps and 1,209 buffers) closed it
to +14 ps, and the scan flops were left free for sizing, which they had not
been.

The lower tier could not hold the plan's arrangement. With the gain tiles in
it, it needed 240.6 um of a 223.8 um core before any of the banks'
pipelines, so the tiles moved to the north edge. The bank channels then had
16.0 um each against 24.2 um for their whole pipelines, and 43% of the
pipeline beyond the pin registers fits inside (Dibber-UDC floorplan,
Macros).

The register slave's registers had spread along the north edge as far as
x = 114 um. A fence over the north-west corner holds them there now, and
func slack stayed positive.

The estimated static drop on VSS was 3.1% in the row over each delay
column, whose rails had no via up because the core straps stopped 1 um from
the macro. At 0.5 um the worst drop fell to 1.9%.

Results
-------

======================= =========== =========== ========== =========== =====
Run                     func WNS    func TNS    shift WNS  Utilization Drop
                        (ps)        (ps)        (ps)
======================= =========== =========== ========== =========== =====
No repair at placement  -186.4      -29,017     +2,623     66.7%       \-
Setup repair            +14.0       0           +2,595     66.3%       \-
Register slave fenced   +18.5       0           +2,553     66.0%       3.1%
Straps 0.5 um from SRAM +12.8       0           +2,627     66.5%       1.9%
======================= =========== =========== ========== =========== =====

The first three rows are on an earlier netlist of the same RTL (44,073
cells); the last is on the ``effort_high`` netlist. The placed block has
49,798 cells and 5,799 taps, 8,248 um2 of cells, in a core of 223.776 x
139.860 um. The target at placement was -35 ps, and both modes meet it.

Worst paths in func (slack in ps, logic depth in cell levels):

======= ===== ================================================ ==================================================
Slack   Depth Start                                            End
======= ===== ================================================ ==================================================
+12.8   17    ``u_luma_window.window_luma[114]``               ``u_correct.s7_row_sum[1][1][12]``
+15.7   17    ``u_corr_banks.sample_q[20]``                    ``u_correct.s7_difference[1][16]``
+15.9   19    ``gen_lane[5].u_lane.operand_tap[2]``            ``gen_lane[5].u_lane.product[12]``
+16.1   21    ``gen_lane[1].u_lane.operand_tap[3]``            ``gen_lane[1].u_lane.product[12]``
+16.9   21    ``u_core_ctrl.cfg_blend_weight[2]``              ``u_correct.s9_blend[1][28]``
======= ===== ================================================ ==================================================

The kernel lanes' products (depth 16 to 22) and the blend (depth 21 from a
configuration register) are the paths to shorten in the RTL if the tree and
routing take more than 13 ps. In shift the worst path is +2,627 ps, from
``s_axil_rready`` into the register slave's read data.

``m_axis_tready`` reaches the hold select of the 98 output registers and the
skid buffer through the enables of 17 clock gates. Those registers spread
from x = 44 to 203 um. Its latest arrival is 596 ps, 206 ps after its
390 ps input delay and within the 270 ps planned, with 53.9 ps of slack.

The floorplan check passed all ten items on the placed DEF. On a copy of it
with the west delay macro turned to R0 and the two ``tuser`` pins swapped it
failed, as it should::

    FAIL macros: u_pixel_path.u_row_delay.u_delay_ram0.u_macro faces the die edge
    FAIL pins: south pin 2 out of order; south pitch broken at pin 2; south pitch broken at pin 3
    floorplan check: 8 passed, 2 failed

The early sign-off run on the placed DEF (lock, placement taps, sdc,
constrained and exceptions) passed, as PARTIAL.

Not checked
-----------

Hold, the clock trees, routing and the routed drop are later steps and were
not run. The drop is an estimate from vectorless cell power without the
clock tree. The hold-buffer strips are hard blockages, and the hook that
removes them ahead of the clock tree was tried only on the placed database. The power grid reports 122 M4 to M5 vias that it
could not place at the east edge of each kernel macro, where the macro grid's
strap meets the end of its supply pins; the other vias of those macros are
in place. The scan chains were traced by the check but not shifted in
simulation.
