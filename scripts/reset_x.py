#!/usr/bin/env python3
# =============================================================================
# reset_x.py : file list and verdict of the four-state reset run
# =============================================================================

import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = "tb/reset_x_tb.sv"


def file_list(args):
    design = json.loads((ROOT / "design.json").read_text())
    models = [name for name in design["bench"]["files"] if not name.startswith("tb/")]
    rtl = list(design["files"])

    # A patched copy of the RTL, for the run that must fail.
    if args.patch:
        copy = args.out / "patched"
        shutil.rmtree(copy, ignore_errors=True)
        for name in rtl:
            (copy / name).parent.mkdir(parents=True, exist_ok=True)
            shutil.copy(ROOT / name, copy / name)
        result = subprocess.run(["patch", "-p1", "-s", "-d", str(copy), "-i", str(args.patch.resolve())],
                                text=True, capture_output=True)
        if result.returncode != 0:
            print(f"FAIL {args.patch} does not apply: {result.stdout}{result.stderr}")
            return 1
        rtl = [str(copy / name) for name in rtl]

    args.out.mkdir(parents=True, exist_ok=True)
    (args.out / "files.f").write_text("\n".join(models + rtl + [BENCH]) + "\n")
    return 0


def judge(args):
    lines = [line.strip() for line in args.log.read_text().splitlines() if line.strip()] \
        if args.log.exists() else []
    unknown = [line for line in lines if "unknown:" in line or line.startswith("ID read:")]
    passed = bool(lines) and lines[-1] == "BENCH PASS" and not unknown
    verdict = "PASS" if passed else "FAIL"
    if passed:
        detail = "every control output known after reset"
    elif unknown:
        detail = f"{len(unknown)} unknown control outputs, first: {unknown[0]}"
    else:
        detail = f"last line: {lines[-1] if lines else 'no output'}"
    figure = f"fast_decoder_reset_x  {verdict}  {detail}"
    print(figure)
    if args.figure:
        args.figure.parent.mkdir(parents=True, exist_ok=True)
        args.figure.write_text(figure + "\n")
    return 0 if passed else 1


def main():
    parser = argparse.ArgumentParser(description="four-state reset run: file list and verdict")
    steps = parser.add_subparsers(dest="step", required=True)

    step = steps.add_parser("list")
    step.add_argument("--out", type=Path, required=True)
    step.add_argument("--patch", type=Path, help="patch of the RTL, for a run that must fail")

    step = steps.add_parser("judge")
    step.add_argument("--log", type=Path, required=True)
    step.add_argument("--figure", type=Path)

    args = parser.parse_args()
    return file_list(args) if args.step == "list" else judge(args)


if __name__ == "__main__":
    sys.exit(main())
