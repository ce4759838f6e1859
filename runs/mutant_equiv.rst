Formal equivalence proof of mutant 92
=====================================

Mutant 92 of the sign-off mutant check, as drawn in the whole sign-off run of
the frozen RTL (d80a850), changes one term of the load enable of the detector's
record and event registers, ``rtl/udc_detector.sv`` line 109::

    -  end else if (advance || hl_wr_valid || in_frame_start || in_frame_end || in_frame_abort) begin
    +  end else if (advance || hl_wr_valid || in_frame_start || !in_frame_end || in_frame_abort) begin

In the original a raised ``in_frame_end`` always loads the four registers on
the next detector clock, so the frame end is a one-cycle pulse. In the mutant
a raised ``in_frame_end`` loads them only with ``advance`` or another event,
so over a stalled cycle (``advance`` low, no record, no other event) the frame
end stays up. With ``in_frame_end`` low the mutant loads in every cycle, and
in the cycles where the original holds, the loaded values (all zero) equal the
held ones.

The held frame end is visible at the detector's own outputs, so the detector
alone is not equivalent. The highlight store takes a repeated frame end as a
no-op in every case but one: after a ``core_init`` during the stall,
``abort_list`` is reloaded with the cleared ``write_list`` (0) where the
original keeps the list of the frame that just ended. An exploratory
comparison of the detector and the highlight store alone, on the RTL of
4c904a1 (Yosys ``sat`` induction on a miter, script not kept), found exactly
this trace: a frame end on list 1, ``advance`` low and ``core_init`` in the
same cycle, and ``abort_list`` reading 0 against 1 two cycles later. The
claim in "Frozen RTL to GDS, and the whole sign-off run" (Sign-off) that the
detector and highlight store agree at their outputs is therefore not right.

``abort_list`` is read only by the correction banks, and only under
``abort_event``, which is loaded in the same cycle from the same values in
both versions. So the smallest unit in which the mutant is equivalent takes in
the correction banks. With the unit clock gates of commit 90ae28d it also
needs the pixel path's stage clock level, which opens the correction units'
clock whenever the detector's runs: were the store's clock stopped while the
detector clears its frame end, the original would drop the end and the
mutant would not.

The proof
---------

``make mutant-equiv`` compares the pixel path and the correction side as one
unit (``tests/mutant_equiv/pixel_correction.sv``). Both copies of the RTL are
taken from the checkout, the mutation is applied to one as a patch, and the
target fails if the patch no longer applies. The steps:

1. A cut check reads the top level and confirms that it joins the two
   instances exactly as the unit does, and that none of the 131 link bits kept
   inside the unit (frame events, records, correction samples, the stage
   wake) has any other load.
2. Each integrated clock gate becomes an enable on the free clock (exact at
   the cycle level), and the macros are cut out, so their pins, clock enables
   included, are compared as outputs and their read data are shared inputs.
3. Every signal of the same name in both copies becomes a correspondence
   point (Yosys ``equiv_make``), except the five that the case lists as
   allowed to differ inside the unit (``in_frame_end``, the store's
   ``state_enable``, ``event_enable``, ``open_next`` and ``abort_list``). A
   listed name that is an output of the unit is refused. One-step induction
   (``equiv_simple``) proves most points.
4. The points left open are the property of a model in which the proved
   points are merged. ABC's PDR, from the common zero start state, proves that
   no open point ever disagrees, which completes the induction. Anything short
   of ``Property proved`` fails the target.

Results
-------

RTL at commit cb2eb82 (last RTL change 90ae28d), scripts at 37aa8cf, one
thread each for Yosys and ABC::

    MUTANT-EQUIV cut: 2 instances of dibber_udc joined as in pixel_correction, 131 link bits read nowhere else
    MUTANT-EQUIV clocks: 30 gates turned into enables on 538 of 560 flops, one free clock (clk)
    MUTANT-EQUIV correspondence: 16926 points, 16915 proved by induction, 11 left for PDR: u_correction.u_corr_banks.rebuild, u_correction.u_highlight_store.hl_count, u_correction.u_highlight_store.open_q
    Property proved.  Time =     0.29 sec
    MUTANT-EQUIV PASS mutant92: original and mutant agree at every output of the unit, 88 s

    MUTANT-EQUIV differs: RTL of cb2eb82, 2 changed lines from tests/mutant_equiv/differs.patch
    MUTANT-EQUIV correspondence: 16931 points, 16930 proved by induction, 1 left for PDR: u_correction.u_highlight_store.hl_count
    Output 0 of miter "build/mutant_equiv/differs/merged" was asserted in frame 1.  Time =     0.20 sec
    MUTANT-EQUIV FAIL differs: not proved (PDR exit 0), 85 s

============================================ =========== ======== ======================
Case                                         RTL         Run time Result
============================================ =========== ======== ======================
``mutant92``                                 cb2eb82     88 s     PASS, equivalent
``mutant92``, unit without the two wake      d80a850     77 s     PASS, equivalent
ports (copy outside the checkout)            (frozen)
``differs``: clear value of ``hl_count``     cb2eb82     85 s     FAIL, frame 1
set to 1 (``MUTANT_EQUIV_CASE=differs``)
Patch with a changed context line            cb2eb82     1 s      FAIL, patch no
                                                                  longer applies
Top driving ``scan_out`` from                cb2eb82     < 30 s   FAIL in the cut check
``in_frame_end`` (scratch copy)
``hl_count`` listed as allowed to differ     cb2eb82     < 30 s   FAIL, output refused
============================================ =========== ======== ======================

So mutant 92 changes no output of the block from reset, on the frozen RTL and
on the gated one, and no bench case can catch it. It should be listed as
equivalent.

Not covered
-----------

Both copies start from all zeros, which includes every register that no
reset sets. Other common start states were not tried. The macros' contents
are not modelled, which is exact because both copies drive the same pins.
The register side, ``core_ctrl`` and the reset synchronizers lie outside the
unit and are identical in both copies. The ``differs`` case fails at a
shallow depth, so a deep counterexample was not exercised here. With only
``in_frame_end`` listed, the store's enables stay open, and PDR found no
counterexample for them within 300 s: the frame end that shows them takes a
whole frame through the pixel path.
