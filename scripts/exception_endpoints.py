#!/usr/bin/env python3
# =============================================================================
# exception_endpoints.py : timing exceptions and the endpoints they cover
# =============================================================================

import argparse
import collections
import json
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
MODES = ("func", "shift")
SESSION_TIMEOUT_S = 1800


class Unparsed(Exception):
    pass


# -----------------------------------------------------------------------------
# Own timing session
# -----------------------------------------------------------------------------

def run_session(mode, netlist, out):
    facts = out / f"{mode}.tsv"
    log = out / f"{mode}.log"
    environment = dict(os.environ, EXCEPTION_MODE=mode, EXCEPTION_NETLIST=str(netlist),
                       EXCEPTION_FACTS=str(facts))
    if facts.exists():
        facts.unlink()
    with open(log, "w") as channel:
        result = subprocess.run(["sta", "-no_init", "-exit", str(ROOT / "scripts" / "exception_endpoints.tcl")],
                                cwd=ROOT, env=environment, stdout=channel, stderr=subprocess.STDOUT,
                                timeout=SESSION_TIMEOUT_S)
    if result.returncode != 0:
        raise SystemExit(f"timing session for {mode} failed, see {log}")


FACT_FIELDS = {"mode": 1, "timed": 4, "case": 3, "exception": 2, "covers": 5,
               "matches": 4, "case_removes": 1, "end": 0}


def read_facts(path):
    facts = {"mode": None, "timed": {}, "cases": [], "exceptions": [],
             "covers": collections.defaultdict(dict), "removes": collections.defaultdict(dict),
             "case_removes": []}
    ended = False
    with open(path) as channel:
        for number, line in enumerate(channel, 1):
            fields = line.rstrip("\n").split("\t")
            kind, values = fields[0], fields[1:]
            where = f"{path}:{number}: {line.strip()[:100]}"
            if ended or FACT_FIELDS.get(kind) != len(values):
                raise Unparsed(where)
            try:
                if kind == "mode":
                    facts["mode"] = values[0]
                elif kind == "timed":
                    flags = [int(value) for value in values[1:]]
                    if any(flag not in (0, 1) for flag in flags):
                        raise ValueError
                    facts["timed"][values[0]] = dict(zip(("clocked", "bounded", "hold"), flags))
                elif kind == "case":
                    facts["cases"].append(tuple(values))
                elif kind == "exception":
                    facts["exceptions"].append(tuple(values))
                elif kind == "covers":
                    site, side, end, start, slack = values
                    if side not in ("max", "min"):
                        raise ValueError
                    path_fields = (start, float(slack), side)
                    facts["covers"][site].setdefault(end, path_fields)
                    if side == "min":
                        facts["removes"][site][end] = path_fields
                elif kind == "matches":
                    site, end, start, slack = values
                    facts["covers"][site].setdefault(end, (start, float(slack), "max"))
                elif kind == "case_removes":
                    facts["case_removes"].append(values[0])
                else:
                    ended = True
            except ValueError:
                raise Unparsed(where)
    if not ended:
        raise Unparsed(f"{path}: no end line, so the session stopped early")
    if not facts["timed"] or not facts["exceptions"]:
        raise Unparsed(f"{path}: no timed endpoints or no exceptions")
    return facts


# -----------------------------------------------------------------------------
# Sign-off's own count
# -----------------------------------------------------------------------------

AUDIT_KINDS = {"data_pin", "sdc", "unconstrained", "blocked", "start", "between", "covers", "timed",
               "port_register", "warning", "included", "exclusive", "unstitched", "end"}
AUDIT_KINDS |= {f"{when}-{what}" for when in ("before", "after") for what in ("pair", "inside", "port", "hold")}


def read_audit(path):
    covers = []
    timed = set()
    ended = False
    with open(path) as channel:
        for number, line in enumerate(channel, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] not in AUDIT_KINDS or ended:
                raise Unparsed(f"{path}:{number}: {line.strip()[:100]}")
            if fields[0] == "covers":
                match = re.fullmatch(r"(.*/)?([\w.]+\.sdc):(\d+)", fields[2]) if len(fields) == 4 else None
                if not match or not fields[3].isdigit():
                    raise Unparsed(f"{path}:{number}: {line.strip()[:100]}")
                covers.append((fields[1], match.group(2), int(match.group(3)), int(fields[3])))
            elif fields[0] == "timed":
                if len(fields) != 2:
                    raise Unparsed(f"{path}:{number}: {line.strip()[:100]}")
                timed.add(fields[1])
            elif fields[0] == "end":
                ended = True
    if not ended:
        raise Unparsed(f"{path}: no end line")
    return covers, timed


def read_figures(path):
    try:
        figures = json.loads(Path(path).read_text())["figures"]
        return {name: int(figures[name]) for name in ("excepted_endpoints", "timed_endpoints", "exceptions")}
    except (KeyError, TypeError, ValueError) as error:
        raise Unparsed(f"{path}: {error}")


# -----------------------------------------------------------------------------
# Summary
# -----------------------------------------------------------------------------

def bus(name):
    return re.sub(r"\[\d+\]", "[*]", name)


def pin_kind(name):
    return name.rsplit("/", 1)[1] if "/" in name else "port"


def line_number(site):
    return int(site.rsplit(":", 1)[1])


def summarise(all_facts, audit, figures):
    problems = []
    rows = []
    for mode in MODES:
        facts = all_facts[mode]
        for site, command in sorted(facts["exceptions"], key=lambda item: line_number(item[0])):
            covered = facts["covers"].get(site, {})
            removed = facts["removes"].get(site, {})
            worst_end = min(covered, key=lambda end: covered[end][1]) if covered else None
            rows.append((mode, site, command, covered, removed, worst_end))

    print("Exceptions by mode (SS, own session)")
    print(f"{'mode':6} {'line':16} {'command':15} {'endpoints':>9} {'hold removed':>12}  endpoint pins")
    for mode, site, command, covered, removed, worst_end in rows:
        kinds = collections.Counter(pin_kind(end) for end in covered)
        shown = ", ".join(f"{kind} {count}" for kind, count in kinds.most_common())
        print(f"{mode:6} {site:16} {command:15} {len(covered):9d} {len(removed):12d}  {shown}")

    print("\nStartpoints and worst path of each exception")
    for mode, site, command, covered, removed, worst_end in rows:
        starts = collections.Counter(bus(covered[end][0]) for end in covered)
        shown = ", ".join(f"{start} {count}" for start, count in starts.most_common(4))
        print(f"{mode} {site} {command}: from {shown}")
        if worst_end:
            start, slack, side = covered[worst_end]
            print(f"    worst: {start} -> {worst_end}, {side} slack {slack:.1f} ps")

    # Reconcile with sign-off, exception by exception in the order of each file.
    print("\nReconciliation with sign-off")
    total = 0
    for mode in MODES:
        own = [(site, command, len(covered)) for row_mode, site, command, covered, _, _ in rows if row_mode == mode]
        theirs = sorted(audit[mode][0], key=lambda item: (item[1], item[2]))
        if len(own) != len(theirs):
            problems.append(f"{mode}: {len(own)} exceptions here, {len(theirs)} in sign-off's audit")
        for (site, command, count), (their_command, their_file, their_line, their_count) in zip(own, theirs):
            same = command == their_command and site.split(":")[0] == their_file and count == their_count
            print(f"  {mode:6} {site:16} {count:5d}   sign-off {their_file}:{their_line} {their_count:5d}  "
                  f"{'same' if same else 'DIFFERENT'}")
            if not same:
                problems.append(f"{mode} {site}: {count} here, {their_count} in sign-off's audit")
            total += count
    timed = sum(len(all_facts[mode]["timed"]) for mode in MODES)
    path_exceptions = sum(len(all_facts[mode]["exceptions"]) for mode in MODES)
    cases = sum(len(all_facts[mode]["cases"]) for mode in MODES)
    distinct = {mode: len({end for row in rows if row[0] == mode for end in row[3]}) for mode in MODES}
    print(f"  exception-endpoint pairs, both modes: {total} (sign-off excepted_endpoints {figures['excepted_endpoints']})")
    print(f"  endpoints with a setup check, summed over modes: {timed} (sign-off timed_endpoints {figures['timed_endpoints']})")
    print(f"  exceptions: {path_exceptions} path exceptions and {cases} case analyses "
          f"(sign-off exceptions {figures['exceptions']})")
    for mode in MODES:
        own_timed = set(all_facts[mode]["timed"])
        print(f"  {mode}: {len(own_timed)} timed endpoints, {len(audit[mode][1])} in sign-off's audit, "
              f"{len(own_timed ^ audit[mode][1])} differ; {distinct[mode]} distinct excepted endpoints; "
              f"{len(all_facts[mode]['case_removes'])} endpoints lose every setup check to case analysis")
        if own_timed != audit[mode][1]:
            problems.append(f"{mode}: timed endpoints differ from sign-off's")
    if total != figures["excepted_endpoints"]:
        problems.append("excepted endpoints differ from sign-off's figure")
    if timed != figures["timed_endpoints"]:
        problems.append("timed endpoints differ from sign-off's figure")
    if path_exceptions + cases != figures["exceptions"]:
        problems.append("exception count differs from sign-off's figure")

    # A shift exception must not hide a functional path: each endpoint it
    # covers has to be timed by a clock, or bounded, in the functional mode.
    func = all_facts["func"]
    shift_ends = {end for row in rows if row[0] == "shift" for end in row[3]}
    clocked = sum(1 for end in shift_ends if func["timed"].get(end, {}).get("clocked"))
    bounded = sorted(end for end in shift_ends
                     if not func["timed"].get(end, {}).get("clocked") and func["timed"].get(end, {}).get("bounded"))
    untimed = sorted(shift_ends - {end for end in shift_ends if end in func["timed"]})
    print(f"\nShift-mode excepted endpoints: {len(shift_ends)}; in func {clocked} clocked, "
          f"{len(bounded)} only bounded ({', '.join(bounded)}), {len(untimed)} untimed")
    if untimed:
        problems.append(f"shift exceptions cover endpoints that func does not time: {', '.join(untimed[:5])}")

    func_ends = {end for row in rows if row[0] == "func" for end in row[3]}
    also = sum(1 for end in func_ends if func["timed"][end]["clocked"])
    print(f"Func excepted endpoints: {len(func_ends)}; {also} of them also have a clocked check in func")
    return problems


def main():
    parser = argparse.ArgumentParser(description="Count the endpoints that each timing exception covers.")
    parser.add_argument("--out", required=True, help="folder for the sessions' facts and logs")
    parser.add_argument("--netlist", default=str(ROOT / "build" / "flow" / "final" / "fast_decoder.v"))
    parser.add_argument("--signoff", default=str(ROOT / "build" / "signoff" / "fast_decoder"))
    parser.add_argument("--reuse", action="store_true", help="read the facts of an earlier run")
    arguments = parser.parse_args()

    out = Path(arguments.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    netlist = Path(arguments.netlist).resolve()
    signoff = Path(arguments.signoff)
    if not netlist.exists():
        sys.exit(f"no netlist at {netlist}")

    try:
        audit = {mode: read_audit(signoff / "timing" / mode / "SS" / "audit.tsv") for mode in MODES}
        figures = read_figures(signoff / "report.json")
        if not arguments.reuse:
            with ThreadPoolExecutor(max_workers=len(MODES)) as pool:
                list(pool.map(lambda mode: run_session(mode, netlist, out), MODES))
        all_facts = {mode: read_facts(out / f"{mode}.tsv") for mode in MODES}
    except (Unparsed, FileNotFoundError) as error:
        sys.exit(f"cannot parse: {error}")
    except subprocess.TimeoutExpired as error:
        sys.exit(f"timing session timed out: {error}")

    problems = summarise(all_facts, audit, figures)
    for problem in problems:
        print(f"MISMATCH {problem}")
    print("exception endpoints: " + ("FAIL" if problems else "PASS"))
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
