.. =============================================================================
.. r05_macro_pins_upright.rst : upright SRAMs, trial route of the pins
.. =============================================================================

======================================
r05 Upright macros and a trial route
======================================

1 Run
=====

After r04 the flow gained a second macro arrangement, selected by
``MACRO_STYLE=upright``. Every SRAM keeps its long side north-south (R0,
pins west, or MY, pins east). In each lane zone the template store stands
on the north edge, and the three dictionary banks stand side by side on the
south edge east of it, 18 um apart so that the channels hold tapped rows,
with the bank pins facing into the channels. Each macro sits on its core
edge or at most one M4 track in from it, so that its first pin lies on a
track. The outline, grid and scan steps are unchanged::

    make FLOW=build/flow_upright MACRO_STYLE=upright place check-place \
         check-floorplan early-ir macro-pins

``macro-pins`` checks pin access, routes the placed design globally and in
detail (about two minutes on eight threads), and fails when a macro pin is
left on a net without wires or a marker of the router lies within 1 um of a
macro. On the upright design it fails on the markers.

2 Results
=========

The following table sets the upright run beside the turned one of r02 to
r04 on the same RTL and outline (411.48 x 68.58 um).

==============================  ==================  ==================
Figure                          Turned              Upright
==============================  ==================  ==================
placed cells                    59,333              59,492
utilisation                     51.5%               51.6%
setup WNS / TNS                 +56.0 ps / 0        +14.6 ps / 0
hold WNS (ideal clocks)         +7.8 ps             +4.9 ps
IR drop VDD / VSS               10.50 / 10.10 mV    10.99 / 11.21 mV
macro pins without access       1,974               0
supply vias on M4 pins          132 or 168 each     132 or 168 each
global route overflow           not routed          0
detailed route markers          not routed          1,220
macro pins on routed nets       not routed          2,442 of 2,442
==============================  ==================  ==================

The worst upright setup path runs from the sequencer's ``operation_slot``
through a wide AND5/OR4 zero detect into the dictionary's
``execute_previous_zero`` register; the turned run's worst path was the
bank read into the 64-bit add.

3 Markers
=========

Of the 1,219 markers in the report, 1,210 lie on the fakeregfile pin edges
and none at the fakeram7 macros; the other 9 are ordinary M2 and V3 spacing
markers that a full route would clear. The following table gives the kinds
at the pin edges (``tools/logs/macro_pins_upright.txt`` has the router's
lines).

================================  =====
Marker on M4                      Count
================================  =====
spacing                           538
end-of-line spacing               194
end-of-line keep-out              169
short                             135
corner spacing                    108
================================  =====

Each fakeregfile_128x64 has 52 of its 210 signal pins in line with one of
its own M4 supply strips, which are 0.096 um wide and begin 0.024 um inside
the pin edge. The M4 spacing table asks 0.072 um beside metal wider than
0.025 um, so any wire or via that covers such a pin breaks it, in any
orientation. The fakeram7_128x64 has 34 such pins, but its abstract covers
the strips with an M4 obstruction, and its pins routed clean. Turned (r04),
the same 52 pins per fakeregfile were the ones left without access at the
best track offset.

4 Conclusion
============

Upright macros make every SRAM pin reachable and the fakeram7 pins clean;
468 pins of the nine fakeregfile banks cannot be connected without markers,
which the sign-off routing check does not allow. Neither arrangement routes
clean with the kit's two-port abstract. Choosing the arrangement, and
whether the dictionary banks stay on fakeregfile_128x64, is a change to the
floorplan and memories of the Architecture Plan (sections 6 and 7) and needs
its review. The flow keeps that plan's turned arrangement as its default
until then.

5 Not checked
=============

The route ran without a clock tree, timing repair or antenna repair, and
stopped after six rounds; its wire length (747,879 um) and markers away
from the macros are a first look only. Shift-mode timing was not reported.
