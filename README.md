# fast_decoder

`fast_decoder` is a FAST market-data decoder with gap-aware dictionaries, one flat
block in ASAP7 at 1.0 GHz. Packets from the UDP offload enter on a 128-bit
AXI4-Stream at the west edge, are checked against a per-channel sequence table,
and are decoded by three lanes at one field per lane per cycle against their own
template stores and dictionary banks. Decoded 64-bit fields leave on a 256-bit
AXI4-Stream at the east edge. A sequence gap poisons a channel's dictionary
entries, and snapshot records from the host restore them, also while the channel
keeps receiving packets. The block holds 13 SRAM macros (9 two-port dictionary
banks, 3 template stores, 1 sequence table) and 73,532 placed cells (54,078
synthesized), and its power grid is fed from the chip's bumps.

![Final layout](doc/layout.png)

**Status: signed off.** The RTL and the outline (421.20 x 70.20 um) are frozen.
`make signoff` from a clean checkout rebuilt the block to GDS and gave
`SIGNOFF PASS` with `--record`, and the project's own checks passed in the same
run (runs/r14). A second such run after the last flow change gave the same
verdict and figures (runs/r15). The sign-off command wrote [runs/signoff.csv](runs/signoff.csv)
in that run; later runs compare their figures with it. The pending list
[signoff/pending](signoff/pending) is empty. The block is one flat level, so
flat timing across a hierarchy does not apply. Figures marked *estimate* rest on
the SRAMs' typical-only, abstract views.

The floorplan uses run-time copies of the kit's SRAM abstracts whose M4 supply
strips and obstruction start 0.1 um in from the pin edge. With the kit's own
abstracts the turned macros have no router access to their pins (runs/r04, r07).
The macros carry no layout, so the copies change no drawn shape.

## Targets and results

The following table sets the specification's targets against the results of
the `make signoff` run from a clean checkout (runs/r14) and, where the
sign-off command does not measure a target, the project's own checks that the
same run made (figures in `build/checks/figures.txt`).

| Target | Limit | Result | Measured by |
|---|---|---|---|
| core_clk at SS, 0.63 V, 100 C, 5% OCV, 30/10 ps uncertainty | setup and hold met in func and shift, SS/TT/FF | setup +70 ps (SS), hold +9 ps; 0 failing endpoints (*estimate* on SRAM paths) | sign-off slack |
| apb_clk, asynchronous | 100 MHz | met; crossings by synchronizer and qualified hold | sign-off slack, crossings |
| Port budgets (ingress 400, re-seed 500, egress 450 ps; APB and scan 4.5 ns) | as locked | met | sign-off sdc, slack |
| Throughput | at least 0.98 fields per lane per cycle | 0.9954 | bench `test=peak_workload` |
| Latency, first ingress beat to first field | at most 13 cycles | 13 (12 when the first item ends in the first beat) | bench `test=latency` |
| Cells | about 50,000 (ceiling 100,000) | 54,078 synthesized; 73,532 placed, of which about a sixth are hold cells | sign-off size and placement |
| SLVT share | at most 28% of cells | 3.3% | own check `vt_mix` |
| Utilization | 52% | 52.3% | own check `utilisation` |
| Outline | 6:1, pins on the short edges only | 421.20 x 70.20 um, pins west and east on M4/M6 | `check_floorplan.py` |
| Macros | long side along the strip, 2 um halo | all 13 turned (R90/R270), 2 um halo | `check_floorplan.py`, runs/r07 |
| Routing layers | signals on M1 to M7 | met | sign-off routing |
| Static IR drop at peak power | at most 2.4% | VDD 1.07% (7.50 mV), VSS 1.07% (7.48 mV) at 49.3 mW (*estimate*) | sign-off ir |
| Static IR drop at 1.25 times peak | at most 3% | 1.34% on each rail (*estimate*), map in [doc/ir_map.png](doc/ir_map.png) | own check `ir_map` |
| Scan | 8 chains balanced within 10 flops | 8 chains of 1,804 to 1,805 flops, shift simulation clean | own check `scan_shift` |
| Clock tree | port registers within 30 ps of the mean | core_clk insertion 308 to 337 ps, skew 28 ps, port registers within 11 ps | sign-off clocks, own check `clock_skew` |
| Reset | no control output unknown after reset | none unknown (four-state simulation) | own check `reset_x` |
| Equivalence | final netlist equal to the RTL | proved | sign-off equiv and rtl, `make equiv-final` |
| Verification | bench passes; 90% coverage; mutant bars | 12 runs pass; 99.5% lines, 97.9% branches; mutants 29/30 and 18/20 | sign-off bench, coverage, mutants |
| DRC and LVS | no error beyond a stock block's | DRC clean on the 69 windows the command sampled (114,504 markers in 15 rules that stock blocks also break are not judged); LVS clean | sign-off drc, lvs |

## Known limits

- The SRAMs have only the kit's abstract views: a typical-only timing view and
  placeholder power. Timing through them, power and IR drop are estimates. The
  sign-off and the floorplan read run-time copies derived at build time
  (runs/r07; doc/power.rst for the power figure that sign-off counts).
- Hold slack at FF is +9.2 ps. A chip that times the block flat may read a few
  picoseconds less than the block's own run. The Liberty models are written one
  corner a session, so the FF model carries FF delays (doc/integration.rst
  section 7).
- About a sixth of the 73,532 placed cells are hold buffers, mostly on scan hops.
- Three mutants survive the sign-off mutant check. `make mutant-proofs` proves
  two of them (tokenizer `window_valid[10]` and `low_valid`) equivalent to the
  RTL from the reset on. For the third (re-seed `rec_valid`) the proof gives no
  answer within 30 minutes, so only reasoning says that no output can see it
  (tests/cases/mutants/README.rst, tb/vectors/README.rst section 9).
- DRC is judged on the windows that the sign-off command samples (69 of 344);
  114,504 markers in 15 rules that stock ASAP7 blocks also break are not judged.
- Whole 1,400-byte packets sent to one lane at a time reach 0.3595 fields per
  lane per cycle; with beats of different lanes interleaved, 1.000 (bench run
  `long_packets`; doc/specification.rst section 3.3).
- A check in the bench's stream player that a sync has not yet been posted cannot
  tell a post made in its own time step from an earlier one (tb/vectors/README.rst
  section 8).

## Building and testing

The required tools are the sign-off command `signoff` (the project's sign-off;
only `SIGNOFF PASS` is signed off), the ASAP7 platform under `$FLOW_HOME` and
`$PDK_ROOT`, Python 3, Verilator, OpenROAD and KLayout. The synthesis, layout,
simulation and equivalence tools, their versions and the step each one runs are
listed in [tools/README.rst](tools/README.rst). `build/` holds every product; make
it a link to a cache folder if the checkout is small.

| Command | What it does | Time |
|---|---|---|
| `make ci` | the CI test: model self-test, vector check, sign-off function checks (lock, design, bench, mutants, coverage), the flow through placement with its floorplan and scan checks, equivalence of the placed netlist, the proofs of mutants 30 and 95 with the bad mutant, and the early sign-off run | about 12 min |
| `make` | synthesis through placement, with the early IR check and a picture | about 2 min |
| `make final handoff` | clock tree, routing, ECO, fill, GDS and the hand-off views (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC) under `build/flow/handoff/` | about 8 min |
| `make signoff` | rebuilds to GDS, runs the whole sign-off with `--record` (writes `runs/signoff.csv`; `SIGNOFF_RECORD=` leaves it out) and the project's own checks | about 50 min (runs/r14) |
| `make model` | the Murphi protocol models (outside CI) | about 4 min |
| `make mutant-proofs` | proofs of the three surviving mutants against the RTL (fails while mutant 103 has no proof; CI runs the other two); `make test-mutant-proofs` runs its bad input | about 26 min |

`.ci/run` installs the system packages it needs and runs `make ci`.

## Documents

| Document | Contents |
|---|---|
| [doc/specification.rst](doc/specification.rst) | the design: units, pipeline, gap tracking, memories, floorplan, clocks, power grid, test and verification |
| [doc/interface.rst](doc/interface.rst) | ports, formats, decoding rules, registers, shared resources and resets |
| [doc/integration.rst](doc/integration.rst) | outline, pins, budgets, power feed and hand-off views for chip integration |
| [doc/power.rst](doc/power.rst) | peak-power estimate and threshold-voltage plan |
| [doc/design_review.rst](doc/design_review.rst) | review findings, fixes and the tests that cover them |
| [runs/](runs/) | run table and records of the runs that decided something |
| [signoff/](signoff/) | sign-off configuration, locked limits and the pending list |
