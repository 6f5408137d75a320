.. =============================================================================
.. r04_macro_pins_turned.rst : turned SRAM pins have no router access
.. =============================================================================

======================================
r04 Macro pins of the turned floorplan
======================================

1 Run
=====

The floorplan turns every SRAM so that its long side runs east-west (R90 on
the north edge, R270 on the south edge), which puts the kit's M4 pin edge
towards the centre band. ``make macro-pins`` loads the placed design, checks
the supply grid, counts the grid's vias onto each macro's M4 supply pins,
and asks the router for an access point on every macro pin before it routes.

2 Supply pins
=============

The grid reaches every turned macro. ``check_power_grid`` passes on VDD and
VSS with all 13 macros connected, and the macro grid lands M4-to-M6 via
stacks on each macro's supply strips, as the following table lists.

=====================  ===========  =====================  =====================
Macro                  Instances    VDD vias on M4 pins    VSS vias on M4 pins
=====================  ===========  =====================  =====================
fakeregfile_128x64     9            132 each               132 each
fakeram7_128x64        4            168 each               168 each
=====================  ===========  =====================  =====================

3 Signal pins
=============

The router found no access point for 1,974 of the 2,442 macro pins and
stopped before routing (``tools/logs/macro_pins_turned.txt``). The pins
fall into two groups.

===================  ===================  =====================================
Macro                Pins without access  Cause
===================  ===================  =====================================
fakeram7_128x64      138 of 138 each      the abstract's M4 obstruction covers
                                          the whole macro, pins included
fakeregfile_128x64   158 of 210 each      pins off the M4 tracks, and the M4
                                          enclosure of a V4 via too close to
                                          the macro's own supply strips
===================  ===================  =====================================

Turned, an M4 pin can only be reached by a V4 via from M5, because M4 runs
along the pin edge. The via's M4 enclosure is 0.046 um long against the
0.024 um pin, and the router makes no other via. A sweep of the M4 track
offset showed how far alignment helps the two-port macro: with a track
through the pin centres the south macros lost 158 to 52 pins without access
(offset 0.020 um) and the north macros likewise at 0.040 um, never both at
once, and 52 remain at best. Those 52 are the pins that lie in line with the
macro's own 0.096 um wide M4 supply strips, 0.024 um inside the pin edge,
where the M4 spacing table asks 0.072 um of any metal beside a wire wider
than 0.025 um.

4 Conclusion
============

With the kit's abstracts and this router the turned floorplan cannot be
routed, and it must not be built on. The power side of the check holds.
Upright macros are tried in r05. The macro arrangement is a change to the
floorplan of the Architecture Plan (section 7) and needs its review before
the flow's default (``macro_style`` in ``flow/settings.tcl``) changes.
