.. =============================================================================
.. r23_release.rst : release 1.0, the release run of the sign-off command
.. =============================================================================

===========================================
r23 Release 1.0 (SIGNOFF PASS at --release)
===========================================

1 Run
=====

The release run used the build of runs/r22. Its clone was brought to commit 76832a7,
which adds only the runs/signoff.csv that r22 wrote, so no flow input changed and no
stage was rebuilt. It then ran::

    signoff run signoff/fast_decoder.toml --release -j 6 --out build/signoff/release

The run took 51 minutes. It printed::

    PASS  lock         2 of 2      PASS  slack        36 of 36
    PASS  size         2 of 2      PASS  corners      11 of 11
    PASS  structure    7 of 7      PASS  macros       11 of 11
    PASS  design       14 of 14    PASS  power        4 of 4
    PASS  placement    4 of 4      PASS  ir           2 of 2
    PASS  coverage     3 of 3      PASS  exceptions   3 of 3
    PASS  crossings    10 of 10    PASS  clocks       16 of 16
    PASS  grid         7 of 7      PASS  sdc          21 of 21
    PASS  lvs          7 of 7      PASS  constrained  19 of 19
    PASS  equiv        6 of 6      PASS  routing      5 of 5
    PASS  parasitics   3 of 3      PASS  gatesim      24 of 24
    PASS  electrical   13 of 13    PASS  drc          3 of 3
    PASS  rtl          6 of 6      PASS  mutants      2 of 2
    PASS  bench        16 of 16    PASS  goals        4 of 4
    PASS  record       28 of 28
    SIGNOFF PASS fast_decoder: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults

The report marks the run as a release and lists no check as not run. The release
opened nothing: the pending list is empty, and the checks that had nothing to judge
gave the same reasons as in r22. The ``record`` check compared 28 figures with
runs/signoff.csv and found all within 2%.

2 Release contents
==================

The release is commit 76832a7 and the build of runs/r22. Its hand-off folder
(``make handoff``, built by r22's ``make signoff``) holds the GDS, DEF, netlist, LEF,
Liberty at SS, TT and FF, both SPEFs, the func and shift SDC, the IR drop map at 1.25
times peak with each rail's worst figure, and a manifest. Every view check passed
(runs/r22, section 1). The manifest names commit 6d83b597bd5c and marks the tree as
not clean, because the ``--record`` run rewrote runs/signoff.csv before the hand-off
was gathered. It gives no commit for the final stage's files, because that stage
records none.

CI (``.ci/run``) passed on commit e1f2585 in a clean clone with an empty ``HOME``::

    ci: 11 passed, 0 failed

It took 16 minutes, alongside this run.

3 Not run
=========

- No ``[[fault]]`` of the project's own is listed, so the release planted none.
- The open points are those under Known limits in the README.
