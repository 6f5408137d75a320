.. =============================================================================
.. r12_rtl_freeze.rst : RTL freeze and the frozen outline
.. =============================================================================

==========================
r12 RTL freeze and outline
==========================

1 Freeze
========

The RTL is frozen at the commit that applied the corrected decode-error and
snapshot rules (``rtl/`` as of "Apply the corrected decode-error and snapshot
rules in the RTL"). The runs that called for RTL changes before the freeze are
listed in the following table.

=====================================  =============================================
Report                                 Change
=====================================  =============================================
four-state bench runs (assertions      assertions wait for a known reset
failed at time zero)
protocol models, M1 to M4              error report sets A = E - 1 with a pending
                                       restart, absolute snapshots restart first,
                                       NULL additive records, dropped additive
                                       snapshots after an unrestarted error
=====================================  =============================================

The layout runs r08 to r11 asked for no RTL change: every path meets timing at
sign-off with the frozen RTL. The closest paths start at SRAM outputs (the gap
table into ``u_gap_tracker``, a dictionary bank into ``u_dictionary``), about
70 ps positive on the typical-only SRAM views, so those slacks are estimates.
After this freeze an RTL change needs a reason from a report, a review or a
failing test.

2 Outline
=========

The outline is frozen with the RTL at 421.20 x 70.20 um (6.0:1), derived in r11
from the measured growth of cell area from synthesis to the final stage (1.329),
for 52% utilisation of cells, taps and SRAMs over the core. The final stage
measured 52.3%. An RTL change that moves the synthesized area by more than
about 1% moves utilisation outside 52 +/- 0.5% and needs the outline sized
again.
