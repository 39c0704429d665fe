Global route overflow of the base top
====================================

The base top's first global route (flow-44, ms-04) ends 691 tracks over on
672 gcell edges, one of them short of physical tracks, and the detailed
router clears them. This record looks for the cause and tries three further
fixes. None reaches zero, so the miss stays in signoff/pending.

Where the overflow lies
-----------------------

A global route of flow-44's tree database on its own (grt-01, the flow's
layer settings) gives 754 tracks over on its last pass. Figures here are
the router's last pass (GRT-9038). By layer and region:

.. list-table::
   :header-rows: 1

   * - layer
     - region
     - tracks over
   * - M7
     - near row over columns 1 and 2
     - 151
   * - M2 and M4
     - channel between the rows over columns 1 and 2
     - 286
   * - M2 and M4
     - channel over columns 0 and 3
     - 68

Along the channel over columns 1 and 2, M2 is 97% used, M4 96% and M6 92%.
Most of that is through traffic: 84% of the horizontal guide length there
belongs to nets that run more than 11 um along the channel. Traced back
through their buffers to the register or gate that drives them:

.. list-table::
   :header-rows: 1

   * - traffic
     - share
   * - load beat, from ``u_load_engine.beat_data`` (placed in the gaps between
       columns 1 and 2) to the four column copies
     - 31.6%
   * - store column registers to the gather OR
     - 14.0%
   * - blend column gather registers to the read data register
     - 11.8%
   * - slice outputs
     - 5.2%
   * - other logic and ports
     - 37.5%

The cause is the shape of the shortest trees. A bit that goes from one
register to the four column copies in the channel has a rectilinear Steiner
tree of about 359 um with its trunk along the channel, against 683 um with
the trunk in the strip and one climb per column. The gathers are the same in
reverse. The placer and the router both follow these trees, so the trunks of
the beat, the store gather and the blend gather meet in the channel, whose
horizontal tracks (about 530 on M2, M4 and M6 after the router's
adjustments) carry the column logic's own
wiring too.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - first global route, tracks over
     - edges short of tracks
   * - flow-44
     - none (reference)
     - 691
     - 1
   * - flow-47
     - each column's registers and their own gates in a region over the
       column in the channel, no other cells there
     - 16,565
     - 3,071
   * - flow-48
     - channel cells held to 40% by a soft partial blockage
     - 27,069
     - 4,454
   * - flow-49
     - the same at 30%
     - 22,403
     - 5,043
   * - grt-02
     - router only: M2 and M4 capacity in the channel cut by 0.4
     - 6,125
     - 498
   * - grt-04 to grt-06
     - router only: adjustments 0.20, 0.15, 0.10; 0.25, 0.10, 0.10;
       0.25, 0.15, 0.05 on M2-M3, M4-M5, M6-M7
     - 807, 567, 794
     - 0 to 4

* flow-47 moved the shared logic (the beat source, the gather OR trees,
  the R and W buffers and the write FIFO) out of the channel into the gaps
  between the slices, whose M3 then overflowed, and the rows' M6 took the
  trunks instead (overflow on M6 over the near row at column 2: 1,483).
  Regions per column had failed the same way in flow-26 to flow-28
  (runs/21-top-routed.rst).
* flow-48 and flow-49 pushed the column logic away from its slice pins, and
  the wire grew by a third (usage 58% and 54% against 42%).
* grt-02 shows that the channel's lower layers carry wiring that cannot
  leave it: with less capacity there the router finds no other way.
* The layer adjustments move the figure within the run to run spread of the
  router and are not kept.

Result
------

The base keeps flow-44's layout. Its global route starts 691 tracks over,
all in the channel between the rows and on M7 over the near row at columns 1
and 2, and the detailed router ends with no violation. A fix at the cause
would take the trunks out of the channel, either by splitting the gather OR
trees and the beat fanout by column pairs in the RTL, or by a taller
channel, and both change the frozen base.

Not run: detailed routing of flow-47 to flow-49, which were stopped at
global routing.
