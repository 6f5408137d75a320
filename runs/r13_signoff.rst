.. =============================================================================
.. r13_signoff.rst : first whole sign-off run of the final layout
.. =============================================================================

======================================
r13 Whole sign-off of the final layout
======================================

1 Run
=====

The sign-off command ran every check once on the final layout of the frozen RTL
and outline (``signoff run signoff/fast_decoder.toml -j 6``, 46 minutes, from
``build/flow/final``). An earlier whole run was stopped and discarded, because the
final views were rewritten while it read them. The verdict lines were:

::

    PASS  size         2 of 2      PASS  slack        36 of 36
    PASS  design       14 of 14    PASS  corners      11 of 11
    PASS  structure    7 of 7      PASS  macros       11 of 11
    PASS  placement    4 of 4      PASS  rtl          6 of 6
    PASS  coverage     3 of 3      PASS  bench        16 of 16
    PASS  grid         7 of 7      PASS  power        4 of 4
    PASS  crossings    10 of 10    PASS  routing      5 of 5
    PASS  equiv        6 of 6      PASS  ir           2 of 2
    PASS  lvs          7 of 7      PASS  clocks       16 of 16
    PASS  parasitics   3 of 3      PASS  gatesim      24 of 24
    PASS  electrical   13 of 13    PASS  drc          3 of 3
    PASS  exceptions   3 of 3      PASS  mutants      2 of 2
    PASS  sdc          21 of 21    PASS  goals        2 of 2
    PASS  constrained  19 of 19    PASS  lock         2 of 2
    ERROR record       0 of 1: runs/signoff.csv has no row for fast_decoder
    SIGNOFF FAIL fast_decoder (not signed off): 28 passed; failed: record

``record`` compares the run's figures with ``runs/signoff.csv``, which only a run
with ``--record`` writes. This run had no ``--record``, so the item stands in
``signoff/pending`` until a second whole run records its figures.

2 Figures
=========

The following table gives the main figures of the run.

==============================  ==========================================
Figure                          Value
==============================  ==========================================
setup slack (worst mode, SS)    +70.4 ps
hold slack (worst)              +9.2 ps
clock latency, skew             322 ps, 28 ps
port skew, clock slew           11 ps, 38.5 ps
synthesized cells (logic)       54,078 (53,877)
placed cells, cell area         73,532, 10,851 um2
utilisation                     52.3% of 421.2 x 70.2 um
power at the peak workload      49.3 mW, of which SRAMs 36.7 mW (estimate)
static IR drop, VDD and VSS     1.07% (7.50 mV), 1.07% (7.48 mV) (estimate)
router violations               0
DRC                             clean on 69 of 344 windows sampled by the
                                command; 114,504 markers in 15 rules that
                                stock blocks also break are not judged
==============================  ==========================================

The SRAM timing and power rest on the macros' typical-only abstract views, so
the paths through them, the power and the IR drop are estimates. The own checks
on the same layout (``make checks`` with the final views) passed: scan shift
through 8 chains of 1,804 to 1,805 flops, the four-state reset run, SLVT 3.3% of
cells, utilisation 52.3%, core_clk skew 28 ps at SS, and the IR map at 1.25 times
peak power at 1.34% on each rail (doc/ir_map.png).

3 Not run
=========

The run was made on the built tree, not from a clean checkout through
``make signoff``, and without ``--record``.
