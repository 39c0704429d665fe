Slice: SRAM pins off the routing tracks
=======================================

The first global route of the slice (run flow-15) stopped before it routed
anything. Pin access found no access point on any of the 552 SRAM pins
(tools/log_excerpts.rst, section 15-slice-sram-pin-access.rst).

All 552 pins of the four macros failed, so the cause was the macro placement
and not a single pin. The macro's pins are M4 stubs on its west edge, 24 nm
tall, and their centres sit on the M4 track pattern (offset 12 nm, pitch 48 nm)
only when the macro's origin is a multiple of 48 nm. The column started at
0.54 um (the core margin) plus 4.32 um, which is 11.25 pitches off.

The macro script now moves the column to the nearest position south and west of
the plan at which the first signal pin lies on an M4 track and under an M5
track. Every macro of the column then stays on the grid, since the macro height
(21.6 um) is 450 pitches.

===========================  ===========  ==========
figure                       flow-15      flow-16
===========================  ===========  ==========
SRAM pins without access     552          0
column origin (um)           57.34, 4.86  57.31, 4.85
===========================  ===========  ==========

The tree and its repair were not affected: after the tree the slice had
27.5 ps of setup slack at the slow corner and 10.0 ps of hold slack at the fast
corner.
