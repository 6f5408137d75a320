.. =============================================================================
.. r10_eco_signoff.rst : routed parasitics in the ECO, shift hold at sign-off
.. =============================================================================

===============================================
r10 ECO parasitics and the first sign-off runs
===============================================

1 Runs
======

``make eco`` repairs the routed, filled database (``flow/eco.tcl``): fill
removed, unchanged cells locked, ``repair_design`` and ``repair_timing`` at
SS and FF, new cells legalized, the nets whose pins changed unrouted and
routed again, fill and supply connections restored. ``make final`` writes
the final database, DEF, netlist, SDC and SPEF. Sign-off's timing groups
were run on two layouts::

    signoff run signoff/fast_decoder.toml --only slack,electrical,clocks --out build/signoff/layout_r1
    signoff run signoff/fast_decoder.toml --only slack,electrical,clocks --out build/signoff/layout_r2

2 Parasitics of the ECO
=======================

The first ECO read the routed database and extracted it in the same
session. The ECO's own report then read 184 ps of mean register latency at
SS and -39.5 ps of hold at FF, but its repair found only 6 failing hold
endpoints: ``repair_design`` warned EST-0328 ("no estimated parasitics")
and replaced the extraction with placement estimates. The same extraction,
written to SPEF and read back for each corner, gives 299 ps of latency and
+6.8 ps of hold, and sign-off, which reads SPEF, measured 303 ps. The flow
now writes the SPEF and reads it back for each corner wherever it times
routed wires (``load_parasitics``), and the repairs keep it.

3 Shift hold at sign-off
========================

Sign-off on the first layout passed ``func`` at every corner and failed
hold in ``shift``::

    fail hold/shift/SS: -0.21069 ns (at least 0), u_apb_bridge.apb_request$_DFFE_PP_/QN
         to u_control.u_request_sync.sync_first$_DFF_P_/D; 49 of 29825 endpoints miss

In ``shift`` one tester clock drives both clock ports, so the APB bridge's
words and request reach the core registers as same-clock paths, with the
``apb_clk`` tree (56 ps) launching about 250 ps before ``core_clk`` (303 ps)
captures. ``flow/scan_hold.tcl`` had padded these 49 paths with hold cells,
but in ``func`` the crossing has only a maximum delay, and the setup repairs
of the global route and the ECO removed the cells as needless buffers (28
and 515 buffers removed). The cells that the shift-mode hold repair adds
are now marked dont_touch, so later repairs in ``func`` keep them.

4 Result
========

The following table gives sign-off's figures before and after both
fixes. The second layout is on the 422.82 x 70.47 um outline, one row
taller than the frozen one of r11.

==============================  ==============  ==============
Figure (sign-off)               layout_r1       layout_r2
==============================  ==============  ==============
setup WNS func SS / TT / FF     +63 / +210 /    +40 / +198 /
                                +265 ps         +247 ps
hold WNS func SS / TT / FF      +23 / +13 /     +26 / +15 /
                                +7 ps           +9 ps
hold WNS shift SS               -211 ps (49)    +26 ps
clock latency (SS, mean)        303 ps          289 ps
clock skew                      33 ps           37 ps
port skew (limit 50 ps)         12 ps           22 ps
clock slew at TT (limit 60)     52 ps           46 ps
slack, electrical, clocks       FAIL, PASS,     PASS, PASS,
                                PASS            PASS
==============================  ==============  ==============

The worst setup path of layout_r2 runs from the gap table's read data
(``u_gap_tracker.u_gap_table.u_macro/rd_out[3]``) to
``u_gap_tracker.commit_deferred``, and rests on the typical-only SRAM view
with its 10% derate, so it is an estimate. The flow's own figures on the
same layout (+37.0 ps setup at SS, +9.7 ps hold at FF) lie within 3 ps and
1 ps of sign-off's.

5 Frozen outline
================

The first run on the frozen outline of r11 (``layout_r3``) passed ``func``
and failed two items that the flow's own timing did not show::

    fail slew/func/SS: 3 pins over; worst _059907_/B2 0.4629 ns (at most 0.32)
    fail hold/shift/SS: -0.020508 ns (at least 0), scan_in[2] to
         gen_lane[0].u_lane.u_input_fifo.gen_entry[6].data[98]$_DFF_P_/SI

The slew is on a net behind an INVx1 of ``scan_mode``, which runs 170 um
from the west zone into lane 1. Case analysis holds ``scan_mode`` constant
in both modes, so the flow's timer propagates no slew on it and
``repair_design`` passes it over, while sign-off checks every net. The
repairs of the clock tree, global route and ECO stages now run
``repair_design`` with ``scan_en`` and ``scan_mode`` free and set the case
analysis again afterwards.

The hold miss is a scan input in ``shift``, whose input delay counts from
the mean register arrival while this chain's first flop is clocked 50 ps
later behind a clock gate. The shift-mode hold repair of the clock-tree
stage had met it on estimated wires, and no later stage timed ``shift``.
The ECO now runs twice, in ``func`` (design rules, setup and hold) and
then in ``shift`` (hold, with ``scan_en`` free), each pass with routed
parasitics, its own legalization and an incremental route. The shift pass
adds about 860 cells.

With both fixes the final database on the frozen outline passed all three
groups (``layout_r4``). The following table gives its figures.

==============================  ==========================
Figure (sign-off, layout_r4)    Value
==============================  ==========================
setup WNS func SS / TT / FF     +70 / +217 / +248 ps
hold WNS func SS / TT / FF      +29 / +16 / +9 ps
hold WNS shift SS / TT / FF     +29 / +16 / +9 ps
clock latency (SS, mean)        322 ps
clock skew                      28 ps
port skew (limit 50 ps)         11 ps
clock slew at TT (limit 60)     39 ps
slack, electrical, clocks       PASS, PASS, PASS
==============================  ==========================

The worst setup paths still start at the SRAMs: the gap table's read data
into ``u_gap_tracker.commit_deferred`` (+70 ps) and a dictionary bank's read
into ``result_value`` (+72 ps), both on the typical-only SRAM views.

6 Not checked
=============

Only the slack, electrical and clocks groups were run. Routing, antenna,
power, IR drop, DRC, LVS and the equivalence of the final netlist wait for
the full sign-off run.
