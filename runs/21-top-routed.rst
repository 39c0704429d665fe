Top: first routed layout
========================

Run flow-25 left 47 detailed-route violations on M6, M7 and V6 between x =
200 and 240 um, and setup missed by 57.6 ps at global route
(runs/20-top-mirrored-rows.rst). Four runs followed, each from the same
synthesis of the top.

Placement regions (flow-26 to flow-28)
--------------------------------------

The floorplan review proposed regions: the blend port's input registers in
the strip behind the blend pins, and each column's registers in the channel
between the rows. In this placer a region takes its area from every other
cell, so the rest of the top lost that room:

==========================  =========  =========  =========
figure                      flow-26    flow-27    flow-28
==========================  =========  =========  =========
regions                     blend,     blend      blend, one
                            columns               per column
free area outside (um2)     6,000      9,218      7,981
minimum density outside     0.83       0.65       0.75
first global route over     516,797    325,271    not run
==========================  =========  =========  =========

Flow-25 started from 264,703 tracks over at the first route. With one blend
region (flow-27) every bit's single net to four column copies became four
nets from the strip, and the first route came out worse. With one region per
column in the strip (flow-28) the strip ran out of room: setup -359.6 ps and
hold -196.7 ps after the tree, and 511 gcell edges short of tracks. All three
were stopped, and the regions were dropped.

Pin-edge bands (flow-29)
------------------------

Every violation of flow-25 lay within about a um of a slice pin edge, where
the wires from M6 and M7 drop to the slice pins in the channel between the
rows. Global routing now keeps half of M6 and M7 free in a band 2 um to each
side of every pin edge (flow/tlsu_top/fastroute.tcl). The R data pins' setup
to the slices' scan inputs is cut in the functional mode as well, since no
register takes scan_in there (constraints/tlsu_top.func.sdc).

Global routing ended 13,873 tracks over the adjusted capacity on 10,942
gcell edges, all of them with free tracks left, and detailed routing with no
violation (tools/log_excerpts.rst, section 21-top-routed.rst).

=================================  ===========  ===========
figure                             flow-25      flow-29
=================================  ===========  ===========
setup at placement (ps)            -92.8        -66.0
setup after the tree (ps)          -0.1         +10.6
hold after the tree, fast (ps)     +10.0        +10.0
setup at global route (ps)         -57.6        +8.1
global route, over / edges short   10,915 / 1   13,873 / 0
detailed route violations          47           0
setup, flow's extraction (ps)                   +14.3
hold, flow's extraction (ps)                    +5.9
cells                              54,931       50,629
=================================  ===========  ===========

The blend input registers were left where the placer put them, and the
blend write stage from the pins to the top register met timing once the
scan inputs no longer loaded the R pins and global routing spread the wires
across the pin edges.

First whole sign-off (signoff-03, flow-29)
------------------------------------------

The run failed. Most checks failed only on pending rows written before the
top had a layout. The rest, with the fix that followed:

- Shift-mode hold missed by up to 20.6 ps on five scan inputs::

    fail hold/shift/FF: -0.020571 ns (at least 0), u_register_file.w_data[2]$_DFFE_PP_/QN to u_aw_buffer.skid_data[3]$_DFF_P_/SI

  Each chain stepped there from a register-file flop to a core-clock flop.
  In shift mode the register clock comes through the test mux, with a
  latency that the layout's functional timing never sees. The stitcher now
  gives the register clock's 164 flops a chain of their own (flow-30).
- 35 pins were over the 0.32 ns slew limit at SS, up to 0.85 ns, and one
  net over its capacitance limit. A NAND2x1 at x = 208 um drove an OAI21 at
  x = 51 um: the rows in the strip had made room for hold buffers. A
  scripted ECO after routing now buffers such nets (flow-31).
- The static IR drop read 2.89% (VDD) and 2.91% (VSS) against the top's
  2.0%, worst at the centre of ``u_slice_7``, with each slice counted at its
  own run's 27.68 mW, of which 23.97 mW comes from the SRAM model. The
  configuration now counts each slice at its logic power plus four SRAMs at
  the 3 mW that the IR budget assumes (15.72 mW).
- 71 constant outputs and 28 unread inputs were listed with their reasons,
  and the scan-input false path as a static crossing of the functional mode.
- Every gate-level run failed in cycle 1: from a random state the divider
  can tick once more before rst_n acts, unannounced by ``clk_reg_phase``.
  The bench now judges an announcement only from an edge at which the phase
  was already defined.
- The rtl check found 376 registers that differ and 66 on each side without a
  partner. Every one of them is declared with a nonzero low bit (``ar_base``
  is ``[39:5]``): the check names the RTL's bits from 0, while the netlist
  keeps the declared index. It stays pending as a fault of the check. The
  equivalence proof of the synthesized top against the RTL (make equiv-top)
  passes, and so does sign-off's own comparison of the final netlist with the
  synthesized one.

Flow-30 and flow-31
-------------------

==============================  =========  =========  =========
figure                          flow-29    flow-30    flow-31
==============================  =========  =========  =========
setup after the tree (ps)       +10.6      +6.2       +6.2
setup at global route (ps)      +8.1       +7.6       +7.6
routing violations              0          0          0
setup, flow's extraction (ps)   +14.3      +26.5      +26.8
hold, flow's extraction (ps)    +5.9       +2.7       +2.6
hold buffers                    10,512     10,257     10,257
cells                           50,629     50,239     50,262
==============================  =========  =========  =========

The second whole run (signoff-04, on flow-30) passed slack in both modes at
every corner (setup +38.4 ps, hold +2.3 ps at FF), the IR drop (1.64%) and
all 24 gate-level runs. It still found 37 pins over the slew limit and
``blend_wr_valid`` reaching logic without a port buffer. It was stopped
after the gate-level runs, once flow-31 stood, so its DRC, rtl and mutant
checks did not run.

Flow-31 reran detailed routing from flow-30's global routes and then the
slew ECO (flow/tlsu_top/route_again.tcl): 22 nets over a limit and the one
port, 23 buffers. The strip is full, and the legalizer put the farthest
buffer 35 um from its aim. The ECO's route ended with no violation.

Third whole run (signoff-05, flow-31)
-------------------------------------

The run ended in SIGNOFF FAIL with 27 checks passed, one failed and one
open::

  SIGNOFF FAIL tlsu_top (not signed off): 27 passed; failed: electrical; open: rtl; not applicable: frozen, antenna, rebuilt, faults, record

Slack passed in both modes at every corner (setup +37.0 ps at SS, hold
+2.2 ps at FF), and so did the IR drop (1.65%), DRC, LVS, the gate-level
runs, coverage, mutants and levels. The electrical check still found 17
pins over the slew limit::

  fail slew/func/SS: 17 pins over; worst rebuffer1196/A 0.7343 ns (at most 0.32), _30185_/B 0.6328 ns (at most 0.32)

``rebuffer1196`` is one of 13 loads of a buffer at x = 64 um, spread from
x = 83 to 239 um. The ECO had picked its nets by the global routes'
estimates, which passed this one. It now extracts the routed wires, reads
them back, and picks every net over 288 ps, 10% under the kit's limit
(flow-32: 27 nets and one port, 28 buffers, routed with no violation).

Flat timing on this run's netlists and parasitics passed: func setup
+15.1 ps and hold +2.3 ps, shift hold +2.3 ps, and every stage of the blend
read round trip to each slice met its cycle by at least 109.9 ps of setup.

Fourth whole run (signoff-06, flow-32)
--------------------------------------

The run ended like signoff-05, with 27 checks passed::

  SIGNOFF FAIL tlsu_top (not signed off): 27 passed; failed: electrical; open: rtl; not applicable: frozen, antenna, rebuilt, faults, record

======================================  =============  =============
figure                                  signoff-05     signoff-06
======================================  =============  =============
layout                                  flow-31        flow-32
setup, func SS (ps)                     +37.0          +38.7
hold, func FF (ps)                      +2.2           +2.5
pins over the slew limit at SS          17             1
worst slew at SS (ns)                   0.73           0.40
IR drop                                 1.65%          1.65%
flat timing, func setup / hold (ps)     +15.1 / +2.3   +15.8 / +2.5
mutants, all / control                  28/30, 20/20   28/30, 20/20
======================================  =============  =============

The check list of signoff-06, as the run printed it::

  PASS  lock         2 of 2 items passed, 0 s
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 29 s
  PASS  size         2 of 2 items passed, 36 s
  PASS  structure    7 of 7 items passed, 40 s
  PASS  grid         7 of 7 items passed, 49 s
  PASS  design       14 of 14 items passed, 72 s
  PASS  equiv        6 of 6 items passed, 78 s
  PASS  macros       7 of 7 items passed, 86 s
  PASS  crossings    3 of 3 items passed, 269 s
  PASS  parasitics   3 of 3 items passed, 420 s
  FAIL  electrical   7 of 13 items passed, 420 s
  PASS  slack        36 of 36 items passed, 423 s
  PASS  corners      11 of 11 items passed, 424 s
  PASS  lvs          7 of 7 items passed, 454 s
  PASS  coverage     3 of 3 items passed, 501 s
  PASS  power        3 of 3 items passed, 610 s
  PASS  routing      6 of 6 items passed, 659 s
  PASS  bench        15 of 15 items passed, 938 s
  PASS  exceptions   3 of 3 items passed, 995 s
  PASS  clocks       13 of 13 items passed, 995 s
  PASS  constrained  19 of 19 items passed, 995 s
  PASS  sdc          20 of 20 items passed, 996 s
  PASS  ir           2 of 2 items passed, 999 s
  PASS  gatesim      24 of 24 items passed, 1442 s
  OPEN  rtl          5 of 6 items passed, 2492 s
  PASS  drc          3 of 3 items passed, 3312 s
  PASS  mutants      2 of 2 items passed, 3396 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       14 figures were written to runs/signoff.csv, not co

One pin stays over the slew limit::

  fail slew/func/SS: 1 pins over; worst rebuffer1196/A 0.4026 ns (at most 0.32)

It is the far load of the 13-load net of signoff-05, now behind the ECO's
buffer, which drives the rest of the net over about 135 um. The flow's own
extraction reads every net under 288 ps, so a second round of the ECO (tried
as flow-33) picked nothing. The extraction in the flow and in sign-off
disagree on this net by more than the 10% margin. The next step is to pick
the nets from sign-off's own slew report, or to split such a net by its
loads' spread, not by its driver alone.

Own checks on flow-32 (checks-01)
---------------------------------

On the netlists and parasitics that signoff-06 exported, flat timing across
both levels passed in both modes (make flat-timing-sessions)::

  PASS func/slow setup: 15.75 ps, tns 0.00 ps, 0 violating endpoints, worst at u_r_buffer.out_data[131]$_DFF_P_/D
  PASS func/fast hold: 2.53 ps, tns 0.00 ps, 0 violating endpoints, worst at u_w_buffer.out_data[66]$_DFF_P_/SI
  PASS shift/fast hold: 2.53 ps, tns 0.00 ps, 0 violating endpoints, worst at u_w_buffer.out_data[66]$_DFF_P_/SI
  FLAT TIMING PASS

Every stage of the blend read round trip to each slice met its cycle, by at
least 113.4 ps of setup and 21.3 ps of hold. All 200 scan chains shifted on
the final databases (SCAN PASS: 200 chains), and the floorplan check passed
with the top's rows 65.7% used and the strip 88.5%. The check of the room for
the late drop failed as it should with its bar raised to 55%. The flat check
had failed on flow-29 with the shift hold miss, on a missing slice SPEF and
on swapped SPEF files.
