Drop bench, drop slice sign-off and the second clean run
========================================================

Signature reads on a busy R channel
-----------------------------------

The drop's ``+test=workload +skip +write_delay=24`` read ``tile_cycles``
171.0 against 160. A probed copy of the bench counted each step of a changed
tile where every other store matches: the signature R beat came 98 cycles
after dispatch, 34 over the budget, because each compressed load presents its
64 block reads on AR in 64 cycles, twice as fast as R returns them, and the
L2 model answers oldest first. The drop now paces load reads on AR to one
beat a cycle (specification section Read pacing). Run bench-01, Verilator,
patches of 8639555:

.. list-table::
   :header-rows: 1

   * - run
     - before
     - after
   * - ``+test=workload +skip +write_delay=24``
     - FAIL, 171.0
     - PASS, 152 (slowest stream 151.2)
   * - ``+test=workload +skip``
     - PASS, 153
     - PASS, 134
   * - ``+test=workload``
     - PASS, 130
     - PASS, 130
   * - the other 13 drop runs
     - PASS
     - PASS

The pacing costs 291 cells at the top (31,456 against 31,165). The same runs
pass in a coverage build and in four states, and the four-state reset run
passes at seeds 1 to 4. Branch coverage and mutants of the final RTL were not
run again. A coverage build first failed ``stalls`` seed 4 on a fault of the
bench model (a blend write racing two stores of one plane), which the drop
bench now models; the base bench has the same gap (tb/README.rst).

Drop slice sign-off
-------------------

The slice of flow-53 (CRC pins on the north edge) passed every check of its
first whole sign-off (signoff-14) but the record, for which runs/signoff.csv
had no row yet. Three ``--record`` runs wrote its 14 figures (signoff-15),
and the whole run then passed (signoff-18)::

  PASS  frozen       1 of 1 items passed, 58 s
  PASS  slack        36 of 36 items passed, 665 s
  PASS  drc          3 of 3 items passed, 1369 s
  SIGNOFF PASS tlsu_slice_final: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Setup +59.8 ps and hold +11.0 ps, 23,015 cells, power 28.3 mW. The floorplan
check on the drop (checks-05, flow-53's placed top and this slice) fails only
the starting utilization, 57.2% against 53 to 57%; placed utilization is
69.7%.

Second clean run
----------------

``make signoff`` from a clean clone of 8639555 (ms-05) rebuilt the base with
the same figures as ms-04 and then stopped in the drop's part, at the drop
top's detailed routing (5,532 violations, as flow-53)::

  SIGNOFF PASS tlsu_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF OPEN tlsu_top (not signed off): 28 passed; open: rtl; not applicable: lock, frozen, antenna, rebuilt, faults
  SCAN PASS: 20 chains
  SCAN PASS: 200 chains
  FLOORPLAN PASS: 0 items failed
  FLAT TIMING PASS
