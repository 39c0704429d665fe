Staging depth sweep
===================

``STAGE_ROWS`` sets the load and store staging entries of every slice, and it
is the parameter that moves the slice size most. We ran the sustained workload
and synthesized the slice alone at each accepted depth, from 4 to 7, with the
package value changed in a scratch copy of the RTL. Every other file was the
same, including the slice fix that gives each store share its own
``st_share`` pulse.

Method
------

* The testbench was built with Verilator from that copy and run with
  ``+test=workload +period_ns=0.943``. Every run ended in ``BENCH PASS``.
* The slice was synthesized alone with the project's synthesis script and the
  slice's functional SDC, as the ``synth-slice`` target does, and counted by
  ``scripts/floorplan.py --count``. Logic cells leave out the four SRAMs and
  the ties.
* The placed count is an estimate. We scaled each synthesized count by the
  ratio that the laid-out slice at 6 rows gives (20,375 standard cells in its
  final netlist against 15,485 synthesized, so 1.32). That growth comes from
  scan flops, clock tree buffers and repair buffers, and it was not measured at
  the other depths.

Results
-------

.. list-table::
   :header-rows: 1

   * - ``STAGE_ROWS``
     - ``tile_cycles``
     - ``blend_read_cycles``
     - Slice logic cells, synthesized
     - Slice cells as placed (estimate)
   * - 4
     - 135
     - 6
     - 13,521
     - 17,800
   * - 5
     - 130
     - 6
     - 14,238
     - 18,700
   * - 6
     - 130
     - 6
     - 15,485
     - 20,375 (laid out)
   * - 7
     - 130
     - 6
     - 16,520
     - 21,700

Synthesis met the 943 ps clock at every depth, with a worst slack between
78 and 83 ps. Each extra entry costs about 1,000 synthesized cells.

The slowest stream sets ``tile_cycles``, and at every depth it is the
compressed load stream (134.0 cycles a tile at 4 rows, 129.9 from 5 rows on).
The row-linear and Morton streams stay near 129 cycles at every depth.

Choice
------

Every depth meets the 160-cycle target, so the rule takes the depth nearest
the base size of about 24,100 cells a slice as placed. All four depths fall
below it, and 7 comes nearest (about 21,700), so the sweep picks
``STAGE_ROWS`` = 7. The base slice size is then about 2,400 cells under the
planned figure, and the planned size is corrected rather than logic added.

Note that the compressed stream's ``tile_cycles`` also depends on the top's
load engine, which is still changing. Two earlier versions of the top, with
the same slice at 6 rows, gave 163 and 133 (the compressed stream at 162.8 and
129.6 cycles a tile), so the sweep must be repeated when the load engine
changes, before the depth is fixed.

Not run
-------

* Layout at 4, 5 and 7 rows, so the placed counts there are estimates.
* The other testbench runs at 4, 5 and 7 rows. Only the workload run was
  repeated at each depth.
