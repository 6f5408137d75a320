.. =============================================================================
.. r22_signoff_final.rst : make signoff of the final layout from a clean checkout
.. =============================================================================

========================================================
r22 make signoff of the final layout (SIGNOFF PASS)
========================================================

1 Run
=====

A fresh clone of commit 6d83b59, in a folder beside the locked limits and with
``build/`` linked to an empty cache folder, ran ``make signoff`` with an empty
``HOME`` and the default settings (8 layout threads, 4 sign-off threads). It rebuilt
every stage from the committed files: synthesis, floorplan, placement with scan,
clock tree with the trunk rule (runs/r20), routing, both ECOs with the shift ECO kept
off critical func nets (runs/r21), fill, the final views, GDS and the timing views.
It then ran the whole sign-off with ``--record``, the equivalence of the final
netlist, the project's own checks, the hand-off folder with this run's IR drop map,
and the hand-off views' checks with their bad inputs. The run took 63 minutes of wall
time, and ``make`` exited 0. Its final DEF (sha256 b9007d02bcef) is byte for byte that
of the first run with the trunk rule (``build/flow_ndr`` in runs/r20).

The sign-off command printed the following verdict lines:

::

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
    SIGNOFF PASS fast_decoder: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

The checks with nothing to judge gave these reasons: frozen, the configuration
freezes nothing; antenna, the kit has no antenna rules; rebuilt, no view is listed;
levels, no macro is a hardened block (one flat level); faults, no project fault is
listed; record, 26 figures were written to runs/signoff.csv and not compared. The
file is committed as written.

The project's own checks printed, in the same run:

::

    fast_decoder_scan_shift    PASS  8 chains of 1804 to 1805 flops, 1038 bits
                                     shifted out, 0 wrong
    fast_decoder_reset_x       PASS  every control output known after reset
    fast_decoder_vt_mix        PASS  SLVT 2.6% of 73285 cells (limit 28%)
    fast_decoder_utilisation   PASS  52.2% of the 28511.5 um2 core (cells 10829,
                                     taps 80, macros 3973 um2; target 52%)
    fast_decoder_clock_skew    PASS  core_clk: insertion 306 to 334 ps (mean 320),
                                     skew 28 ps; port registers within 12 ps of
                                     the mean (SS); skew 19 ps (FF)
    fast_decoder_ir_map        PASS  at 1.25 times peak power: VDD 1.44% (10.1 mV),
                                     VSS 1.51% (10.5 mV); limit 3%

The final netlist was proved equal to the RTL (``make equiv-final``, exit 0). The
hand-off checks passed: the LEF abstract's 712 pins, sides, layers, shapes and 13
obstructed layers match the DEF, both SDC files read with the netlist without a
warning, and the Liberty models lie within 1.2 ps of flat timing at SS and FF over
1,206 port slacks (tolerance 3 ps, runs/r19). Each bad view failed as expected.

2 Figures
=========

The following table compares the figures of this run with those of the last
signed-off run (runs/r14). Power, drop and paths through the SRAMs rest on their
abstract, typical-only views and are estimates.

=================================== ======================= =======================
Figure                              r14                     r22
=================================== ======================= =======================
setup slack, worst (func, SS)       +70.4 ps                +57.5 ps
hold slack, worst (FF)              +9.2 ps                 +9.7 ps
shift setup and hold                +4,892 ps, +9.2 ps      +4,889 ps, +9.7 ps
placed cells                        73,532                  73,285
cell area                           10,851.1 um2            10,829.0 um2
wire length                         539,730 um              540,508 um
power                               49.28 mW (whole run)    59.02 mW (peak window)
clock tree and gates (sign-off)     5.54 mW (whole run)     6.85 mW (peak window)
static drop at peak, worst rail     1.07%                   1.21% (VSS, 8.44 mV)
drop at 1.25 times peak (own map)   1.34% each rail         1.44% VDD, 1.51% VSS
mean core_clk latency, skew (SS)    322 ps, 28 ps           320 ps, 28 ps
DRC markers judged, not judged      0, 114,504              0, 114,770
=================================== ======================= =======================

The power and drop rise because the power check now counts only the peak window
(runs/r16), not because the layout changed. Setup lost 12.9 ps where the worst path
moved from the gap table to a bank read with less shared clock (runs/r20).

3 Report excerpts
=================

The worst setup path (``timing/func/SS/setup.rpt``) starts at a dictionary bank of
lane 0, whose read time comes from its typical-only view (an estimate), and runs
through the 64-bit add of the dictionary unit's execute stage:

::

    Startpoint: gen_lane[0].u_lane.gen_bank[1].u_bank.u_macro (clocked by core_clk)
    Endpoint:   gen_lane[0].u_lane.u_dictionary.result_value[13]$_DFF_P_
      0.3556 ^ gen_lane[0].u_lane.gen_bank[1].u_bank.u_macro/rclk (fakeregfile_128x64)
      0.5954 v gen_lane[0].u_lane.gen_bank[1].u_bank.u_macro/rdata_out[1]
      ...      18 cells, 12 of them FAx1 carries
      1.2092 v gen_lane[0].u_lane.u_dictionary.result_value[13]$_DFF_P_/D
               -0.0300 clock uncertainty, +0.0203 reconvergence pessimism,
               -0.0189 library setup time
      1.2667   data required time
      0.0575   slack (MET)

The worst hold paths at FF are an APB address input and, in shift, a scan hop inside
a clock gate's branch, QN straight to SI:

::

    Startpoint: apb_paddr[10] (input port clocked by apb_clk)
    Endpoint:   u_apb_bridge.apb_address[10]$_DFFE_PP_
      0.0643   data arrival time (through one hold cell)
      0.0545   data required time (0.0100 uncertainty, 0.0049 library hold)
      0.0097   slack (MET)

    Startpoint: gen_lane[1].u_lane.u_dictionary.older_value[18]$_DFF_P_
    Endpoint:   gen_lane[1].u_lane.u_dictionary.older_value[24]$_DFF_P_ (SI)
      0.0097   slack (MET)

The drop check reported:

::

    drop/VDD  1.1499 % (at most 2.4), 8.05 mV at
              gen_lane[0].u_lane.u_template_store.u_macro (68.472, 60.754)
    drop/VSS  1.2057 % (at most 2.4), 8.44 mV at
              gen_lane[2].u_lane.gen_bank[0].u_bank.u_macro (336.312, 64.926)

4 Not run
=========

- The block is one flat level, so flat timing across a hierarchy does not apply.
- DRC ran on the 69 of 344 windows that the command samples, and the 114,770
  markers in 15 rules that stock ASAP7 blocks also break were not judged.
- Peak memory was not measured.
- An earlier clean-checkout run of the zoned flow (commit 8af6c72) is recorded in
  runs/r21; its utilization check failed and the zones were taken out.
