.. =============================================================================
.. r25_eco_signoff.rst : make signoff of release 1.0 and the ECO, clean checkout
.. =============================================================================

=====================================================================
r25 make signoff of release 1.0 and the POISON_COUNT ECO
=====================================================================

1 Run
=====

A fresh clone of commit 5f775e9, in a folder beside the locked limits and with
``build/`` linked to an empty cache folder, ran ``make signoff`` with an empty
``HOME`` and the default settings (8 layout threads, 4 sign-off threads). It took
144 minutes of wall time. The CI run of the same commit ran beside its first 11
minutes. ``make`` exited 2, because the last step, the ECO's hand-off, failed (section
3). Every sign-off run, equivalence check and own check passed.

Release 1.0 was rebuilt first, from synthesis to GDS in 5 minutes. Its final DEF has
sha256 b9007d02bcef, that of runs/r22, and its sign-off run, own checks and hand-off
checks passed as in r22:

::

    SIGNOFF PASS fast_decoder: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

The ECO followed on that database. The stages took 4.5 minutes: synthesis of the
patch 17 s, the two equivalence rounds 31 s, the cone transfer, placement, scan,
repair and routing 43 s, the release flow's func and shift repair 56 s, the final
views 16 s and the GDS 2 minutes. The ECO's final DEF has sha256 e8c5e227efa1, the
same as the working build's.

The ECO's sign-off run printed the following verdict lines:

::

    PASS  lock         3 of 3      PASS  slack        36 of 36
    PASS  size         2 of 2      PASS  corners      11 of 11
    PASS  structure    7 of 7      PASS  rtl          6 of 6
    PASS  crossings    10 of 10    PASS  equiv        6 of 6
    PASS  design       14 of 14    PASS  macros       11 of 11
    PASS  placement    4 of 4      PASS  exceptions   3 of 3
    PASS  grid         7 of 7      PASS  clocks       16 of 16
    PASS  coverage     3 of 3      PASS  sdc          21 of 21
    PASS  frozen       7 of 7      PASS  constrained  19 of 19
    PASS  bench        16 of 16    PASS  power        4 of 4
    PASS  lvs          7 of 7      PASS  routing      5 of 5
    PASS  electrical   13 of 13    PASS  gatesim      24 of 24
    PASS  parasitics   3 of 3      PASS  ir           2 of 2
    PASS  drc          3 of 3      PASS  mutants      2 of 2
    PASS  goals        11 of 11
    SIGNOFF PASS fast_decoder_eco: 29 passed; not applicable: antenna, rebuilt,
    levels, faults, record

    note: placement: frozen.except allows 227 changes
    note: clock_tree: frozen.except allows 38 changes

The record check had nothing to compare, since runs/signoff.csv had no rows for
fast_decoder_eco; the run wrote 26 of them, and the file is committed as written.
The equivalence of the ECO's final netlist with the patched RTL passed::

    PASS build/eco/flow/final/fast_decoder.v against the RTL: exit 0: EQUIVALENT

The own checks of the ECO layout printed, in the same run:

::

    fast_decoder_scan_shift    PASS  8 chains of 1809 to 1809 flops, 1032 bits
                                     shifted out, 0 wrong
    fast_decoder_eco_reset_x   PASS  every control output known after reset
    fast_decoder_eco_reset_x_netlist  PASS  every control output known after reset
    fast_decoder_vt_mix        PASS  SLVT 2.8% of 73831 cells (limit 28%)
    fast_decoder_utilisation   PASS  52.4% of the 28511.5 um2 core (cells 10884,
                                     taps 80, macros 3973 um2; target 52%)
    fast_decoder_clock_skew    PASS  core_clk: 14385 flops, insertion 308 to 336 ps
                                     (mean 321), skew 28 ps (SS)
    fast_decoder_ir_map        PASS  at 1.25 times peak power: VDD 1.44% (10.1 mV);
                                     VSS 1.51% (10.5 mV); limit 3%

The utilization of 52.39% stays under the 52.5% that still rounds to the
specification's 52%.

2 Layout
========

The following lines come from the ECO stage's log (build/eco/flow/eco_layout.log)::

    ECO: 38 registers and 407 gates added, 33 registers moved to new cones
    ECO: 227 gates removed without load
    [WARNING DPL-9537] On the routed layout 44 cell(s) moved over 12 rows,
        u_control.poison_count\[19\]$_DFF_P_ by 9.0 um, since no place was free nearer.
    ECO: 154 ungated core_clk leaf nets that clock flops alone
    ECO: clock leaf clknet_leaf_49_core_clk takes 8 new registers
    ...
    Scan chain 0: 1809 flops (4 added)
    ...
    Scan chain 7: 1809 flops (5 added)
    [INFO RSZ-0040] Inserted 62 buffers.
    [INFO RSZ-0051] Resized 193 instances: 72 up, 0 up match, 37 down, 84 VT
    ECO: 1014 nets to route again
    ECO: 0 router markers left

The new registers hang on 7 leaves (8, 8, 8, 8, 2, 1 and 3 registers). The chains
went from 1,804 and 1,805 flops to 1,809 each, with 4 or 5 new registers on each
chain, all of them on the last hop back to the west edge. The own repair before
routing sized or replaced the copied gates on the counter's adder and the read
multiplexer (22 of the 407 copied gates were rebuilt into other cells), and the
release flow's func and shift repair then added 142 and 85 hold cells. The router
left no marker in any of the three routings.

The following table compares the ECO with release 1.0. The sign-off figures come from
this run and, for release 1.0, from runs/r22, whose layout this run rebuilt.

======================================== ================ ================
Figure                                   Release 1.0      ECO
======================================== ================ ================
placed cells (sign-off)                  73,285           73,831
cells added / removed / moved            none             773 / 227 / 0
cells resized / nets routed again        none             12 / 1,897
registers on the core_clk tree           14,347           14,385
scan chains                              1,804 to 1,805   1,809
setup at SS, func                        +57.5 ps         +55.8 ps
setup at FF, func                        +254.3 ps        +253.9 ps
hold at FF, func                         +9.7 ps          +9.7 ps
hold at SS, func                         +27.0 ps         +27.0 ps
setup at SS, shift                       +4,889.1 ps      +4,889.8 ps
hold at FF, shift                        +9.7 ps          +9.7 ps
core_clk skew (own check, SS)            28 ps            28 ps
port registers from the mean (SS)        12.0 ps          12.5 ps
power over the peak window (TT)          59.02 mW         59.11 mW
static drop VDD / VSS at peak            1.15% / 1.21%    1.15% / 1.21%
drop at 1.25 times peak                  1.44% / 1.51%    1.44% / 1.51%
wire length                              540,508 um       547,934 um
DRC markers in judged rules              0                0
======================================== ================ ================

The worst setup path at SS is now a release path of the control registers
(``u_control.accepted_count[0]`` to ``accepted_count[31]``), beside the new counter,
where release 1.0's worst ran from a dictionary bank of lane 0 to its result register.
The worst hold paths are release scan hops. Power and drop rest on the SRAMs' placeholder
views and are *estimates*.

3 Hand-off
==========

Release 1.0's hand-off was built and its view checks passed as in r22 (the Liberty
models within 1.2 ps of flat timing). The ECO's hand-off stopped at its manifest::

    hand-off: the sign-off run in build/signoff/fast_decoder_eco judged another DEF
    than build/eco/flow/final/fast_decoder.def (b9007d02bcef against e8c5e227efa1)

The manifest script keyed the files that the sign-off run read by their names alone.
The ECO's run reads two files named fast_decoder.def, its own final DEF and release
1.0's, which its frozen check starts from, and the release's took the key. The script
now matches the files by their paths (commit 622aa88). ``make eco-handoff`` then ran
in the same clone, on the same build and sign-off run:

::

    PASS pin side: 0 of 712 pins differ (413 east, 2 inside, 297 west)
    PASS obstructions: 13 layers in use, 13 obstructed
    PASS sdc: func and shift read with the final netlist, no warning
    fast_decoder_liberty_model  PASS  2 corners, largest difference 1.3 ps within 3 ps
    hand-off views checked

The manifest records that the sign-off run judged this DEF (sha256 e8c5e227efa1)
and this GDS, and every bad view failed as expected. The rerun took 2.7 minutes,
since the views had been built before the manifest stopped.

4 Not checked
=============

* The ECO's timing views were built and checked against flat timing as those of
  release 1.0, but no top was timed with them.
* Crosstalk, dynamic drop, electromigration and glitch power were not analysed, as
  for release 1.0.
* DRC is judged on the 69 windows that the sign-off command samples.
* The three surviving mutants are those of release 1.0, in files that the patch does
  not change, and rest on the proofs of make mutant-proofs on the release RTL.
