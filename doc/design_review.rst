Dibber-UDC design review
========================

The architecture plan was checked against the requirements before any design
work began. Each concrete case was worked by hand through the requirements
and the plan alone, and a fault was kept only where the case showed it. That
gave twelve serious and seven minor findings (rows 1 to 19). A later reading
of the plan against the requirements added five cases (rows 20 to 24). No
case was simulated in either reading. The fix column gives the rule as the
Dibber-UDC design plan and the Dibber-UDC interface now state it, and says so
where they do not state it yet. The last column names the testbench run
(``+test=NAME``) or flow step that covers the case. None of them exists yet,
so every one is marked planned.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 38 20

   * - #
     - Failing case
     - Severity
     - Fix in the specification
     - Covered by
   * - 1
     - Back-to-back 1,024-wide frames with 256 highlights near the top. Row 0
       of the next frame could only start once the list closed, which left it
       one image row of engine time, and the input stalled at every frame
       start.
     - Serious
     - Row 0 of frame n+1 is started once output row H-3 of frame n has been
       used and its clears have landed. It uses only the records of frame n
       with y up to 17, which are final by then, and the detector's write
       wins when both want the list macro.
     - ``+test=workload`` and the 2-lane limit in ``make lanes`` (planned)
   * - 2
     - H = 1,080, so H/2 is odd. A row parity that toggles once a frame puts
       row 0 of the next frame into the bank that is still being read and
       cleared.
     - Serious
     - Row parity comes from a correction row count that runs on across
       frames.
     - ``+test=highlights`` (planned)
   * - 3
     - An odd height, or TUSER inside a frame. The last correction row is
       fetched once and never cleared, and the next frame's row 1
       accumulates on top of it.
     - Serious
     - Width and height are even (bit 0 of each reads 0). A broken frame is
       completed at the output to its configured size, so each of its
       correction rows is used and cleared, and its highlight list is
       emptied.
     - ``+test=framing`` (planned)
   * - 4
     - A highlight at x = 1 scatters to samples -8 to -1, which wrapped to
       the far edge. In a narrow stripe, writes reached samples that are never
       read or cleared.
     - Serious
     - Samples outside 0 to W/2-1 and rows outside 0 to H/2-1 are skipped,
       never wrapped. The geometry is taken when the core starts and held
       until it stops, because row 0 is built before its frame's TUSER.
     - ``+test=narrow`` (planned)
   * - 5
     - Clock gates opened only on valids, which are 0 in reset, so gated
       flops kept their power-up state. An in-frame flag that powered up set
       turned the first TUSER into a framing error.
     - Serious
     - Clock gates are held open while their domain is in reset, and a reset
       lasts at least eight cycles of its own clock.
     - ``+test=resets`` and the four-state simulation (planned)
   * - 6
     - Tables could be written only while disabled, so every update cost a
       frame of correction, and a row 0 built before a disable survived the
       next enable.
     - Serious
     - Tile and kernel words can be written whenever the core domain is out
       of reset, each in a free cycle of its macro. A kernel write that lands
       after row 0 of the next frame was started, and before that frame's
       output row 0, makes the engine clear and rebuild row 0. Every core
       start clears both correction rows and both lists.
     - ``+test=tables`` (planned)
   * - 7
     - ``m_axis_tready`` low in the cycle before a fetch. The single fetch
       register was overwritten while the stalled beat still needed a
       sample, whose bank copy could already be cleared.
     - Serious
     - Two 480-bit fetch registers, the fetch loading the second one, one
       group ahead.
     - ``+test=backpressure`` (planned)
   * - 8
     - A clipped lamp gives a plateau of equal luma. A strict compare found
       no highlight in it, a non-strict one found 36, two of them in one beat.
     - Serious
     - A highlight is at least its four earlier neighbours and greater than
       its four later ones, so a plateau gives exactly one and a beat at most
       one.
     - ``+test=highlights`` (planned)
   * - 9
     - As drawn, the west column of macros and logic reached 161 um and the
       kernel column 157 um, in a core 147 um high.
     - Serious
     - Not stated yet. The design plan has no floorplan section.
     - ``make floorplan`` with ``make check-floorplan`` (planned)
   * - 10
     - 200 pins on the south edge at a 1.2 um pitch need 239 um on a 235 um
       edge.
     - Serious
     - Not stated yet. Neither document gives the pin pitch or the pin
       plan.
     - ``make check-floorplan`` (planned)
   * - 11
     - ``m_axis_tready`` enters at the west end and must hold output
       registers 190 um away, about 285 ps at SS against about 270 ps left
       inside the 390 ps budget.
     - Serious
     - Partly stated. ``s_axis_tready`` is driven by a register and the
       output has a skid buffer. The buffered low-Vt trunk for the output
       hold select is not stated.
     - Placed timing, ``make place``, every path from ``m_axis_tready`` in
       ``func`` at SS (planned)
   * - 12
     - Full load depended on frame height. At 1,024 x 768 the engine is busy
       2% of cycles, so half rate with no highlights exceeds 50% of full
       load whenever idle power exceeds the engine's share.
     - Serious
     - The workload is fixed as back-to-back 1,024 x 32 frames with 256
       highlights each, with the engine busy about half of all cycles. At
       least 90% of flops are gated from valids registered a cycle ahead, and
       idle multiplier operands hold. Gating of the SRAM clock branches is
       not stated.
     - Power runs workload, idle and halfrate (planned)
   * - 13
     - ``KERNEL_LANES`` of 3, 5, 6 or 7 does not divide the 16 taps.
     - Minor
     - A highlight row takes ceil(16/L) cycles, and lane j of cycle c takes
       tap L·c + j, so the rotator offset includes L·c.
     - ``make lanes``, 3 and 5 lanes against the model (planned)
   * - 14
     - A reset of the register domain alone lost an AXI4-Lite response that
       was still due.
     - Minor
     - ``rst_reg_n`` is the port's ARESETn, shared with the master.
     - ``+test=resets`` (planned)
   * - 15
     - Shifting scan data drove the macros' chip and write enables.
     - Minor
     - ``scan_en`` holds them off.
     - Planned (no listed run covers scan shift)
   * - 16
     - A fetch released at the engine's last read saw sums still in flight.
     - Minor
     - A row counts as ready only when its last write has landed.
     - ``+test=narrow`` (planned)
   * - 17
     - The tree builder balances each clock alone, which leaves skew on the
       synchronous crossings between ``clk_core`` and ``clk_reg``.
     - Minor
     - Partly stated. The core-side registers of each crossing sit in
       ``udc_core_ctrl``, beside the register slave. A root delay for the
       register tree is not stated.
     - Placed timing, ``make place`` (planned)
   * - 18
     - Each of the 2,400 macro inputs needs 50 ps of hold, perhaps five
       buffers each.
     - Minor
     - Partly stated. The 50 ps hold requirement is given. Freeing the hold
       delay cells and leaving rows at the macros' pin edges are not.
     - ``make floorplan`` and ``make place`` (planned)
   * - 19
     - The size figures disagreed (56,000 against 60,000 to 70,000 cells,
       and Liberty against LEF macro area).
     - Minor
     - Not stated. The design plan now gives no cell count or area.
     - ``make floorplan`` (planned)
   * - 20
     - Only ``rst_core_n`` falls, 5 ps before an edge, during a table write.
       An assertion that reaches running logic unsynchronized can upset
       ``clk_reg`` flops, lose or repeat BVALID, and change
       ``s_axis_tready`` between edges. Timing and RTL simulation both pass.
     - Serious
     - Each reset passes both edges through a two-stage synchronizer, and
       every other flop takes the synchronized reset synchronously. Readies
       are low while their domain's synchronized reset is active. A reset
       lasts at least eight cycles of its own clock.
     - ``+test=resets`` and the four-state simulation (planned)
   * - 21
     - Kernels rewritten after frame-done while row 0 of the next frame is
       built and its first eight samples are already fetched. The fetched
       samples, and a row 1 built early, keep the old kernels.
     - Serious
     - Such a kernel write makes the engine clear row 0, drop any samples
       already fetched from it and rebuild it. Row 1 is never started before
       output row 0 of the same frame.
     - ``+test=tables`` (planned)
   * - 22
     - W = 1,022 at full rate with no line gaps. A row of 511 beats needs 512
       accesses of each single-port line macro, so one access a row is lost.
     - Serious
     - When W/2 is odd, the last beat's pixels, luma and gains are kept in
       registers beside the macros, so a row needs at most W/2 accesses.
     - ``+test=backpressure`` (planned)
   * - 23
     - ``rst_reg_n`` alone in mid-frame, then a new width and ``ENABLE`` set
       while that frame runs. One rule changes the running frame, the other
       never takes the new values.
     - Serious
     - A fall of ``ENABLE`` acts at the end of the current frame, which is
       completed and drained with its correction. If ``ENABLE`` is 1 again by
       then, the core starts anew with the register values of that moment.
       The input is held while the core is stopped.
     - ``+test=tables`` and ``+test=resets`` (planned)
   * - 24
     - An early TLAST in row 10 leaves output row 9 half sent, with no defined
       stream after it. A broken frame that directly follows a good one
       cleared the correction that the good frame's last row still needed.
     - Serious
     - The frame before the broken one drains with its correction. The
       broken frame is completed at the output to its configured size, padded
       with zero pixels while the input is held. An early TUSER beat starts the
       next frame, and other beats are dropped until a TUSER arrives. The
       broken frame's list is emptied, and a row 0 already built from it is
       rebuilt from the empty list.
     - ``+test=framing`` (planned)
