#!/usr/bin/env python3
# =============================================================================
# mutant_proof.py : eqcheck of a mutated copy of the RTL against the RTL
# =============================================================================
#
# A mutant that no test kills is either a gap in the bench or a change that
# no output of the block can show. This script settles which: it applies the
# mutant's patch to a copy of the RTL, synthesizes the copy with gatesyn, and
# asks eqcheck whether the result equals the unchanged RTL at the block's
# outputs from the reset on (mode reset, registers free). The comparison runs
# at the block's top, or at a module or a harness around one (--top and
# --harness), with that level's clocks and resets. Only eqcheck's exit 0
# proves the mutant equivalent; exit 1 shows a difference, and anything else
# is no answer. With --expect different the check passes only on exit 1.

import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from equiv import ROOT, flow_liberty, quoted  # noqa: E402

VERDICTS = {0: "equivalent", 1: "different"}


def run(command, cwd, log):
    result = subprocess.run(command, cwd=cwd, text=True, capture_output=True)
    Path(log).write_text(result.stdout + result.stderr)
    return result


def main():
    parser = argparse.ArgumentParser(description="prove a mutant of the RTL equal to the RTL, or not")
    parser.add_argument("--patch", type=Path, required=True, help="the mutant, for patch -p1")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--parameter", action="append", default=[], help="NAME=VALUE of the top")
    parser.add_argument("--top", help="module compared (default: the block's top)")
    parser.add_argument("--harness", type=Path, action="append", default=[], help="extra source, such as a wrapper")
    parser.add_argument("--clock", action="append", default=[], help="clock input (default: the block's clocks)")
    parser.add_argument("--reset", action="append", default=[], help="RESET=LEVEL held at the start "
                        "(default: the block's resets)")
    parser.add_argument("--constant", action="append", default=[], help="INPUT=VALUE held in the proof")
    parser.add_argument("--reset-cycles", type=int, default=4)
    parser.add_argument("--unset-registers", choices=["fixed", "chosen_after_reset"],
                        help="what registers that no reset sets may start as (eqcheck's default: fixed); "
                             "chosen_after_reset claims less, and the verdict line says so")
    parser.add_argument("--expect", choices=["equivalent", "different"], default="equivalent")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--wall", type=int, default=1800, help="eqcheck budget in seconds")
    args = parser.parse_args()

    name = args.patch.stem
    patch = (ROOT / args.patch).resolve()
    if not patch.is_file():
        print(f"FAIL {name}: patch {args.patch} missing")
        return 1

    design = json.loads((ROOT / "design.json").read_text())
    top = args.top or design["top"]
    clocks = args.clock or [clock["port"] for clock in design["clocks"]]
    resets = {}
    if args.reset:
        for assignment in args.reset:
            port, _, level = assignment.partition("=")
            resets[port] = int(level)
    else:
        for reset in [design["reset"]] + design.get("more_resets", []):
            resets[reset["port"]] = 0 if reset["active"] == "low" else 1
    files = design["files"]
    harness = [str((ROOT / path).resolve()) for path in args.harness]
    for path in harness:
        if not Path(path).is_file():
            print(f"FAIL {name}: harness {path} missing")
            return 1
    libraries = flow_liberty()

    work = (ROOT / args.out).resolve()
    inputs = work / "in"
    mutated = work / "mutated"
    shutil.rmtree(work, ignore_errors=True)
    inputs.mkdir(parents=True)
    for file in files:
        (mutated / file).parent.mkdir(parents=True, exist_ok=True)
        shutil.copy2(ROOT / file, mutated / file)

    # The mutant: the patch must apply cleanly and change a file of the design.
    result = run(["patch", "-p1", "--no-backup-if-mismatch", "-i", str(patch)], mutated, work / "patch.log")
    if result.returncode != 0:
        print(f"FAIL {name}: the patch does not apply, see {work / 'patch.log'}")
        return 1
    changed = [file for file in files if (mutated / file).read_bytes() != (ROOT / file).read_bytes()]
    if not changed:
        print(f"FAIL {name}: the patch changes no file of the design")
        return 1

    library_options = []
    for library in libraries:
        library_options += ["--lib", library]
    parameter_options = []
    for assignment in args.parameter:
        parameter_options += ["-G", assignment]

    # Golden: the unchanged RTL as a reference.
    result = run(["gatesyn", "ref", "--top", top, "-o", str(inputs / "reference.v"),
                  "--findings", str(inputs / "findings.txt")] + library_options + parameter_options
                 + [str(ROOT / file) for file in files] + harness, work, work / "reference.log")
    if result.returncode != 0 or not (inputs / "reference.v").exists():
        print(f"FAIL {name}: reference not written (exit {result.returncode}), see {work / 'reference.log'}")
        return 1
    stops = [line for line in (inputs / "findings.txt").read_text().splitlines() if line.startswith("stop")]
    if stops:
        print(f"FAIL {name}: reference refused: " + "; ".join(stops))
        return 1

    # Candidate: the mutated copy, synthesized with its stages as hints.
    result = run(["gatesyn", "--top", top, "--same-polarity", "--threads", str(args.threads),
                  "--stages", str(inputs / "stages"), "-o", str(inputs / "netlist.v")]
                 + library_options + parameter_options + [str(mutated / file) for file in files] + harness,
                 work, work / "synthesis.log")
    if result.returncode != 0 or not (inputs / "netlist.v").exists():
        print(f"FAIL {name}: synthesis of the mutant failed (exit {result.returncode}), see {work / 'synthesis.log'}")
        return 1

    reset_map = ", ".join(f"{port}: {value}" for port, value in resets.items())
    job = [
        "input_paths:",
        "  - ['in/reference.v', 'in/reference.v.boxes']",
        "  - ['in/netlist.v', 'in/reference.v.boxes']",
        f"verilog_design1_top: '{top}'",
        f"verilog_design2_top: '{top}'",
        f"liberty_files: {quoted(libraries)}",
        "mode: reset",
        f"reset: {{{reset_map}}}",
        f"reset_cycles: {args.reset_cycles}",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {quoted(clocks)}",
        "hints: ['in/stages']",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    # Two unrelated clocks: glitches and crossings are not the question here.
    if len(clocks) > 1:
        job.append("control_rule: off")
    if args.unset_registers:
        job.append(f"unset_registers: {args.unset_registers}")
    if args.constant:
        constants = ", ".join(item.replace("=", ": ") for item in args.constant)
        job.append(f"constants: {{{constants}}}")
    (work / "job.yaml").write_text("\n".join(job) + "\n")

    result = run(["eqcheck", "--config", "job.yaml"], work, work / "run.log")
    lines = (result.stdout + result.stderr).splitlines()
    verdicts = [line for line in lines if "Verdict:" in line]
    verdict = verdicts[-1].split("Verdict:", 1)[1].strip() if verdicts else "no verdict printed"
    found = VERDICTS.get(result.returncode, "no answer")
    status = "PASS" if found == args.expect else "FAIL"
    summary = (f"{status} {name}: {found} at {top} (expected {args.expect}; {', '.join(changed)}); "
               f"exit {result.returncode}: {verdict}")
    (work / "verdict.txt").write_text(summary + "\n")
    print(summary)
    return 0 if status == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
