Slice: stacked SRAMs and the detailed router
============================================

Detailed routing of run flow-17 ended with five violations, all on M4 at the
west edge of the SRAM column where one macro abutted the next::

  violation type: Metal Spacing
    srcs: net:_04295_ inst:g_bank\[0\].u_bank.g_macro\[0\].u_sram.u_macro
    bbox = (57.3120, 26.4480) - (57.3360, 26.4960) on Layer M4
  violation type: Short
    srcs: net:_04359_ net:VSS
    bbox = (57.3600, 48.0960) - (57.3850, 48.1200) on Layer M4

The macro's clock pin lies 0.22 um below its north edge, and the lowest pins of
the next macro just above that edge. The access wires of one macro's pins then
came within spacing of the neighbour's obstruction and supply bar.

The macros now stand six M4 tracks (0.288 um) apart. The column grows by
0.864 um, which the south band gives up (4.32 to 3.24 um), since no pin stands
under the column any more. The outline does not change.

=============================  =========  =========
figure                         flow-17    flow-18
=============================  =========  =========
router violations              5          0
slow setup slack at GR (ps)    -8.0       12.2
slow setup slack, final (ps)   n/a        33.3
fast hold slack, final (ps)    n/a        8.6
=============================  =========  =========

Setup gained 21 ps from global route to the extracted layout, as expected.
