Drop: where the area goes, and two placement attempts on the core used
=====================================================================

The drop's routed block uses 71.1% of the core (checks-06 on flow-70)
against the floorplan check's own 70%, and it starts at 57.2% against the
requirements' near 55% (pending rows ``final_placed_utilization`` and
``final_utilization``). This record counts the placed area by class on the
routed databases of the base (flow-44, as rebuilt in ms-05) and the drop
(flow-70), and follows two placement runs that tried to take the top's
repair area down.

Area by class
-------------

Counted from the final DEFs with the cell sizes of the kit's LEF, fill cells
left out, taps counted. Names give the class: kept modules (``u_*``), cells
that synthesis named, and the buffers that the flow's repair steps add
(``rebuffer*``, ``hold*``, ``load*``, ``clkbuf*`` and so on).

.. list-table:: Top, um2
   :header-rows: 1

   * - class
     - base (flow-44)
     - drop (flow-70)
     - change
   * - kept modules
     - 3,577.7
     - 4,070.9
     - +493.2
   * - synthesized, flat
     - 1,494.0
     - 1,782.6
     - +288.6
   * - repair buffers (``rebuffer*``)
     - 1,141.3
     - 1,348.5
     - +207.2
   * - hold buffers
     - 483.1
     - 377.3
     - -105.8
   * - clock buffers
     - 239.1
     - 259.8
     - +20.7
   * - other repair (load, slew, fanout, remap, ports)
     - 432.0
     - 478.2
     - +46.2
   * - taps, scan and the rest
     - 244.7
     - 245.0
     - +0.3
   * - all but fill (taps included)
     - 7,611.9
     - 8,562.3
     - +950.4

.. list-table:: One slice, um2 (the rows that changed, and the whole)
   :header-rows: 1

   * - class
     - base (flow-44's slice)
     - drop
     - change
   * - CRC pass (``u_crc``)
     - none
     - 195.7
     - +195.7
   * - store stage (``u_store_stage``)
     - 476.6
     - 552.1
     - +75.5
   * - synthesized, flat
     - 1,367.1
     - 1,582.3
     - +215.2
   * - hold, repair, load and clock buffers
     - 421.2
     - 447.2
     - +26.0
   * - all cells of the slice, SRAMs left out (floorplan check)
     - 3,495
     - 4,005
     - +510

With 73,324 um2 of core, 70% holds 51,327 um2; the drop places 52,159
(top 8,562, eight slices of 4,005, 32 SRAMs of 11,557 in all), 832 um2 over.
The eight slices grew by 4,080 um2 (5.6% of the core) and the top by 950
(1.3%). What grew is the drop's logic as synthesized: the CRC over two bank
words of 128 bits a cycle in each slice, which the budget of 16 CRC cycles a
bank sets (specification, section Late drop), and the top's signature unit
with its captures and combine. The flow's repair at the top adds 207 um2 more
than the base's, a quarter of the miss.

Two placement attempts
----------------------

Both changed the drop top's settings alone and ran from the base floorplan
with the drop's netlists of flow-70, at 4 threads; neither was committed.

flow-72: timing-driven global placement leaves the netlist alone
(``GPL_KEEP_OVERFLOW = 0``), since placement's repair added 1,198 um2 in
flow-70. The placement's resize step then inserted 9,487 buffers in 4,233
nets (2,571 in 1,458 before), the tree stage 3,518 hold buffers (3,038), and
the top's cells at global routing came to 8,768 um2 (8,557): 211 um2 more.
The first global route ended 3,593 tracks over (1,586), and detailed routing
still had 2,051 violations in its sixth iteration, where flow-70 had cleared
them; stopped there.

flow-73: placement's area price for period lowered from its default to 0.5
during global placement only, and restored after it. Placement's repair
area stayed at 1,195 um2 (1,198): it goes to the limits of slew, load and
fanout, not to timing. The top's cells at global routing came to 8,686 um2
(8,557), and the first global route ended 1,898 tracks over; stopped in
detailed routing.

Result
------

Neither attempt lowers the core used, and the repair that the flow can
still save is smaller than the miss. The miss follows from the drop's logic,
about 16% of the slice's cells and 18% of the top's where the plan estimated
8%. The requirements' cell counts are estimates, and the function is not cut
to reach a size, so both utilization rows stay pending with their figures
(signoff/pending) and flow-70 stays the drop's top.
