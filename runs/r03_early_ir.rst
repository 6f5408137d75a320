.. =============================================================================
.. r03_early_ir.rst : early static IR drop and the M8 split
.. =============================================================================

========================
r03 Early static IR drop
========================

1 Run
=====

``make early-ir`` solves the static drop of VDD and VSS on the placed design
of r02 at the typical corner (0.7 V). Each bump is a source 14 um square,
the size of its M9 landing, at (25 + 50i, 25) um. Power is the peak
estimate: every standard-cell net toggles 0.2 times a cycle, which gives
41.1 mW, and each SRAM adds its figure for an access every cycle (3.0 mW a
two-port, 2.0 mW a single-port, 35.0 mW for the 13). The SRAM views are
run-time copies of the kit's Liberty without their placeholder
internal-power tables, so each macro counts once. M8 and M9 take
0.01 kohm per um at minimum width (0.4 ohm a square), as sign-off does. The
limit is 2.4% of 0.7 V, 16.8 mV.

2 First result
==============

The first run split M8 as the Architecture Plan (section 9) derived for a
350 um die: VSS took three of every four straps in the 75 um at each end.
VDD failed at the east end.

====  ==============  =====  ===========================
Rail  Worst drop      Share  Place
====  ==============  =====  ===========================
VDD   17.53 mV        2.50%  (416.8, 13.2) um, east end
VSS   10.13 mV        1.45%  (216.7, 64.4) um
====  ==============  =====  ===========================

The die had grown to 418 um with the RTL's area. Its east end then lies
92 um beyond the last VDD bump (x = 325) and only 43 um beyond the last VSS
bump (x = 375), so at that end VDD, not VSS, is fed from one side, and the
fixed split gave it a quarter of M8 there. That reasoning holds, but
which rail is short at each end depends on where the die edge falls between
the bump columns.

3 Fix
=====

``flow/pdn.tcl`` now finds the outermost bump of each rail at each end from
the bump grid. From the farther of the two to the die edge, that rail takes
three of every four M8 straps; between the two end segments the rails
alternate. The kit's rules allow M8 straps of at most 2 um with 1 um between
long edges, so M8 covers 64% of the core height (22 straps on the 66.4 um
core) rather than the nine tenths that section assumed. The segments of the
current outline are listed in the following table.

====================  ==========  ==========
Segment (x, um)       VSS straps  VDD straps
====================  ==========  ==========
1.08 to 75.0          3 of 4      1 of 4
75.0 to 325.0         1 of 2      1 of 2
325.0 to 410.4        1 of 4      3 of 4
====================  ==========  ==========

4 Result
========

The following table gives the drop before and after the fix, and on the
current outline (411.5 x 68.6 um) with both macro arrangements.

=================================  ==========  ==========  =========
Run                                VDD         VSS         Verdict
=================================  ==========  ==========  =========
fixed split, die 418.0 um          17.53 mV    10.13 mV    FAIL
split by bumps, die 418.0 um       10.30 mV    10.79 mV    PASS
split by bumps, die 411.5 um       10.50 mV    10.10 mV    PASS
upright macros, die 411.5 um       10.99 mV    11.21 mV    PASS
=================================  ==========  ==========  =========

The map ``build/flow/ir/ir_map.png`` shows VDD above VSS in 2 um bins, blue
at no drop and red at the limit, with the bumps as black squares. The worst
drops now lie between bumps along the north and south edges, beside the
SRAMs, where M1 and M2 carry the current round the macros.

5 Caveats
=========

The drop depends on how a bump is modelled. With each bump as a single
point (0.5 um source) on the same design the drop is 18.27 mV on VDD and
19.39 mV on VSS, both over the limit, since the current then crowds into
one 2 um M9 strap. The block's supply pins are the landing squares under
the bumps, so a sign-off run fed at those pins, or at points on every
landing strap under a bump, matches the 14 um model; one point a bump does
not.

The activity of 0.2 is an assumption until the peak-workload dump exists
(``IR_VCD`` and ``IR_VCD_SCOPE`` give it to the run). It yields 41.1 mW of
standard-cell power without a clock tree, above the 30 mW for which the FAST
Decoder Power and Threshold Plan (section 2) sizes the grid, so the cells'
share of the drop is on the high side. Sign-off's map at 1.25 times peak
power is not part of this run.
