Drop top: combine words by row, placement for the channel, timing round
=======================================================================

The drop's top did not route (runs/26-drop-channel.rst). This record follows
the three changes that took it to a routed database: the combine's words
selected apart by row, a placement that leaves room for the channel's wires,
and one timing round on the routed top.

Combine words by row
--------------------

In flow-53 synthesis mixed near and far captures in the first gates of the
combine's word select, and the placer put all 512 capture registers in the
strip. Each row's captures and the select of its 64-bit word now stand in
``tlsu_signature_word``, which synthesis keeps apart (``TOP_KEPT_MODULES``).
Steps 0 and 1 of the combine take the near row's words and steps 2 and 3 the
far row's, whose pick is registered beside the far captures a cycle ahead, so
the combine keeps its five steps and the signature its cycle.

Placed in flow-54, the far captures stand in the north margin (y from 218.7
to 221.1 um, median 220.3) and the near ones in the strip; the far select
stands between columns 0 and 1 at y 110 to 160 um. The drop bench, coverage,
mutants and the four-state run pass on this RTL (function-01, xprop-01).

.. list-table::
   :header-rows: 1

   * - run
     - change
     - global route, tracks over (last pass)
     - detailed routing, violations left
   * - flow-53
     - captures mixed in the strip
     - 4,045
     - 5,532
   * - flow-54
     - combine words by row
     - 3,235
     - 2,147

The violations of flow-54 lie in the channel over column 2 (1,236), on M7
and M6 over the rows at column 2 (564) and at column 1 (194), on M4, M7, M6
and M2 in that order.

Channel over column 2
---------------------

Route guides of flow-54 against the base's ms-04, horizontal use of M2, M4
and M6 in the channel over column 2, in gcell-layer units, by the driving
register or pin after buffers:

.. list-table::
   :header-rows: 1

   * - traffic
     - base (ms-04)
     - drop (flow-54)
   * - load beat to the column copies
     - 38,768
     - 44,851
   * - blend gathers and requests
     - 13,103
     - 20,300
   * - store column registers to the gather
     - 16,141
     - 18,832
   * - slice outputs to top logic (credits, shares, scan outputs)
     - 14,978
     - 14,275
   * - signature
     - 0
     - 5,363
   * - other logic, ports and short nets
     - 10,457
     - 18,656
   * - all
     - 93,724
     - 122,836

The channel over column 2 holds about as many cells as in the base (1,225
against 1,012), but 31% more wiring runs along it: the drop adds 1,800 cells
to the strip and 2,100 to the gaps between the slices, and their nets to the
slice pins meet in the channel. The tightest gcells lie on the channel's
lower edge, where the near row's pins turn, at x 125 to 217 um.

Placement
---------

Each run below is the drop top from its floorplan to the end of global
routing on flow-54's netlist, with one change to global placement (pinned
seed and thread count; seed 2 shows the spread). Overflow is the last pass
of the global router and the total of its final congestion report; setup is
the worst slack after the repair at global routing.

.. list-table::
   :header-rows: 1

   * - run
     - placement change
     - overflow, last pass
     - final report
     - setup (ps)
   * - flow-54
     - none
     - 3,235
     - 6,994
     - -24.8
   * - flow-55
     - none, seed 2
     - 3,761
     - 7,725
     - -12.8
   * - flow-56
     - density held to 0.75 while cells swell
     - 2,637
     - 5,334
     - -112.4
   * - flow-57
     - swelling aims at 85% of the routing capacity
     - 3,889
     - 8,922
     - -64.7
   * - flow-58
     - no timing-driven placement
     - 1,766
     - 1,956
     - -317.3
   * - flow-59
     - swelling exponent 3, at most four times
     - 1,626
     - 2,821
     - -159.1
   * - flow-60
     - swelling exponent 4, at most five times
     - 1,586
     - 2,383
     - -102.8
   * - flow-61
     - as flow-60, seed 2
     - 2,512
     - 5,577
     - -55.3
   * - flow-62
     - swelling exponent 5, at most six times
     - 1,789
     - 3,596
     - -37.2

The stock swelling (exponent 2, at most three times) leaves the cells beside
the channel packed, and the wires that meet there find no room. Steeper
swelling spreads them. Without timing-driven placement the overflow falls as
far, but the top misses setup by 317 ps. The base with flow-60's setting
(flow-63) ends its first global route 347 tracks over against 691, with
setup at -127.8 ps after the repair, so the base keeps its settings.

Flow-60's setting routes (flow-64): detailed routing went from 36,272
violations at its first pass to none, and the second call kept it at none.
Its final report gave setup -15.7 ps on the status counters and hold +3.7 ps
at the fast corner. Sign-off's timing checks on it (signoff-20) failed:

.. code-block:: text

   FAIL  electrical   7 of 13 items passed
           fail slew/func/SS: 1 pins over; worst rebuffer1206/A 0.5377 ns (at most 0.32)
   FAIL  slack        34 of 36 items passed
           fail setup/func/SS: -0.006301 ns (at least 0), u_status_counters.store_count[0]$_DFFE_PP_/QN
                to u_status_counters.store_count[30]$_DFFE_PP_/D; 2 of 25568 endpoints miss
           fail hold/shift/FF: -0.000552 ns (at least 0), s_axil_awaddr[2] to u_register_file.awaddr_q[2]$_DFF_P_/D
   PASS  frozen       3 of 3 items passed

The slew miss is a net that the slew repair after routing split itself: its
buffer stands 40 um from the driver and the load 155 um further on. The hold
miss is a register input in shift mode, where the inputs are timed from the
core clock's mean arrival, about 45 ps before the register clock's tree,
which the flow's functional timing does not see.

Timing round on the routed top
------------------------------

The drop's routing hook now adds one timing round after the base's second
call and slew repair (``flow/tlsu_top/route_eco.tcl``): on its own
extraction it repairs slew at 260 ps with a 10% margin, setup with a 12 ps
margin, and hold with a 6 ps margin with the register inputs also timed from
the core clock's reference pin, then legalizes only new, resized or moved
cells and routes again only the nets whose pins changed.
