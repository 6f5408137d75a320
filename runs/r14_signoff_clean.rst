.. =============================================================================
.. r14_signoff_clean.rst : make signoff from a clean checkout, with --record
.. =============================================================================

=====================================================
r14 make signoff from a clean checkout (SIGNOFF PASS)
=====================================================

1 Run
=====

A fresh clone of commit 815be70, with an empty ``build/`` linked to a cache folder,
ran ``make signoff CHECK_THREADS=6 THREADS=8``. The target rebuilt every stage from
the committed files (synthesis, floorplan, placement with scan, clock tree, routing,
ECO, fill, final views, GDS and the hand-off views). It then ran the whole sign-off
with ``--record``, the equivalence of the final netlist, and the project's own
checks. The run took 50 minutes 30 seconds of wall time, of which the sign-off
command took 42 minutes, with at most 11.7 GB resident. ``make`` exited 0.

The sign-off command printed the following verdict lines:

::

    PASS  lock         2 of 2      PASS  slack        36 of 36
    PASS  size         2 of 2      PASS  corners      11 of 11
    PASS  structure    7 of 7      PASS  macros       11 of 11
    PASS  placement    4 of 4      PASS  power        4 of 4
    PASS  design       14 of 14    PASS  ir           2 of 2
    PASS  grid         7 of 7      PASS  routing      5 of 5
    PASS  coverage     3 of 3      PASS  gatesim      24 of 24
    PASS  crossings    10 of 10    PASS  exceptions   3 of 3
    PASS  equiv        6 of 6      PASS  clocks       16 of 16
    PASS  lvs          7 of 7      PASS  sdc          21 of 21
    PASS  bench        16 of 16    PASS  constrained  19 of 19
    PASS  rtl          6 of 6      PASS  drc          3 of 3
    PASS  parasitics   3 of 3      PASS  mutants      2 of 2
    PASS  electrical   13 of 13    PASS  goals        2 of 2
    SIGNOFF PASS fast_decoder: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

The command gave these reasons for the checks that had nothing to judge:

==========  ===================================================================
Check       Reason given
==========  ===================================================================
frozen      the configuration freezes nothing (no ECO on a frozen design)
antenna     the kit has no antenna rules
rebuilt     no rebuilt view is listed
levels      no macro is a hardened block with a GDS and no netlist (one flat
            level)
faults      no project-specific fault is listed for this run
record      24 figures were written to runs/signoff.csv, not compared
==========  ===================================================================

``runs/signoff.csv`` is the file that this run wrote (``--record``), committed as
written. Later runs' ``record`` check compares their main figures with it.

2 Figures
=========

The final DEF of this run is byte for byte the same as that of runs/r13, so the
figures repeat r13's.

==============================  ==========================================
Figure                          Value
==============================  ==========================================
setup slack (func, SS/TT/FF)    +70.4 / +217.2 / +247.9 ps
hold slack (func, SS/TT/FF)     +28.5 / +16.1 / +9.2 ps
shift mode setup (SS)           +4,892 ps
clock latency, skew             322 ps, 28 ps
port skew                       11 ps
synthesized cells (logic)       54,078 (53,877)
placed cells, cell area         73,532, 10,851 um2
utilisation                     52.3% of 421.2 x 70.2 um
power at the peak workload      49.3 mW, of which SRAMs 36.7 mW (estimate)
static IR drop, VDD             1.07% (7.50 mV) (estimate)
router and DRC violations       0 and 0 (DRC on the windows the command
                                sampled; 114,504 markers in rules that
                                stock blocks also break are not judged)
mutants                         96.7% (29 of 30), control 90% (18 of 20)
==============================  ==========================================

The own checks in the same ``make signoff`` passed:

::

    fast_decoder_scan_shift    PASS  8 chains of 1804 to 1805 flops, 1038 bits shifted out, 0 wrong
    fast_decoder_reset_x       PASS  every control output known after reset
    fast_decoder_vt_mix        PASS  SLVT 3.3% of 73532 cells (limit 28%)
    fast_decoder_utilisation   PASS  52.3% of the 28511.5 um2 core (target 52%)
    fast_decoder_clock_skew    PASS  core_clk SS: insertion 308 to 337 ps, skew 28 ps; port registers within 11 ps of the mean
    fast_decoder_clock_skew    PASS  core_clk FF: insertion 189 to 209 ps, skew 20 ps; port registers within 6 ps of the mean
    fast_decoder_ir_map        PASS  at 1.25 times peak power: VDD 1.34% (9.4 mV), VSS 1.34% (9.4 mV); limit 3%

The equivalence of the final netlist with the RTL (scan_en held at 0) was proved.

3 Report excerpts
=================

The worst setup path (``timing/func/SS/setup.rpt`` of the run) starts at the gap
table's SRAM, whose read time comes from its typical-only view (an estimate):

::

    Startpoint: u_gap_tracker.u_gap_table.u_macro (clocked by core_clk)
    Endpoint:   u_gap_tracker.commit_deferred$_DFF_P_ (clocked by core_clk)
      0.3585 ^ u_gap_tracker.u_gap_table.u_macro/clk (fakeram7_128x64)
      0.5983 v u_gap_tracker.u_gap_table.u_macro/rd_out[4]
      ...      23 cells, 8 of them a chain of FAx1 carries
      1.2116 ^ u_gap_tracker.commit_deferred$_DFF_P_/D
               -0.0300 clock uncertainty, +0.0427 reconvergence pessimism,
               -0.0260 library setup time
      1.2820   data required time
      0.0704   slack (MET)

The worst hold path (``timing/func/FF/hold.rpt``) is a scan hop inside a clock
gate's branch, QN straight to SI:

::

    Startpoint: gen_lane[0].u_lane.u_dictionary.execute_addend[54]$_DFF_P_
    Endpoint:   gen_lane[0].u_lane.u_dictionary.execute_addend[42]$_DFF_P_ (SI)
      0.2176   data arrival time
      0.2083   data required time (0.0100 uncertainty, 0.0071 library hold)
      0.0092   slack (MET)

4 Not run
=========

- The block is one flat level, so flat timing across a hierarchy does not apply.
- The hand-off views of this run held the SS and FF Liberty models only; the TT
  model was added to ``make handoff`` afterwards (commit 71a1170). It changes no
  layout and no sign-off input.
- The SRAM timing, power and IR figures rest on the typical-only abstract views and
  are estimates.
