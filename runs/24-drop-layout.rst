First layout of the late drop
=============================

``make final-drop`` (commit 8153596) builds the drop tree, routes its slice
and starts its top from the base top's floorplan DEF. The DEF is trimmed to
the die, the rows, the pins and the eight slices with their halos, because
the drop's synthesis names its cells anew and the DEF reader stopped on the
nets (ODB-0421).

Slice (flow-45)
---------------

The drop's CRC ports form a pin group between the scan and clock group and
the blend write pins. With the group at the slice's west end, beside the
store pins, the top's first global route reached a total overflow of
17,033 and the slice's own 89 edges over; in the middle, 14,494 and 8
edges, on otherwise the same start as the first trials.

.. list-table::
   :header-rows: 1

   * - figure
     - base slice
     - drop slice
   * - cells synthesized
     - 16,541
     - 18,795
   * - cells placed
     - 20,320
     - 22,951
   * - rows used
     - 68.0%
     - 74.9%
   * - setup and hold, the flow's final report
     - +25.3 ps, +10.5 ps
     - +28.0 ps, +10.7 ps
   * - detailed routing violations
     - 0
     - 0

Sign-off's frozen and placement checks pass on it (outline unchanged). Its
whole sign-off has not run. The picture is runs/img/tlsu_slice_drop_route.png.

Top (flow-46)
-------------

The top's floorplan kept the base's die, 3,698 rows, 1,208 pins and slice
placements, and after the tree it met setup (+11.0 ps) and hold (+10.0 ps).
Global routing stopped:

::

  [INFO GRT-9038] Overflow: 6923 tracks on 5999 gcell edges, 1124 edges short of tracks.
  Total          4549030       2222666           48.86%            10 /  8 / 12550
  [ERROR GRT-0116] Global routing finished with congestion.

The router's table gives a total overflow of 12,550, the last pass 6,923
tracks on 5,999 edges; the base's flow-44 ended its first route at 691.

Two thirds of the overflow (6,705 of the total) lie in the channel between the
rows over column 2, most of the rest over column 1, where the base's own
overflow lies too. The drop adds about 16% of cells at both levels (31,238
at the top against 26,727), twice the plan's 8%, with about 8,000 more nets
and 22% more wire, and the signature unit spread over columns 1 to 3, so the
eight CRC buses and the combine meet over columns 1 and 2.

Not done: a region for the signature unit in the channel, a review of the
drop's size against the plan, and so any routed top, final sign-off or
final views.
