Closure of the base: hold buffers, slew, congestion and the register clock
==========================================================================

Four causes were measured on flow-32 and signoff-06 and fixed in the flow.
None of the fixes has yet been run to GDS at the top.

Clean make signoff (ms-01)
--------------------------

``make signoff`` ran from a clean clone of 7696369 with build/ empty and an
empty HOME. The slice's flow and whole sign-off passed again, with the
figures of signoff-02 (the routed picture is byte for byte the committed
runs/img/tlsu_slice_route.png):

::

  PASS  electrical   13 of 13 items passed, 406 s
  PASS  slack        36 of 36 items passed, 406 s
  PASS  ir           2 of 2 items passed, 658 s
  PASS  drc          3 of 3 items passed, 1079 s
  PASS  mutants      2 of 2 items passed, 1168 s
  SIGNOFF PASS tlsu_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Setup +43.5 ps and hold +13.1 ps (func SS), IR drop 0.43%. The top routed
with no violation and then stopped at the GDS merge, because final-top did
not ask for the slice's GDS view, which only views-slice had built. The
rule now asks for it (e7346ed). A second clean run (ms-02, at 0989d3b) was
stopped by hand in the slice's sign-off, once flow-35 showed the top's
setup miss, since its top could not pass.

Hold buffers
------------

Of the top's 10,257 hold buffers, 6,481 fed scan inputs, 3,020 data inputs
and 742 other logic (flow-32, counted by walking each buffer chain to its
sink). Of the 9,815 scan inputs, 6,218 were fed by a flop on another leaf
buffer, and those took all but one of the scan-input buffers. The slice
showed the same (1,873 of its 3,333). The chains are now restitched after
the tree, leaf by leaf (flow/scan_restitch.tcl).

===============================  ===========  ==========
tree stage                       before       after
===============================  ===========  ==========
slice: pairs sharing a leaf      1,219/4,533  4,343/4,513
slice: hold buffers              2,794        1,464
top: pairs sharing a leaf        3,597/9,815  9,203/9,775
top: hold buffers                5,716        2,235
===============================  ===========  ==========

Global routing still adds 2,862 hold buffers at the top in flow-36 (4,459
in flow-32), on 503 endpoints; they were not yet classed.

Register clock
--------------

Flat timing on signoff-06 put the 164 register-clock flops at 508.7 ps mean
at SS against 342.6 ps for the core clock's top flops, because the divider
flop is clocked at the registers' latency and the test mux and the register
clock's tree follow it. flow/tlsu_top/clock_taps.tcl moves the divider flop
up its clock path; at flow-36's tree stage the difference fell from 172.0 to
57.8 ps (the nearest tap).

Slew
----

Sign-off's parasitics and the flow's agree within 2% on switching nets. The
pins over the limit all lie on the test_mode tree, which case analysis holds
constant, and the layout tool reads such nets low (rebuffer1196/A: 268 ps
against 403 ps in sign-off, on the same SPEF). The repair now picks its nets
with test_mode free, and spread nets are split by load group on the global
routes (tools/README.rst, Notes).

Congestion
----------

The pin-edge bands of flow-29 never took effect, since the floorplan step
reads fastroute.tcl before the slices are placed. M6 and M7 now keep back
10%. runs/img/tlsu_top_congestion.png shows flow-36's global route (make
runs/img/tlsu_top_congestion.png BUILD=... from 5_grt.odb): M6 and M7 use
from dark (under 40%) to yellow (full), with overflow in red. The yellow
grid is the M6 and M7 straps, whose gcells the router counts as full. After
timing repair flow-36 ends 253 tracks over (M7 129, M4 63, M2 52, M6 7).

==================================  ===========  ===========
figure                              flow-32      flow-36
==================================  ===========  ===========
first global route, tracks over     14,264       265
setup at global route (ps)          +7.6         -125.7
hold at global route, FF (ps)       +10.0        +10.1
cells at global route               50,629       46,107
==================================  ===========  ===========

Open
----

flow-36 misses setup by 125.7 ps at SS on the paths from ``rst_n`` to the
blend router's write-data clock gate enables (``g_column_input[*]``), which
met in flow-32; the miss is already there after the tree (-138.7 ps). The
gates are clocked early (221 ps against the 433 ps mean that the input
budget counts from), so the path has 40 ps beside the port delay. The cause
of the change was not found, and detailed routing was not started.
