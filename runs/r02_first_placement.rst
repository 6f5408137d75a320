.. =============================================================================
.. r02_first_placement.rst : first placement, growth and outline
.. =============================================================================

===================================
r02 First placement and the outline
===================================

1 Run
=====

``make`` took the LANES = 3 netlist of r01 through the floorplan (turned
macros), the scan swap, a first global placement, chain stitching, a second
global placement, port buffers, design-rule repair and detailed placement.
Timing is at SS in ``func`` with placement parasitics, ideal clocks, the
derates (5% on cells and nets, 10% on the SRAMs) and 30 ps of setup and
10 ps of hold uncertainty.

2 Growth and outline
====================

The outline was first sized with a guessed growth of 1.15. The measured
growth from synthesis to the placed design, taps aside, is
9,963.8 / 8,386.0 = 1.19, which ``placed_growth`` now holds. The core is
then (8,386.0 x 1.19 + 3,972.7) / (0.52 - 0.004) = 27,055 um2, the second
term in the divisor being the taps' share of each row. The core height is
rounded up to whole rows with a 1.08 um margin on every side, and the die is
six times as wide as it is high. The following table compares the result
with the estimate of the Architecture Plan, section 7.

==================  ==================  ==================
Figure              Plan                This run
==================  ==================  ==================
die                 350 x 58 um         411.48 x 68.58 um
core                20,300 um2          27,187 um2
placed cells        about 50,000        59,333 and 2,674 taps
cell area           6,500 um2           9,963.8 um2
utilisation         52%                 51.5%
==================  ==================  ==================

The outline follows the synthesized area at every run until it is frozen
in ``die_size``. Clock tree and hold buffers will add to the 51.5%.

3 Timing
========

No endpoint fails. The worst endpoint of each path group is listed in the
following table.

=========  ==================================================  =========  ========
Group      Worst endpoint                                      setup      hold
=========  ==================================================  =========  ========
core_clk   gen_lane[0].u_lane.u_dictionary.result_value[51]    +56.0 ps   +7.8 ps
apb_clk    scan_lockup_latch/D                                 +4911 ps   +25.1 ps
max delay  scan_out[6]                                         +519.7 ps
=========  ==================================================  =========  ========

The worst core path is the forwarding loop of the Architecture Plan, section
4: the dictionary bank's read (239.8 ps with the SRAM derate), a row of
AO/OA selects and a 64-bit add whose carry ripples through seven full adders
into ``result_value``. With no clock tree, routing or extraction yet, +56 ps
is the margin that the RTL owner has on this loop; it was +31 ps on an
earlier RTL revision.

4 Scan and checks
=================

15,506 flops became SDFH; the four reset synchronizer flops stayed plain.
The chains hold 1,938 or 1,939 flops each. Chain 0 starts with the 89
apb_clk flops and crosses to core_clk through the lockup latch. scan_en has
a port buffer and a tree of 295 buffers (largest fanout 67). SLVT cells are
5.6% of the placed cells. The flow's checks passed in both modes (no
unmatched name, no unconstrained endpoint, 13 legal macros, every supply pin
connected), and so did the floorplan and scan check. The sign-off early run
on ``place.def`` passed lock, taps, exceptions, sdc and constrained in both
modes, with both resets noted as timed by ``set_max_delay`` alone.
