Slice: pins under the SRAM column
=================================

With the SRAM pins on track, global routing of the slice (run flow-16) ended
with congestion: 272 tracks over on 187 gcell edges, 130% of what detailed
routing can fill at the tightest spot, and 198 nets to cross an edge with
160 tracks (tools/log_excerpts.rst, section 16-slice-pins-under-srams.rst).

88 of the 111 overflowing gcells lay between x = 50 and 60 um and below
y = 10 um, at the south-west corner of the SRAM column. The pins were spread
over the whole south edge, so about 200 of them (most of the blend ports) stood
under the SRAM column. The macros block M1 to M4, and the band between their
south edge and the die edge is 4.3 um tall, so every net of those pins had to
turn west through about 160 horizontal tracks.

The pins now stop 1 um west of the SRAM column. The pitch falls from 84 to
64 nm, so pins of one layer stand 128 nm apart, still over two M5 tracks.
The blend pins remain at the east end, next to the column.

=============================  =========  =========
figure                         flow-16    flow-17
=============================  =========  =========
global route overflow          272        0
pin pitch (nm)                 84         64
slow setup slack at GR (ps)    n/a        -8.0
=============================  =========  =========

At global route the only miss was bl_rd_data[126], a port register whose
output buffer (BUFx4 RVT) drives the 40 fF load in 146 ps. The gcells that
still exceeded the router's adjusted capacity (5 edges, 5 tracks) all had free
tracks.
