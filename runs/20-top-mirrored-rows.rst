Top: mirrored near row
======================

Run flow-22 failed global routing because every pin of the far row had to
cross the near row on M7 (about 5,400 nets against about 3,750 usable tracks).
The top's RTL already splits the slice traffic by column (column ``k`` holds
slices ``k`` and ``k+4``): ``u_load_engine.g_column[k]``,
``u_store_engine.g_column[k]``, ``u_blend_router.g_column_input[k]`` and
``u_blend_router.g_column_gather[k]``. Their registers serve one near and one
far slice each, so they can stand between the two slices of their column.

Floorplan
---------

The near row is now mirrored about the x axis (``MX``, ``FS`` in the DEF), so
its pins face north. The pins of both rows then face the channel between the
rows, and the column logic sits in that channel. Only the central traffic
(the beat and its descriptor, the store gather, blend requests and read data,
credits, shares, pulls, resets and the slices' scan inputs) crosses the near
row. Nothing else moved:

=============================  ==============================================
item                           value
=============================  ==============================================
die                            333.072 x 221.94 um (1.501:1, long edge south)
strip along the south edge     16.2 um
channels inside a row          5.36 to 5.40 um (the slices stand on 144 nm)
channel between the rows       10.8 um
starting utilization           51.5% of the core (51.0% of the die)
placed utilization             59.6% of the core
=============================  ==============================================

Mirroring about the x axis keeps every x, so the near row stays on the
144 nm track step. The column registers and clock gates (3,252 cells,
1,184 um2) fit the middle channel, whose rows hold 3,227 um2 (9.72 um between
the halos across the die). The placer put 2,079 of them there unaided, with
the rest in the channels between the slices of a row and in the strip. Every
cell in the middle channel came to 1,205 um2 (37%), so no region was set for
the column logic.

scripts/check_floorplan.py has a new item, which checks that the near row is
``FS`` with its pin edge on the middle channel and the far row is ``N``. It
failed on a DEF with ``u_slice_2`` unmirrored and ``u_slice_5`` mirrored::

  FAIL  slice pins facing the row channel: 6 of 8 slices in 2 rows (near row FS
        with pins north, far row N with pins south); wrong: u_slice_2 N, u_slice_5 FS

The SRAM orientation and slice pin items read the slice's own DEF, so they
hold for a mirrored slice unchanged. The SRAM item still fails on a slice DEF
with one SRAM turned to ``FN``.

Global route
------------

The first route of flow-23 (the same placement in flow-24 and flow-25) ended
10,915 tracks over on 8,731 gcell edges, one edge with more wires than free
tracks, and 140% of what detailed routing can fill at the tightest spot
(tools/log_excerpts.rst, section 20-top-mirrored-rows.rst).

=======  ============  ============  =============  =============
layer    flow-22 use   flow-23 use   flow-22 over   flow-23 over
=======  ============  ============  =============  =============
M2       70%           53%           13,421         1,813
M3       63%           51%           9,769          85
M4       77%           64%           13,782         1,865
M5       53%           42%           7,907          47
M6       52%           40%           20,628         2,019
M7       70%           44%           119,293        6,396
=======  ============  ============  =============  =============

The "over" columns count overflowing gcells. The tightest areas now lie along
the near row's north edge and in the middle channel above slice 2 (x from 200
to 240 um). There the beat and the blend write data, broadcast to four
column copies, are buffered along the channel instead of along the strip.

Timing repair after global routing
----------------------------------

In flow-23 the stock repair after global routing buffered every long wire
over the slices, 44,413 buffers in 37,598 nets, and the route after it
stopped on congestion (tools/log_excerpts.rst, section
20-top-mirrored-rows.rst).

The top now skips that repair (``SKIP_INCREMENTAL_REPAIR``) and repairs only
timing on the global routes (flow/tlsu_top/grt_timing.tcl). In one call
(flow-24) the setup repair was taken back because it cost hold slack, which
left -111.6 ps. With setup and hold in calls of their own (flow-25):

==========================  =========  =========  =========  =========
figure                      flow-22    flow-23    flow-24    flow-25
==========================  =========  =========  =========  =========
setup at placement (ps)     -68.1      -92.8      -92.8      -92.8
setup after the tree (ps)   +2.0       -0.1       -0.1       -0.1
hold after the tree (ps)    met        +10.0      +10.0      +10.0
setup at global route (ps)                        -111.6     -57.6
TNS at global route (ps)                          -494.7     -1293.1
hold at global route (ps)                         +1.3       +2.4
overflow, first route       185,835    10,915     10,915     10,915
edges short after repair                          3          1
cells                       51,346     47,634     54,620     54,931
==========================  =========  =========  =========  =========

The worst paths of flow-25 at global route are inputs with large outside
delays. A blend write pin goes to its column's input register in the middle
channel (-57.6 ps), read data goes into the R skid buffer (-50.1 ps) and into
the slices' scan inputs (-40.8 ps). The W FIFO (-52.0 ps) and the slices'
reset registers (-36.4 ps) miss as well. The hold repair added 4,781 buffers,
most of them on scan paths.

Detailed route
--------------

Run flow-25 went on to the detailed router, although global routing still
left one gcell edge short of tracks and setup 57.6 ps short, to learn whether
the new floorplan routes at all. It nearly does: the first call stopped with
71 violations after eight rounds, once the count no longer fell
(tools/log_excerpts.rst, section 20-top-mirrored-rows.rst).

A second call from the same wires (flow/tlsu_top/route_again.tcl) brought the
count to 47 (30 shorts, 6 end-of-line keep-outs, 5 cut spacings, 3 end-of-line
spacings and 3 metal spacings). Every one is on M6, M7 or V6 between x = 200
and 240 um, from the top of slice 2 across the middle channel to the foot of
slice 6. Extraction then refused the layout for its 59 faults and kept no
parasitics (tools/log_excerpts.rst, section 20-top-mirrored-rows.rst), so
the top has no GDS, no extracted timing and no layout picture yet.

What remains
------------

- The crowding above slice 2 comes from the broadcast to the four column
  copies (the beat and the blend write data), whose buffers the repair strings
  along the middle channel. Candidates, in order: keep the repair's buffers out
  of the middle channel, so that the broadcast spreads along the strip and
  climbs once per column (a region for the column logic, or a partial
  blockage); leave a gap in the M7 straps over the near row's north edge; a
  fresh global route after the timing repair in place of the incremental one.
- Setup at global route misses by 57.6 ps on inputs with large outside delays.
  The blend write pins now reach their column's input register in the middle
  channel, up to about 300 um away. The slices' scan inputs and the R and W
  buffers miss too. The hold repair's 4,781 buffers, mostly on scan paths, cost
  setup and room.
- Timing after detailed routing was not measured, because extraction stops on
  the layout's shorts.
