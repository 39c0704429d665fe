Top: first global route
=======================

The top (RTL as committed in 7e8e282, 27,014 logic cells and 40 chains) was
carried through the clock tree on the resized outline and the routed slice's
views of flow-21 (run flow-22).

Two faults showed on the way, and both were mended in the flow:

- Pin access failed on 1,724 slice pins, every one on M3. The
  slices stood at x = 82.674 um and similar, which is no multiple of the M3
  pitch, so the slice's pins lay between the top's tracks. The slices now move
  west to a multiple of 144 nm, the common step of the M3 and M5 pitches.
- With ``scan_en`` left free in the layout, 4,301 endpoints missed setup by up
  to 423 ps on the scan enable (470 ps of outside delay and a tree to about
  15,000 enables). The layout's constraints now drop the setup check of
  ``scan_en`` only. The functional mode holds it and the shift mode has 10 ns,
  and its hold stays timed. Setup after the tree then read +2.0 ps, and hold
  was met at both corners.

Global routing then failed: 185,835 tracks over on 146,438 gcell edges, 321%
of what detailed routing can fill at the tightest spot, and 5,396 nets to
cross the strip's north edge with 3,754 tracks (tools/log_excerpts.rst,
section 19-top-global-route.rst).

=======  ==========  ========  =========  =====================
layer    capacity    demand    usage      overflowing gcells
=======  ==========  ========  =========  =====================
M2       298,229     207,791   70%        13,421
M3       463,354     293,453   63%        9,769
M4       351,639     270,305   77%        13,782
M5       325,700     174,169   53%        7,907
M6       1,145,955   597,287   52%        20,628
M7       1,185,340   832,502   70%        119,293
=======  ==========  ========  =========  =====================

Most overflowing gcells lie in the strip (y under 20 um), and most of the
overflow is on M7. About 5,400 nets leave the strip northward, nearly all of
them toward the far row (four slices of 862 pins), and over the near row only
M6 and M7 are free. M7 offers about 3,750 usable tracks across the die's width
once its supply straps and the router's adjustment are taken off. The plan's
route for the far row, on M7 over the near row, therefore does not fit as the
pins stand, and no setting of the router will close it.

What is left for the top:

- Fewer wires to the far row, or more room for them: a wider channel with the
  far row's traffic spread over M6 and M7 in both directions, or pins of the
  far row on the west and east edges of their slices.
- The strip itself (y under 20 um) is also over capacity on M2 to M4, where
  the broadcast, the blend fanout and the gather trees meet.
- The register clock's tree and the core clock's tree were not compared by
  hand. In an earlier tree on the old outline a scan path from the divider
  register into the register file missed hold by 215 ps in the layout's
  functional timing, because the register clock's registers were clocked
  300 ps after the core clock's.

The top stops at the clock tree. Its database and DEF stand under
build/tlsu_top/4_cts.
