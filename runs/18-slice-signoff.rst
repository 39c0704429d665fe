Slice: first whole sign-off
===========================

The slice was carried from RTL to GDS (runs flow-15 to flow-20) and then run
through the whole sign-off. The first whole run (on flow-19) failed only on
the pending list: every check passed, and each failure read like this::

  FAIL  placement    4 of 5 items passed, 11 s
          fail pending/*: nothing fails under the pending row tlsu_slice:placement: remove the row

The rows had been written before the slice had a layout. They were removed,
and the record check was settled by a run with ``--record``, which writes the
slice's figures to runs/signoff.csv.

The second run (on flow-20, after ``STAGE_ROWS`` went from 6 to 7) gave::

  SIGNOFF PASS tlsu_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

==============================  =========  =========  =========
figure                          flow-19    flow-20    flow-21
==============================  =========  =========  =========
cells at synthesis              15,506     16,541     16,541
placed cells                    20,375     21,824     21,838
setup slack, func SS (ps)       +50.5      +45.8      +43.5
hold slack, func FF (ps)        +8.0       +8.7       +7.6
clock latency / skew (ps)                  191 / 21   189 / 19
port register skew (ps)                    10         14
clock slew at TT (ps)                      35         31
IR drop                                    0.33%      0.43%
router and DRC violations       0          0          0
utilization                                75.4%      69.0%
==============================  =========  =========  =========

The figures of flow-19 come from the run that failed on the pending list. The
bars are 47 ps of port skew, 60 ps of clock slew and 1.0% of IR drop. Run
flow-21 is the same netlist as flow-20 on the outline resized from the new
synthesis (77.868 x 96.12 um); its run with ``--record`` gave SIGNOFF PASS
again, and its figures stand in runs/signoff.csv.

Two things decided the result:

- Hold was repaired at the fast corner with a 10 ps margin, and sign-off read
  8.7 ps, so the flow's estimate sat within 2 ps of the extracted figure.
- The SRAM clock pins, hung on the register tree after it was built, reach
  the macros within the registers' spread (at global route of flow-17, 211 to
  214 ps at the slow corner against 201 to 213 ps for the registers), so no
  SRAM input needed more than the ordinary hold repair.

Paths into and out of the SRAMs rest on its typical-only Liberty view, derated
10% each way, so their slack is an estimate, as are power and IR drop, which
count each SRAM at 3 mW.
