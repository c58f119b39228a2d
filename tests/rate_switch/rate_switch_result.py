#!/usr/bin/env python3
"""Rate-switch result table"""

import argparse
import re
import sys

DIRECTIONS = (("to_10g", "25G to 10G"), ("to_25g", "10G to 25G"))
MUXES = ("line", "MAC")
NO_PHASE_PS = 1.0e8
TOLERANCE_PS = 0.001
CHANNEL_PATTERN = re.compile(r"\bch(\d+)\b|\bchannel (\d+)\b|\bslice (\d+)\b")
SWITCH_PATTERN = re.compile(r"^\[\s*([0-9.]+) ns\] rate_switch: switch to (10G|25G)")

# Timing checks of the routed slice: the mux's own cells, and the flops that sample another domain or a
# reset release
MUX_CELLS = re.compile(r"clock_mux\.(u_gate_|u_merge|u_test_select|sync_(25|10)_stage2)")
SAMPLING_FLOPS = re.compile(r"sync_stage1|clock_mux\.sync_(25|10)_stage1|sync_reset_stage")


def fields(line):
    return dict(item.split("=", 1) for item in line.split()[1:] if "=" in item)


def read_log(path):
    log = {"probes": {}, "switches": {}, "figures": {}, "errors": [], "checks": [], "annotation": None,
           "switch_times": []}
    with open(path, errors="replace") as text:
        for line in text:
            line = line.rstrip("\n")
            if line.startswith("PROBE "):
                values = fields(line)
                log["probes"][(int(values["slice"]), values["mux"])] = values
            elif line.startswith("SWITCH "):
                values = fields(line)
                log["switches"][(int(values["slice"]), values["mux"], values["direction"])] = values
            elif line.startswith("FIGURE "):
                parts = line.split()
                if len(parts) != 3:
                    raise ValueError(f"unparsed figure line: {line}")
                log["figures"][parts[1]] = parts[2]
            elif line.startswith("TIMING_CHECK "):
                log["checks"].append(fields(line))
            elif line.startswith("ANNOTATION "):
                log["annotation"] = fields(line)
            elif line.startswith("ERROR") and " mux: " not in line:
                log["errors"].append(line)
            elif SWITCH_PATTERN.match(line):
                log["switch_times"].append(float(SWITCH_PATTERN.match(line).group(1)))
    return log


def phase(values, name):
    value = float(values[name])
    return None if value >= NO_PHASE_PS else value


def tabulate(arguments, log, rows, missing):
    figures = log["figures"]
    channel = int(figures["channel"]) if "channel" in figures else None
    if channel is None:
        missing.append("channel")
    if not arguments.commit:
        missing.append("commit")
    half_periods = {"line": arguments.line_min_ps, "MAC": arguments.mac_min_ps}

    # Steady phases of the back-annotated slice, which set its limits
    limits = {}
    for mux in MUXES:
        for level in ("high", "low"):
            if not arguments.netlist:
                limits[(mux, level)] = (half_periods[mux], f">= {half_periods[mux]:g}")
                continue
            probe = log["probes"].get((channel, mux))
            steady = phase(probe, f"steady_{level}_ps") if probe else None
            if steady is None:
                missing.append(f"{mux} mux steady {level} phase")
                continue
            limits[(mux, level)] = (steady, f">= {steady:.3f} (steady)")
            rows.append((f"{mux} mux steady shortest {level} (ps)", "-", f"{steady:.3f}",
                         f"half period {half_periods[mux]:g}", "info"))

    # Shortest phases of the switched slice in each direction
    for direction, direction_name in DIRECTIONS:
        for mux in MUXES:
            figure = log["switches"].get((channel, mux, direction))
            if figure is None or int(figure["switches"]) < 1 or int(figure["phases"]) < 1:
                missing.append(f"{mux} mux, {direction_name}")
                continue
            for level in ("high", "low"):
                value = phase(figure, f"shortest_{level}_ps")
                if value is None:
                    missing.append(f"{mux} mux {level} phase, {direction_name}")
                    continue
                if (mux, level) not in limits:
                    continue
                limit, limit_text = limits[(mux, level)]
                rows.append((f"{mux} mux shortest {level} (ps)", direction_name, f"{value:.3f}", limit_text,
                             "PASS" if value >= limit - TOLERANCE_PS else "FAIL"))

    # Unknown values at the mux outputs
    for mux in MUXES:
        probe = log["probes"].get((channel, mux))
        if probe is None:
            missing.append(f"probe of the {mux} mux")
            continue
        unknowns = int(probe["unknowns"])
        rows.append((f"{mux} mux unknown values", "-", str(unknowns), "0", "PASS" if unknowns == 0 else "FAIL"))

    # Errors on the other channels of the top
    if not arguments.netlist and channel is not None:
        other = 0
        for slice_index in range(8):
            for mux in MUXES:
                probe = log["probes"].get((slice_index, mux))
                if probe is None:
                    missing.append(f"probe of slice {slice_index} {mux} mux")
                elif slice_index != channel:
                    other += int(probe["errors"])
        for line in log["errors"]:
            match = CHANNEL_PATTERN.search(line)
            if match and int(next(group for group in match.groups() if group)) != channel:
                other += 1
        rows.append(("errors on the other seven channels", "-", str(other), "0", "PASS" if other == 0 else "FAIL"))

    # Annotation and timing checks of the routed slice
    if arguments.netlist:
        annotation = log["annotation"]
        if annotation is None:
            missing.append("annotation summary")
        else:
            rows.append(("cells annotated", "-", f"{annotation['cells_annotated']} of {annotation['cells']}", "all",
                         "PASS" if annotation["cells_annotated"] == annotation["cells"] else "FAIL"))
        if "window_ns" not in figures or not log["switch_times"]:
            missing.append("switch times and window")
        window = float(figures.get("window_ns", 0.0))
        counts = {"mux": 0, "sampling": 0, "switch": 0, "other": 0}
        for check in log["checks"]:
            instance = check.get("instance", "")
            time = float(check["time_ns"])
            if MUX_CELLS.search(instance):
                counts["mux"] += 1
            elif SAMPLING_FLOPS.search(instance):
                counts["sampling"] += 1
            elif any(0.0 <= time - start <= window for start in log["switch_times"]):
                counts["switch"] += 1
            else:
                counts["other"] += 1
        rows.append(("timing-check violations, mux gates and enables", "-", str(counts["mux"]), "0",
                     "PASS" if counts["mux"] == 0 else "FAIL"))
        rows.append(("timing-check violations, other cells in steady running", "-", str(counts["other"]), "0",
                     "PASS" if counts["other"] == 0 else "FAIL"))
        rows.append(("timing-check violations, other cells in a switch window", "-", str(counts["switch"]), "-",
                     "info"))
        rows.append(("timing-check violations, synchronizer flops", "-", str(counts["sampling"]), "-", "info"))

    if "bench_errors" in figures:
        count = int(figures["bench_errors"])
        rows.append(("testbench errors", "-", str(count), "0", "PASS" if count == 0 else "FAIL"))
    else:
        missing.append("testbench error count")
    return channel


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--log", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--commit", default="")
    parser.add_argument("--netlist", action="store_true", help="one back-annotated slice")
    parser.add_argument("--line-min-ps", type=float, required=True)
    parser.add_argument("--mac-min-ps", type=float, required=True)
    arguments = parser.parse_args()

    rows = []
    missing = []
    try:
        channel = tabulate(arguments, read_log(arguments.log), rows, missing)
    except (OSError, KeyError, ValueError) as error:
        print(f"rate_switch: cannot read {arguments.log}: {error!r}")
        return 1
    for name in missing:
        rows.append((f"missing: {name}", "-", "-", "-", "FAIL"))
    verdict = "PASS" if rows and all(row[4] in ("PASS", "info") for row in rows) else "FAIL"

    # Write and print the table
    header = ("figure", "direction", "value", "limit", "verdict")
    widths = [max(len(row[k]) for row in rows + [header]) for k in range(5)]
    lines = [f"run      {arguments.run}", f"commit   {arguments.commit or '-'}",
             f"channel  {channel if channel is not None else '-'}", ""]
    for row in [header] + rows:
        lines.append("  ".join(cell.ljust(widths[k]) for k, cell in enumerate(row)).rstrip())
    lines += ["", f"verdict  {verdict}", ""]
    with open(arguments.out, "w") as out:
        out.write("\n".join(lines))
    for line in lines[:-1]:
        print(f"  {line}" if line else "")
    print(f"rate_switch: result {verdict}, written to {arguments.out}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
