Dibber-UDC release notes
========================

Releases 1.5 and 2.2
--------------------

Releases 1.5 and 2.2 mend two cases in which a fall of ENABLE broke the rule
of releases 1.4 and 2.1, and the two-lane derivative carries the same mends.
Release 1.5 is a new layout of the 1.4 function at 709 ps and release 2.2 a
new layout of the 2.1 function at 666 ps, each from its own synthesis, in the
die, core, pins, pin order and supply pins of 1.x, so both drop into the slot
of the block they replace. The figures come from the run record ENABLE mends
(``runs/enable_mends.rst``): the layouts were made at commit cbd19e8 and
signed off at commit db61871.

For software:

- ID reads 0x5544_C05n in 1.5 (REVISION 5) and 0x5544_C12n in 2.2 (GRADE 1,
  REVISION 2). Registers, tables and figures are those of 1.4 and 2.1.
- A fall of ENABLE during the start-up clear stops the core when the clear
  ends, and no beat transfers. If ENABLE is 1 again by then, the core starts
  anew on the values written meanwhile. Releases 1.4 and 2.1 opened the input
  at the clear's end whatever ENABLE was, took a waiting frame whole, and lost
  a fall and rise inside the clear together with the values written there.
- After a fall, a TUSER beat among the beats that the frame in progress still
  owes starts no frame: the frame goes out padded from there and the beat is
  dropped, so the input takes at most one frame's beats and one more.
  Releases 1.4 and 2.1 started the count again at each such beat, so a source
  that sent frames shorter than FRAME_SIZE kept the core running, on the old
  geometry, for as long as it sent them.

For the integrator: the same abstract, pins, constraints and port budgets;
each release's timing views and power reports in ``handoff/1.5`` and
``handoff/2.2``. The clock pin bounds of each layout are in Dibber-UDC
integration notes, Clocks.

What they contain beside 1.4 and 2.1:

- The mends as patches (``eco/eco5/rtl.patch``, ``eco/grade22/rtl.patch``)
  with the bench runs ``clearfall`` and ``shortframes``, each seen to fail on
  the unmended copy (``make eco5-cases-on-eco4``,
  ``make grade22-cases-on-grade21``).
- Their layouts (``make eco5``, ``make grade22``), with the settings of 1.4 and
  2.1; the grade's repair now bars clock inverters as 1.4's does.
- Sign-off configurations ``signoff/dibber_udc_eco5.toml`` and
  ``signoff/dibber_udc_grade22.toml``, which include the locked limits of
  their lines, and ``make signoff-eco5``, ``make signoff-grade22``,
  ``make handoff-eco5`` and ``make handoff-grade22``.

The layouts of 1.4 and 2.1 leave the build and CI. Their make files stay in
the tree (``eco/released_lines.mk``) and run at commit ed046fe, where CI
rebuilt both byte for byte.

Releases 1.4 and 2.1
--------------------

Releases 1.4 and 2.1 mend three defects at the ports that release 1.3 and
the 1.5 GHz grade 2.0 share, and the two-lane derivative carries the same
mends.
Release 1.4 is a new layout of the 1.3 function at 709 ps and release 2.1 a
new layout of the grade at 666 ps, each from its own synthesis, in the die,
core, pins, pin order and supply pins of 1.x. Both drop into the slot of the
block they replace, and the layouts of 1.0 to 1.3 and 2.0 still rebuild byte
for byte. The figures come from the run record Port mends (``runs/port_mends.rst``).

For software:

- ID reads 0x5544_C04n in 1.4 (REVISION 4) and 0x5544_C11n in 2.1 (GRADE 1,
  REVISION 1). Registers, tables and figures are those of 1.3 and 2.0.
- A fall of ENABLE is judged at the input port: the frame whose TUSER beat
  has transferred by the edge that Dibber-UDC interface, Pixel streams, gives
  against the write response completes on the old values, and no beat of a
  later frame leaves the source until the core has started again. Earlier
  releases took up to three beats of the next frame, or held a frame whose
  TUSER beat had transferred and ran it on the new values after the restart.
- After a framing error in a frame's last row, the next frame gets no
  correction in any row, and ROW_REBUILD is set where its row 0 was begun.
  Earlier releases corrected rows 0 and 1 of that frame from the broken list
  when the error fell on one of the last three beats. The drain row of such
  a frame goes out alone, which costs the next frame one row time.
- BVALID and RVALID are low while ``rst_reg_n`` is low, as AXI asks.

For the integrator: the same abstract, pins and port budgets; each release's
timing views and power reports in ``handoff/1.4`` and ``handoff/2.1``. The
constraints gain one bound, from ``rst_reg_n`` to ``s_axil_bvalid`` and
``s_axil_rvalid`` (``flow/constraints/reset_responses.sdc``). The clock pin
bounds of each layout are in Dibber-UDC integration notes, Clocks.

What they contain beside 1.3 and 2.0:

- The mends as patches (``eco/eco4/rtl.patch``, ``eco/grade21/rtl.patch``)
  with the bench runs ``lastbeaterror``, ``enablefall`` and ``axilreset``,
  each seen to fail on the unmended copy (``make eco4-cases-on-eco3``,
  ``make grade21-cases-on-grade1500``).
- Their layouts (``make eco4``, ``make grade21``): the grade's floorplan
  settings, with the REVISION ties held through the tie repair and their
  alternates beside them, spare clusters, and a last routed ECO as in 2.0.
- Sign-off configurations ``signoff/dibber_udc_eco4.toml`` and
  ``signoff/dibber_udc_grade21.toml``, which include the locked limits of
  their lines, and ``make signoff-eco4``, ``make signoff-grade21``,
  ``make handoff-eco4`` and ``make handoff-grade21``.

Release 2.0
-----------

Release 2.0 is a speed grade of the release 1.3 function: ``clk_core`` at
666 ps (1.50 GHz) and ``clk_reg`` at 1,332 ps, laid out afresh from its own
RTL and synthesis in the die, core, pins, pin order and supply pins of 1.x,
with the same 18 SRAMs and eight kernel lanes. It drops into the slot of the
1.x block. The 1.41 GHz line stays as released, and ``make``, ``make eco1``,
``make eco2`` and ``make eco3`` still rebuild its layouts byte for byte. Its
figures come from the run record Release 2.0 run.

For software:

- ID bits 11:8 (GRADE) read 1 and REVISION reads 0, so ID reads
  0x5544_C10n. The 1.x IDs do not change (GRADE 0).
- Registers, tables, responses and ROW_REBUILD are those of 1.3. Output
  comes one row and 17 cycles after the input (15 in 1.3), and correction
  jobs take a cycle longer (Dibber-UDC interface, 1.5 GHz grade).

For the integrator: the same abstract, pins and port budgets in ps, with the
grade's timing views at 666 ps in ``handoff/2.0`` and its power reports
there; 51.0 mW of standard cells at full load, against 43.7 mW for 1.3. The
timing models are written with joint timing of inputs on one net turned
off, so they agree with flat timing of the layout within 1 ps on every
port figure.

What it contains beside release 1.3:

- The grade's RTL, model and bench as patches in ``eco/grade1500/``, applied
  after those of ``eco/eco1/`` to ``eco/eco3/`` (``make grade1500-copy``):
  registered partial products in the kernel lanes with the bank request
  delayed beside them, a restructured bank loop, the shading product in
  three parts, carry-save luma and window sums, a registered sample before
  the subtraction and a clamp stage, and enables taken from registers. Each
  change and the slack that it bought are in the run record 1.5 GHz grade.
- Its layout (``make grade1500``): the output stage fenced at the
  ``m_axis_tready`` pin, chains ending at the flops nearest their scan
  ports, the REVISION ties held through the floorplan, spare clusters and
  alternate ties on nets of their own, and a last routed ECO that buffers
  nets over their slew limit and takes hold padding off paths short of
  setup (Dibber-UDC floorplan, 1.5 GHz grade).
- New bench runs on the 1.3 and the grade copies: bank operations on one
  word 1 to 5 cycles apart, rows whose last write lands just before their
  fetch, and the row rebuild's R2 tied to the commit's write response, each
  seen to fail on its deliberate bugs (``make eco3-cases-mutants``,
  ``grade1500-cases-mutants`` and the ``-rebuildtime-mutants`` targets).
- Its sign-off configuration (``signoff/dibber_udc_1500.toml``), with the
  1.0 layout's ports, pins, pin order and outline frozen, and ``make
  signoff-1500`` and ``make handoff-1500``.

Sign-off of 2.0 reads SIGNOFF PASS under ``signoff/dibber_udc_1500.toml`` (run
record Release 2.0 run). The finding of the 1.3 review on the bench's R2 is
closed by ``+test=rebuildtime``, and the hand-off model's gap to flat timing
is gone from the grade's views.

What waits for a later release:

- Sign-off mutant 109 of the grade (the correction unit's clock wake held
  on) changes no port and survives the bench, beside 17 and 92 as in 1.x.
- The 1.3 hand-off views keep their 23.1 ps miss, and the 1.3 frozen
  check's 'tool:' row stands, as released.
- As in 1.3: the equivalence holds the scan inputs, no check holds each
  spare cell to its side of the register slave's fence, a raw reset edge
  near a clock edge, the GDS's empty SRAM cells and the late kernel write
  asserted at one moment.

Release 1.3
-----------

Release 1.3 is the first revision made on the metal layers alone. It tells
software when the correction engine had to rebuild row 0 of a frame, and it
is built from the spare cells of release 1.2 by wiring alone, on the 1.2
routed database, which ``make`` still rebuilds byte for byte, as it does
releases 1.0 and 1.1. Its figures come from the run record Release 1.3 run.

For software:

- IRQ_STATUS bit 3, ROW_REBUILD (W1C), is set when the engine rebuilds row
  0 of a frame in progress because a kernel write or a list abort came after
  the row was begun, so that the input may have been held for up to about
  600 cycles. A rebuild while the core is stopped, clearing or draining
  leaves it alone. IRQ_ENABLE bit 3 puts it on ``irq``. Its timing and its
  outcome around resets and clears are in Dibber-UDC interface, Row rebuild
  interrupt, and what software does with it in the integration notes.
- ID bits 7:4 (REVISION) read 3, so ID reads 0x5544_C03n.
- Nothing else changes at the ports or in the registers.

For the integrator, nothing changes but the masks of the wiring. The ports,
pins and their order, the outline, the supply pins, the port budgets and
every cell, filler included, are those of release 1.2. Against the 1.2 GDS
the masks of M1 to M7 and of V1 to V6 change, and no other: no well, fin,
gate, active, local interconnect, threshold or V0 mask (``make mask-diff``;
M1 changes only by the enclosures of new V1 vias). The hand-off views are
rebuilt from the 1.3 layout and listed in ``handoff/MANIFEST.rst``, with the
manifests of 1.0, 1.1 and 1.2 kept in ``handoff/1.0/``, ``handoff/1.1/`` and
``handoff/1.2/``.

What it contains beside release 1.2:

- The change as patches in ``eco/eco3/``, applied after those of
  ``eco/eco1/`` and ``eco/eco2/``: the rebuild toggle in the correction
  banks, on the banks' gated clock as its spare flop is, and bit 3 in the
  register slave, with the bench's new run ``+test=rebuild`` and the edits
  of three 1.2 runs that compare bit 3.
- The hand map onto 34 spare cells of six clusters (``eco/eco3/mapping.txt``),
  the metal-only stage (``make eco3``), whose edited netlist is proved equal
  to the 1.3 synthesis before the touched nets are routed with every other
  wire held, and its sign-off configuration (``signoff/dibber_udc_eco3.toml``).
- New checks of the project: ``make eco3-proof`` and ``make
  eco3-proof-bad``, ``make eco3-new-paths``, ``make spare-cover`` (the cover
  left by unused spare flops and freed hold flops), ``make spare-room``
  (the routing room around each cluster), ``make mask-diff`` and ``make
  eco3-bench-on-eco2``, each seen to fail on bad inputs.
- The worst-path table times on sign-off's own extraction and holds its
  worst setup and hold within 1 ps of sign-off's.

Sign-off of 1.3 reads SIGNOFF OPEN, not PASS, with one row in
``signoff/pending``: its frozen check counts the alternate tie of REVISION
bit 4 as an added cell, since the 1.2 netlist writes that cell with no pin
connected, while the same check finds every instance of 1.2 in its place,
base layers and clock tree unchanged. The stage's own record of the cells
stands in.

What waits for a later release:

- The bench finds the setting edge of ROW_REBUILD from ``irq`` itself, so
  it would not see the whole crossing come a cycle late; the RTL asserts
  only that two rebuilds never come in successive cycles.
- The hand-off timing model is 23.1 ps pessimistic on the hold of
  ``s_axil_rready``, against the project's bound of 20 ps, so ``make
  handoff`` fails its model check on that one port figure.
- As in 1.2: the equivalence holds the scan inputs, eqcheck leaves the ECO
  layouts' netlists undecided, no check holds each spare cell to its side of
  the fence, mutants 17 and 92, a raw reset edge near a clock edge, the
  GDS's empty SRAM cells and the late kernel write asserted at one moment.

Release 1.2
-----------

Release 1.2 prepares the block for fixes made on the metal layers alone. It
adds spare clusters to the signed-off 1.1 layout and makes the revision
field of ID metal-programmable, as an ECO on the 1.1 routed database, which
``make`` still rebuilds byte for byte, as it does release 1.0. Its figures
come from the run record Release 1.2 run.

For software:

- ID bits 7:4 (REVISION) read 2, a new base-layer revision, so ID reads
  0x5544_C02n (n the lane count). A later metal-only revision reads 3 and
  on, since each bit comes from a tie cell with a tie of the other value
  beside it.
- Nothing else changes at the ports or in the registers.

For the integrator, the ports, pins and their order, the outline, the supply
pins and the port budgets are those of release 1.1. The hand-off views are
rebuilt from the 1.2 layout and listed in ``handoff/MANIFEST.rst``, with the
manifests of 1.0 and 1.1 kept in ``handoff/1.0/`` and ``handoff/1.1/``.

What it contains beside release 1.1:

- 53 spare clusters (1,218 cells, 158 spare scan flops) spread so that every
  register lies within 25 um of a spare flop of its own clock, each with a
  clock gate on its neighbours' tap, a clock buffer, 13 logic gates, two
  hold delay cells and two ties, and four alternate revision ties. The spare
  flops shift in their clock's chains and stand still in function.
- The RTL, model and bench changes of the revision as patches in
  ``eco/eco2/``, applied after those of ``eco/eco1/``.
- The ECO (``make eco2``) and its sign-off configuration
  (``signoff/dibber_udc_eco2.toml``), with the project's new checks:
  ``make spare-distance``, ``make revision-trace`` and ``make scan-enable``,
  each seen to fail on bad inputs.
- The first ECO's four ``clk_core`` clock buffers moved one level up, which
  took 4 ps off the clock skew.
- Findings of the release 1.1 review: ``make metrics`` runs in laypnr, and
  so do the power runs of release 1.2 (``tools/README.rst``).

Correction to the power figures of releases 1.0 and 1.1. Their power
reports came from openroad, which gives the 2,261 cell pins on SRAM output
nets no activity, where the activity file holds it. laypnr reads it, and a
hand computation from the Liberty tables agrees with laypnr within 0.1% on a
scan flop fed by an SRAM (``tools/logs/laypnr_power_tables.txt``). On the
same activity laypnr gives:

======= ============= ============= ============= =====================
Release Workload (mW) Idle (mW)     Half rate     Ratios
======= ============= ============= ============= =====================
1.0     43.3 to 43.5  1.376, same   20.71 to      idle 3.2%, half rate
                                    20.76         47.7%
1.1     43.3 to 43.5  1.394, same   20.74 to      idle 3.2%, half rate
                                    20.79         47.8%
======= ============= ============= ============= =====================

The 1.0 and 1.1 hand-off reports stay as their kept manifests hold them.
Every ratio still meets its target.

What waits for a later release:

- The functional equivalence of the 1.2 layout holds the scan inputs, and
  eqcheck leaves the ECO layouts' netlists undecided, as in 1.1.
- The clock skew is 68.1 ps, the earliest sink a spare flop.
- No check holds each spare cell to its side of the register slave's fence,
  and the routing room left for a metal-only fix is not measured.
- Mutants 17 and 92, a raw reset edge near a clock edge, the GDS's empty
  SRAM cells and the late kernel write, as in 1.1.

Release 1.1
-----------

Release 1.1 tells software how many highlights a frame lost. Software that
adapts THRESHOLD from frame to frame learned from HL_OVERFLOW only that a
list overflowed; HL_DROPPED now gives the count. The change was made as a
functional ECO on the signed-off routed layout of release 1.0, which
``make`` still rebuilds byte for byte from the released RTL and scripts. Its
figures come from the run record Release 1.1 run.

For software:

- HL_DROPPED (0x030, read-only, reset 0): bits 15:0 count the highlights
  dropped from the last closed highlight list because it was full,
  saturating at 0xFFFF. It changes together with HL_COUNT, through the same
  crossing, and follows the same reset rules. A read of 0x030 now answers
  OKAY, where 1.0 answered SLVERR.
- ID bits 7:4 are the revision, 1 from release 1.1 on, so ID reads
  0x5544_C01n (n the lane count) where 1.0 read 0x5544_C00n.
- Nothing else changes at the ports or in the registers.

For the integrator, the ports, pins and their order, the outline, the supply
pins and the port budgets are those of release 1.0. The hand-off views are
rebuilt from the ECO layout and are listed in ``handoff/MANIFEST.rst``, with
the manifest of 1.0 kept in ``handoff/1.0/``. They gain a timing model of
the scan shift mode at SS, TT and FF.

What it contains beside release 1.0:

- The RTL, model and bench changes as patches in ``eco/eco1/``, applied by
  ``make eco1-copy`` to a copy under ``build/eco1``. The bench has directed
  cases for the count (300 highlights with 44 dropped, a frame with none,
  saturation in a 1,024 x 260 frame, a read in the cycle that the count
  changes, each reset alone) and for a kernel write after output row 0 of a
  back-to-back frame took its first correction sample, which release 1.0
  left unasserted.
- The ECO (``make eco1``): the edit computed from the two syntheses with
  solver proofs, the layout stage that adds 399 cells and removes 109
  without moving any start cell, and its own sign-off configuration
  (``signoff/dibber_udc_eco1.toml``) with the frozen table and the ECO's
  targets. ``make signoff-eco1`` runs the whole sign-off and the project's
  own checks on the ECO layout.
- Findings of the release 1.0 review: the netlist of a layout's DEF now
  comes from laypnr, and the steps that stay with the open tools are named
  with the lines where laypnr's figures differed (``tools/README.rst``). The
  power reports no longer carry the time of their copy, and the manifest
  names each file that does not repeat (the GDS's time stamps, the SPEF
  date line) with a digest that leaves the stamp out. The worst-path table
  gives the worst functional paths beside the scan input arc.

What waits for a later release:

- Sign-off mutants 17 and 92 still survive the bench, as in 1.0 (92 is
  proved equal at the outputs).
- A raw reset edge within picoseconds of a clock edge, and the GDS's empty
  SRAM cells, as in 1.0.
- The late kernel write is asserted at one moment, 14 beats into output
  row 0, and not swept closer to the first sample.
- eqcheck leaves the ECO layout's netlist undecided; the sign-off command's
  equiv and rtl checks hold it to the patched synthesis and RTL.
- The half-rate run is at 47.9% of the workload against 50%.

Release 1.0
-----------

Release 1.0 is the first release of Dibber-UDC, the under-display-camera
corrector of the phone ISP, as one flat block on ASAP7 with 18 SRAM macros,
closed at 709 ps (1.41 GHz) at the SS corner. Its figures come from the run
record Release run, which built everything from a clean checkout with
``make signoff``.

What it contains:

- The RTL (``rtl/``): stream input, shading by a 32x32 gain tile, luma window
  and highlight detector, one-row RGB delay, subtract and blend, stream
  output, highlight store, kernel engine with eight lanes, correction banks,
  register slave and core control. Each large unit has a coarse clock gate
  at its root, opened a cycle ahead of its work by a registered level, under
  the gates that synthesis infers. The correction banks keep a one-sample
  group in a tail register, so the samples follow one a cycle at every width.
- The specification (``doc/plan.rst``, ``doc/interface.rst``), the floorplan
  (``doc/floorplan.rst``), the review of the plan with the case that covers
  each finding (``doc/design_review.rst``) and the integration notes
  (``doc/integration.rst``).
- The bit-exact reference model and the self-checking testbench of ten runs,
  the lane builds from 2 to 8 lanes, the unit benches, the four-state
  simulation, the scan shift of the layout's netlist with its macro enable
  check, the raw reset fan-out check, the formal proof of mutant 92 and six
  planted faults, each caught by the bench.
- The layout: constraints for ``func`` and ``shift``, the floorplan, grid,
  scan insertion and stitching, SLVT clock trees, routing, a routed ECO that
  extracts the database and mends the last misses, and GDS. The whole
  sign-off command passes on it.
- The hand-off views (``make handoff``): the routed database, GDS, logical
  and physical netlists, a standalone SDC per mode, SPEF at SS, TT and FF, an
  abstract LEF, Liberty models at SS, TT and FF, the pin-order file and the
  three power reports, listed with their digests in ``handoff/MANIFEST.rst``.

What waits for a later release:

- Sign-off mutant 17 (bit 3 of the correction units' hold count inverted)
  survives the bench. It only changes how long the correction clocks stay
  open after their last cause, which no port shows.
- A raw reset edge within picoseconds of a clock edge is a matter of the
  synchronizers' first stages settling, which no simulation here shows.
- A kernel write that lands after output row 0 of a back-to-back frame took
  its first correction sample counts as a write during that frame, as the
  plan now says, but no case asserts that behaviour.
- The half-rate run is at 47.8% of the workload against 50%, with little
  room: the units' clocks stay open through a frame that moves a beat every
  other cycle.
- The SRAM macros of the kit have no layout, so the GDS holds them as empty
  cells, and there is no timing model of the shift mode.
