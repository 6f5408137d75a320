.. =============================================================================
.. r30_4lane_synthesis.rst : first synthesis of the four-lane derivative
.. =============================================================================

===============================================
r30 First synthesis of the four-lane derivative
===============================================

1 Run
=====

``make 4lane-synth`` applied release 1.1's RTL patch and the derivative's patch
(``LANES = 4``) to a copy of the RTL under ``build/4lane/src`` and synthesized it
with the release's script and constraints, at SS with LVT and SLVT cells and every
register kept by name. The run took 28 s on 8 threads.

The following table sets the counts against release 1.1's synthesis and against the
derivative's plan. The cell area is the reported area less the SRAMs' Liberty area
(275.188 um2 a two-port and 343.985 um2 a single-port macro).

================  ========  ==========  ==========  ================  ===============
Synthesis         Cells     Registers   Cell area   SRAMs (2p + 1p)   Estimated slack
================  ========  ==========  ==========  ================  ===============
release 1.1       54,129    14,476      8,175 um2   9 + 4             met
derivative        63,045    17,369      9,705 um2   8 + 5             +31 ps
plan              63,600                                              
================  ========  ==========  ==========  ================  ===============

The derivative synthesizes to 0.9% fewer cells than the plan's 63,600, which rested
on the 63,557 cells of an earlier RTL at ``LANES = 4`` (r01). A fourth lane adds
16.5% of cells and 18.7% of cell area to release 1.1, while the lanes lose one
dictionary bank each. The synthesis estimate of the layout meets the 1000 ps clock
with 31 ps to spare. Its latest path runs from a dictionary bank's read port of lane
2 to the dictionary unit's result register, as in release 1.1.

2 Not checked
=============

No equivalence proof of the synthesized netlist was run at this point. The proof of
the final netlist against the derivative's RTL is part of ``make signoff-4lane``.
