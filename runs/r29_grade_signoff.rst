.. =============================================================================
.. r29_grade_signoff.rst : sign-off and release run of the 1.1 GHz grade
.. =============================================================================

=====================================================================
r29 Sign-off and release run of the 1.1 GHz grade
=====================================================================

1 Runs
======

All runs were made on one build folder, started empty in this round of work:
``make eco-final`` rebuilt releases 1.0 and 1.1 (final DEFs b9007d02bcef and
e8c5e227efa1, runs/r27), and ``make grade-final`` built the grade's fifth layout of
runs/r28 (final DEF 9b08dba82d7a). The following table lists the runs, with 4
sign-off threads each but release 1.0's, which had 6.

===================================== ============ =========== ==================================
Run                                   Layout       Wall time   Verdict
===================================== ============ =========== ==================================
release 1.1 sign-off, ``--record``    e8c5e227efa1 62 min      SIGNOFF PASS fast_decoder_eco,
                                                               29 passed, figures unchanged
grade sign-off (``make                ffac0af79f7b 64 min      SIGNOFF PASS, 29 passed; hand-off
signoff-grade``), fourth layout                                check failed (section 3)
grade sign-off (``make                9b08dba82d7a 74 min      SIGNOFF PASS, 29 passed; every
signoff-grade``), fifth layout                                 step passed
grade release run (``--release``)     9b08dba82d7a 71 min      SIGNOFF PASS, 30 passed
release 1.0 sign-off                  b9007d02bcef 53 min      SIGNOFF PASS fast_decoder,
                                                               29 passed, record 28 of 28
CI (``.ci/run`` in a fresh clone),    none         27 min      ci: 14 passed, 0 failed
commit 365f395
CI again, commit 8781584              none         20 min      ci: 14 passed, 0 failed
===================================== ============ =========== ==================================

Release 1.1's run went beside the grade's fourth layout's, and the fifth layout's
``make signoff-grade``, its release run and the first CI run went side by side, the
CI run at low priority. Release 1.0's run and the second CI run, again at low
priority, went side by side at the end. Each CI run was a fresh clone beside the
locked limits with an empty ``HOME``. Memory in use reached 36 GB in the samples taken while two sign-off
runs and CI ran. The fifth layout's ``make signoff-grade`` ran at commit 365f395, with only
documents changed in the work tree, and wrote the grade's rows of runs/signoff.csv,
which were committed as written. The release run then compared its figures with those
rows::

    PASS  record       28 of 28 items passed, 0 s
    SIGNOFF PASS fast_decoder_1g1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The whole ``make signoff`` from a clean checkout, which builds all three and runs
release 1.1's and the grade's sign-off side by side, was not run in one piece. Its
parts ran as the table gives.

2 Grade figures
===============

The following table gives the grade's sign-off figures and own checks (fifth
layout) beside release 1.1's (runs/r25).

============================== ====================== ======================
Figure                         1.1 GHz grade          Release 1.1
============================== ====================== ======================
period                         0.909 ns               1.000 ns
setup slack, SS, func          +3.4 ps                +55.8 ps
hold slack, FF                 +9.7 ps                +9.7 ps
power over the peak window     64.93 mW               59.11 mW
static drop at peak, VDD/VSS   1.26% / 1.32%          1.15% / 1.21%
drop at 1.25 times peak        1.58% / 1.66%          1.44% / 1.51%
clock skew at SS               28 ps                  28 ps
port registers from the mean   12.5 ps                12.5 ps
placed cells                   74,175                 73,831
cell area                      10,915.3 um2           10,883.9 um2
utilization                    52.497%                52.387%
SLVT share                     2.9% (2,187 cells)     2.8%
cells resized, added           203, 344               not applicable
nets routed again              1,246                  1,897 (its own ECO)
coverage, lines and branches   99.5%, 98.0%           99.5%, 98.0%
mutants, all and control       29/30, 18/20           29/30, 18/20
bench                          0.9954 fields per      0.9954, 13 cycles
                               lane per cycle,
                               13 cycles
============================== ====================== ======================

The power, drop and the SRAM paths are *estimates*, since they rest on the SRAMs'
placeholder views. The power rises by 9.8% for a clock 10.0% faster. The worst setup
path runs from the gap table's read port to ``u_gap_tracker.commit_deferred``,
whose capture flop is one of the swapped registers. The frozen check passed every
kept item with no change and no except list, and the goals read::

    cells_resized 203 (at most 2994), cells_added 344 (at most 364), cells_removed 0,
    cells_moved 0, nets_rerouted 1246 (at most 1500)

Sign-off counted 1,246 nets routed again where the ECO stage destroyed the wires of
723: detailed routing also moves wires of neighbouring nets. The goals' comment in
signoff/fast_decoder_1g1.toml, which had counted only the nets whose pins changed,
was corrected after these runs; the bound itself is unchanged. The ECO script was
also changed after them, to release the nets that a taken-back buffering round holds,
a path that the kept layout never takes. ``make grade-final`` with the changed script
gave the same final DEF (9b08dba82d7a) and GDS (e2c8067836af).

The grade's own checks, all under ``fast_decoder_1g1_`` keys, passed::

    fast_decoder_1g1_scan_shift    PASS  8 chains of 1809 to 1809 flops, 1032 bits
                                         shifted out, 0 wrong
    fast_decoder_1g1_vt_mix        PASS  SLVT 2.9% of 74175 cells (limit 28%)
    fast_decoder_1g1_utilisation   PASS  52.5% of the 28511.5 um2 core
    fast_decoder_1g1_clock_skew    PASS  core_clk: 14385 flops, insertion 308 to 336 ps
                                         (mean 321), skew 28 ps ... at SS
    fast_decoder_1g1_ir_map        PASS  at 1.25 times peak power: VDD 1.58% (11.1 mV);
                                         VSS 1.66% (11.6 mV); limit 3%
    fast_decoder_1g1_reset_x_netlist  PASS  every control output known after reset

Equivalence proved the grade's final netlist equal to release 1.1's RTL (``make
grade-equiv-final``, exit 0).

3 Hand-off
==========

The fourth layout's hand-off check failed on the negative slack that G1 added to
it, at ``rsd_tready`` (runs/r28), which led to the fifth layout. The fifth layout's
hand-off passed: the abstract against the DEF, both SDC files read with the netlist
without a warning, and the Liberty models against flat timing::

    corner SS, slack in ps, difference = model - flat
    group     setup flat    model    diff   hold flat    model    diff
    ingress         20.8     20.1    -0.8        58.1     58.1    -0.0
    reseed           8.4      7.9    -0.5        30.0     30.0    -0.0
    egress           8.3      7.6    -0.8        55.9     55.9    -0.0
    apb           4959.7   4959.7    -0.0        33.4     33.4    -0.0
    corner FF
    ingress        222.0    221.4    -0.6        21.2     21.2    +0.0
    reseed         164.2    163.7    -0.5         9.5      9.5    +0.0
    egress         187.5    187.5    -0.0        23.1     23.0    -0.1
    apb           5194.6   5194.6    -0.0         9.1      9.1    +0.0
    fast_decoder_liberty_model  PASS  2 corners, largest difference 0.8 ps within 3 ps

The following table gives the worst egress output setup slack at SS of the fifth
layout as each view reads it. The flat run of the hand-off check, with common-path
credit, times the ports as sign-off does; sign-off itself reports only its worst
paths, none of which is an egress port.

=============================================== ===========
View                                            Slack (ps)
=============================================== ===========
flat, with common-path credit (hand-off check)  +20.5
layout tool (``make grade-timing``)             +20.5
Liberty model at SS (hand-off check)            +7.6
release 1.1's layout, layout tool, at 909 ps    -2.1
=============================================== ===========

The bad views failed as expected, the new one among them::

    handoff_liberty_negative failed the bad input as expected: FAIL SS egress setup:
    model slack -202.4 ps is negative (flat 8.3 ps)

The manifest names the sign-off run that judged this DEF and GDS. Its Liberty, LEF
and func SDC views were built before the run, from the same final DEF, at commit
5ac3c38, and the manifest says so.

4 Not checked
=============

The whole ``make signoff`` was not run from a clean checkout in one piece, so its
wall time of about 150 minutes is the sum of its parts, not a measurement. Release
1.0's sign-off in the table above ran without ``--record`` (6 threads, after a first
try that stopped because its GDS had not been built), so its rows of runs/signoff.csv
are runs/r22's, and its record check compared with them. No top has been timed with the grade's views.
