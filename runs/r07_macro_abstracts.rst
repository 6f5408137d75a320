.. =============================================================================
.. r07_macro_abstracts.rst : derived SRAM abstracts, macro arrangement
.. =============================================================================

=========================================
r07 Derived SRAM abstracts and the macros
=========================================

1 Cause
=======

r04 and r05 traced every macro pin fault to two properties of the kit's
SRAM abstracts, which are placeholders without a layout.

* Each fakeregfile_128x64 has M4 supply strips that begin 0.024 um from its
  west edge, where the 0.024 um signal pins lie. The M4 spacing table asks
  0.072 um beside metal wider than 0.025 um, so a wire or via on any of the
  52 pins in line with a strip breaks it, in every orientation.
* The fakeram7_128x64 covers its whole area with an M4 obstruction, pins
  included, so turned it has no access point at all.

The fakeregfile's own M4 obstruction already begins at x = 0.1 um, and no
drawn shape stands behind either abstract, since neither macro has a GDS.

2 Fix
=====

``scripts/derive_macro_lef.py`` writes run-time copies of both abstracts
to ``build/kit/`` (make target ``macro-lefs``, rebuilt from the kit's files
and never committed). In each copy every M4 supply rectangle and the M4
obstruction begin at x = 0.100 um. Nothing else changes: size, pins,
pin shapes, the M1 to M3 obstructions and the supply strips' other ends
are the kit's. The following table lists the edits.

===================  ================================  ===========================
Macro                M4 supply strips                  M4 obstruction
===================  ================================  ===========================
fakeregfile_128x64   88 moved from x = 0.048 to 0.1    unchanged (already at 0.1)
fakeram7_128x64      56 moved from x = 0.048 to 0.1    moved from x = 0 to 0.1
===================  ================================  ===========================

``flow/settings.tcl`` reads the copies (``macro_lefs``), and so does every
layout step. Sign-off must read the same copies: its ``[[macro]]`` entries
need ``lef`` pointing at ``build/kit/``, or its macro check compares the
layout with the kit's abstracts.

The turned arrangement also moves each macro off its core edge, by less
than one M4 track, so that the centre of its pin row lies on an M4 track.
The pins are reached by V4 vias from M5 in that orientation, and r04 found
the north and south rows on different track offsets.

3 Runs
======

Both arrangements were taken from the same netlist through floorplan,
placement and the trial route of ``make macro-pins``::

    make FLOW=build/flow_b macro-pins
    make FLOW=build/flow_a MACRO_STYLE=upright macro-pins check-floorplan

The following table compares them with r04 and r05, which used the kit's
abstracts on the same outline (411.48 x 68.58 um).

===============================  =========  =========  ===========  ===========
Figure                           r04        r05        B: turned    A: upright
===============================  =========  =========  ===========  ===========
abstracts                        kit        kit        derived      derived
macro pins without access        1,974      0          0            0
global route overflow            -          0          0            0
trial route markers              -          1,220      0            0
macro pins on routed nets        -          2,442      2,442        2,442
route wire length (um)           -          747,879    708,275      734,516
setup WNS, ideal clocks (ps)     +56.0      +14.6      +19.9        +9.8
===============================  =========  =========  ===========  ===========

The turned trial route closed in eight rounds (7,471, 1,709, 726, 474,
253, 76, 1, 0 markers). Its log lines are in
``tools/logs/macro_pins_derived.txt``. The supply grid lands 132 vias per
rail on each fakeregfile and 168 on each fakeram7, as in r04, and
``check_floorplan.py`` passes with 13 turned macros, each flush with its
long core edge.

4 Decision
==========

Every macro pin has access and the trial route ends with no marker, so the
turned arrangement of the Architecture Plan (section 7) stays the flow's
default (``macro_style turned``), now with the derived abstracts. Every
macro lies with its long side along the strip, as the requirements ask.
Upright macros route clean too with the derived abstracts and remain a
setting (``MACRO_STYLE=upright``).

5 Not checked
=============

The derived abstracts are a correction of placeholder views. A real
memory of this size would come with its own abstract and layout, and its
pin edge would need the same check. The trial route ran without a clock
tree or timing repair.
