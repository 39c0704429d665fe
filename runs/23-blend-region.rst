Blend pin registers in the strip and the register clock tap
============================================================

The head's flow (flow-36) missed setup at global routing by 125.7 ps on the
paths from ``rst_n`` to the write data clock gates of the blend router's
column inputs. On a new machine the same flow gave the same database and the
same figures (flow-37, -125.7 ps, 46,107 cells), so the miss was no accident
of one run.

Cause
-----

The path report of flow-37 at global routing:

::

  470.0  908.6 ^ input external delay
   23.5  932.1 ^ rst_n (in)
   ...            five buffers up the channel between the far row's slices
   30.6 1107.5 ^ remap18957/Y (AND2x4_ASAP7_75t_SL)       at x 249.5, y 180.1
   ...
   16.5 1200.0 ^ u_blend_router.g_column_input[1].u_write_data_gate.u_icg/ENA
 1163.8  ^ ... u_write_data_gate.u_icg/CLK
  -72.1 1063.6   library setup time
        -136.3   slack (VIOLATED)

The clock gate is clocked at 220 ps, about 210 ps ahead of the registers'
mean, since the tree builds a subtree of four levels under it. That leaves
the port little time, and the placer had put the column input registers
anywhere: the write valids at the die's north edge (y = 220.9 um), the
clock gates in the channel between the far row's slices (y = 180 um) and the
write data registers from y = 13 to 221 um. The specification's section
Blend read asks for these registers in the strip beside the blend pins, but
nothing in the flow held them there.

Fix
---

flow/tlsu_top/regions.tcl puts the column input registers, their clock
gates and the read data output register (724 cells) into a region along the
blend pins, from the strip's south edge up. The placer keeps other cells
out of a region even when it is inclusive (flow-38's region held 309 um2 of
cells in 1,460 um2), so the region is sized to its members. Its density was
chosen from the global routes of these runs:

.. list-table::
   :header-rows: 1

   * - run
     - region
     - first global route, tracks over
     - congested edges after repair
     - setup at SS
     - hold at FF
   * - flow-37
     - none
     - 265
     - 233
     - -125.7 ps
     - +10.1 ps
   * - flow-38
     - whole strip height, pins +/- 10 um
     - 2,091
     - 1,608
     - -9.3 ps
     - +8.7 ps
   * - flow-39
     - whole strip height, pins +/- 40 um
     - 3,660
     - not run on
     -
     -
   * - flow-40
     - control registers only, pins +/- 10 um
     - 1,181
     - not run on
     -
     -
   * - flow-41
     - density 0.7 (19 rows)
     - 522
     - 393
     - -114.7 ps
     - +10.1 ps
   * - flow-42
     - density 0.15, pins +/- 10 um, new RTL
     - 1,812
     - 1,039
     - -9.0 ps
     - +8.3 ps
   * - flow-43
     - density 0.35 (37 rows), new RTL
     - 924
     - 773
     - met
     - +10.1 ps

flow-41's miss lay on load engine paths (``u_r_buffer.out_data`` to
``u_load_engine.spare_reserved``, -116.7 ps) whose cells had been pushed out
of the strip. flow-42 and flow-43 ran on the RTL with the constant register
bits removed (commit ee5e3eb), so their placements differ from the others'
in more than the region.

Register clock
--------------

The divider flop's tap (flow-34 to flow-36) could only move up the flop's
own branch, and left the register clock 58 to 97 ps behind the core clock.
From the divider's clock pin to the test mux took 234 ps through an
``SDFHx1`` and an ``INVx1``; with an ``SDFHx4`` and an ``INVx5`` it takes
119 ps. The tap is now chosen among the ungated buffers of the core clock's
tree within 150 um, measuring the six nearest in arrival. In flow-43 the
register clock's mean lies 7.0 ps from the core clock's at the tree stage.

Hold buffers
------------

flow-43 has 2,342 hold buffers from the tree stage and 3,744 from global
routing, against 10,257 in flow-32. Counted by the pin at the end of each
buffer chain, almost all end on data inputs (``D``) of flops: 1,874 and
3,155. Scan inputs take 380 and 294. By module, the largest groups are the
column input registers (1,161), whose data come from the blend pins with a
hold budget of 0 ps, the store engine's FIFO entries (1,526), the R channel's
skid and output registers (990) and the W output register (589). The
buffers at global routing follow the growth of the clock skew from the tree
stage's estimate to the global routes. The ports' 0 ps minimum delays leave
the pin registers no margin.

Routing and sign-off
--------------------

flow-43 routed with no violation, and its final report read -0.9 ps of
setup at SS and +10.1 ps of hold at FF. Its sign-off (signoff-08) failed
on two faults of our own:

::

  FAIL  equiv  fail outputs: 2 of 624 outputs differ from the synthesised netlist: blend_rd_rdata[13], m_axi_awaddr[30]
               fail macros: 6 of 3608 macro inputs differ from the synthesised netlist: u_slice_5/bl_wr_data[47], ...
  FAIL  gatesim  BENCH FAIL: blend_rd_rdata not zero while blend_rd_rvalid is low (test workload, cycle 24)
  error run: corner TT: there is no file build/tlsu_slice/views/tlsu_slice_typical.lib

* The restitch after the tree moved functional logic. A chain's tail was
  found by walking back from its scan output through buffers, and where the
  first of those buffers also fed logic, the buffer was moved, loads and
  all, to the chain's new last flop (for example ``rebuffer3028``, which
  carries ``write_data_q[14]`` of column 0 to ``u_slice_0`` and
  ``u_slice_4``, ended on ``u_r_buffer.out_data[222]``). The tail now stops
  at the first pin that only the scan path uses, and the script compares
  every other pin's net before and after and stops on any change. With the
  old tail search that comparison lists the moved buffers
  (``rebuffer1340/A moved from _00965_`` and others).
* The top's sign-off reads the slice's typical view, which only
  ``views-slice`` wrote, so ``signoff-top`` now asks for it.

flow-44 is flow-43 with the fixed restitch, rerun from the tree stage. The
slice's database came out byte for byte the same. Sign-off's checks that
had failed, run again on flow-44 with ``--only`` (signoff-09), all pass
but the RTL comparison, whose remaining points are the bus naming fault of
its ``tool:`` row:

::

  PASS  structure    7 of 7 items passed
  PASS  equiv        6 of 6 items passed
  PASS  electrical   13 of 13 items passed
  PASS  slack        36 of 36 items passed
  PASS  power        3 of 3 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  ir           2 of 2 items passed
  OPEN  rtl          5 of 6 items passed

.. list-table::
   :header-rows: 1

   * - figure
     - flow-32 / signoff-06
     - flow-44 / signoff-09
   * - setup, func SS
     - +38.7 ps
     - +8.8 ps
   * - hold, worst mode and corner
     - +2.5 ps
     - +2.9 ps (shift FF)
   * - slew and capacitance
     - one pin over
     - met
   * - first global route, tracks over
     - 14,264
     - 691
   * - hold buffers, tree stage and global route
     - 10,257 in all
     - 2,357 and 3,285
   * - top cells placed
     - 50,267
     - 46,791
   * - strip used
     - 88.5%
     - 70.4%
   * - top rows used
     - 65.7%
     - 63.9%
   * - register clock behind the core clock (flat, SS)
     - 166 ps
     - 15.0 ps
   * - static IR drop
     - 1.65%
     - 1.65%

Flat timing on signoff-09's netlist and parasitics with the slice of
signoff-10 (checks-03) passes: func setup +6.6 ps and hold
+18.3 ps at SS. The core clock's top flops lie between 309.7 and 355.3 ps
at SS (mean 330.5), the slices' flops between 315.4 and 349.6 ps and the
SRAMs between 324.0 and 349.1 ps, and the register clock's flops at
345.5 ps. The divider flop (192.4 ps) is the register clock's source and
now stands in a group of its own.

Clean runs
----------

The first clean run (ms-03, at 959ed03) was started as ``make -j 3
signoff``. Two sub-makes then ran the slice's flow at once and one stopped
in synthesis (``mv: cannot stat .../1_synth.tmp.log``). Run again one step
at a time, the slice's whole sign-off (signoff-10) failed only its record:

::

  FAIL  record       14 of 16 items passed
          fail cell_area_um2: 3463.9, recorded as 3557.4 (within 71.1)
          fail wire_length_um: 1.7261e+05, recorded as 1.6478e+05 (within 3.3e+03)

The restitched chains had moved both figures, so they were recorded anew
(6deb74d), and ``make signoff`` now runs its steps one after another.

``make signoff`` from a clean clone of d5a4f8c (ms-04) rebuilt both levels
in about 92 minutes; the top's database came out byte for byte flow-44's.

::

  SIGNOFF PASS tlsu_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  OPEN  rtl          5 of 6 items passed, 1894 s
  SIGNOFF OPEN tlsu_top (not signed off): 28 passed; open: rtl; not applicable: lock, frozen, antenna, rebuilt, faults
  SCAN PASS: 20 chains
  SCAN PASS: 200 chains
  FLOORPLAN PASS: 0 items failed
  FLAT TIMING PASS

The four-state reset run passed at its four seeds.

Not yet done: the global route still starts with 691 tracks over (the
router clears them, and detailed routing ends with no violation); 5,642
hold buffers remain, mostly on port registers whose 0 ps minimum input
budget leaves no margin.
