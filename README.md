# fast_decoder

`fast_decoder` is a FAST market-data decoder with gap-aware dictionaries, one flat
block in ASAP7 at 1.0 GHz. Packets from the UDP offload enter on a 128-bit
AXI4-Stream at the west edge, are checked against a per-channel sequence table,
and are decoded by three lanes at one field per lane per cycle against their own
template stores and dictionary banks. Decoded 64-bit fields leave on a 256-bit
AXI4-Stream at the east edge. A sequence gap poisons a channel's dictionary
entries, and snapshot records from the host restore them, also while the channel
keeps receiving packets. The block holds 13 SRAM macros (9 two-port dictionary
banks, 3 template stores, 1 sequence table) and 73,890 placed cells (54,116
synthesized), and its power grid is fed from the chip's bumps. Release 1.1 adds
the POISON_COUNT register as a functional ECO on the routed database of release
1.0, release 1.2 is a 1.1 GHz speed grade of release 1.1, made as a timing ECO
on its routed database, and release 1.3 is a four-lane derivative of release 1.1
with an outline of its own and spare cells.

![Floorplan of the final layout, cells coloured by unit](doc/layout.png)

*Floorplan of the final DEF of runs/r22, drawn by `scripts/floorplan_picture.py`
(`make picture`). The SRAMs are labelled by unit, lane and bank, the cells are
coloured by unit, and the power straps are drawn faint. Data flows from the
ingress pins on the west edge through lanes 0 to 2 to the egress pins on the east
edge. Only the macros are placed by zone, so the lanes' cells spread along the
strip (doc/specification.rst section 6.2). [runs/layout_routed.png](runs/layout_routed.png)
shows the routed wires.*

## Release 1.3: four-lane derivative

Release 1.3, `fast_decoder_4lane`, is release 1.1's RTL with its POISON_COUNT
register, built at `LANES = 4`: four lanes of 32 channels with two dictionary banks
each, all four slots of the egress beat live, and the 13 SRAM macros of the
requirements (8 two-port banks, 4 template stores and the gap table). At 1.0 GHz it
decodes 4 G fields/s. It has its own outline of 451.98 x 75.33 um at 52% utilization
and carries 550 spare cells in 22 groups for later fixes in the metal layers alone
(doc/specification.rst section 14, doc/integration_4lane.rst). The release's stages
build it in `build/4lane` from a patched copy of the sources and a settings file of
its own (`flow/settings_4lane.tcl`), and releases 1.0 to 1.2 keep their final DEF
hashes (runs/r31). [runs/4lane_layout.png](runs/4lane_layout.png) shows its layout
with the lane zones, SRAMs and spare groups.

**Status: signed off.** The bench holds each measured phase to 0.98 times the lesser
of the lane's bound for its message shape and the rate at which the 128-bit ingress
can feed a lane over the phase (doc/specification.rst section 14.2, design review D6).
With these bars all twelve runs pass at four lanes on the RTL and on both netlists.
`make signoff-4lane` at commit 6fed0da ran the derivative's sign-off with `--record`
on the unchanged final DEF a10d6c118163 and gave `SIGNOFF PASS` (28 passed), with the
bench, gatesim, coverage, mutants and the locked die_area goal judged; the final
netlist was proved equal to the derivative's RTL, and its own checks and hand-off
passed once the IR map's Python packages were installed (runs/r35). The release run
`signoff run signoff/fast_decoder_4lane.toml --release` at commit 2d7f5ee on the same
DEF gave `SIGNOFF PASS` with 29 checks passed, the record comparison and the goals
included (runs/r35). A whole `make signoff` from a clean checkout of commit 2d7f5ee
with an empty build folder exited 0 after 1 h 23 min: `SIGNOFF PASS` for all four
configurations (28, 28, 29 and 29 passed) on the four final DEFs of runs/r33, with
their equivalence, own checks and hand-offs passing (runs/r35). The pending list is
empty.

The following table sets the derivative's targets against its sign-off run and own
checks of runs/r35 (commit 6fed0da, the layout of runs/r33 at commit bee878b) and
against release 1.1's figures (runs/r25, commit 5f775e9).

| Target | Limit | Release 1.3 (four lanes) | Release 1.1 | Measured by |
|---|---|---|---|---|
| core_clk at SS, 0.63 V, 100 C, 5% OCV, 30/10 ps uncertainty | setup and hold met in func and shift, SS/TT/FF | setup +20.2 ps (SS), hold +9.2 ps (FF) | setup +55.8 ps, hold +9.7 ps | sign-off slack (*estimate* on SRAM paths) |
| Port budgets | as locked | met; port registers within 7.0 ps of the mean; every judged port positive through the Liberty models at SS and FF (egress setup +20.3 ps at SS) | met; 12.5 ps | sign-off sdc, clocks; hand-off check |
| Throughput | at least 0.98 fields per lane per cycle | 0.9966 (3.99 G fields/s); every phase at or above its derived bar, the 55-byte phase at its feed rate of 0.7500 | 0.9954 | bench `test=peak_workload`; bars of doc/specification.rst section 14.2 |
| Latency | at most 13 cycles | 13 | 13 | bench `test=latency` |
| Cells | about 63,600 at four lanes (ceiling 100,000) | 63,032 synthesized, 86,486 placed, 16,023 of them hold cells | 54,116, 73,831 | sign-off size and placement, `scripts/cell_kinds.py` |
| SLVT share | at most 28% of cells | 3.5% | 2.8% | own check `vt_mix` |
| Utilization | 52% (under 52.5%) | 51.9%, 52% to the whole percent | 52.4% | own check `utilisation` |
| Outline | 6:1, pins on the short edges only | 451.98 x 75.33 um (34,047.7 um2), the locked goal | 421.20 x 70.20 um | sign-off goals, `make 4lane-check-floorplan` |
| Macros | 13, long side along the strip, 2 um halo | 8 two-port, 5 single-port, by lane zone | 9 two-port, 4 single-port | `make 4lane-check-floorplan` |
| Static IR drop at peak power | at most 2.4% | VDD 1.51%, VSS 1.25% at 63.30 mW (*estimate*) | 1.15%, 1.21% at 59.11 mW | sign-off ir |
| Static IR drop at 1.25 times peak | at most 3% | VDD 1.89% (13.2 mV), VSS 1.56% (10.9 mV) (*estimate*) | 1.44%, 1.51% | own check `ir_map` |
| Scan | 8 chains within 10 flops | 8 chains of 2,170 to 2,171 flops, shift clean | 8 chains of 1,809 | own check `scan_shift` |
| Clock tree | port registers within 30 ps of the mean | insertion 324 to 346 ps, skew 22 ps (SS) | 308 to 336 ps, 28 ps | own check `clock_skew`, sign-off clocks |
| Reset | no control output unknown after reset | none unknown (RTL and final netlist) | none unknown | own check `reset_x` |
| Spare cells | every cell within 40 um of a group | 550 cells in 22 groups, worst 36.6 um | none | own check `spare_grid` |
| Equivalence | final netlist equal to the RTL | proved against the derivative's RTL, spares in | proved | sign-off equiv and rtl, `make 4lane-equiv-final` |
| Verification | bench passes; 90% coverage; mutant bars | 12 runs pass on RTL and both netlists; 99.7% lines, 98.0% branches; mutants 29/30 and 17/20; each survivor covered outside sign-off (30, 98 and 100 proved equivalent at four lanes, 94 by the pairs bench) | 12 runs; 99.5%, 98.0%; 29/30, 18/20 | sign-off bench, gatesim, coverage, mutants; tests/cases/mutants/README.rst section 6 |
| DRC and LVS | no error beyond a stock block's | clean on the 74 sampled windows of 368; LVS clean | clean on 69 windows; LVS clean | sign-off drc, lvs |

Closed in this release:

- The derivative's sources, bench and vectors at four lanes, with every channel set
  derived from the lane count (D1, D2), its first synthesis (runs/r30), its outline,
  bumps and early IR (runs/r31), its layouts (runs/r32), its first sign-off (runs/r33),
  the ingress feed rates of its bench (runs/r34) and its sign-off and release runs with
  the derived bars (runs/r35).
- The bars of D6: the generator computes each phase's bar from its own packets and
  prints it with its bound (0.903 on interleaved 1,400-byte packets, 0.735 on 55-byte
  packets, release 1.1's elsewhere); `--lanes 3` still writes release 1.1's vectors
  byte for byte; the bench fails a 55-byte bar that leaves the start-beat hold out
  (0.7500 against 0.919, `make 4lane-test-unheld-bar`).
- The six survivors of the mutant check on the derivative's RTL: two are now caught
  by the bench's own cases at four lanes, one fails the new tokenizer pairs bench, and
  three are release 1.0's survivors in unchanged files, proved equivalent again at
  `LANES = 4`: two by the equivalence checker, and mutant 100, on which it gave no
  answer, by the open model checker on a miter of the same harness (`make
  4lane-mutant-100-pdr`, runs/r35).
- The grid takes a bump only where its whole pad lies over the die (D3). Spare flops
  stay out of the scan chains and are protected only once the tree is built (D4,
  D5). The APB part of scan chain 0 no longer ends on a synchronizer's first stage,
  which sign-off's crossing check found on the derivative.

Open:

- `make 4lane-mutant-proofs` fails on mutant 100: the equivalence checker gave no
  answer on the re-seed harness at `LANES = 4` in three runs. The mutant is proved
  by `make 4lane-mutant-100-pdr` instead, whose model checker starts every register
  at zero (runs/r35).
- No metal-only fix has been made with the spare cells.

## Release 1.2: 1.1 GHz grade

Release 1.2, `fast_decoder_1g1`, is release 1.1 with `core_clk` at 0.909 ns (1.1
GHz) at SS, 0.63 V, 100 C, for 3.3 G fields/s at three lanes. Function, ports, pins,
outline and macros are release 1.1's, and every other target holds unchanged, the
port budgets in picoseconds too. The grade is a timing ECO on release 1.1's routed
database (doc/specification.rst section 13): LVT to SLVT swaps, register swaps with
hold cells on their scan hops, larger drives grown into free sites, and buffers on
the failing paths, with every release cell in its place, the clock tree and scan
chains untouched, and only the changed nets routed again. `make` still builds
releases 1.0 and 1.1 to their final DEFs (sha256 b9007d02bcef and e8c5e227efa1,
runs/r27). The ECO took five layouts (runs/r28), and
[runs/grade_layout.png](runs/grade_layout.png) shows the kept one's changes.

**Status: signed off.** `make signoff-grade` at commit 365f395 ran the grade's
sign-off with `--record`, the equivalence of its netlist with release 1.1's RTL, its
own checks and its hand-off, and every step passed, with `SIGNOFF PASS` (29 passed). The
release run `signoff run signoff/fast_decoder_1g1.toml --release` on the same build
gave `SIGNOFF PASS` with 30 checks passed, the record comparison included
(runs/r29). Releases 1.0 and 1.1 gave `SIGNOFF PASS` again on their rebuilt DEFs, with
29 checks each, and CI passed in a fresh clone (runs/r29). The pending list is empty.

The following table sets the targets against the grade's sign-off run and own checks
(runs/r29, commit 365f395) and against release 1.1's (runs/r25, commit 5f775e9).
Release 1.1's sign-off was run again on the same DEF in runs/r29 and passed.

| Target | Limit | Release 1.2 (1.1 GHz) | Release 1.1 | Measured by |
|---|---|---|---|---|
| core_clk at SS, 0.63 V, 100 C, 5% OCV, 30/10 ps uncertainty | 0.909 ns (1.0 ns for 1.1); setup and hold met in func and shift, SS/TT/FF | setup +3.4 ps (SS), hold +9.7 ps (FF) | setup +55.8 ps (SS), hold +9.7 ps (FF) | sign-off slack (*estimate* on SRAM paths) |
| Port budgets | as locked, in ps | met; port registers within 12.5 ps of the mean; every stream port positive through the Liberty models at SS and FF | met; 12.5 ps | sign-off sdc, clocks; hand-off check |
| Throughput | at least 0.98 fields per lane per cycle | 0.9954 | 0.9954 | bench `test=peak_workload` |
| Latency | at most 13 cycles | 13 | 13 | bench `test=latency` |
| Cells | about 50,000 (ceiling 100,000) | 54,116 synthesized, 74,175 placed | 54,116, 73,831 | sign-off size and placement |
| ECO size | goals of signoff/fast_decoder_1g1.toml | 203 cells resized, 344 added, 0 removed, 0 moved, 1,246 nets routed again | not applicable | sign-off frozen, goals |
| SLVT share | at most 28% of cells | 2.9% | 2.8% | own check `vt_mix` |
| Utilization | 52% (under 52.5%) | 52.5% (52.497%) | 52.4% | own check `utilisation` |
| Outline, pins, macros | frozen | unchanged | 421.20 x 70.20 um | sign-off frozen |
| Static IR drop at peak power | at most 2.4% | VDD 1.26%, VSS 1.32% at 64.93 mW (*estimate*) | VDD 1.15%, VSS 1.21% at 59.11 mW (*estimate*) | sign-off ir |
| Static IR drop at 1.25 times peak | at most 3% | VDD 1.58% (11.1 mV), VSS 1.66% (11.6 mV) (*estimate*) | VDD 1.44%, VSS 1.51% | own check `ir_map` |
| Scan | 8 chains within 10 flops | 8 chains of 1,809 flops, shift clean | 8 chains of 1,809 flops | own check `scan_shift` |
| Clock tree | port registers within 30 ps of the mean | unchanged: insertion 308 to 336 ps, skew 28 ps (SS) | 308 to 336 ps, 28 ps | own check `clock_skew`, sign-off clocks |
| Reset | no control output unknown after reset | none unknown on the grade's netlist | none unknown | own check `reset_x` |
| Equivalence | final netlist equal to the RTL | proved against release 1.1's RTL | proved | sign-off equiv and rtl, `make grade-equiv-final` |
| Verification | bench passes; 90% coverage; mutant bars | 12 runs pass at 0.909 ns on RTL and netlists; 99.5% lines, 98.0% branches; mutants 29/30 and 18/20 | 12 runs; 99.5%, 98.0%; 29/30, 18/20 | sign-off bench, gatesim, coverage, mutants |
| DRC and LVS | no error beyond a stock block's | clean on the 69 sampled windows; LVS clean | the same | sign-off drc, lvs |

Closed in this release:

- The 1.1 GHz grade as a timing ECO: the probe of release 1.1 at 909 ps (runs/r27),
  the ECO stage and its goals from the probe (runs/r28), and the grade's sign-off,
  own checks and hand-off (runs/r29).
- The review findings G1 to G4 of the grade's plan
  ([doc/design_review.rst](doc/design_review.rst)). The hand-off check fails on a
  negative port slack of a Liberty model, and it found one at `rsd_tready` in the
  fourth layout, so the repair holds every core_clk port 12 ps tighter.
- The three survivors of the second mutant draw of release 1.1 (9, 99 and 106) are
  covered by a proof and a unit bench, and the reset check names a POISON_COUNT read
  that ends in an error.

Open: the points under Known limits.

## Release 1.1

**Status: signed off.** Release 1.1 adds the read-only register POISON_COUNT at
0x0028, the number of fields sent at egress with the poison flag set
([doc/interface.rst](doc/interface.rst) section 6). It is a functional ECO on the
routed database of release 1.0: the frozen RTL and scripts rebuild release 1.0, the
patch in [eco/](eco/) is applied to a copy, and scripted stages copy the changed
cones into the release layout with every release cell in its place
(doc/specification.rst section 12). `make signoff` from a clean checkout of commit
5f775e9 rebuilt release 1.0 to its signed-off final DEF (sha256 b9007d02bcef) and
the ECO on it, both sign-off configurations gave `SIGNOFF PASS` with `--record`,
and the own checks of both layouts passed. Release 1.0's hand-off passed in the same
run. The ECO's stopped at its manifest, on a fault of the manifest script that
commit 622aa88 fixed, and `make eco-handoff` then passed on the same build
(runs/r25). The release run of the sign-off command (`signoff run
signoff/fast_decoder_eco.toml --release`) on that build, at commit 2634e65, gave
`SIGNOFF PASS` with 30 checks passed, the comparison with runs/signoff.csv included,
and opened nothing (runs/r26). Release 1.0's figures come from runs/r22 (commit 6d83b59)
and its release run from runs/r23 (commit 76832a7). The pending list is empty.
[runs/eco_layout.png](runs/eco_layout.png) shows the ECO's cells.

The following table sets the specification's targets against the ECO's sign-off
run and own checks (runs/r25) and against release 1.0's (runs/r22).

| Target | Limit | Release 1.1 (ECO) | Release 1.0 | Measured by |
|---|---|---|---|---|
| core_clk at SS, 0.63 V, 100 C, 5% OCV, 30/10 ps uncertainty | setup and hold met in func and shift, SS/TT/FF | setup +55.8 ps (SS), hold +9.7 ps (FF) | setup +57.5 ps, hold +9.7 ps | sign-off slack (*estimate* on SRAM paths) |
| apb_clk, asynchronous | 100 MHz | met; crossings as in 1.0 | met | sign-off slack, crossings |
| Port budgets | as locked | met; port registers within 12.5 ps of the mean | met; 12.0 ps | sign-off sdc, clocks |
| Throughput | at least 0.98 fields per lane per cycle | 0.9954 | 0.9954 | bench `test=peak_workload` |
| Latency | at most 13 cycles | 13 | 13 | bench `test=latency` |
| Cells | about 50,000 (ceiling 100,000) | 54,116 synthesized, 73,831 placed | 54,078, 73,285 | sign-off size and placement |
| ECO size | goals of signoff/fast_decoder_eco.toml | 773 cells added, 227 removed, 0 moved, 1,897 nets routed again | none | sign-off frozen, goals |
| SLVT share | at most 28% of cells | 2.8% | 2.6% | own check `vt_mix` |
| Utilization | 52% (under 52.5%) | 52.4% | 52.2% | own check `utilisation` |
| Outline, pins, macros | frozen | unchanged | 421.20 x 70.20 um | sign-off frozen |
| Static IR drop at peak power | at most 2.4% | VDD 1.15%, VSS 1.21% at 59.11 mW (*estimate*) | 1.15%, 1.21% at 59.02 mW | sign-off ir |
| Static IR drop at 1.25 times peak | at most 3% | VDD 1.44% (10.1 mV), VSS 1.51% (10.5 mV) (*estimate*) | 1.44%, 1.51% | own check `ir_map` |
| Scan | 8 chains within 10 flops | 8 chains of 1,809 flops, shift clean | 1,804 to 1,805 | own check `scan_shift` |
| Clock tree | port registers within 30 ps of the mean | insertion 308 to 336 ps, skew 28 ps (SS) | 306 to 334 ps, 28 ps | own check `clock_skew`, sign-off clocks |
| Reset | no control output unknown after reset | none unknown, POISON_COUNT reads 0 (patched RTL and final netlist) | none unknown | own check `reset_x` |
| Equivalence | final netlist equal to the RTL | proved against the patched RTL | proved | sign-off equiv and rtl, `make eco-equiv-final` |
| Verification | bench passes; 90% coverage; mutant bars | 12 runs pass; 99.5% lines, 98.0% branches; mutants 29/30 and 18/20 | 12 runs; 99.5%, 97.9%; 29/30, 18/20 | sign-off bench, gatesim, coverage, mutants |
| DRC and LVS | no error beyond a stock block's | clean on the 69 sampled windows; LVS clean | the same | sign-off drc, lvs |

Closed in this release:

- POISON_COUNT, with its event registered at the egress packer and again at the
  control registers, since across the strip in one cycle with the adder it
  missed setup by 148 ps (runs/r24).
- The ECO stages: changed registers found by equivalence rounds, cone transfer,
  placement near the fan-in with release cells locked, new flops only on
  ungated core_clk leaves that clock flops alone, chain-end stitching, and routing
  of the touched nets (runs/r24, r25).
- The review findings E1 to E5 of the ECO plan ([doc/design_review.rst](doc/design_review.rst)).
- A unit-level test of the counter's wrap, and the four-state reset check of the
  patched RTL and the ECO's netlist.

Open: the points under Known limits.

## Release 1.0

**Status: signed off.** The RTL and the outline (421.20 x 70.20 um) are frozen.
`make signoff` from a clean checkout of commit 6d83b59 rebuilt the block to GDS and
gave `SIGNOFF PASS` with `--record`, the project's own checks passed in the same
run, and the hand-off folder and its view checks were built after it (runs/r22).
The release run of the sign-off command (`signoff run signoff/fast_decoder.toml
--release`) on that build, at commit 76832a7, gave `SIGNOFF PASS` with 29 checks
passed, the comparison with runs/signoff.csv included, and opened nothing
(runs/r23). The figures below come from r22. [runs/signoff.csv](runs/signoff.csv) holds that run's figures, and the
pending list [signoff/pending](signoff/pending) is empty. The block is one flat
level, so flat timing across a hierarchy does not apply. Figures marked
*estimate* rest on the SRAMs' typical-only, abstract views.

Closed in this release:

- Sign-off power and drop are taken over a checked peak window of the bench, in
  which every lane decodes each cycle and a snapshot streams on the re-seed port
  (runs/r16).
- The clock tree's trunk nets run on M5 to M7 at twice the spacing, and the
  tree's structure, latency, skew, clock power and common-path credit are
  recorded (runs/r20, doc/specification.rst section 8).
- Every exception is described as the RTL stands, and the excepted endpoints are
  accounted for by exception and mode (runs/r17). The placed cells are counted by
  kind against the estimate (runs/r18).
- All three surviving mutants are proved equivalent to the RTL
  (tests/cases/mutants/README.rst).
- `make handoff` gathers every hand-off view with a manifest, and `make
  check-handoff` checks the abstract against the DEF and the Liberty models
  against flat timing (runs/r19).
- The IR scripts fail on an unreadable row, and the upright macro arrangement is
  gone from the flow.

Open: the points under Known limits, and the block's share of the chip's IR
budget, which the chip must agree (doc/integration.rst section 8).

### Release 1.0 targets and results

The following table sets the specification's targets against the results of
the `make signoff` run of runs/r22 and, where the sign-off command does not
measure a target, the project's own checks that the same run made (figures in
`build/checks/figures.txt`).

| Target | Limit | Result | Measured by |
|---|---|---|---|
| core_clk at SS, 0.63 V, 100 C, 5% OCV, 30/10 ps uncertainty | setup and hold met in func and shift, SS/TT/FF | setup +57.5 ps (SS), hold +9.7 ps (FF); 0 failing endpoints (*estimate* on SRAM paths) | sign-off slack |
| apb_clk, asynchronous | 100 MHz | met; crossings by synchronizer and qualified hold | sign-off slack, crossings |
| Port budgets (ingress 400, re-seed 500, egress 450 ps; APB and scan 4.5 ns) | as locked | met | sign-off sdc, slack |
| Throughput | at least 0.98 fields per lane per cycle | 0.9954 | bench `test=peak_workload` |
| Latency, first ingress beat to first field | at most 13 cycles | 13 (12 when the first item ends in the first beat) | bench `test=latency` |
| Cells | about 50,000 (ceiling 100,000) | 54,078 synthesized; 73,285 placed, 47% over the estimate, mainly 13,200 hold cells (10,964 of them on scan hops) with 4,545 setup repair and 862 clock tree cells (doc/specification.rst section 2.2) | sign-off size and placement, `scripts/cell_kinds.py` |
| SLVT share | at most 28% of cells | 2.6% | own check `vt_mix` |
| Utilization | 52% | 52.2% | own check `utilisation` |
| Outline | 6:1, pins on the short edges only | 421.20 x 70.20 um, pins west and east on M4/M6 | `check_floorplan.py`, sign-off goals |
| Macros | long side along the strip, 2 um halo | all 13 turned (R90/R270), 2 um halo | `check_floorplan.py`, runs/r07 |
| Routing layers | signals on M1 to M7 | met; clock trunk on M5 to M7 | sign-off routing |
| Static IR drop at peak power | at most 2.4% | VDD 1.15% (8.05 mV), VSS 1.21% (8.44 mV) at 59.0 mW over the peak window (*estimate*) | sign-off ir |
| Static IR drop at 1.25 times peak | at most 3% | VDD 1.44%, VSS 1.51% (*estimate*), map in [doc/ir_map.png](doc/ir_map.png) | own check `ir_map` |
| Scan | 8 chains balanced within 10 flops | 8 chains of 1,804 to 1,805 flops, shift simulation clean | own check `scan_shift` |
| Clock tree | port registers within 30 ps of the mean | core_clk insertion 306 to 334 ps, skew 28 ps (SS), port registers within 12 ps | sign-off clocks, own check `clock_skew` |
| Reset | no control output unknown after reset | none unknown (four-state simulation) | own check `reset_x` |
| Equivalence | final netlist equal to the RTL | proved | sign-off equiv and rtl, `make equiv-final` |
| Verification | bench passes; 90% coverage; mutant bars | 12 runs pass; 99.5% lines, 97.9% branches; mutants 29/30 and 18/20, the 3 survivors proved equivalent | sign-off bench, coverage, mutants; `make mutant-proofs` |
| DRC and LVS | no error beyond a stock block's | DRC clean on the 69 windows the command sampled (114,770 markers in 15 rules that stock blocks also break are not judged); LVS clean | sign-off drc, lvs |

## Known limits

- The SRAMs have only the kit's abstract views: a typical-only timing view and
  placeholder power. Timing through them, power and IR drop are estimates. The
  sign-off and the floorplan read run-time copies derived at build time
  (runs/r07; doc/power.rst for the power figure that sign-off counts).
- Hold slack at FF is +9.7 ps. A chip that times the block flat may read a few
  picoseconds less than the block's own run. The Liberty models are written one
  corner a session, so the FF model carries FF delays.
- 13,200 of the 73,285 placed cells are hold cells, 10,964 of them on scan hops.
- The mutant proofs rest on harnesses whose assumptions about the item queue, the
  gap tracker and the lanes are read from the RTL, not proved
  (tests/cases/mutants/README.rst).
- DRC is judged on the windows that the sign-off command samples (69 of 344).
- Only the macros are placed by zone. A placement that held the cells in their
  zones needed 2% less cell area and left the frozen outline under its 52%
  utilization, so it was not kept (runs/r21).
- The clock trunk has twice the spacing but single width, because the kit's width
  tables allow no double width on M5 to M7. Crosstalk, dynamic drop,
  electromigration and glitch power were not analysed (doc/integration.rst
  section 11).
- Through the Liberty model, the reset and scan ports read their maximum-delay
  bounds differently from flat timing, and egress output setup is read at the
  reference pin's early arrival (runs/r19, doc/integration.rst section 10).
- Whole 1,400-byte packets sent to one lane at a time reach 0.3595 fields per
  lane per cycle; with beats of different lanes interleaved, 1.000 (bench run
  `long_packets`; doc/specification.rst section 3.3).
- A check in the bench's stream player that a sync has not yet been posted cannot
  tell a post made in its own time step from an earlier one (tb/vectors/README.rst
  section 8).
- A second draw of mutants on the patched RTL (`--seed 2`, outside sign-off) caught
  29 of 30 mutants, and 18 of 20 in control logic. Its three survivors in unchanged
  release logic are covered outside sign-off: mutant 9 in the field extractor is
  proved equivalent at the dictionary unit, and a unit bench of the dictionary
  unit's flags fails on mutants 99 and 106 and passes on the RTL (`make
  test-mutant-units`, doc/specification.rst section 12.7). The block's bench still
  does not kill 99 and 106.
- The ECO's new bench cases are described in doc/specification.rst section 12.7,
  not in tb/vectors/README.rst, which belongs to the frozen release. When the
  four-state reset bench's ID read ends in an error, the check's failure line still
  speaks of unknown control outputs; a POISON_COUNT read that ends in an error is
  named as such.
- The ECO's hand-off views were checked against its own flat timing, as release
  1.0's were, but no top has been timed with them.
- The 1.1 GHz grade's setup slack at SS is +3.4 ps, on a path from the gap table's
  read port to `u_gap_tracker.commit_deferred` whose launch rests on the SRAM's
  typical-only view (*estimate*). The layout tool reads that endpoint about 6.7 ps
  worse than sign-off, so the ECO stage's own report shows it at -3.4 ps (runs/r28).
- The grade leaves 0.9 um2 under the 52.5% utilization bound, so a further change of
  its layout has almost no room for cells.
- The grade's 11 hold cells sit on the scan hops of swapped registers, which the
  scan shift check runs through; the grade's own hold was not repaired again, and
  its worst hold at FF is release 1.1's +9.7 ps.
- The grade's final stage is the release's flow/final.tcl, whose own summary times
  the release's 1.0 ns constraints; the grade's timing at 909 ps comes from `make
  grade-timing` and sign-off.

- At four lanes the derivative takes 55-byte packets of 3-field messages at 0.75
  fields per lane per cycle, the rate at which the 128-bit ingress feeds them while
  the distributor holds each start beat one cycle; without the hold it would be
  0.9375 (bench run `short_messages`, runs/r35; `make 4lane-ingress-bound`, runs/r34).
  Interleaved 1,400-byte packets reach 0.9397. The bench's bars for these phases are
  derived from the feed rate (doc/specification.rst sections 14.2 and 14.7).
- The derivative's hold at FF is +9.2 ps. It keeps release 1.0's flow margins: the
  flow's final hold slack came within 0.5 ps of sign-off's (runs/r34), so a smaller
  margin would reach the chip's top with less hold slack at the ports. 16,023 of its
  86,486 placed cells are hold cells, 13,537 of them on scan hops (runs/r32).
- As in release 1.0, only the derivative's macros are placed by zone, so the cells of
  lanes 1 to 3 spread into their neighbours' zones along the strip
  (runs/4lane_layout.png).
- The derivative's mutant 94 only delays items in the tokenizer and no bench run can
  see it; the tokenizer pairs bench fails on it (tests/cases/mutants/README.rst
  section 6). The derivative's bench cases for mutants 28 and 103 are written at four
  lanes only, so that release 1.1's vectors stay as signed off.
- No metal-only fix has yet been made with the spare cells. The spare flops are
  plain flops without a reset, and a fix that needs scan or a reset must bring its
  own.
- The derivative's hand-off views were checked against its own flat timing, but no
  top has been timed with them.

## Building and testing

The required tools are the sign-off command `signoff` (the project's sign-off;
only `SIGNOFF PASS` is signed off), the ASAP7 platform under `$FLOW_HOME` and
`$PDK_ROOT`, Python 3 with the packages in [requirements.txt](requirements.txt)
(`python3 -m pip install -r requirements.txt`, for the pictures and the IR map),
Verilator, OpenROAD, KLayout, and SymbiYosys with Yosys for `make
4lane-mutant-100-pdr`. The synthesis, layout, simulation and equivalence
tools, their versions and the step each one runs are listed in
[tools/README.rst](tools/README.rst). `build/` holds every product; make it a
link to a cache folder if the checkout is small. The test command is `.ci/run`,
which installs the packages it needs and runs `make ci`.

| Command | What it does | Time |
|---|---|---|
| `make ci` | the CI test: model self-test, vector check, sign-off function checks (lock, design, bench, mutants, coverage), the flow through placement with its floorplan and scan checks, equivalence of the placed netlist, the three mutant proofs with their bad mutants, the own scripts' bad inputs, the early sign-off run, the ECO's lock, design and bench checks with `make eco-tests`, the grade's lock, design and bench checks, and the derivative's lock, design and bench checks with `make 4lane-tests` and the spare check's bad inputs | 6 min alone, 6 min beside a clean-checkout `make signoff` (runs/r35, 16 steps) |
| `make` | synthesis through the final layout, the timing views, the pictures, the clock tree report and the placement checks, then the ECO through its final views and picture, the 1.1 GHz grade through its GDS and picture, and the four-lane derivative through its GDS and picture | about 40 min by its parts (runs/r31, r32) |
| `make signoff` | rebuilds release 1.0 to GDS; runs its whole sign-off with `--record` (writes `runs/signoff.csv`; `SIGNOFF_RECORD=` leaves it out), the equivalence of the final netlist, the own checks and `make handoff check-handoff test-check-handoff`, beside the layouts of the ECO, the 1.1 GHz grade and the derivative and then the derivative's sign-off (`make signoff-4lane`); then the ECO's and the grade's side by side (`make signoff-eco`, `make signoff-grade`), so that at most two sign-off runs share the memory | 1 h 23 min from a clean checkout, exit 0 (runs/r35); 2 h 28 min in runs/r34 |
| `make 4lane-final` | the four-lane derivative: patched sources, synthesis at `LANES = 4`, floorplan on its own outline, spare cells, placement, scan, clock tree, repair, routing, ECO, fill, final views and GDS under `build/4lane/` (also `make 4lane-STAGE` for each stage) | about 7 min |
| `make signoff-4lane` | the derivative's sign-off run with `--record`, the equivalence of its netlist with its RTL, its own checks under `fast_decoder_4lane_` keys with the spare grid (`make 4lane-checks`) and its hand-off with the spare list (`make 4lane-handoff`), whose model check also fails on a negative port slack | about 30 min at `CHECK_THREADS=8` (runs/r35), 80 min in runs/r33 |
| `make 4lane-tests`, `make 4lane-signoff-bench` | the derivative's model test, vector checks at four and three lanes, the bench on a 55-byte bar without the start-beat hold, which must fail (`make 4lane-test-unheld-bar`), and the tokenizer pairs bench on the RTL and on two mutants, which must fail (`make 4lane-test-tokenizer-pairs`); and its lock, design and bench checks | about 2 min, 1 min |
| `make 4lane-ingress-bound` | the feed rate of the 128-bit ingress and the bar of every phase with a bar of `peak_workload`, `long_packets` and `short_messages`, at three and four lanes, from the counts that the derivative's generator keeps for its bars | 1 s |
| `make 4lane-mutant-proofs` | requires the derivative's tokenizer and re-seed stage to equal `rtl/`, and runs the three mutant proofs at `LANES = 4`; fails on mutant 100 (no answer) | about 20 min (runs/r35) |
| `make 4lane-mutant-100-pdr`, `make 4lane-test-mutant-100-pdr` | mutant 100 of the derivative proved on a miter of the re-seed harness by the open model checker, and the same miter on two bench-killed mutants, which it must find different | about 8 min, 6 s |
| `make 4lane-check-spares`, `make 4lane-test-check-spares`, `make 4lane-spare-list` | the spare grid check on the final DEF and netlist, its nine bad inputs, and the hand-off list of spare cells | under 1 min |
| `make 4lane-picture`, `make 4lane-integration-figures` | the derivative's layout picture (runs/4lane_layout.png), and the generated tables of doc/integration_4lane.rst from its sign-off run | under 1 min |
| `make grade-final` | the 1.1 GHz grade on release 1.1's database: the timing ECO, routing of the changed nets, fill, final views and GDS under `build/1g1/` | about 10 min after release 1.1's layout |
| `make grade-probe`, `make grade-timing` | release 1.1's layout timed as at 909 ps, and both modes' timing at 909 ps before and after the ECO | about 1 min each |
| `make signoff-grade` | the grade's sign-off run with `--record`, the equivalence of its netlist with release 1.1's RTL, its own checks under `fast_decoder_1g1_` keys and its hand-off (`make grade-handoff`), whose model check also fails on a negative port slack | about 75 min (runs/r29) |
| `make grade-picture` | the picture of the grade's changed cells (runs/grade_layout.png) | under 1 min |
| `make eco-final` | the ECO on the release database: patched sources, synthesis, changed registers, cone transfer, placement, scan, repair, routing, the release flow's repair, final views and GDS under `build/eco/` | about 5 min after the release layout |
| `make eco-handoff` | the hand-off views of the ECO and their checks, under `build/eco/flow/handoff/`; needs the ECO's sign-off run | about 10 min |
| `make eco-tests` | the patched model's test, the ECO vector check, the wrap unit test (`make test-poison-count-wrap`), the proof and flags bench of the second mutant draw (`make test-mutant-units`), and the reset check, each with its bad inputs | about 4 min |
| `make eco-picture`, `make eco-frozen` | the picture of the ECO's cells (runs/eco_layout.png), and the cells that the ECO's frozen check lets differ (signoff/fast_decoder_eco.frozen.toml) | about 3 min, under 1 min |
| `make handoff` | gathers GDS, DEF, netlist, LEF, Liberty at SS/TT/FF, both SPEFs, self-contained func and shift SDC, the sign-off run's IR drop map and a manifest under `build/flow/handoff/`; needs a sign-off run of the same DEF | about 5 min after the layout |
| `make check-handoff` | the LEF abstract against the final DEF, both SDC files with the netlist, and the Liberty models against flat timing at SS and FF within 3 ps; `make test-check-handoff` runs its bad views | about 3 min |
| `make clock-tree` | levels, places, arrivals, worst paths with their common-path credit and clock power of the final tree, with its picture | about 1 min |
| `make integration-figures` | rewrites the generated tables of doc/integration.rst from the final DEF, the Liberty models and a sign-off run (`INTEGRATION_RUN=`) | under 1 min |
| `make power-by-unit` | standard-cell power of a sign-off run by unit and by kind (`POWER_RUN=`) | under 1 min |
| `make mutant-proofs` | proofs of the three surviving mutants against the RTL; `make test-mutant-proofs` runs their bad mutants | about 7 min |
| `make test-checks` | every own check and script on its bad input | not timed |
| `make model` | the Murphi protocol models (outside CI) | about 4 min |

## Documents

| Document | Contents |
|---|---|
| [doc/specification.rst](doc/specification.rst) | the design: units, pipeline, gap tracking, memories, floorplan, clock tree, power grid, test and verification |
| [doc/interface.rst](doc/interface.rst) | ports, formats, decoding rules, registers, shared resources and resets |
| [doc/integration.rst](doc/integration.rst) | pins by bus and edge, clocks and insertion delay, port budgets, resets, scan, duties of the neighbours, power feed with each bump's current at peak, SRAM placeholders, hand-off views, and what was not checked |
| [doc/integration_4lane.rst](doc/integration_4lane.rst) | the four-lane derivative's outline, pins, clock insertion, port slack through its models, bumps with their currents at peak, spare cells and hand-off views |
| [doc/power.rst](doc/power.rst) | peak-power estimate, sign-off power by unit, and threshold-voltage plan |
| [doc/design_review.rst](doc/design_review.rst) | review findings, fixes and the tests that cover them |
| [runs/](runs/) | run table and records of the runs that decided something |
| [signoff/](signoff/) | sign-off configuration, locked limits and the pending list |
