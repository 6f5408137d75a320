.. =============================================================================
.. r26_release_1_1.rst : release 1.1, the release run of the ECO configuration
.. =============================================================================

===============================================
r26 Release 1.1 (SIGNOFF PASS at --release)
===============================================

1 Run
=====

The release run used the build of runs/r25. Its clone was brought to commit 2634e65,
which adds only the runs/signoff.csv rows that r25 wrote, so no flow input changed
and no stage was rebuilt. It then ran::

    signoff run signoff/fast_decoder_eco.toml --release -j 4 --out build/signoff/release_eco

It started beside the last steps of r25 (the ECO's own checks and hand-off) and a CI
run, and took 64 minutes. It printed::

    PASS  lock         3 of 3      PASS  slack        36 of 36
    PASS  size         2 of 2      PASS  corners      11 of 11
    PASS  structure    7 of 7      PASS  rtl          6 of 6
    PASS  design       14 of 14    PASS  exceptions   3 of 3
    PASS  coverage     3 of 3      PASS  clocks       16 of 16
    PASS  placement    4 of 4      PASS  sdc          21 of 21
    PASS  frozen       7 of 7      PASS  constrained  19 of 19
    PASS  grid         7 of 7      PASS  power        4 of 4
    PASS  crossings    10 of 10    PASS  routing      5 of 5
    PASS  equiv        6 of 6      PASS  macros       11 of 11
    PASS  bench        16 of 16    PASS  ir           2 of 2
    PASS  lvs          7 of 7      PASS  gatesim      24 of 24
    PASS  electrical   13 of 13    PASS  drc          3 of 3
    PASS  parasitics   3 of 3      PASS  mutants      2 of 2
    PASS  goals        11 of 11    PASS  record       28 of 28
    SIGNOFF PASS fast_decoder_eco: 30 passed; not applicable: antenna, rebuilt,
    levels, faults

The report marks the run as a release. The release opened nothing: the pending list
is empty, and the checks that had nothing to judge gave the same reasons as in r25.
The ``record`` check compared 28 figures with the fast_decoder_eco rows of
runs/signoff.csv and found all within 2%. The frozen check again allowed the 227
removed gates and the 38 new tree sinks of its except list, and the goals on the
cells added, removed and moved and the nets routed again held.

2 Release contents
==================

Release 1.1 is commit 2634e65 with the build of runs/r25: the ECO's final DEF (sha256
e8c5e227efa1) and GDS on release 1.0's database (sha256 b9007d02bcef). Its hand-off
folder (``make eco-handoff``, build/eco/flow/handoff) holds the GDS, DEF, netlist,
LEF, Liberty at SS, TT and FF, both SPEFs, the func and shift SDC, the IR drop map at
1.25 times peak with each rail's worst figure, and a manifest that names commit
622aa88 and records that the sign-off run of r25 judged this DEF and GDS. Every view
check passed (runs/r25, section 3).

CI (``.ci/run``) passed on commit 2950630 in a clean clone with an empty ``HOME``::

    ci: 13 passed, 0 failed

It took 14 minutes, alongside this run.
