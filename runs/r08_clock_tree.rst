.. =============================================================================
.. r08_clock_tree.rst : clock trees, SRAM clocks and hold repair
.. =============================================================================

===========================================
r08 Clock trees, SRAM clocks and hold cells
===========================================

1 Run
=====

``make cts`` builds the trees on the placed design (``flow/cts.tcl``), marks
the tree as built, reads ``constraints/func.sdc`` again so that the port
delays count from the mean register arrival, and repairs design rules,
setup and hold with the SS and FF Liberty loaded as two corners (the SRAM
views in both). ``flow/scan_hold.tcl`` then repairs hold in ``shift``. Clock
wires are estimated as M5 (``set_wire_rc -clock -layer M5``). The tree
builder runs with BUFx16f at the root, BUFx4, BUFx8 and BUFx12f below it,
and ``-max_skew 30``.

2 SRAM clocks
=============

Every dictionary bank and template store is clocked through a clock gate
of its own, whose output drives only the SRAM's clock pins. The first run
took those pins off the gate's output while the tree was built and joined
them again afterwards. The gate was then left as an unloaded sink, and the
timer read 255 to 283 ps from its clock pin to the SRAM, so the bank reads
came 240 ps late and the forwarding path into ``result_value`` missed
setup by 236 ps::

    283.1  698.5 ^ gen_lane[1].u_lane.gen_bank[2].u_clock_gate.u_cell/GCLK (ICGx1_ASAP7_75t_L)
      5.8  704.3 ^ gen_lane[1].u_lane.gen_bank[2].u_bank.u_macro/rclk (fakeregfile_128x64)
    -236.1   slack (VIOLATED)

The flow now leaves these pins on their gates and moves each gate to the
row beside its macro's clock pin before the tree is built (the template
store gates had been placed 24 to 65 um away). The gate is a sink of the
register tree, so the SRAM is clocked with the registers around it. Only
the gap table is on the ungated clock; its pin is held off the net while
the tree is built and then joins the nearest leaf net. The following table
gives the clock arrivals at SS on the routed design of r11 (SPEF read back),
midway between early and late.

=========================  =================================
Pins                       Arrival
=========================  =================================
bank and template clocks   314.6 to 327.9 ps
gap table clock            325.6 ps
registers                  302.2 to 329.6 ps, mean 315.3 ps
=========================  =================================

3 Hold margin
=============

With a hold margin of 40 ps the hold repair found 26,103 failing endpoints
at FF, inserted 12,423 buffers and stopped at its buffer limit (RSZ-0508);
in an earlier run the cells that made way took setup from +7.8 to
-3.1 ps. Counting the endpoints below
each margin on the built tree showed why.

==========  ============  ===========  ===========
Margin      SI pins       D pins       macro pins
==========  ============  ===========  ===========
0 ps        2,913         315          423
10 ps       8,204         478          636
20 ps       14,647        1,173        758
40 ps       15,469        9,783        863
==========  ============  ===========  ===========

Nearly every scan hop runs from one flop's QN straight to the next flop's
SI under the same leaf buffer and meets hold at FF by less than 20 ps, so
every ps of margin costs about 700 cells. Regrouping the chains by leaf
net was tried and cut the failing SI pins at 0 ps by only a tenth (879
hops between leaf nets became 190), so the chains stay as stitched.

The margin is 10 ps from the tree up to detailed routing, and 5 ps in the
ECO, which times the routed parasitics as sign-off reads them. The HB
delay cells, barred with the other xp drives, are freed for hold repair
alone; with them the same repair needed 9,274 cells instead of 11,810.
Sign-off's hold slack on the routed design (r10) is the check on this
choice.

4 Result
========

The following table gives the tree on the frozen outline (r11) at the
placement estimate, as ``build/flow/reports/cts_func_summary.rpt`` lists
it. Latency and spread are the registers' clock-pin arrivals, midway
between early and late; the port registers are the 729 that launch or
capture a path of the ``ing_``, ``rsd_`` and ``egr_`` ports.

==============================  ===========  ===========
Figure                          SS           FF
==============================  ===========  ===========
register latency, mean          343.7 ps     216.8 ps
register arrival range          21.8 ps      22.7 ps
worst port register from mean   9.1 ps       6.8 ps
setup WNS                       +40.3 ps     +194.4 ps
hold WNS                        +12.6 ps     +10.0 ps
==============================  ===========  ===========

The tree has 855 buffers on ``core_clk`` (depth 9 to 11; CTS-0901: latency
343.7 to 361.8 ps, skew 18.1 ps) and 7 on ``apb_clk`` (62.6 to 65.0 ps).
``scan_en`` keeps the buffer tree that placement built for it (294
buffers, largest fanout 67). Hold repair added 8,719 cells at this stage,
and 354 more in ``shift``, almost all on the ``apb_clk`` to ``core_clk``
crossing, which ``shift`` times as one clock domain. Global routing and
the ECO added 1,974 and 1,518, so hold cells are about a sixth of the
final 72,647.

5 Not checked
=============

The spread of 36 ps and the port skew are estimates until extraction;
sign-off's figures are in r10. No trunk of the flow's own was built: the
tree builder's upper levels run along the strip from the port in the
middle of the west edge.
