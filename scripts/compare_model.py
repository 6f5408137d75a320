#!/usr/bin/env python3
# =============================================================================
# compare_model.py : port slack through the Liberty model against flat
# =============================================================================

import argparse
import sys
from pathlib import Path

CHECKS = ("setup", "hold")


class Unreadable(Exception):
    pass


def read_report(path, view):
    """Port groups' worst slack from one session of flow/model_check.tcl."""
    if not Path(path).is_file():
        raise Unreadable(f"missing report {path}")
    lines = Path(path).read_text().splitlines()
    if not lines or lines[-1] != "end":
        raise Unreadable(f"{path} is incomplete: the session did not finish")
    found = {"view": None, "corner": None, "group": {}, "credited": {}, "port": {}}
    for line in lines[:-1]:
        words = line.replace("{", "").replace("}", "").split()
        if words[0] in ("view", "corner") and len(words) == 2:
            found[words[0]] = words[1]
        elif words[0] in ("group", "credited") and len(words) == 6:
            found[words[0]][(words[1], words[2])] = (float(words[3]), words[4], words[5])
        elif words[0] in ("group", "credited") and words[3:] == ["none"]:
            found[words[0]][(words[1], words[2])] = None
        elif words[0] == "port" and len(words) == 5:
            found["port"][words[2]] = (words[1], port_slack(words[3]), port_slack(words[4]))
        elif words[0] != "reference":
            raise Unreadable(f"{path}: unread line '{line}'")
    if found["view"] != view:
        raise Unreadable(f"{path} is a {found['view']} report, not {view}")
    if not found["group"]:
        raise Unreadable(f"{path} has no port groups")
    return found


def port_slack(word):
    return None if word.upper() == "INF" else float(word)


def slack(value):
    return "none" if value is None else f"{value[0]:.1f}"


def main():
    parser = argparse.ArgumentParser(description="Liberty model against flat timing by port group")
    parser.add_argument("--corner", nargs=3, action="append", required=True,
                        metavar=("NAME", "FLAT", "MODEL"), help="a corner's two reports")
    parser.add_argument("--tolerance", type=float, required=True, help="ps, either way")
    parser.add_argument("--unjudged", nargs="*", default=[], help="groups listed but not judged")
    parser.add_argument("--no-negative", action="store_true",
                        help="also fail on a negative slack of the model at a judged port group")
    parser.add_argument("--out", required=True, help="table and verdict")
    args = parser.parse_args()

    lines = []
    faults = []
    worst = 0.0
    for corner, flat_path, model_path in args.corner:
        try:
            flat = read_report(flat_path, "flat")
            model = read_report(model_path, "model")
        except (OSError, ValueError, Unreadable) as error:
            faults.append(f"{corner}: {error}")
            continue
        if flat["corner"] != corner or model["corner"] != corner:
            faults.append(f"{corner}: reports of corners {flat['corner']} and {model['corner']}")
            continue

        lines.append(f"corner {corner}, slack in ps, difference = model - flat")
        lines.append(f"{'group':<9} {'setup flat':>10} {'model':>8} {'diff':>7}   "
                     f"{'hold flat':>9} {'model':>8} {'diff':>7}")
        groups = list(dict.fromkeys(group for group, _ in flat["group"]))
        for group in groups:
            cells = []
            for check in CHECKS:
                key = (group, check)
                if key not in model["group"]:
                    faults.append(f"{corner} {group} {check}: not in the model report")
                    cells.append((slack(flat["group"].get(key)), "-", "-"))
                    continue
                flat_value, model_value = flat["group"][key], model["group"][key]
                if flat_value is None or model_value is None:
                    if (flat_value is None) != (model_value is None) and group not in args.unjudged:
                        faults.append(f"{corner} {group} {check}: timed in one view only")
                    cells.append((slack(flat_value), slack(model_value), "-"))
                    continue
                difference = model_value[0] - flat_value[0]
                cells.append((slack(flat_value), slack(model_value), f"{difference:+.1f}"))
                if group in args.unjudged:
                    continue
                if args.no_negative and model_value[0] < 0:
                    faults.append(f"{corner} {group} {check}: model slack {model_value[0]:.1f} ps is negative "
                                  f"(flat {flat_value[0]:.1f} ps)")
                worst = max(worst, abs(difference))
                if abs(difference) > args.tolerance:
                    faults.append(f"{corner} {group} {check}: model {model_value[0]:.1f} ps, "
                                  f"flat {flat_value[0]:.1f} ps ({difference:+.1f} ps; "
                                  f"flat path {flat_value[1]} to {flat_value[2]})")
            note = "  not judged" if group in args.unjudged else ""
            lines.append(f"{group:<9} {cells[0][0]:>10} {cells[0][1]:>8} {cells[0][2]:>7}   "
                         f"{cells[1][0]:>9} {cells[1][1]:>8} {cells[1][2]:>7}{note}")

        # Every port of the judged groups, both checks.
        if set(flat["port"]) != set(model["port"]) or not flat["port"]:
            faults.append(f"{corner}: the two reports list different ports")
        compared = 0
        for port, (group, *flat_slacks) in sorted(flat["port"].items()):
            if group in args.unjudged or port not in model["port"]:
                continue
            for check, flat_value, model_value in zip(CHECKS, flat_slacks, model["port"][port][1:]):
                if flat_value is None and model_value is None:
                    continue
                if flat_value is None or model_value is None:
                    faults.append(f"{corner} port {port} {check}: timed in one view only")
                    continue
                compared += 1
                difference = model_value - flat_value
                worst = max(worst, abs(difference))
                if abs(difference) > args.tolerance:
                    faults.append(f"{corner} port {port} {check}: model {model_value:.1f} ps, "
                                  f"flat {flat_value:.1f} ps ({difference:+.1f} ps)")
        lines.append(f"ports of the judged groups: {compared} slacks compared")

        credits = []
        for key, value in flat["credited"].items():
            plain = flat["group"].get(key)
            if value and plain and value[0] - plain[0] >= 0.05:
                credits.append(f"{key[0]} {key[1]} {value[0] - plain[0]:.1f}")
        lines.append("flat slack is taken without CRPR credit; credit in the flat run: "
                     + (", ".join(credits) or "none"))
        lines.append("")

    for fault in faults:
        lines.append(f"FAIL {fault}")
    if faults:
        verdict = f"FAIL  {len(faults)} comparisons over {args.tolerance:g} ps or not made"
    else:
        verdict = (f"PASS  {len(args.corner)} corners, largest difference {worst:.1f} ps "
                   f"within {args.tolerance:g} ps")
    lines.append(f"fast_decoder_liberty_model  {verdict}")

    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
