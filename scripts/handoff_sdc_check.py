#!/usr/bin/env python3
# Written constraints against the project's own

import argparse
import re
import sys
from pathlib import Path

CORNER_KEYS = [("slow", "setup"), ("slow", "hold"), ("fast", "setup"), ("fast", "hold")]
HEADER = ["scope", "side", "worst_ps", "tns_ps"]
NUMBER = re.compile(r"-?[0-9]+(\.[0-9]+)?")

# Anything that would tie a written file to the project's constraint helpers
HELPER = re.compile(r"^\s*source\b|at_mean_arrival|port_arrival|mean_clock_arrival|clock_tree_built|/opt/signoff")


# Read {(scope, side): (worst, total)}, with None where no figure is given
def read_figures(path):
    lines = path.read_text().splitlines()
    if not lines or lines[0].split() != HEADER:
        raise ValueError(f"{path}: no header line '{' '.join(HEADER)}'")
    figures = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split()
        if len(fields) != 4 or fields[1] not in ("setup", "hold"):
            raise ValueError(f"{path}:{number}: unparsed line '{line}'")
        key = (fields[0], fields[1])
        if key in figures:
            raise ValueError(f"{path}:{number}: {key[0]} {key[1]} is given twice")
        is_port = key[0].startswith("port:")
        if not is_port and key not in CORNER_KEYS:
            raise ValueError(f"{path}:{number}: unknown scope '{key[0]}'")
        values = []
        for text in fields[2:]:
            if NUMBER.fullmatch(text):
                values.append(float(text))
            elif text in (("untimed", "-") if is_port else ("none",)):
                values.append(None)
            else:
                raise ValueError(f"{path}:{number}: unparsed value '{text}'")
        figures[key] = tuple(values)
    return figures


def differ(first, second, tolerance):
    if first is None or second is None:
        return first is not second
    return abs(first - second) > tolerance


def check_level_mode(handoff, level, mode, tolerance, out):
    logs = handoff / "logs" / level
    sdc = handoff / level / f"{level}_{mode}.sdc"
    name = f"{level} {mode}"

    # Check that the written file stands alone
    if not sdc.is_file():
        out(f"sdc check: FAIL {name}: {sdc} is missing")
        return 0, 1
    helpers = [n for n, line in enumerate(sdc.read_text().splitlines(), start=1) if HELPER.search(line)]
    if helpers:
        out(f"sdc check: FAIL {name}: {sdc} calls the project's helpers, first on line {helpers[0]}")
        return 0, 1
    passed, failed = 1, 0

    try:
        project = read_figures(logs / f"timing_{mode}_project.txt")
        written = read_figures(logs / f"timing_{mode}_written.txt")
    except (OSError, ValueError) as error:
        out(f"sdc check: FAIL {name}: {error}")
        return passed, failed + 1

    # Compare the worst and total slack of each corner and side
    for key in CORNER_KEYS:
        label = f"{name} {key[0]} {key[1]}"
        if key not in project or key not in written or None in project[key] + written[key]:
            out(f"sdc check: FAIL {label}: no figure")
            failed += 1
            continue
        (worst_a, total_a), (worst_b, total_b) = project[key], written[key]
        text = f"worst {worst_a:.3f} / {worst_b:.3f} ps, tns {total_a:.3f} / {total_b:.3f} ps"
        if differ(worst_a, worst_b, tolerance) or differ(total_a, total_b, tolerance):
            out(f"sdc check: FAIL {label}: {text}, more than {tolerance} ps apart")
            failed += 1
        else:
            out(f"sdc check: pass {label}: {text}")
            passed += 1

    # Compare the worst slack through each port
    ports = sorted(key for key in project if key[0].startswith("port:"))
    others = sorted(key for key in written if key[0].startswith("port:"))
    timed = [key for key in ports if project[key][0] is not None]
    faults = []
    if ports != others:
        faults.append(f"the ports differ: {len(ports)} against {len(others)}")
    for key in ports:
        if key in written and differ(project[key][0], written[key][0], tolerance):
            faults.append(f"{key[0][5:]} {key[1]} {project[key][0]} / {written[key][0]} ps")
    if not timed:
        faults.append("no port is timed")
    if faults:
        shown = "; ".join(faults[:5]) + (f"; {len(faults) - 5} more" if len(faults) > 5 else "")
        out(f"sdc check: FAIL {name} ports: {shown}")
        failed += 1
    else:
        out(f"sdc check: pass {name} ports: {len(timed)} port slacks within {tolerance} ps, "
            f"{len(ports) - len(timed)} untimed in both")
        passed += 1
    return passed, failed


def main():
    parser = argparse.ArgumentParser(description="Compare the timing on written constraints with that on the project's own.")
    parser.add_argument("--handoff", type=Path, required=True, help="hand-off folder")
    parser.add_argument("--levels", required=True, help="levels, separated by spaces")
    parser.add_argument("--modes", required=True, help="modes, separated by spaces")
    parser.add_argument("--tolerance", type=float, default=1.0, help="largest difference, in ps")
    parser.add_argument("--report", type=Path, help="file that takes a copy of the lines printed")
    args = parser.parse_args()

    lines = []

    def out(line):
        print(line, flush=True)
        lines.append(line)

    passed = failed = 0
    for level in args.levels.split():
        for mode in args.modes.split():
            result = check_level_mode(args.handoff, level, mode, args.tolerance, out)
            passed += result[0]
            failed += result[1]
    if passed + failed == 0:
        out("sdc check: nothing was checked")
        failed = 1
    out(f"sdc check: {passed} passed, {failed} failed")
    if args.report:
        args.report.parent.mkdir(parents=True, exist_ok=True)
        args.report.write_text("\n".join(lines) + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
