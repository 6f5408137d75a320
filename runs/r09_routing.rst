.. =============================================================================
.. r09_routing.rst : global route overflow and markers at the SRAM pin edges
.. =============================================================================

==============================================
r09 Routing: overflow and the SRAM pin edges
==============================================

1 Run
=====

``make route`` routes the clock-tree database globally on M2 to M7, repairs
setup, hold and design rules on the global routes, routes incrementally,
and stops unless no gcell edge is over capacity (``flow/global_route.tcl``).
Detailed routing then runs on eight threads (``flow/route.tcl``) and fails
the stage on any marker left. Two faults stopped the first runs.

2 Global route overflow
=======================

With a quarter of every layer kept in reserve (the platform's 0.25), the
global route ended over capacity on the horizontal layers, around the lane
zones' centres::

    M2   621657   150283   24.17%   1 / 0 /  2
    M4   662709   300339   45.32%   2 / 0 / 13
    M6   391868   153215   39.10%   1 / 0 /  2
    [INFO GRT-9010] 16 gcell edges exceed the adjusted capacity by 17 tracks; all have free tracks.

The strip's buses run east-west, so M2, M4 and M6 carry most of the load
while the vertical layers M3, M5 and M7 stay at 8 to 24% use. Trials on
the same database gave the following overflow.

==========================================  ==============
Reserve per layer                           Edges over
==========================================  ==============
0.25 on M2 to M7                            16 (17 tracks)
0.25, 200 congestion rounds                 15
0.20 on M2 to M7                            9
0.15 on M2 to M7                            6
0.15 M2, 0.10 M4 and M6, 0.25 vertical      0
==========================================  ==============

The last is the flow's setting (``routing_adjustments``). Detailed routing
on it closes, so the smaller reserve on the horizontal layers leaves the
router enough room to reach the pins.

3 Markers at the SRAM pin edges
===============================

On the first outline of 70.47 um height, detailed routing stopped with 174
markers, and two more calls from its wires left 141::

    [WARNING DRT-9910] 174 violations are left after 8 rounds; this call does not close the route.
    [INFO DRT-9984] Why: the count no longer falls. Cure: fewer wires over blocks
      (most over gen_lane\[0\].u_lane.u_template_store.u_macro) ...

All of them lay on the pin edges of the four north fakeram7 macros, at
intervals of 2.304 um (three supply strips). At that height a VDD strap of
M6 runs from 0.093 to 0.381 um inside the pin edge, and the macro grid tied
it to the macro's M4 strips with VIA45 and VIA56 stacks at 0.1 um from the
edge, where the pins' own V4 vias and M4 wires need the space. On other
outlines the straps fell elsewhere, which is why earlier runs closed.

``flow/pdn.tcl`` now removes the macro grid's M4 and M5 shapes that lie
within 0.4 um of a turned macro's pin edge (``macro_pin_keepout``), 488 to
600 shapes depending on the outline, three to a stack. The following
table gives the route before and after.

=============================  ============  ============
Figure                         Before        After
=============================  ============  ============
markers after the first call   174           0
markers after three calls      141           -
global route overflow          0             0
=============================  ============  ============

4 Not checked
=============

The removed stacks lower the number of supply vias on each macro; the
early IR run of r11 passes with them removed, but the drop inside the
macros is not modelled, since the abstracts have no supply network.
