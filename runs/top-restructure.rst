Top restructure for the long trips
==================================

The first global placements of the top (flow-08 to flow-12) missed 943 ps by
130 to 240 ps, with 187 to 340 failing endpoints. We read the endpoint lists
and the paths and found four causes, each in the RTL:

* the write data FIFO's read pointer fanned out through ten buffer levels to a
  6-to-1 mux of 256 bits ahead of the W output register (-213 ps);
* the OR of eight slices' ``st_data`` and ``bl_rd_data`` landed straight in the
  FIFO entries and the blend gather register, from slice outputs sized for a
  5 fF load (-121 and -147 ps);
* one distribution register per bit fed all eight slices, so the trees to the
  far row ran across the die (-205 ps at ``u_slice_4``);
* the sequencer's 40-bit range compares and the load engine's credit counts
  (-142 and -78 ps).

The fix went into the RTL at commits f7db734..29622c5. The FIFO head is now
always entry 0 and entries shift on a pop. Store and blend gathers are
registered per column of two slices. Load beats and blend requests fan out
through four column copies, one per column. The compares are split over two
cycles. The slice's outputs carry a 40 fF load in its constraints, so its
repair sizes the drivers. The blend read still takes exactly six cycles, and
the workload's ``tile_cycles`` stayed at 129 to 130 cycles a tile.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - WNS (ps)
     - TNS (ps)
     - failing endpoints
     - top logic cells
   * - flow-12
     - first top RTL
     - -188.7
     - -14,302
     - 340
     - 17,085
   * - lead-01
     - 29622c5
     - 0.0 (worst slack +7.1)
     - 0
     - 0
     - 27,014

The restructure costs about 3,700 flops and 10,000 cells at the top, so the
top is now well above the planned 15,700 cells, and the outline sized from the
first synthesis is too small (starting utilization 55.8% against 51%). The
outline is sized again from these counts. Hold at global placement was
+19.4 ps. Nothing after global placement was run on this netlist here.
