#!/usr/bin/env python3
# =============================================================================
# eco_registers.py : changed registers of a functional ECO by eqcheck
# =============================================================================

import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "scripts"))

from eco_cones import Netlist, Patch, pin_directions, seed  # noqa: E402
from equiv import flow_liberty, quoted  # noqa: E402

ROUNDS = 6


def prove(work, edited, patched, threads, wall):
    """eqcheck of the patched synthesis (golden) against the edited release
    netlist, register by register. Returns the exit code and the registers
    whose data inputs differ."""
    inputs = work / "in"
    shutil.rmtree(work, ignore_errors=True)
    inputs.mkdir(parents=True)
    shutil.copy(patched, inputs / "patched.v")
    (inputs / "edited.v").write_text(edited)
    job = [
        "input_paths: [in/patched.v, in/edited.v]",
        "verilog_design1_top: fast_decoder",
        "verilog_design2_top: fast_decoder",
        f"liberty_files: {quoted(flow_liberty())}",
        "registers: paired",
        "clock: [core_clk, apb_clk]",
        "control_rule: off",
        "report_json: report.json",
        "log_file: eqcheck.log",
        f"threads: {threads}",
        f"budget_wall_s: {wall}",
    ]
    (work / "job.yaml").write_text("\n".join(job) + "\n")
    with open(work / "run.log", "w") as log:
        status = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work, stdout=log,
                                stderr=subprocess.STDOUT).returncode
    failing = set()
    if status == 1:
        report = json.loads((work / "report.json").read_text())
        for point in report["diagnosis"]["failing"]:
            name, _, pin = point["golden"].rpartition(":")
            if pin != "data":
                raise ValueError(f"point {point['golden']} differs, which is no register's data input")
            failing.add(name)
    return status, failing


def main():
    parser = argparse.ArgumentParser(description="changed registers of the ECO, grown until eqcheck proves the patch")
    parser.add_argument("--release", type=Path, required=True)
    parser.add_argument("--patched", type=Path, required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", type=Path, required=True, help="folder of the patch and its proof")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--wall", type=int, default=900)
    args = parser.parse_args()

    out = (ROOT / args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    directions = pin_directions(args.lef)
    release = Netlist(args.release, directions)
    patched = Netlist(args.patched, directions)
    release_text = Path(args.release).read_text()

    # Registers that read a new one change for sure. Others whose next
    # state the patch changes show up as differences, and join until the
    # edited release netlist is proved equal to the patched one.
    changed = set(seed(release, patched))
    for round_number in range(1, ROUNDS + 1):
        patch = Patch(release, patched, changed)
        status, failing = prove(out / "proof", patch.edited_release(release_text), args.patched,
                                args.threads, args.wall)
        print(f"round {round_number}: {len(changed)} changed registers, eqcheck exit {status}, "
              f"{len(failing)} more differ")
        if status == 0:
            break
        if status != 1 or not failing or failing <= changed:
            print(f"FAIL no proof: eqcheck exit {status}, see {out / 'proof' / 'run.log'}")
            return 1
        changed |= failing
    else:
        print(f"FAIL no proof after {ROUNDS} rounds")
        return 1

    (out / "changed.txt").write_text("".join(f"{name}\n" for name in sorted(changed)))
    patch.write(out / "cones.tsv")
    summary = patch.summary()
    (out / "cones_summary.txt").write_text(summary + "\n")
    print(summary)
    print(f"PASS patch proved equal to the patched synthesis in {round_number} rounds")
    return 0


if __name__ == "__main__":
    sys.exit(main())
