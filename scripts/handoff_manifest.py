#!/usr/bin/env python3
# =============================================================================
# handoff_manifest.py : build records and manifest of the hand-off views
# =============================================================================

import argparse
import hashlib
import json
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
RECORD = ".built"


def git(*args):
    result = subprocess.run(["git", *args], cwd=ROOT, text=True, capture_output=True)
    if result.returncode:
        raise RuntimeError(f"git {' '.join(args)}: {result.stderr.strip()}")
    return result.stdout.rstrip("\n")


def tree_state():
    """Commit, its description and whether tracked files differ from it."""
    changed = [line[3:] for line in git("status", "--porcelain", "--untracked-files=no").splitlines()]
    state = "clean" if not changed else f"not clean, {len(changed)} tracked files changed"
    return {"commit": git("rev-parse", "HEAD").strip(), "describe": git("describe", "--always", "--dirty", "--abbrev=12").strip(),
            "state": state, "changed": changed, "time": time.strftime("%Y-%m-%d %H:%M UTC", time.gmtime())}


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# -----------------------------------------------------------------------------
# Build records
# -----------------------------------------------------------------------------

def record(paths):
    """Writes beside each new view the commit that it was built from."""
    state = tree_state()
    for path in paths:
        if not Path(path).is_file():
            sys.exit(f"no view {path} to record")
        Path(str(path) + RECORD).write_text(json.dumps(state, indent=1) + "\n")
    return 0


def built_from(source):
    path = Path(str(source) + RECORD)
    if not path.is_file():
        return None
    state = json.loads(path.read_text())
    return f"{state['describe']} ({state['state']}, {state['time']})"


# -----------------------------------------------------------------------------
# Manifest
# -----------------------------------------------------------------------------

def stamp_check(stamp):
    """Files of a stage stamp whose content has changed since the stage ran."""
    if not Path(stamp).is_file():
        return None
    changed = []
    for line in Path(stamp).read_text().splitlines():
        digest, _, name = line.partition("  ")
        if len(digest) != 64 or not name:
            continue
        path = ROOT / name
        if not path.is_file() or sha256(path) != digest:
            changed.append(name)
    return changed


def signoff_run(run, final_def, final_gds):
    """Verdict of the sign-off run, whether it judged this DEF, and this GDS."""
    report = Path(run) / "report.json"
    if not report.is_file():
        raise LookupError(f"no sign-off report in {run}")
    data = json.loads(report.read_text())

    # An ECO's run also reads the release's DEF as the start of its frozen
    # check, under the same file name, so inputs go by their path.
    inputs = {str(Path(name)): digest for name, digest in data.get("inputs", {}).items()}

    def judged_digest(path):
        return inputs.get(str(Path(path)), "none")

    digest = sha256(final_def)
    if judged_digest(final_def) != digest:
        raise LookupError(f"the sign-off run in {run} judged another DEF than {final_def} "
                          f"({judged_digest(final_def)[:12]} against {digest[:12]})")
    failed = sorted(name for name, check in data.get("checks", {}).items()
                    if check.get("status") not in ("pass", "n/a", None))
    verdict = data.get("verdict", "unknown") + (f" (failed: {', '.join(failed)})" if failed else "")
    gds = judged_digest(final_gds)
    if gds == sha256(final_gds):
        gds_note = "and this GDS"
    else:
        gds_note = (f"and a GDS of sha256 {(gds or 'none')[:16]}, not this one (a later merge "
                    f"of the DEF, not compared with it)")
    return verdict, digest, gds_note


def write(args):
    folder = Path(args.folder)
    state = tree_state()
    lines = ["fast_decoder hand-off views", ""]
    lines.append(f"gathered       {state['time']}")
    lines.append(f"commit         {state['commit']} ({state['describe']})")
    lines.append(f"work tree      {state['state']}" + (f": {', '.join(state['changed'])}" if state["changed"] else ""))

    changed = stamp_check(args.final_stamp)
    if changed is None:
        lines.append(f"final stage    no stamp {args.final_stamp}")
    elif changed:
        lines.append(f"final stage    built before these inputs changed: {', '.join(changed)}")
    else:
        lines.append("final stage    its stamped inputs match the work tree")

    faults = []
    if args.signoff:
        try:
            verdict, digest, gds_note = signoff_run(args.signoff, args.final_def, args.final_gds)
            lines.append(f"sign-off run   {args.signoff}, verdict {verdict}")
            lines.append(f"               judged this DEF (sha256 {digest[:16]}) {gds_note}")
        except (OSError, ValueError, LookupError) as error:
            faults.append(str(error))
            lines.append(f"sign-off run   {error}")
    else:
        lines.append("sign-off run   none: the IR map waits for make handoff after make signoff")
    lines.append("")

    rows = []
    listed = set()
    for name, stage, source in args.view:
        path = folder / name
        listed.add(name)
        if not path.is_file() or path.stat().st_size == 0:
            faults.append(f"missing view {path}")
            continue
        origin = built_from(source) or "not recorded by the stage"
        rows.append((name, f"{path.stat().st_size / 1e6:.2f} MB", sha256(path)[:16], stage, source, origin))
    widths = [max(len(row[i]) for row in rows + [("view", "size", "sha256", "stage", "source", "commit")])
              for i in range(6)]
    for row in [("view", "size", "sha256", "stage", "source", "commit")] + rows:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())

    extra = sorted(p.name for p in folder.iterdir() if p.is_file() and p.name not in listed | {"MANIFEST.txt"})
    for name in extra:
        (folder / name).unlink()
    if extra:
        lines.append("")
        lines.append(f"removed from an earlier hand-off: {', '.join(extra)}")

    if faults:
        for fault in faults:
            print(f"hand-off: {fault}")
        return 1
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


def main():
    parser = argparse.ArgumentParser(description="build records and manifest of the hand-off views")
    commands = parser.add_subparsers(dest="command", required=True)
    recorder = commands.add_parser("record", help="notes the commit beside new views")
    recorder.add_argument("paths", nargs="+")
    writer = commands.add_parser("write", help="writes the manifest of the hand-off folder")
    writer.add_argument("--folder", required=True)
    writer.add_argument("--out", required=True)
    writer.add_argument("--final-def", required=True)
    writer.add_argument("--final-gds", required=True)
    writer.add_argument("--final-stamp", required=True)
    writer.add_argument("--signoff", help="sign-off run whose IR map is handed off")
    writer.add_argument("--view", nargs=3, action="append", required=True, metavar=("NAME", "STAGE", "SOURCE"))
    args = parser.parse_args()
    try:
        return record(args.paths) if args.command == "record" else write(args)
    except RuntimeError as error:
        print(f"hand-off: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
