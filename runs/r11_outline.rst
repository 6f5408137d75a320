.. =============================================================================
.. r11_outline.rst : frozen outline from the measured growth
.. =============================================================================

==================================
r11 Frozen outline of 421.2 x 70.2
==================================

1 Growth
========

Until now the outline followed the synthesized area times a placed growth
of 1.19 (r02). With the clock tree, hold cells and routing in the flow, the
area was measured at every stage of ``make final`` on the outline below.
The following table gives the cell area, without taps, fill and SRAMs, and
its growth over synthesis.

=====================  ========  ===========  =========
Stage                  Cells     Area (um2)   Growth
=====================  ========  ===========  =========
synthesis              54,335    8,164.6      1.000
placement              58,843    9,626.6      1.179
clock tree and repair  68,775    10,536.0     1.290
global route           71,129    10,713.3     1.312
ECO in func            72,676    10,801.4     1.323
ECO in shift (final)   73,532    10,851.1     1.329
=====================  ========  ===========  =========

Hold cells are most of the growth after placement (r08). Two earlier runs
of the same RTL on other outlines measured 1.309 (422.82 um) and 1.324
(417.96 um), so the growth varies by about 1% from run to run.

2 Outline
=========

Utilization counts cells, taps and SRAMs over the core. The core is the die
less 1.08 um on each side, the height a whole number of 0.27 um rows, and
the die six times as long as it is high. The following table gives the
candidates around 52% for 10,801.4 um2 of cells (the final area before
the shift pass of the ECO), 3,972.7 um2 of SRAMs and about 80 um2 of
taps.

======  ================  ============  ===========
Rows    Die (um)          Core (um2)    Utilization
======  ================  ============  ===========
250     417.96 x 69.66    28,066        52.9%
251     419.58 x 69.93    28,289        52.5%
252     421.20 x 70.20    28,512        52.1%
253     422.82 x 70.47    28,735        51.7%
======  ================  ============  ===========

A run at 250 rows ended at 52.9%, above the floorplan check's bar of 52.5%,
and one at 253 rows at 51.3%. With 252 rows the final stage measured
52.1%, so ``die_size`` in ``flow/settings.tcl`` is frozen at
421.20 x 70.20 um. The shift pass that the ECO gained afterwards (r10)
added 860 cells and brought the final stage to 52.3%.

3 Bumps
=======

The bumps inside this die lie at y = 25 um. The following table gives the
feed of each end.

======  ===============================  =========================================
Rail    Bumps (x, um)                    Ends of the strip
======  ===============================  =========================================
VDD     25, 125, 225, 325                east end fed from x = 325 over 95.1 um
VSS     75, 175, 275, 375                west end fed from x = 75 over 73.9 um
======  ===============================  =========================================

The VDD bump at x = 425 falls 3.8 um outside the die, so VDD is fed from
one side at the east end, the case that r03 found on a 418 um die. The grid
gives the one-sided rail three of every four M8 straps in each end
segment (``flow/pdn.tcl``), which the floorplan log lists::

    M8 segment    1.08 to   75.00 um: VSS share 0.75
    M8 segment   75.00 to  325.00 um: VSS share 0.50
    M8 segment  325.00 to  420.12 um: VSS share 0.25

``make early-ir`` on the placed design of this outline passes.

======  ==========  =======  ======================
Rail    Worst drop  Share    Place
======  ==========  =======  ======================
VDD     10.54 mV    1.51%    (99.9, 64.9) um
VSS     10.70 mV    1.53%    (336.3, 64.9) um
======  ==========  =======  ======================

The limit is 16.8 mV. The die lies beyond the bands of the Specification,
section 9.4, whose last band ends near 406 um; the split by bumps replaces
the mirrored split of that band.

4 Not checked
=============

The outline is frozen for the RTL of this run. An RTL change that moves the
synthesized area by more than about 1% moves the final utilization out of
52 +/- 0.5%, and the outline must be sized again with the growth above.
The drop figures come from the early run at an activity of 0.2 on the
placed design, not from sign-off's IR check on the routed one.
