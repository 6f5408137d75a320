#!/usr/bin/env python3
# =============================================================================
# reset_x.py : file list and verdict of the four-state reset run
# =============================================================================

import argparse
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from scan_shift import defined_modules, missing_models  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
BENCH = "tb/reset_x_tb.sv"
DESIGN = "design.json"

# Lines of the bench that name an output or a read that is not as required
FAILED_READS = ("ID read:", "POISON_COUNT read:")

# The bench's line for a POISON_COUNT read that the design answered with an
# error, and the address that the bench drives for a read
POISON_LABEL = "POISON_COUNT read:"
POISON_ERROR = re.compile(re.escape(POISON_LABEL) + r" (pready 1 pslverr 1 prdata \S+)$")
BENCH_ADDRESS = re.compile(r"apb_paddr\s*=\s*\d*'h([0-9a-fA-F_]+)\s*;")


def source_name(name):
    """The file's path from its rtl folder on, as a patch of the RTL names
    it: rtl/x.sv stays as it is, and the ECO's build/eco/src/rtl/x.sv
    becomes rtl/x.sv."""
    parts = Path(name).parts
    if "rtl" in parts:
        index = len(parts) - 1 - parts[::-1].index("rtl")
        return str(Path(*parts[index:]))
    return name


def file_list(args):
    design = json.loads((ROOT / args.design).read_text())
    # The bench's own files stay out; the cell and macro models stay in.
    models = [name for name in design["bench"]["files"] if "tb" not in Path(name).parts]
    rtl = list(design["files"])

    # A netlist takes the place of the RTL, with the cell models beside it.
    if args.netlist:
        if args.patch:
            print("FAIL --patch applies to the RTL, not to a netlist")
            return 1
        missing = [str(name) for name in [args.netlist] + args.models if not (ROOT / name).is_file()]
        if missing:
            print(f"FAIL missing input: {', '.join(missing)}")
            return 1
        models = [str(name) for name in args.models] + models
        rtl = [str(args.netlist)]
        # Clock gates and physical cells that the cell models leave out get
        # the scan check's models: a latch on the enable, or an empty cell.
        try:
            extra = missing_models((ROOT / args.netlist).read_text(),
                                   defined_modules([ROOT / name for name in models]))
        except ValueError as error:
            print(f"FAIL {args.netlist}: {error}")
            return 1
        if extra:
            args.out.mkdir(parents=True, exist_ok=True)
            (args.out / "netlist_models.v").write_text(extra)
            models.append(str(args.out / "netlist_models.v"))

    # A patched copy of the RTL, for the run that must fail.
    if args.patch:
        copy = args.out / "patched"
        shutil.rmtree(copy, ignore_errors=True)
        for name in rtl:
            (copy / source_name(name)).parent.mkdir(parents=True, exist_ok=True)
            shutil.copy(ROOT / name, copy / source_name(name))
        result = subprocess.run(["patch", "-p1", "-s", "-d", str(copy), "-i", str(args.patch.resolve())],
                                text=True, capture_output=True)
        if result.returncode != 0:
            print(f"FAIL {args.patch} does not apply: {result.stdout}{result.stderr}")
            return 1
        rtl = [str(copy / source_name(name)) for name in rtl]

    args.out.mkdir(parents=True, exist_ok=True)
    (args.out / "files.f").write_text("\n".join(models + rtl + [str(args.bench)]) + "\n")
    return 0


def read_address(bench, label):
    """The last address that the bench drives before the line that prints
    the label, or None when the bench cannot be read or has none."""
    try:
        text = (ROOT / bench).read_text()
    except OSError:
        return None
    end = text.find(f'"{label}')
    addresses = BENCH_ADDRESS.findall(text[:end]) if end >= 0 else []
    if not addresses:
        return None
    return "0x" + addresses[-1].replace("_", "").upper().zfill(4)


def judge(args):
    lines = [line.strip() for line in args.log.read_text().splitlines() if line.strip()] \
        if args.log.exists() else []
    unknown = [line for line in lines if "unknown:" in line or line.startswith(FAILED_READS)]
    errors = [line for line in unknown if POISON_ERROR.match(line)]
    others = [line for line in unknown if line not in errors]
    passed = bool(lines) and lines[-1] == "BENCH PASS" and not unknown
    verdict = "PASS" if passed else "FAIL"
    if passed:
        detail = "every control output known after reset"
    elif errors:
        address = read_address(args.bench, POISON_LABEL)
        where = f"of {address}" if address else f"at an address not found in {args.bench}"
        detail = f"POISON_COUNT read {where} ended in an error ({POISON_ERROR.match(errors[0]).group(1)})"
        if others:
            detail += f", and {len(others)} unknown control outputs, first: {others[0]}"
    elif unknown:
        detail = f"{len(unknown)} unknown control outputs, first: {unknown[0]}"
    else:
        detail = f"last line: {lines[-1] if lines else 'no output'}"
    figure = f"{args.name}  {verdict}  {detail}"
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
    step.add_argument("--design", default=DESIGN,
                      help=f"design file whose RTL and bench models are simulated (default {DESIGN})")
    step.add_argument("--bench", default=BENCH, help=f"four-state reset bench (default {BENCH})")
    step.add_argument("--netlist", help="netlist simulated in place of the design file's RTL")
    step.add_argument("--models", nargs="*", default=[],
                      help="cell models of the netlist's cells, read before the design's models")

    step = steps.add_parser("judge")
    step.add_argument("--log", type=Path, required=True)
    step.add_argument("--figure", type=Path)
    step.add_argument("--name", default="fast_decoder_reset_x", help="name of the figure line")
    step.add_argument("--bench", default=BENCH,
                      help=f"bench of the run, for the address of a read that failed (default {BENCH})")

    args = parser.parse_args()
    return file_list(args) if args.step == "list" else judge(args)


if __name__ == "__main__":
    sys.exit(main())
