#!/usr/bin/env python3
# =============================================================================
# equiv.py : eqcheck of a netlist against the RTL
# =============================================================================

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]


def flow_liberty():
    """Synthesis corner's cell Liberty, then the SRAM views, as synthesis reads them."""
    script = "source flow/settings.tcl\nputs [concat [cell_liberty $synth_corner] $macro_liberty]\n"
    result = subprocess.run(["tclsh"], input=script, text=True, capture_output=True, cwd=ROOT, check=True)
    return result.stdout.split()


def without_outputs(text, ports):
    """The netlist with the given outputs turned into inner wires."""
    header, _, body = text.partition(");")
    for port in ports:
        header, count = re.subn(rf",\s*{re.escape(port)}\b(?=\s*[,)]|\s*$)", "", header)
        if count != 1:
            header, count = re.subn(rf"\(\s*{re.escape(port)}\s*,", "(", header)
        if count != 1:
            raise ValueError(f"output {port} not in the module's port list")
        body, count = re.subn(rf"\boutput(\s+\[[^\]]+\])?\s+{re.escape(port)}\s*;",
                              lambda m: f"wire{m.group(1) or ''} {port};", body, count=1)
        if count != 1:
            raise ValueError(f"output {port} has no declaration")
    return header + ");" + body


def link_tree(source, target):
    """Hard links where the file system allows, else copies; eqcheck refuses symbolic links."""
    try:
        shutil.copytree(source, target, copy_function=os.link)
    except OSError:
        shutil.rmtree(target, ignore_errors=True)
        shutil.copytree(source, target)


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser(description="prove a netlist equal to the RTL with eqcheck")
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--stages", type=Path, required=True, help="synthesis stages, as hints")
    parser.add_argument("--design", type=Path, default=Path("design.json"), help="design file of the RTL")
    parser.add_argument("--parameter", action="append", default=[], help="NAME=VALUE of the top")
    parser.add_argument("--remove-output", action="append", default=[])
    parser.add_argument("--constant", action="append", default=[], help="INPUT=VALUE held in the proof")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--wall", type=int, default=1800, help="budget in seconds")
    args = parser.parse_args()

    if not (ROOT / args.netlist).exists():
        print(f"FAIL {args.netlist} missing")
        return 1

    design = json.loads((ROOT / args.design).read_text())
    top = design["top"]
    clocks = [clock["port"] for clock in design["clocks"]]
    sources = [str(ROOT / name) for name in design["files"]]
    libraries = flow_liberty()

    # eqcheck wants real paths and its inputs one folder below where it runs.
    work = (ROOT / args.out).resolve()
    inputs = work / "in"
    shutil.rmtree(work, ignore_errors=True)
    inputs.mkdir(parents=True)

    # Reference from the RTL
    command = ["gatesyn", "ref", "--top", top, "-o", str(inputs / "reference.v"),
               "--findings", str(inputs / "findings.txt")]
    for library in libraries:
        command += ["--lib", library]
    for assignment in args.parameter:
        command += ["-G", assignment]
    for port in args.remove_output:
        command += ["--remove-port", port]
    result = subprocess.run(command + sources, cwd=work, text=True, capture_output=True)
    (work / "reference.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or not (inputs / "reference.v").exists():
        print(f"reference not written (exit {result.returncode}), see {work / 'reference.log'}")
        return 1
    stops = [line for line in (inputs / "findings.txt").read_text().splitlines() if line.startswith("stop")]
    if stops:
        print("reference refused: " + "; ".join(stops))
        return 1

    # Netlist copy and hints
    netlist = (ROOT / args.netlist).read_text()
    (inputs / "netlist.v").write_text(without_outputs(netlist, args.remove_output))
    link_tree((ROOT / args.stages).resolve(), inputs / "stages")

    # Job
    constants = ", ".join(item.replace("=", ": ") for item in args.constant)
    job = [
        "input_paths:",
        "  - ['in/reference.v', 'in/reference.v.boxes']",
        "  - ['in/netlist.v', 'in/reference.v.boxes']",
        f"verilog_design1_top: '{top}'",
        f"verilog_design2_top: '{top}'",
        f"liberty_files: {quoted(libraries)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {quoted(clocks)}",
        "hints: ['in/stages']",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    # Two unrelated clocks: glitches and crossings are left to sign-off.
    if len(clocks) > 1:
        job.append("control_rule: off")
    if constants:
        job.append(f"constants: {{{constants}}}")
    (work / "job.yaml").write_text("\n".join(job) + "\n")

    # Only exit 0 is a proof; 2 is no answer, and may hide a real fault.
    result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work, text=True, capture_output=True)
    (work / "run.log").write_text(result.stdout + result.stderr)
    verdicts = [line for line in (result.stdout + result.stderr).splitlines() if "Verdict:" in line]
    verdict = verdicts[-1].split("Verdict:", 1)[1].strip() if verdicts else "no verdict printed"
    status = "PASS" if result.returncode == 0 else "FAIL"
    summary = f"{status} {args.netlist} against the RTL: exit {result.returncode}: {verdict}"
    (work / "verdict.txt").write_text(summary + "\n")
    print(summary)
    return 0 if result.returncode == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
