Dibber-UDC release notes
========================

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
