.. =============================================================================
.. r01_synthesis_lanes.rst : first synthesis of the RTL, LANES 3 and 4
.. =============================================================================

============================
r01 First synthesis by LANES
============================

1 Run
=====

The RTL of ``fast_decoder`` was synthesized at the SS corner against
``constraints/func.sdc`` with LVT and SLVT cells, registers kept by name and
no inferred clock gates, once for each legal value of ``LANES``::

    make synth
    make FLOW=build/flow_lanes4 LANES=4 synth

The cell area is the reported area less the SRAMs' Liberty area
(275.188 um2 a two-port and 343.985 um2 a single-port macro). The synthesis
estimate of the layout met the 1000 ps clock at both sizes.

=========  ======  =========  ==========  ==================  ================
LANES      cells   registers  cell area   SRAMs (2p + 1p)     estimated slack
=========  ======  =========  ==========  ==================  ================
3          54,289  15,510     8,386 um2   9 + 4               +31 ps
4          63,557  18,868     10,069 um2  8 + 5               +28 ps
=========  ======  =========  ==========  ==================  ================

2 Placed count and choice
=========================

At LANES = 3 the placed design holds 59,333 cells besides 2,674 taps (r02),
9.3% more than synthesis: port buffers, the scan enable tree and the
design-rule repair. A placement at LANES = 4 (``make FLOW=build/flow_lanes4
LANES=4 place``) gave 69,624 cells on a 440.64 x 73.44 um die, with +26.1 ps
of setup slack. LANES = 3 therefore comes nearest 50,000 and stays the
default in the Makefile. Both sizes are above the 51,200 cells that the
Architecture Plan estimates before scan (section 4); the cell area is 29%
over its 6,500 um2 (section 7), which the outline in r02 absorbs.

3 Not checked
=============

The counts come from an RTL that was still changing (earlier revisions gave
52,399 and 54,287 cells at LANES = 3). No equivalence proof was run; the
inner stages for it are written to ``build/flow/synth/stages``.
