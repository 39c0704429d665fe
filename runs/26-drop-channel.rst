Channel traffic of the late drop
================================

The drop's first top (flow-46) stopped in global routing with 6,923 tracks
over on its last pass, two thirds of them in the channel between the rows
over column 2. This record follows the runs that looked for the cause and
for a top that routes. None routed.

Cause
-----

A standalone global route of flow-46's tree database with route guides
(grt-07) gives the channel's horizontal use over column 2 by source, traced
through buffers to the driving register or gate, against the base's flow-44:

.. list-table::
   :header-rows: 1

   * - traffic, channel over column 2 (gcell-layer units)
     - base (flow-44)
     - drop (flow-46)
   * - load beat to the column copies
     - 32,714
     - 24,474
   * - store column registers to the gather
     - 13,179
     - 11,454
   * - blend column gather
     - 10,458
     - 12,329
   * - slice CRCs to the signature captures, and the captures' outputs
     - 0
     - 16,592
   * - all
     - 93,724
     - 110,415

The base already fills the channel (runs/25-channel-congestion.rst). The
drop's CRC buses left the slices on the channel side and ran along it to
the captures, and the captures' 512 outputs ran on to the combine, about
18% more demand where none was left.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - change
     - global route, tracks over (edges short of tracks)
     - detailed routing
   * - flow-46
     - first layout, CRC pins between the scan and blend groups
     - 6,923 (1,124)
     - not run
   * - flow-50
     - captures and combine in a region in the far row's middle gap and the
       north margin
     - 45,882 (10,451)
     - not run
   * - flow-51
     - flow-46 passed on to the detailed router
     - 6,923 (1,124)
     - 24,307 violations left; extraction refused
   * - flow-52
     - CRC pins on the slice's north edge
     - 1,790 (178)
     - 916 violations left after both calls
   * - flow-53
     - flow-52 with the paced signature reads of the final RTL
     - 4,045 (442)
     - 5,532 violations left

* flow-50 emptied the far row's middle gap of the logic that had stood there
  and sent every CRC bus to one place, and the overflow grew everywhere.
* flow-52 moves the CRC group to the slice's north edge, so that the far
  row's CRCs leave into the die's north margin and the near row's into the
  strip. The drop slice routes with no violation (23,015 cells, setup
  +36.9 ps and hold +11.4 ps at the flow's final report). The top's channel
  demand from the CRCs fell from 16,592 to 4,247 units. Detailed routing
  started at 35,779 violations (65,759 in flow-51) and ended at 916, which
  the second call did not reduce. Left violations lie in the channel over column 2 (M2, M4, M6) and
  on M7 over both rows at column 2.
* flow-53 is the same flow on the final RTL (31,456 top cells). Its placer
  put all the captures in the strip, 174 um2, because synthesis mixes near
  and far captures in the first gates of the combine's word select (one
  ``OA332x1`` takes slice 0 of one tile and slice 4 of both), so the far
  row's CRC buses crossed the whole die to the strip, and the near row's M7
  overflowed at columns 1 and 2. A run with off-track wires in the detailed
  router (the same global route) was stopped.

Next step
---------

The combine should select a near word (slices 0 to 3) and a far word (slices
4 to 7) in logic of their own, with the far word's select kept beside the
north margin, so that 64 nets cross the die instead of 256. That is an RTL
change with its bench runs and a new layout, and it was not made.

Not run: sign-off of any drop top; the drop slice's whole sign-off ran on
flow-53's slice (see runs.csv).
