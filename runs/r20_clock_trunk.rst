.. =============================================================================
.. r20_clock_trunk.rst : trunk rule on the clock tree, and the tree's structure
.. =============================================================================

===============================================
r20 Trunk rule on the clock tree and its levels
===============================================

1 Cause
=======

The ``core_clk`` tree came from the tree builder with a root buffer, a buffer list and a
skew target, and runs/r08 recorded no trunk of the block's own. Only the builder's
default rule was on its upper nets: twice the spacing on levels 1 to 5 (``CTS_NDR_0``),
on any signal layer. On a 421 um strip at 1 GHz the upper levels should be designed,
and spaced wider against crosstalk and variation.

2 Change
========

``flow/cts.tcl`` now builds the tree with ``-apply_ndr none`` and gives a rule of its
own, ``clock_trunk``, to every clock net that drives only tree buffers. The walk starts
at both clock ports and passes through buffers, inverters and clock gates, so the
trees below the gates are covered too. The rule doubles the spacing on M5 to M7, and
``flow/global_route.tcl`` keeps those nets on M5 to M7 (``set_routing_layers -clock``,
which applies to clock nets that reach no register or macro clock pin). The kit's LEF
allows only listed widths (``LEF58_WIDTHTABLE``: 0.024, 0.12, 0.216 um and up on M5;
0.032, 0.16, 0.288 um and up on M6 and M7), so twice the width is not a legal wire and
the trunk keeps the single width. The leaf nets keep the default rule.

The incremental global route after repair wrote the first route's congestion marker
again into its own report, and the flow stopped on it (GRT-1279 named the cause). The
first route's markers are now destroyed before the incremental route ends.

``make clock-tree`` (``flow/clock_tree_report.tcl``) walks the tree of the final
layout from the port and writes each buffer's level, place, parent, input arrival,
net length and rule, the register arrivals, the worst setup and hold paths with their
common-path credit, and at TT the Clock group of the power report. A picture is drawn
from the table (``scripts/clock_tree_picture.py``, doc/clock_tree.png).

3 Structure of the tree
=======================

The builder's tree on the r15 layout was already a trunk along the centre band: a
feed of three buffers from the west port to the middle of the strip (x = 55, 137 and
214 um, all at y = 35 to 37 um), and a split into two level-4 taps at x = 150 and
277 um, reached at 121.2 and 120.3 ps at SS. With the unit zones of runs/r21 the tree
builder finds a cleaner trunk. The feed has two buffers (x = 75 and 208 um), level 3
splits at x = 107 and 310 um, about the quarter points, and ten level-4 taps spread
from x = 27 to 393 um. They are reached between 160.5 and 168.8 ps at SS. The
specification's section 8.1 gives the levels and the picture.

The rule reached 229 nets on the r15 placement. In its routed DEF 94% of their wire
length lay on M5 to M7 (1,096 um on M5, 5,691 um on M6, 2,269 um on M7 and 582 um on M2
to M4, mostly the stacks to the buffer pins).

4 Before and after
==================

Every figure in the following table comes from ``flow/clock_tree_report.tcl`` on the
final database of each run with its extracted SPEF, one corner a session. "Trunk
rule" is the r15 placement with the rule alone (``build/flow_ndr``); "final" adds the
unit zones of r21, the layout that runs/r22 signed off. Paths through the SRAMs rest
on their typical-only views and are estimates.

========================================= ================ ================ ================
Figure                                    r15 (before)     trunk rule       final
========================================= ================ ================ ================
buffers of the ungated tree, levels       423, 10          423, 10          261, 7
insertion at SS, registers                302 to 329 ps    304 to 331 ps    280 to 303 ps
mean insertion at SS                      315.1 ps         317.0 ps         290.8 ps
skew at SS                                27.6 ps          26.5 ps          23.0 ps
mean insertion at FF                      191.3 ps         192.9 ps         179.1 ps
skew at FF                                16.7 ps          17.2 ps          17.4 ps
clock network power at TT                 7.50 mW          7.50 mW          6.20 mW
worst setup at SS                         +62.4 ps         +54.6 ps         +35.9 ps
common-path credit on it                  42.1 ps          20.1 ps          20.3 ps
worst hold at FF                          +9.6 ps          +9.6 ps          +9.7 ps
common-path credit on it                  23.6 ps          0.0 ps (input)   23.4 ps
========================================= ================ ================ ================

The rule alone moved the insertion delay by under 2 ps and left the clock power
unchanged to 0.01 mW, since the trunk is 229 nets of short stubs between large
buffers. The worst setup path on the r15 layout ran from the gap table, whose clock
shares 9 buffers with the capture flop (42.1 ps of credit); with the rule a bank read
of lane 0 came first, with less shared clock (20.1 ps) and 7.8 ps less slack. The
zones shorten the tree by three levels and 162 buffers, which takes 24 ps off the
insertion delay and 1.3 mW off the clock network. Their worst setup path is again a
bank read of lane 0 (runs/r21). Hold at FF stays at the ECO's margin.

5 Not checked
=============

- Crosstalk on the trunk is not analysed; the rule only doubles its spacing.
- The clock power of the trunk-rule run comes from the report at TT with the clock's
  own activity, not from the sign-off power check, which was not run on that layout.
- The sign-off ``routing`` check holds nets with a non-default rule to the LEF's
  spacing, not to the rule's (its note on the trunk-rule layout), so the doubled
  spacing is checked only by the router.
