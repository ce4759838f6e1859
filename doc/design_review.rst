Dibber-UDC design review
========================

The architecture plan was checked against the requirements before any design
work began. Each concrete case was worked by hand through the requirements
and the plan alone, and a fault was kept only where the case showed it. That
gave twelve serious and seven minor findings (rows 1 to 19). A later reading
of the plan against the requirements added five cases (rows 20 to 24). No
case was simulated in either reading. Rows 25 and 26 come with release 1.2,
its spare cells and its metal-programmable revision. Rows 27 to 31 review the
release 1.3 change, the row rebuild interrupt, and its map onto those spares,
before its layout was made. Rows 32 to 36 are the findings on the plan of the
1.5 GHz grade (release 2.0), and rows 37 to 41 the cases that its new
pipeline stages raise, both written before the grade's layout work. Row 42
is the finding of the 1.3 review on the bench's timing of the row rebuild
interrupt. Rows 43 to 47 are the findings on the plan of the two-lane
derivative (release 3.0), and rows 48 to 52 the cases that its kernel buffer
and four-word commits raise.

The fix column gives the rule as the Dibber-UDC design plan, the Dibber-UDC
interface and Dibber-UDC floorplan now state it, and says so where they do not
state it yet. The last column names the testbench run (``+test=NAME``) and the
case inside it that drives the failing case and checks the outcome, as read
in the testbench code, or the flow step that checks it. A unit bench is named
where it adds to the top-level run. Where no test covers a row, or covers it
only in part, the cell says so.

.. list-table::
   :header-rows: 1
   :widths: 4 24 7 34 31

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
     - ``+test=workload``, four back-to-back 1,024 x 32 frames with 256
       highlights each on rows 14 to 19. The run fails on any input stall,
       because at eight lanes a row needs 544 of the 896 engine cycles. The
       2-lane run with 108 highlights in ``make lanes`` does the same at its
       limit. The correction unit bench's ``collide`` case puts half the
       records in the last row, so that their writes meet the reads for row
       0, and fails unless a list read is held back.
   * - 2
     - H = 1,080, so H/2 is odd. A row parity that toggles once a frame puts
       row 0 of the next frame into the bank that is still being read and
       cleared.
     - Serious
     - Row parity comes from a correction row count that runs on across
       frames.
     - ``+test=highlights``, the H = 34 round: four back-to-back 64 x 34
       frames (H/2 = 17) with 24 highlights each against the model, then
       the same at H = 32. The correction unit bench's ``odd`` and ``edges``
       cases also use H = 34.
   * - 3
     - An odd height, or TUSER inside a frame. The last correction row is
       fetched once and never cleared, and the next frame's row 1
       accumulates on top of it.
     - Serious
     - Width and height are even (bit 0 of each reads 0). A broken frame is
       completed at the output to its configured size, so each of its
       correction rows is used and cleared, and its highlight list is
       emptied.
     - ``+test=registers``, the writable bits. Ones written to FRAME_SIZE
       read back with bit 0 of WIDTH and HEIGHT clear. ``+test=framing``,
       TUSER at beat 4 of row 3 and the early and missing TLAST cases. Each
       broken frame is padded to 64 x 32, and the frames after it are checked
       against the model, so a correction row left uncleared shows there.
   * - 4
     - A highlight at x = 1 scatters to samples -8 to -1, which wrapped to
       the far edge. In a narrow stripe, writes reached samples that are never
       read or cleared.
     - Serious
     - Samples outside 0 to W/2-1 and rows outside 0 to H/2-1 are skipped,
       never wrapped. The geometry is taken when the core starts and held
       until it stops, because row 0 is built before its frame's TUSER.
     - ``+test=narrow``, the edge images, with highlights at x = 1, 2, W-3
       and W-2 and on rows 1 and H-2, in stripes 64, 1,024 and 32 pixels wide,
       and a 46-pixel stripe with a highlight in each of its last 24 columns,
       against the model. The held geometry is checked by the mid-frame
       reconfiguration of ``+test=tables`` (row 23).
   * - 5
     - Clock gates opened only on valids, which are 0 in reset, so gated
       flops kept their power-up state. An in-frame flag that powered up set
       turned the first TUSER into a framing error.
     - Serious
     - Clock gates are held open while their domain is in reset, and a reset
       lasts at least eight cycles of its own clock.
     - ``make fourstate``. Every flop starts unknown, both resets are held
       for eight cycles of their own clock, and from then on no control
       output may be unknown through an idle stream and two frames, with
       FRAME_COUNT at 2 after them. ``make fourstate-broken`` shows it
       failing on a copy with one reset removed. ``+test=resets``, the core
       reset alone in mid-frame. An in-frame flag that kept its state would
       turn the next TUSER into a framing error, and the frames after the
       reset are checked against the model.
   * - 6
     - Tables could be written only while disabled, so every update cost a
       frame of correction, and a row 0 built before a disable survived the
       next enable.
     - Serious
     - Tile and kernel words can be written whenever the core domain is out
       of reset, each in a free cycle of its macro. A kernel write that lands
       after row 0 of the next frame was started, and before the first beat
       of that frame's output row 0, makes the engine clear and rebuild row
       0. Every core start clears both correction rows and both lists.
     - ``+test=tables``. With ENABLE set, 128 tile writes and the whole
       kernel table are written after frame-done, when row 0 of the next
       frame is already built, and that frame is checked against the model.
       The tables are also loaded while the core is stopped, and the first
       frame after the start must get no correction, so a row 0 built before
       the stop must not survive. A kernel commit is moved through the
       start-up clear one register cycle at a time, and the core must still
       start within 2,000 cycles. The late kernel writes are under row 21.
   * - 7
     - ``m_axis_tready`` low in the cycle before a fetch. The single fetch
       register was overwritten while the stalled beat still needed a
       sample, whose bank copy could already be cleared.
     - Serious
     - Two 480-bit fetch registers, the fetch loading the second one, one
       group ahead.
     - ``+test=backpressure``, the fetch-pattern sink. Ready is low once at
       one beat in every eight, at a position that moves by one beat each
       row, so every position around a fetch is held. It runs with 10% random
       gaps on 96-pixel frames and alone on a 1,022-pixel frame, against the
       model.
   * - 8
     - A clipped lamp gives a plateau of equal luma. A strict compare found
       no highlight in it, a non-strict one found 36, two of them in one beat.
     - Serious
     - A highlight is at least its four earlier neighbours and greater than
       its four later ones, so a plateau gives exactly one and a beat at most
       one.
     - ``+test=highlights``, the plateau frame. A clipped 6 x 6 plateau and
       equal pairs inside a beat, across beats and across rows give four
       highlights in all. Their list corrects the next frame, which is
       checked against the model.
   * - 9
     - As drawn, the west column of macros and logic reached 161 um and the
       kernel column 157 um, in a core 147 um high.
     - Serious
     - Stated in the design plan, Floorplan: a 30 um datapath band along the
       south edge, a 42 um macro tier above it, the 84 um row-delay macros
       alone against the west and east edges, and the kernel and highlight
       macros along the north edge. Dibber-UDC floorplan also moves the gain
       tiles to the north edge, because the lower tier is too narrow for
       them.
     - ``make place`` and ``make check-floorplan``, which fails on a macro
       outside the core or overlapping another. The check passes on the
       first placement.
   * - 10
     - 200 pins on the south edge at a 1.2 um pitch need 239 um on a 235 um
       edge.
     - Serious
     - Stated. The 200 pins are on M5 at 0.96 um (20 M5 tracks), 192 um in
       all, in a committed pin order. Dibber-UDC floorplan centres the row on
       the core with 16 um to spare at each end.
     - ``make check-floorplan``, the pins item, which checks each pin's
       edge, layer and order and the 0.96 um south pitch. It passes on the
       first placement and was seen to fail on a copy with two pins swapped.
   * - 11
     - ``m_axis_tready`` enters at the west end and must hold output
       registers 190 um away, about 285 ps at SS against about 270 ps left
       inside the 390 ps budget.
     - Serious
     - Stated. ``s_axis_tready`` is driven by a register and the output has
       a skid buffer. ``m_axis_tready`` reaches the hold select of all 98
       output registers over a buffered low-Vt trunk along the south edge,
       checked at the first placement.
     - ``make place-report``, the ``m_axis_tready`` report, with a latest
       arrival of 596 ps and 53.9 ps of slack at the first placement.
       ``make final`` on the first routed layout, where the worst setup paths
       run from ``m_axis_tready`` into clock-gate enables and meet the cycle
       by 1.0 ps at SS (3.2 ps in sign-off's extraction).
   * - 12
     - Full load depended on frame height. At 1,024 x 768 the engine is busy
       2% of cycles, so half rate with no highlights exceeds 50% of full
       load whenever idle power exceeds the engine's share.
     - Serious
     - The workload is fixed as back-to-back 1,024 x 32 frames with 256
       highlights each, with the engine busy about half of all cycles. At
       least 90% of flops are gated from valids registered a cycle ahead, and
       idle multiplier operands hold. Each SRAM's clock sits behind its own
       clock gate and is gated with its accesses.
     - Partly. ``make power`` takes the ``workload``, ``idle`` and
       ``halfrate`` runs through the layout's netlist at TT and fails unless
       idle stays within 15% and half rate within 50% of the workload.
       ``make metrics`` fails on fewer than 90% of flops behind a clock
       gate. On the frozen layout (Frozen RTL to GDS, and the whole sign-off
       run) half rate is 47.9% of the workload and passes, and idle is 16.6%
       and misses its 15%, because the clock tree above the clock gates runs
       at the full rate. The miss is listed as open.
   * - 13
     - ``KERNEL_LANES`` of 3, 5, 6 or 7 does not divide the 16 taps.
     - Minor
     - A highlight row takes ceil(16/L) cycles, and lane j of cycle c takes
       tap L·c + j, so the rotator offset includes L·c.
     - ``make lanes``, the workload against the model at 3, 5, 6 and 7
       lanes. A row of 256 highlights needs 1,568 and 1,056 engine cycles at
       3 and 5 lanes, more than the 896 of a 1,024-pixel row, so those runs
       must stall, and 800 at 6 and 7 lanes, so those must not. All four pass
       on 90ae28d, and 6 and 7 lanes also on d80a850. A copy of the engine whose sample base steps by eight
       rather than by the lane count, the same design at eight lanes, fails
       at 6 and 7 lanes.
   * - 14
     - A reset of the register domain alone lost an AXI4-Lite response that
       was still due.
     - Minor
     - ``rst_reg_n`` is the port's ARESETn, shared with the master.
     - ``+test=resets``, the register reset in mid-frame. A register read is
       in flight when ``rst_reg_n`` falls and is dropped with the master, and
       the first read and write after the reset must be answered correctly.
       The table-write sweep of the same run resets the register domain at
       every cycle of a committing write.
   * - 15
     - Shifting scan data drove the macros' chip and write enables.
     - Minor
     - ``scan_en`` holds them off.
     - ``make scan-sim LAYOUT_STAGE=final``. The shift of the layout's
       netlist reads every macro's chip and write enable (``ce_in`` and
       ``we_in``, ``ren_in`` and ``wen_in`` on the register files) after
       every shift edge and fails on any value but 0, and it fails unless
       all 18 macros are checked. ``make scan-sim-enable-broken``, a netlist
       with one enable tied to a shifting flop, fails it (run record Scan
       shift of the final layouts).
   * - 16
     - A fetch released at the engine's last read saw sums still in flight.
     - Minor
     - A row counts as ready only when its last write has landed.
     - ``+test=narrow``, the 64-pixel stripe with 256 highlights a row,
       which must stall. Each fetch there waits for a row that has just been
       built, and the output is checked against the model. The correction
       unit bench's ``narrow`` case, which takes each sample as soon as it is
       ready, does the same at the unit.
   * - 17
     - The tree builder balances each clock alone, which leaves skew on the
       synchronous crossings between ``clk_core`` and ``clk_reg``.
     - Minor
     - Stated. The core-side registers of each crossing sit in
       ``udc_core_ctrl``, beside the register slave, and the root of the
       register tree gets a delay sized from the core tree's insertion delay,
       to bring the two within 30 ps.
     - ``make metrics``, which fails when the mean insertions of the two
       clocks at the port registers are more than 30 ps apart at any corner.
       On the first routed layout they are 25.6 ps apart at SS, 15.1 ps at
       TT and 8.6 ps at FF. ``make check-floorplan`` fails on a
       register-slave register outside the north-west quarter.
   * - 18
     - Each of the 2,400 macro inputs needs 50 ps of hold, perhaps five
       buffers each.
     - Minor
     - Stated. Every macro input needs 50 ps of hold at every corner, hold
       delay cells are allowed, and rows are left free at the macros' pin
       edges. Dibber-UDC floorplan sizes these strips for five buffers an
       input and takes them off ahead of the clock tree.
     - ``make place`` keeps the strips as blockages and ``make
       check-floorplan`` fails on a cell inside one. ``make cts`` repairs
       hold with the delay cells, and ``make final`` reports hold at both
       corners. The first routed layout meets hold by 2.0 ps at FF (1.6 ps
       in sign-off's extraction) with 8,588 repair and hold buffers, and
       routes with no router violation. Sixteen of its hold delay cells
       still drive more than the slew limit.
   * - 19
     - The size figures disagreed (56,000 against 60,000 to 70,000 cells,
       and Liberty against LEF macro area).
     - Minor
     - Partly stated. The design plan's Size section estimates 56,000
       synthesized cells, while its Floorplan section sizes the core from
       about 60,000. Dibber-UDC floorplan derives the outline from the
       synthesized netlist (42,910 cells) and the macros' LEF footprints.
     - ``make place``, which sizes the outline from the netlist, and ``make
       check-floorplan``, which fails on an outline that is not 1.6:1 or more
       than 75% full.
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
     - Partly. ``+test=resets``, the table-write sweep. ``rst_core_n``, then
       ``rst_reg_n``, is held low for eight cycles from every cycle of a
       committing table write. Each write must be answered OKAY or SLVERR,
       the readies must be low in reset, and two frames after the sweep are
       checked against the model. A repeated BVALID shows as a response
       before the next write is complete. The control unit bench sweeps
       both resets in the same way, and ``make fourstate`` checks the
       minimum resets from an unknown start. ``make reset-fanout`` traces
       each raw reset port through the layout's and the synthesized netlist
       and fails unless the only sequential pin it reaches is the data pin
       of its synchronizer's first stage (run record Raw reset fan-out), so
       only that flop can see an edge near its clock. Not covered, and left
       open: whether that first stage settles in time is a matter of
       metastability, which no simulation here shows. The bench moves a
       reset just after a clock edge, and RTL simulation can neither place
       it 5 ps before one nor see ``s_axis_tready`` between edges.
   * - 21
     - Kernels rewritten after frame-done while row 0 of the next frame is
       built and its first eight samples are already fetched. The fetched
       samples, and a row 1 built early, keep the old kernels.
     - Serious
     - Such a kernel write makes the engine clear row 0, drop any samples
       already fetched from it and rebuild it. Row 1 is never started before
       output row 0 of the same frame.
     - Partly. ``+test=tables``, the table rewrite with ENABLE set. The
       whole kernel table is written after frame-done, when row 0 of the
       next frame is built from 16 highlights and its first samples are
       fetched, and that frame is checked against the model with the new
       kernels. The second round of the late kernel writes commits taps 8 to
       15 while the frame before still sends its last row, with row 0 built
       but not yet fetched. In both, the writes end long before output row
       0, so a row 1 started early would keep old kernels and fail. The
       first round now follows a fresh start with empty lists, so the rebuild
       it causes cannot show. The same run then commits, four times, the
       kernel half row that scatters the list's first record into row 0, in
       the last eight output beats of a frame and later each time, with the
       sink taking one beat in eight cycles there. Row 0 of the next frame is
       then built and its first groups are fetched behind the frame's own
       samples, and the next frame waits at the source until the commit is
       answered. That frame is checked against the model, and the run passes
       on d80a850 and on 90ae28d.
       Traced inside the design on d80a850, each commit dropped the fetched
       groups and rebuilt row 0, with 7, 6, 4 and 2 beats of the frame left.
       The case fails on sign-off mutant 3, which keeps a fetch that is at
       its bank read when the rebuild comes. Not covered: a back-to-back
       next frame. With it already at the input, its output row 0 takes its
       first sample while about five beats of the frame before are still to
       leave the port. A commit after that is not rebuilt, and rows 0 and 1
       of the frame keep the old kernels. The plan now says that the window
       for a rebuild ends when output row 0 takes its first correction
       sample, and that a later write counts as a write during that frame,
       so this is the specified behaviour. No case of the release 1.0
       bench asserts it. From release 1.1 the patched bench does
       (``+test=tables``): a kernel half row is committed 14 beats into
       output row 0 of a back-to-back frame, after its first sample, and
       row 0 keeps the old taps while row 8 and the next frame's row 0 take
       the new ones, all checked against the model. The commit is made at
       that one moment only.
   * - 22
     - W = 1,022 at full rate with no line gaps. A row of 511 beats needs 512
       accesses of each single-port line macro, so one access a row is lost.
     - Serious
     - When W/2 is odd, the last beat's pixels, luma and gains are kept in
       registers beside the macros, so a row needs at most W/2 accesses.
     - ``+test=backpressure``, the W = 1,022 case. Two back-to-back 1,022 x
       32 frames go through at full rate with the sink always ready, and a
       third with the fetch pattern, all checked against the model. The run
       fails on any input stall or output gap between the first and last
       beats of the two full-rate frames. The same run then sends two frames
       at W = 1,010 in the same way, where W/2 mod 8 = 1 and every row ends
       on a group of one correction sample. W = 1,022 passes on d80a850 and
       on 90ae28d. W = 1,010 fails on d80a850, which pauses the samples one
       cycle at every row end (62 input stall and 63 output gap cycles over
       the two frames), and passes on 90ae28d, whose correction banks keep
       such a group in a tail register. The pixel path unit bench's
       ``odd_row_1022`` case fails on any input stall at full rate.
   * - 23
     - ``rst_reg_n`` alone in mid-frame, then a new width and ``ENABLE`` set
       while that frame runs. One rule changes the running frame, the other
       never takes the new values.
     - Serious
     - A fall of ``ENABLE`` acts at the end of the current frame, which is
       completed and drained with its correction. If ``ENABLE`` is 1 again by
       then, the core starts anew with the register values of that moment.
       The input is held while the core is stopped.
     - ``+test=resets``, the register reset in mid-frame. ``rst_reg_n``
       falls alone with about 600 beats of a 64-pixel frame to come, and a
       96-pixel geometry and ``ENABLE`` are written before the frame ends.
       ``+test=tables``, the mid-frame reconfiguration. After 12 rows
       ``ENABLE`` is cleared, new values are written and ``ENABLE`` is set
       again. In both, the running frame must complete with its correction,
       and the 96-pixel frames that follow at once must wait for the new
       start.
   * - 24
     - An early TLAST in row 10 leaves output row 9 half sent, with no defined
       stream after it. A broken frame that directly follows a good one
       cleared the correction that the good frame's last row still needed.
     - Serious
     - The frame before the broken one drains with its correction. The
       broken frame's beats up to and including the faulty one are used, and
       it is padded to its configured size with zero pixels while the input
       is held. An early TUSER beat is held and starts the next frame once the
       padding is done. After an early or missing TLAST, beats are dropped
       until a TUSER arrives, and a beat without TUSER where a frame must
       start is dropped on its own, with no frame to pad. The broken frame's
       list is emptied, and a row 0 already built from it is rebuilt from the
       empty list.
     - ``+test=framing``: an early TLAST at beat 10 of row 5, a missing
       TLAST at the end of row 7, TUSER at beat 4 of row 3, a frame broken
       in its last row right after a good one (with source gaps), which makes
       the engine rebuild row 0, and stray beats without TUSER. Three frames
       are then broken in their first row right after a good one, with no
       source gap, so that the good frame's last row is still going out: an
       early TLAST at beat 9, a missing TLAST at the end of row 0 and TUSER
       at beat 2. The padded frames, the frames after them and FRAME_ERROR
       are checked against the model. The run passes on d80a850 and on
       90ae28d. A copy of the input stage that ends the padding with the
       previous frame's last output row passes the other framing cases and
       fails on the first of the three.
   * - 25
     - A metal-only fix after release 1.2, with the base layers frozen, needs
       a flop or a gate near the logic it changes. Without spares, or with
       spares of the other clock only, it can't be made on metal.
     - Serious
     - From release 1.2, every placed register is within 25 um (``|dx| +
       |dy|``) of a spare flop of its own clock. ``clk_reg`` spares lie in
       the register slave's fence, but for four clusters beside the
       ``clk_reg`` flops outside it, and ``clk_core`` spares outside it. Each
       cluster serves an inverted or masked enable, a missing decode term, a
       2:1 select, a changed reset value and one or two added register bits
       (Dibber-UDC floorplan, Spare cells).
     - ``make spare-distance`` measures every register of the 1.2
       layout to the nearest spare flop of its clock and fails beyond
       25 um, and ``make spare-distance-bad`` must see it fail on two layouts
       made from that one, with a cluster taken out and with a spare moved
       to the other clock. ``make scan-sim`` shifts all 16 chains of the 1.2
       layout with the spares inside them. Sign-off's frozen and goals
       checks hold the 1.2 layout to the block's limits. ``make power`` and
       ``make metrics`` give the idle and half-rate ratios and the share of
       gated flops with and without the spares. A first 1.2 layout, with
       ``clk_reg`` spares in the fence only, failed the distance check on
       the reset synchronizer's two flops and ``u_regs.hl_dropped_q[10]``,
       which lie outside the fence. Clusters of ``clk_reg`` outside it
       closed that (run record Second ECO).
   * - 26
     - A metal-only revision after release 1.2 must change REVISION, but
       the 1.1 read logic folds the field into the address decode, so no
       metal change can step it.
     - Serious
     - From release 1.2 REVISION (ID bits 7:4) reads 2, and each bit is set
       by a tie cell of its own, kept through synthesis, with a tie of the
       other value beside it (``spare_revision_<bit>_alt``). The read logic
       takes each bit from its tie, including bits 6 and 7, which keep their
       value and which the 1.1 edit would have left folded (Dibber-UDC
       interface, Registers).
     - ``make revision-trace`` traces each of bits 4 to 7 of the 1.2
       layout's netlist and DEF from the read data register to its tie cell
       and its alternate tie, and ``make revision-trace-bad`` must see it
       fail on all four bits of the 1.1 layout, which holds REVISION as a
       constant.
   * - 27
     - Software clears ENABLE, loads kernels and sets ENABLE again, as the
       integration notes tell it to. The kernel writes meet a row 0 that the
       engine had begun, so the banks rebuild it, and an interrupt taken on
       the rebuild alone tells software of a hold that no frame saw. A list
       abort while the core drains does the same.
     - Serious
     - ROW_REBUILD is set only by a rebuild in the running state: started,
       past the start-up clear and not stopping (``run`` without
       ``stop_req``). A rebuild while stopped, clearing or draining leaves it
       alone (Dibber-UDC interface, Row rebuild interrupt).
     - ``+test=rebuild``: a stop, a kernel load and a restart leave bit 3
       at 0, while a late kernel write and a list abort in a running frame
       set it. ``make eco3-proof`` proves the running-state term of the 1.3
       layout's toggle equal to the RTL's.
   * - 28
     - A new register is written in the RTL on another clock gate than the
       spare flop that builds it. The spare gates of clusters among the
       correction banks' flops hang on the banks' gated clock, so a toggle
       written in the core controller on the ungated clock, but built from
       such a spare, takes a core reset one edge later while the unit is
       idle, and sign-off's equivalence fails on the layout.
     - Serious
     - Each spare is chosen first, and the register is written in the module
       whose clock its spare sees: the rebuild toggle in the correction banks,
       built in cluster c028, whose gate hangs on the banks' gated clock, and
       the four ``clk_reg`` bits in the register slave, from clusters c047
       and c048 on the ungated ``clk_reg`` tree. The map names each used
       spare's gate, and the stage reports the gates above it (run record
       Third ECO).
     - ``make eco3-proof`` compares each register's clock port, edge and
       gate enables and its next state, 976 registers of the edited netlist
       against the 1.3 synthesis, before routing. ``make eco3-proof-bad``
       sees the toggle built in c027, on the ungated core clock, fail with
       its gate enable named. Sign-off's equivalence covers the routed
       layout.
   * - 29
     - Runs of the 1.2 bench compare IRQ_STATUS and IRQ_ENABLE exactly. On a
       1.3 block the framing run's broken frame rebuilds row 0 and sets bit
       3, and the registers run finds bit 3 of IRQ_ENABLE writable, so a
       correct block fails them, and a compare narrowed to bits 2:0 would
       miss a wrong bit 3.
     - Minor
     - IRQ_ENABLE is 3:0 and ROW_REBUILD is bit 3 of IRQ_STATUS from release
       1.3 (Dibber-UDC interface, Registers).
     - The 1.2 runs on the 1.3 copy expect bit 3 where the specification
       predicts it and compare bits 2:0 only where it cannot, each edit
       listed in the run record Third ECO.
   * - 30
     - A reset of the core, of the register slave or of both lands in a
       cycle of the event's way from the banks to IRQ_STATUS, and the bit
       is set where it should be lost, lost where it should be set, or set
       by the toggle's return to 0.
     - Serious
     - The interface gives the outcome for each edge of the way: a core reset
       that reaches the core before the first ``clk_reg`` edge after the
       rebuild loses the event, a later one leaves the bit set, and a
       register reset in force at the setting edge or after it leaves the bit
       at 0. The toggle returns to 0 with the other three, masked by
       ``core_ready`` (Dibber-UDC interface, Row rebuild interrupt).
     - ``+test=rebuild``: each reset, alone and together, at its minimum
       length, started in every ``clk_core`` cycle from before the rebuild to
       past the setting edge, and the clear of bit 3 swept over the same
       cycles, each outcome from the interface's table.
   * - 31
     - A map line that needs a cell the clusters lack, or a spare that is
       already taken, would add a cell to the base layers, and the change
       would no longer be metal only.
     - Serious
     - The map is written onto the 13 fixed masters of a cluster, each spare
       used once; the stage adds, removes, resizes and moves no cell and
       keeps the fill, and it stops on a map line that would need one (run
       record Third ECO).
     - ``make eco3-proof-bad`` sees a second XOR in one cluster and a spare
       used twice stop the edit. The stage compares every cell's master,
       place and orientation with the start after the edits and after
       routing. Sign-off's frozen check keeps the placement, base layers and
       clock tree of the 1.2 DEF, and its goals hold cells added, removed,
       moved and resized at 0.
   * - 32
     - The 1.5 GHz grade loses 43 ps of period and the 390 ps budget of
       ``m_axis_tready`` stays, so the hold selects of ``m_axis_tlast``,
       ``m_axis_tuser`` and ``port_frame_end`` go from +17.2 ps to about
       -26 ps. The trunk from the pin at x = 23 um to port registers spread
       from 44 to 203 um takes about 284 ps, and taking the ready out of the
       D logic buys at most 3.6 ps.
     - Serious
     - The port registers, the skid buffer and their clock gates are fenced
       beside the pin (Dibber-UDC floorplan, 1.5 GHz grade), and
       ``m_axis_tdata`` spends its own 666 - 320 - 21 = 325 ps on the wire to
       its pins.
     - Placed and signed-off timing of every path from ``m_axis_tready`` at
       SS (run record 1.5 GHz grade, class table).
   * - 33
     - Every slack falls by 43 ps, so a rule that stages only paths within
       25 ps of the period leaves a +30 ps path at -13 ps. Gate enables
       taken one cycle ahead and the banks' read-add-write loop cannot be cut
       by a stage, and the enables already use SLVT gates.
     - Serious
     - Every endpoint class below about +50 ps at 709 ps gets a fix. Gate
       enables come from levels registered two cycles ahead, and the loop is
       restructured instead of staged.
     - ``make grade1500-whatif`` times the 1.3 layout at 666 ps by class;
       the run record compares each class at placement and at sign-off.
   * - 34
     - A stage on the kernel products makes a bank's write land four cycles
       after its read, with three compares. Highlights A (100, 40),
       B (164, 40) and C (100, 42) at 8 lanes: C's first step reads samples
       42 to 49 on the edge where A's write lands, misses the compare and
       overwrites A's sums. A row counted ready two cycles after the engine's
       done reads stale samples behind a second uncounted stage.
     - Serious
     - The operation is delayed in the engine by the same stages, so the
       bank keeps three cycles and three compares, and the new stages count
       in the engine's empty state.
     - ``+test=sameword`` (same-word operations 1 to 5 cycles apart) and
       ``+test=rowready`` (a row's last write just before its fetch), on the
       1.3 and grade copies, each seen to fail on a dropped compare and on a
       row marked ready a cycle early.
   * - 35
     - The grade's 666 ps stood only as a goal of its configuration, so a
       layout closed at 690 ps passed every locked limit.
     - Serious
     - The grade's locked limits hold ``clk_core`` at 0.666 ns and
       ``clk_reg`` at 1.332 ns.
     - Sign-off ``sdc`` and ``slack`` on the grade's layout.
   * - 36
     - Port paths lost about 37 ps from the first placement to sign-off in
       1.0 (ready +53.9 ps placed, +16.7 ps signed off), so a rule of about
       5% of the period at placement passes a port path at -30 ps that routes
       at about -67 ps.
     - Serious
     - Placed timing is judged per class against the loss that the class
       showed from placement to sign-off in 1.0.
     - The run record's table of each class at placement and at sign-off.
   * - 37
     - A new stage in the pixel path or the engine holds a beat or an
       operation while ``m_axis_tready`` is low for one cycle or for many.
     - Moderate
     - New stages move on the pipeline's own advance, as the stages beside
       them do, and the skid buffer still decides the stall.
     - ``+test=backpressure`` on the grade's copy (random ready and long
       stalls), against the model.
   * - 38
     - A frame's first or last beat sits in a new stage when the frame ends
       or the next begins, so TUSER or TLAST leaves with the wrong beat.
     - Moderate
     - Framing bits travel in the same stages as the pixels.
     - ``+test=workload`` (back-to-back frames) and ``+test=framing`` on the
       grade's copy.
   * - 39
     - A core reset arrives while a new stage holds a beat or an operation,
       and the beat leaves after the reset or the operation writes a bank.
     - Moderate
     - Every new stage's valid takes the core's synchronous reset, and its
       clock gate is held open in reset as the unit's others are.
     - ``+test=resets`` on the grade's copy, with resets in mid-traffic.
   * - 40
     - The new flops run ungated or leave an idle multiplier's inputs
       moving, which costs the idle and half-rate targets.
     - Moderate
     - New flops sit behind their unit's clock gates and the lanes' operand
       registers stay gated.
     - ``make metrics`` (gated share) and ``make power`` (idle and half-rate
       ratios) on the grade's layout.
   * - 41
     - A kernel load between frames lands while the delayed operations of
       the last row are still in the new stages, so the next frame's row 0
       mixes old and new kernels.
     - Moderate
     - The row counts as ready only once its last write has landed, and a
       kernel write after row 0 was begun rebuilds it, as in 1.3.
     - ``+test=tables`` and ``+test=rebuild`` on the grade's copy.
   * - 42
     - The 1.3 bench finds R2 from the rise of ``irq`` itself, so a rebuild
       event that crosses a whole ``clk_reg`` cycle late, at the register
       side or through a toggle flipped a cycle after E0, passes it, and no
       read whose data is taken at R2 is checked.
     - Moderate
     - R2 of a rebuild after a kernel write is the edge at which
       ``s_axil_bvalid`` rises to answer the write that committed the word,
       in 1.3 and in the grade, and a list abort has no such port edge
       (Dibber-UDC interface, Row rebuild interrupt).
     - ``+test=rebuildtime`` on the 1.3 and grade copies: a frame sent in
       each phase of ``clk_reg``, then 30 late commits each, with ``irq``
       compared against the commit's BVALID and IRQ_STATUS read back to
       back across R2. Each copy is seen to fail on a register-side crossing
       a cycle late and on a toggle flipped a cycle late. R2 of a list abort
       is still found from ``irq``.

   * - 43
     - A bank fetch is announced, as in 1.3, only in a cycle without a kernel
       read. With a read every cycle at two lanes, pausing the reads before
       each fetch costs two cycles a fetch: 128 fetches leave 768 engine
       cycles a row, 92 highlights, and at 108 the input stalls 128 cycles a
       row (1,778 px per 1,000 cycles against 1,990).
     - Serious
     - A buffer of two kernel words between the macros and the lanes, reads
       running ahead into it, and every fetch going out directly, so a fetch
       costs the engine exactly one cycle (Dibber-UDC design plan, Two-lane
       derivative, Fetches).
     - ``+test=fullload`` (108 highlights a frame with ``s_axis_tready``
       never low, 2,000 px per 1,000 cycles, and 256 highlights against the
       model) and ``+test=fetchphase`` (a fetch in each of a highlight's
       eight steps and between highlights), both failing on a fetch that
       costs two cycles (``tests/faults/lanes2_fetch_two_cycles.patch``).
   * - 44
     - KERNEL_LANES 2 with REVISION 0 and GRADE 0 reads 0x5544_C002, which
       the interface maps to release 1.0, so a 1.3 driver never reads the
       drop count or enables the rebuild bit, and the derivative's first
       metal revision would read as 1.1.
     - Serious
     - GRADE reads 2 on the derivative's line (0x5544_C202) from tie cells
       of its own, and the interface lists the features of each GRADE and
       REVISION pair (Dibber-UDC interface, Registers).
     - The bench's ID checks on the derivative's copy (``+test=registers``
       and the others that read ID), and ``make revision-trace`` with
       ``REVISION_GRADE=2``, which traces GRADE as well and fails on the
       1.5 GHz grade, whose GRADE is a constant
       (``make revision-trace-grade-bad``).
   * - 45
     - Scaled by sample updates, full load falls to about 37.9 mW and half
       rate stays near 21.0 mW, about 55% against 50%, and the tree above the
       gates and the gates cannot give the 2.1 mW needed.
     - Serious
     - Measured first: the three power runs with the table by unit at the
       first placement and clock tree, then per-stage gates in the pixel
       path and correction gates opened by each unit's own work (Dibber-UDC
       design plan, Two-lane derivative, Workload and power).
     - ``make lanes2-power`` on the layout and the run record Two-lane
       derivative, first layout. Not met: half rate is 50.9% of full load
       on the routed layout, listed in ``signoff/pending``.
   * - 46
     - A commit of eight taps becomes four words of a single-port macro that
       the engine reads half the time. A rebuild raised at the first word
       breaks the rebuild interrupt's relation to the write response, and a
       core reset between the words leaves half a row torn with no stated
       outcome.
     - Serious
     - A commit stays one event: four words in consecutive cycles in which
       the engine does not read that macro, one written pulse and one
       response after the last, and the interface states what a core reset
       in a commit leaves (Dibber-UDC interface, Two-lane derivative).
     - ``+test=rebuildphase`` (a late commit in every engine step, R2 at the
       rise of the commit's BVALID), failing on the rebuild raised at the
       first word (``tests/faults/lanes2_rebuild_first_word.patch``), and
       ``+test=commitreset`` (a core reset in each cycle of a commit, then
       frames against the model, the half row read back as the interface
       states).
   * - 47
     - The interface gives software "up to about 600 cycles" of input hold
       for a row 0 rebuild. At two lanes it is 960 cycles at 108 highlights
       and 2,144 at 256.
     - Moderate
     - The bound is 64 + N x ceil(16/L) + 32 cycles, in the specification,
       the interface and the integration notes.
     - ``+test=rebuildhold`` (a late kernel write at 108 and 256 highlights,
       the measured hold against the bound), failing on a row swept twice
       (``tests/faults/lanes2_row_sweep_twice.patch``).
   * - 48
     - ``m_axis_tready`` falls for one cycle or for many while kernel words
       wait in the new buffer or a commit is half written, and a word or a
       product is lost or repeated when the engine holds.
     - Moderate
     - The buffer and the commit move on the engine's own advance and the
       banks' fetch, not on the output's ready, which reaches them only as
       a stall of the pixel path and so of the fetches.
     - ``+test=backpressure`` on the derivative's copy (random ready and
       long stalls), against the model.
   * - 49
     - A frame's first or last beat meets a buffer that still holds words of
       the previous row, or a commit that straddles the end of a frame.
     - Moderate
     - A job's flush empties the buffer, a commit survives any flush, and
       rows keep their 1.3 start and end rules.
     - ``+test=workload`` and ``+test=fullload`` (back-to-back frames) and
       ``+test=framing`` on the derivative's copy.
   * - 50
     - A core reset arrives while words sit in the buffer or a commit is
       between its words.
     - Moderate
     - The buffer's count and the commit's state take the core's reset, and
       the words written before it stay (Dibber-UDC interface, Two-lane
       derivative).
     - ``+test=resets`` and ``+test=commitreset`` on the derivative's copy.
   * - 51
     - Scan shift with ``scan_en`` high writes a kernel macro or disturbs the
       buffer, or a chain breaks at a cell that the new logic brings.
     - Moderate
     - The macro wrappers hold chip and write enables off under ``scan_en``
       as in 1.x, and the derivative's layout bars the clock inverters that
       repair had taken for data on its chains (Dibber-UDC floorplan,
       Two-lane derivative).
     - ``make scan-sim`` through all 16 chains of the derivative's layout.
   * - 52
     - A kernel load between frames lands while the last row's commits or
       reads are still in the buffer, so the next frame's row 0 mixes old and
       new taps.
     - Moderate
     - A highlight reads a half row wholly before or wholly after a commit,
       and a commit after row 0 was begun rebuilds it, as in 1.3.
     - ``+test=tables``, ``+test=rebuild`` and ``+test=rebuildphase`` on the
       derivative's copy.
   * - 53
     - A framing error on one of a frame's last three beats: the abort of its
       list travels with the faulty beat and lands after the next frame's
       row 0, taken in step with the drain row, has taken its first
       correction sample, so that row goes out with the broken list's
       correction and no rebuild.
     - Serious
     - After a framing error in a frame's last row the drain row runs alone
       and the next frame's row 0 follows it a row later (Dibber-UDC design
       plan, Enable, tables and errors; from 1.4 and 2.1, and in the
       derivative).
     - ``+test=lastbeaterror``: a missing TLAST on the last beat, an early
       TUSER on each of beats 28 to 31 of the last row, and an early TLAST on
       beat 30 with seeded pauses at the source and the sink; it fails on
       the 1.3, 2.0 and unmended derivative copies.
   * - 54
     - A fall of ENABLE is judged by the slot sequencer, which runs behind
       the port, so the port takes the first beats of the next frame, or a
       frame whose TUSER beat has transferred is held until the next start
       and then run on the new values.
     - Serious
     - A frame is in progress from the transfer of its TUSER beat, and the
       port takes the beats it still owes and no beat of a later frame, with
       the edges given against the write response (Dibber-UDC interface,
       Pixel streams).
     - ``+test=enablefall``: a fall during a frame with the source always
       valid, a fall just after the next frame's TUSER beat with the source
       valid every other cycle and a new weight, and a TUSER beat waiting for
       a broken frame's padding; it fails on the unmended copies.
   * - 55
     - BVALID and RVALID stay high for two ``clk_reg`` edges after
       ``rst_reg_n`` falls, against the AXI rule that a slave drives both low
       during reset.
     - Moderate
     - Both outputs are gated by the raw ``rst_reg_n`` (Dibber-UDC
       interface, Ports).
     - ``+test=axilreset``: a write and a read answered and held, then the
       reset between two ``clk_reg`` edges and at two phases; it fails on the
       unmended copies.
   * - 56
     - A fall of ENABLE during the start-up clear is not seen until the clear
       ends, so a waiting frame is taken and completed, and a fall and rise
       inside the clear leave the values written there unused.
     - Serious
     - A fall seen during the clear is kept to its end, and the core then
       stops, and starts anew if ENABLE is 1 again (Dibber-UDC interface,
       Pixel streams; from 1.5 and 2.2, and in the derivative).
     - ``+test=clearfall``: falls issued at B + 10 and answered from B + 70
       to B + 136, a register reset, BLEND, CTRL 0 and CTRL 1 inside the
       clear, and falls inside a restart's clear; it fails on the 1.4, 2.1
       and derivative copies without the mend.
   * - 57
     - After a fall, every early TUSER among the beats owed starts the
       port's count again, so a source whose frames are shorter than the
       geometry keeps the core from ever stopping.
     - Serious
     - A TUSER beat that the port took only because the frame in progress
       owed it ends the count and starts no frame, so the input takes at most
       one frame's beats and one more after a fall (Dibber-UDC interface,
       Pixel streams).
     - ``+test=shortframes``: 32 x 32 frames to a core set to 64 x 32, ENABLE
       cleared after the first short frame's TUSER beat, once left at 0 and
       once after FRAME_SIZE 32 x 32 with ENABLE set again; it fails on the
       copies without the mend.

Release 1.2 risks
-----------------

The spare clusters and revision ties raise these risks for a reviewer. Each
is listed with what covers it. The spares' arrangement is that of
Dibber-UDC floorplan, Spare cells.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Risk
     - Covered by
   * - A spare flop's clock latency differs from its neighbours', so a fix
       that uses it fails setup or hold against them.
     - The spare gate hangs on the clock input of the gate of its nearest
       functional flops, with a clock buffer in the leaf's place. The ECO
       stage reports each spare flop's latency against its eight nearest
       functional flops (run record Second ECO). A fix is timed by sign-off
       as any change is.
   * - Spare flops at a chain's end become port registers and change the
       shift timing at ``scan_out``.
     - The ECO stage links each cluster after a flop that has a scan input
       after it, so no spare ends a chain. ``make scan-sim`` shifts all 16
       chains of the 1.2 layout.
   * - A tie cell drives too many pins or too long a net.
     - One low and one high tie a cluster, with 34 or 36 loads on the low
       tie within the cluster's 2.5 um spread (``make spare-plan``).
       Sign-off's electrical check covers the tie nets with every other net.
   * - Spares of ``clk_reg`` break the register slave's fence, or ``clk_core``
       spares land in it.
     - The plan puts ``clk_reg`` clusters on free sites inside the fence,
       but for those that serve ``clk_reg`` flops outside it, and
       ``clk_core`` clusters outside it, with room for the whole cluster on
       its side. The ECO stage adds the fenced ``clk_reg`` spares to the
       fence's group. No check of the 1.2 layout holds each spare cell to
       its side of the fence.
   * - Idle spares add leakage and clock power.
     - The plan adds 0.172 uW of leakage at TT, 0.09% of the block's
       standard-cell leakage. The spare gates stay closed in function.
       ``make power`` holds the idle and half-rate ratios on the 1.2 layout.
   * - A metal-only fix that uses spare flops finds their gate off the
       clock tree, so the clock must be brought in on base layers.
     - The spare gate's clock pin stays on its tap of the tree, and a fix
       moves only the gate's enable, from the hold flop to the fix's enable.
   * - The spares' pins and their tie nets block routing for later fixes or
       for the 1.2 layout itself.
     - The clusters take filler sites only, at a pitch of 21.5 um, and add
       423 nets in all (``make spare-plan``). The router's violation report
       of the ECO stage covers the 1.2 layout. The routing room left for a
       later fix is not checked.

What was run
------------

The column above was checked against commit d80a850. On it the ten runs of
``make bench`` pass, and so do the same ten runs in the four-state simulator,
``make fourstate`` (with ``make fourstate-broken`` failing as it should), the
four runs of ``make lanes``, and the pixel path, control and correction unit
benches, the last at eight lanes. ``make check-floorplan`` passes on the
current placed layout.

The late kernel writes of row 21, the framing errors of row 24 and the
W = 1,022 frames of row 22 were also traced inside the design. At each
kernel commit after frame-done the fetched samples of row 0 were dropped and
the row was built again, row 1 was started only at the first beat of output
row 0, and the W = 1,022 frames went through at full rate with no input
stall.

The layout figures of rows 11, 12, 17 and 18 and the scan shift of row 15
are taken from the run records First routed layout, Register and tree
metrics at placement and on the final layout, and Scan shift on the placed
netlist, and were not run again here. ``make power`` has no recorded run
yet.
