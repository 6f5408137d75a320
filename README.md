# fast_decoder

`fast_decoder` is a FAST market-data decoder with gap-aware dictionaries, one flat
block in ASAP7 at 1.0 GHz. Packets from the UDP offload enter on a 128-bit
AXI4-Stream at the west edge, are checked against a per-channel sequence table,
and are decoded by three lanes at one field per lane per cycle against their own
template stores and dictionary banks. Decoded 64-bit fields leave on a 256-bit
AXI4-Stream at the east edge. A sequence gap poisons a channel's dictionary
entries, and snapshot records from the host restore them, also while the channel
keeps receiving packets. The block holds 13 SRAM macros (9 two-port dictionary
banks, 3 template stores, 1 sequence table) and 73,285 placed cells (54,078
synthesized), and its power grid is fed from the chip's bumps.

![Floorplan of the final layout, cells coloured by unit](doc/layout.png)

*Floorplan of the final DEF of runs/r22, drawn by `scripts/floorplan_picture.py`
(`make picture`). The SRAMs are labelled by unit, lane and bank, the cells are
coloured by unit, and the power straps are drawn faint. Data flows from the
ingress pins on the west edge through lanes 0 to 2 to the egress pins on the east
edge. Only the macros are placed by zone, so the lanes' cells spread along the
strip (doc/specification.rst section 6.2). [runs/layout_routed.png](runs/layout_routed.png)
shows the routed wires.*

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

## Targets and results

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

## Building and testing

The required tools are the sign-off command `signoff` (the project's sign-off;
only `SIGNOFF PASS` is signed off), the ASAP7 platform under `$FLOW_HOME` and
`$PDK_ROOT`, Python 3 with the packages in [requirements.txt](requirements.txt)
(`python3 -m pip install -r requirements.txt`, for the pictures and the IR map),
Verilator, OpenROAD and KLayout. The synthesis, layout, simulation and equivalence
tools, their versions and the step each one runs are listed in
[tools/README.rst](tools/README.rst). `build/` holds every product; make it a
link to a cache folder if the checkout is small. The test command is `.ci/run`,
which installs the packages it needs and runs `make ci`.

| Command | What it does | Time |
|---|---|---|
| `make ci` | the CI test: model self-test, vector check, sign-off function checks (lock, design, bench, mutants, coverage), the flow through placement with its floorplan and scan checks, equivalence of the placed netlist, the three mutant proofs with their bad mutants, the own scripts' bad inputs, and the early sign-off run | about 15 min |
| `make` | synthesis through the final layout, the timing views, the pictures, the clock tree report and the placement checks | about 12 min |
| `make signoff` | rebuilds to GDS, runs the whole sign-off with `--record` (writes `runs/signoff.csv`; `SIGNOFF_RECORD=` leaves it out), the equivalence of the final netlist and the own checks, then `make handoff check-handoff test-check-handoff` | about 63 min (runs/r22) |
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
| [doc/power.rst](doc/power.rst) | peak-power estimate, sign-off power by unit, and threshold-voltage plan |
| [doc/design_review.rst](doc/design_review.rst) | review findings, fixes and the tests that cover them |
| [runs/](runs/) | run table and records of the runs that decided something |
| [signoff/](signoff/) | sign-off configuration, locked limits and the pending list |
