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

The tree builder's tree is already a trunk along the centre band, and the rule does
not change its cells. A feed of three buffers runs from the west port to the middle of
the strip (x = 55, 137 and 214 um, all at y = 35 to 37 um). There the trunk splits into
two level-4 taps at x = 150 and 277 um, reached at 122.1 and 122.9 ps at SS, which drive
six level-5 taps from x = 119 to 343 um, reached within 151.3 to 156.3 ps. Five more
levels reach the sinks. The specification's section 8.1 gives the levels and the
picture. With the unit zones of runs/r21 (not kept) the builder made a tree of seven
levels with ten level-4 taps from x = 27 to 393 um, reached within 160.5 to 168.8 ps.

The rule reached 229 nets. In the routed DEF 94% of their wire length lies on M5 to M7
(1,096 um on M5, 5,691 um on M6, 2,269 um on M7 and 582 um on M2 to M4, mostly the
stacks to the buffer pins).

4 Before and after
==================

Every figure in the following table comes from ``flow/clock_tree_report.tcl`` on the
final database of each run with its extracted SPEF, one corner a session. "Final" is
the layout with the trunk rule that runs/r22 signed off (its DEF is byte for byte that
of the first run with the rule); "zoned" is the layout of runs/r21, which was not
kept. Paths through the SRAMs rest on their typical-only views and are estimates.

========================================= ================ ================ ================
Figure                                    r15 (before)     final            zoned (r21)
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

The rule moved the insertion delay by under 2 ps and left the clock power unchanged
to 0.01 mW, since the trunk is 229 nets of short stubs between large buffers. The worst
setup path on the r15 layout ran from the gap table, whose clock shares 9 buffers with
the capture flop (42.1 ps of credit). With the rule a bank read of lane 0 came first,
with less shared clock (20.1 ps) and 7.8 ps less slack. The worst hold path at FF is
now an input port's path, which shares no clock with a launch register. The sign-off
figures of the final layout are in runs/r22.

5 Not checked
=============

- Crosstalk on the trunk is not analysed; the rule only doubles its spacing.
- The clock network power above comes from the report at TT with the clock's own
  activity. The sign-off power check gives its own clock figure over the peak window
  (runs/r22).
- The sign-off ``routing`` check holds nets with a non-default rule to the LEF's
  spacing, not to the rule's (its note on the layout with the rule), so the doubled
  spacing is checked only by the router.
