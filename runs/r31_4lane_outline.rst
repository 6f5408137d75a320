.. =============================================================================
.. r31_4lane_outline.rst : outline, bumps and early IR of the derivative
.. =============================================================================

===========================================================
r31 Outline, bumps and early IR of the four-lane derivative
===========================================================

1 Outline
=========

The derivative's floorplan derived its outline from the synthesized cell area of
r30 (9,705.0 um2) at release 1.0's growth of 1.33 from synthesis to the final stage
(r11), 4,052.9 um2 of SRAMs and the taps, at 52% utilization, in whole rows of
0.27 um and six times as long as high. The floorplan log gives::

    Outline: synthesized cells 9705.0 um2, expected placed 12907.7 um2, macros 4052.9 um2
    Outline: die 451.980 x 75.330 um

That is 271 rows and a core of 449.82 x 73.17 um (32,913 um2). The first full layout
on it (r32) ended at 52.3% utilization by the final stage's count, within the 52% to
52.5% band, so ``die_size`` in ``flow/settings_4lane.tcl`` is frozen at 451.98 x
75.33 um and the sign-off configuration holds it as a ``die_area_um2`` goal. The
sign-off layout (r32's L5) ended at 51.9%, which the utilization check judges, as
the specification gives it, in whole percent. The
following table sets the derivative against release 1.1.

===============  ==============  ==============
Figure           Release 1.1     Derivative
===============  ==============  ==============
die (um)         421.20 x 70.20  451.98 x 75.33
rows             252             271
core (um2)       28,512          32,913
SRAM area (um2)  3,972.7         4,052.9
lane zone (um)   118.0           96.2
===============  ==============  ==============

The lane zones are the core less the 40 um west zone and the 25 um east zone, split
four ways. Each holds a bank and a template store on the north edge (63.2 um with
their halos) and a bank on the south edge.

2 Bumps
=======

The grid script now takes a bump only where its whole 16 um pad lies over the die.
On this outline the row at y = 75 um would reach y = 83 um and is left out, and the
row at y = 25 um gives nine bumps, which the floorplan log lists::

    Bumps: 9 under the die, VDD 25.0 25.0, VSS 75.0 25.0, VDD 125.0 25.0, VSS 175.0 25.0,
    VDD 225.0 25.0, VSS 275.0 25.0, VDD 325.0 25.0, VSS 375.0 25.0, VDD 425.0 25.0
    M8 segment    1.08 to   75.00 um: VSS share 0.75
    M8 segment   75.00 to  375.00 um: VSS share 0.50
    M8 segment  375.00 to  450.90 um: VSS share 0.75

The outermost VSS bumps stand at x = 75 and 375 um, so VSS is fed from one side over
73.9 um at the west end and 75.9 um at the east end, and both end segments give VSS
three of every four M8 straps. Release 1.1 fed VDD from one side at its east end,
where its fifth VDD bump fell outside the die.

3 Releases unchanged
====================

The bump rule and the hooks that let the derivative's settings, spare stage and
spare flops into the release scripts (``flow/settings.tcl``, ``flow/place.tcl``,
``flow/cts.tcl``) were tried on releases 1.0 to 1.2 by ``make final eco-final
grade-final`` into an empty build folder, in 18 min 57 s on 8 threads beside other
runs. The final DEFs kept their hashes:

===========  =============  =============
Release      Final DEF      sha256
===========  =============  =============
1.0          build/flow     b9007d02bcef
1.1 (ECO)    build/eco      e8c5e227efa1
1.2 (grade)  build/1g1      9b08dba82d7a
===========  =============  =============

The scan stitch later gained the rule that the APB part of chain 0 must not end on a
synchronizer's first stage (r33). A second rebuild into an empty folder with that
rule, in 19 min beside the derivative's sign-off run, gave the same three hashes.

4 Early IR
==========

``make 4lane-early-ir`` solved the static drop of the placed design with every
standard-cell net at an activity of 0.2 and 34 mW for the 13 SRAMs, fed from the
nine bumps::

    rail  worst drop   share   place
    VDD     10.00 mV   1.43 %   at (  377.6,  70.1) um   72493 pins
    VSS      8.97 mV   1.28 %   at (  140.0,  45.9) um   72493 pins
    limit 16.80 mV (2.4 % of 0.7 V)
    power: standard cells 47.1 mW, SRAMs 34.0 mW
    PASS

The worst VDD point lies midway between the VDD bumps at x = 325 and 425 um, near
the north edge. The activity is an estimate; sign-off takes the power of the peak
workload (r33).
