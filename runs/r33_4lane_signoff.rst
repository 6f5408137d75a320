.. =============================================================================
.. r33_4lane_signoff.rst : sign-off of the derivative and make signoff
.. =============================================================================

===================================================================
r33 Sign-off of the four-lane derivative and the whole make signoff
===================================================================

1 First sign-off run
====================

``make signoff-4lane`` on the working build judged layout L4 of r32 (final DEF
513ac65d4a95) in 69 minutes. The sign-off command ended::

    SIGNOFF FAIL fast_decoder_4lane (not signed off): 23 passed; failed: coverage,
    mutants, gatesim, crossings; open: bench

Equivalence of the final netlist with the derivative's RTL, every own check and the
hand-off with its view checks passed in the same run. Two causes lay behind the four
failed checks.

- crossings: the snake order had ended the APB part of scan chain 0 on
  ``u_apb_bridge.u_acknowledge_sync.sync_first``, so the lockup latch's D input
  loaded the synchronizer's first stage besides its second. The scan stitch now keeps
  the APB part off a first stage, as it kept the chain ends (commit b2a5139). Releases
  1.0 to 1.2 keep their final DEFs with it (r31).
- coverage, mutants, gatesim: each runs the bench, and the runs ``long_packets`` and
  ``short_messages`` miss release 1.1's bar of 0.98 at four lanes on the RTL, the
  synthesized and the final netlist alike (0.9397 and 0.7500, design review D6).
  Coverage and the mutant check refuse a bench with a failing run. These items joined
  the bench's two runs in signoff/pending (commit 3d85715).

2 Clean-checkout make signoff
=============================

A fresh clone of commit bee878b, beside the locked limits and with an empty build
folder, ran ``make signoff``. The first step built release 1.0 to GDS, the second
ran release 1.0's sign-off beside the layouts of releases 1.1 and 1.2 and the
derivative and then the derivative's sign-off, and the third the sign-off of
releases 1.1 and 1.2 side by side. CI ran in another fresh clone of the same commit
at the same time (section 5).

Release 1.0's hand-off stopped at its IR map, whose copy ran before any rule of the
parallel hand-off had made the folder::

    cp: cannot create regular file 'build/flow/handoff/ir_map.png': No such file or directory
    make[2]: *** [Makefile:301: build/flow/handoff/ir_map.png] Error 1

Commit fd67650 makes the folder in that rule. The clone was fast-forwarded to it at
01:57, before the derivative's hand-off and the third step began, and the change
touches no stage of any layout. Release 1.0's hand-off was then run again in the
same clone (``make -j 2 handoff check-handoff test-check-handoff``, with the final
DEF and synthesis taken as built), and passed in 88 s with a clean work tree.

The following table gives each configuration's results in that run. ``make signoff``
exited 2 after 10,513 s (2 h 55 min), on release 1.0's hand-off alone.

==================  =========================  ============  ===========  ==========  ==============
Configuration       Sign-off verdict           Final DEF     Equivalence  Own checks  Hand-off
==================  =========================  ============  ===========  ==========  ==============
fast_decoder        SIGNOFF PASS, 28 passed    b9007d02bcef  passed       all passed  failed, passed
                                                                                      again (88 s)
fast_decoder_4lane  SIGNOFF OPEN, 24 passed    a10d6c118163  passed       all passed  passed
fast_decoder_eco    SIGNOFF PASS, 29 passed    e8c5e227efa1  passed       all passed  passed
fast_decoder_1g1    SIGNOFF PASS, 29 passed    9b08dba82d7a  passed       all passed  passed
==================  =========================  ============  ===========  ==========  ==============

The three releases kept their final DEF hashes and their sign-off figures of runs/r22,
r25 and r29. The run rewrote runs/signoff.csv with the derivative's 19 figures added
and every other row unchanged.

3 Derivative figures
====================

The following table gives the derivative's sign-off figures from the clean-checkout
run (final DEF a10d6c118163) against release 1.1's (r25). Power, drop and the timing
of SRAM paths rest on the SRAMs' typical-only abstract views and are *estimates*.

=============================  =================  =================
Figure                         Release 1.1        Derivative
=============================  =================  =================
synthesized cells (sign-off)   54,116             63,032
placed cells                   73,831             86,486
utilization                    52.4%              51.9%
setup at SS                    +55.8 ps           +20.2 ps
hold at FF                     +9.7 ps            +9.2 ps
core_clk port skew at SS       12.5 ps            7.0 ps
power over the peak window     59.11 mW           63.30 mW
static drop VDD / VSS          1.15% / 1.21%      1.51% / 1.25%
DRC markers judged, routing    0 (69 windows), 0  0 (74 windows), 0
fields per lane and cycle      0.9954             0.9966
latency                        13 cycles          13 cycles
=============================  =================  =================

The sign-off command ended::

    SIGNOFF OPEN fast_decoder_4lane (not signed off): 24 passed; open: bench, coverage,
    mutants, gatesim; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every open item is a row of signoff/pending, and every other check passed, the
crossings among them. The final netlist was proved equal to the derivative's RTL with
the 550 spare cells in it. The own checks gave::

    fast_decoder_4lane_scan_shift  PASS  8 chains of 2170 to 2171 flops, 1035 bits shifted out, 0 wrong
    fast_decoder_4lane_vt_mix  PASS  SLVT 3.5% of 86486 cells (limit 28%; LVT 83473, SLVT 3013)
    fast_decoder_4lane_utilisation  PASS  51.9% of the 32913.3 um2 core (cells 12946, taps 97, macros 4053 um2; target 52%)
    fast_decoder_4lane_clock_skew  PASS  core_clk: 17322 flops, insertion 324 to 346 ps (mean 334), skew 22 ps;
        ingress: 377 registers, 328 to 341 ps, spread 13 ps, 7 ps from the mean (SS)
    fast_decoder_4lane_ir_map  PASS  at 1.25 times peak power: VDD 1.89% (13.2 mV), VSS 1.56% (10.9 mV); limit 3%
    fast_decoder_4lane_reset_x  PASS  every control output known after reset
    fast_decoder_4lane_reset_x_netlist  PASS  every control output known after reset
    fast_decoder_4lane_spare_grid  PASS  22 groups, 550 spare cells (44 flops, 22 ties); 86486 cells within
        36.6 um of a group's box (limit 40 um)

The tree's clock power at TT over the peak window is 8.49 mW, against 6.85 mW of
release 1.0 in the same clean-checkout run. The drop map at 1.25 times peak puts the worst VDD point at lane 0's bank 0, between
the VDD bumps at x = 25 and 125 um, and the worst VSS point at the gap table, west of
the first VSS bump.

4 Hand-off
==========

``make 4lane-handoff`` gathered the derivative's views with spare_cells.txt and
checked them. The abstract matched the final DEF on all 713 pins, both SDC files read
with the final netlist without a warning, and the Liberty models came within 1.3 ps
of flat timing at SS and FF, with no negative slack on a judged port. Each bad view
failed as expected, the 200 ps late egress model with::

    FAIL SS egress setup: model slack -189.7 ps is negative (flat 21.1 ps)

5 CI
====

``.ci/run`` in a fresh clone of commit bee878b, with an empty HOME and at low
priority beside the clean-checkout ``make signoff``, gave ``ci: 16 passed, 0
failed`` in 913 s. The derivative's lock, design and bench checks ended open on the
bench's two listed runs, as the pending list gives. A second run in a fresh clone
of commit 6a867a8, alone on the machine, gave the same 16 passed in 659 s.

6 Not run
=========

The release run ``signoff run signoff/fast_decoder_4lane.toml --release`` was not
made. It admits nothing open, so with the derivative's pending rows it cannot pass,
and its verdict is decided without the hour it takes.
