#!/usr/bin/env python3
"""SLVT share, utilization and IR drop of both levels."""

import argparse
import json
import os
import re
import sys
from pathlib import Path

STANDARD_CELL = re.compile(r"_ASAP7_75t_(L|R|SL)$")
SLVT_SUFFIX = "_ASAP7_75t_SL"
SLICE_MASTER = "rxpcs_slice"
IR_FIGURE = "ir_drop_pct"


class Results:
    def __init__(self):
        self.lines = []
        self.failed = 0

    def report(self, name, ok, detail):
        self.add("%s %s: %s" % ("PASS" if ok else "FAIL", name, detail))
        if not ok:
            self.failed += 1

    def add(self, line):
        print(line, flush=True)
        self.lines.append(line)


class CheckError(Exception):
    pass


def read_text(path):
    if not Path(path).is_file():
        raise CheckError("missing input %s" % path)
    return Path(path).read_text()


# Read netlists

def read_netlist(path, module):
    """Instance count by master of the one module in a flat gate-level netlist."""
    text = read_text(path)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\bendmodule\b", ";", text)

    masters = {}
    modules = []
    for statement in text.split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        words = statement.split(" ", 1)
        if words[0] == "module":
            modules.append(words[1].split("(")[0].strip())
            continue
        if words[0] in ("input", "output", "inout", "wire", "assign", "supply0", "supply1", "tri"):
            continue
        instance = re.match(r"^([A-Za-z_][\w$]*) (\\\S+|[A-Za-z_][\w$]*) ?\(", statement)
        if not instance:
            raise CheckError("%s: unparsed statement '%s'" % (path, statement[:80]))
        masters[instance.group(1)] = masters.get(instance.group(1), 0) + 1
    if modules != [module]:
        raise CheckError("%s holds the modules %s, not %s alone" % (path, modules or "none", module))
    return masters


def cell_counts(masters, spacers, taps):
    """Standard cells and SLVT cells, with the fillers, decaps and taps set apart."""
    counts = {"cells": 0, "slvt": 0, "spacers": 0, "taps": 0, "other": {}}
    for master, count in masters.items():
        if not STANDARD_CELL.search(master):
            counts["other"][master] = count
        elif master in spacers:
            counts["spacers"] += count
        elif master in taps:
            counts["taps"] += count
        else:
            counts["cells"] += count
            if master.endswith(SLVT_SUFFIX):
                counts["slvt"] += count
    return counts


# Read LEF and DEF

def read_lefs(paths):
    """Size and class of each macro, and size of each site, in um."""
    tables = {"MACRO": {}, "SITE": {}}
    for path in paths:
        block = None
        for line in read_text(path).splitlines():
            words = line.split()
            if block is None:
                if len(words) == 2 and words[0] in tables:
                    block = {"kind": words[0], "name": words[1], "size": None, "class": None}
                continue
            if words[:1] == ["END"] and words[1:] == [block["name"]]:
                if block["size"] is None:
                    raise CheckError("%s: %s %s has no SIZE" % (path, block["kind"], block["name"]))
                tables[block["kind"]][block["name"]] = block["size"] + (block["class"] or "CORE",)
                block = None
            elif words[:1] == ["SIZE"] and block["size"] is None:
                if len(words) < 4 or words[2] != "BY":
                    raise CheckError("%s: unparsed line '%s'" % (path, line.strip()))
                block["size"] = (float(words[1]), float(words[3]))
            elif words[:1] == ["CLASS"] and block["class"] is None:
                block["class"] = " ".join(words[1:]).rstrip(" ;")
    return tables["MACRO"], tables["SITE"]


def def_section(text, section, path):
    match = re.search(r"^%s \d+ ;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not match:
        raise CheckError("%s has no %s section" % (path, section))
    return [" ".join(part.split()) for part in match.group(1).split(";") if part.strip()]


def read_def(path, sites):
    """Die and core boxes in um, and the master of every component."""
    text = read_text(path)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        raise CheckError("%s: no units or rectangular DIEAREA" % path)
    scale = float(units.group(1))
    die = [int(value) / scale for value in die.groups()]

    # Take the box around every row as the core
    rows = re.findall(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", text, re.M)
    if not rows or len(rows) != len(re.findall(r"^ROW ", text, re.M)):
        raise CheckError("%s: rows missing or unparsed" % path)
    boxes = []
    for site, x, y, columns, lines, step_x, step_y in rows:
        if site not in sites:
            raise CheckError("%s: site %s is in no LEF" % (path, site))
        width, height, _ = sites[site]
        x, y = int(x) / scale, int(y) / scale
        columns, lines = int(columns), int(lines)
        span_x = (columns - 1) * int(step_x) / scale + width
        span_y = (lines - 1) * int(step_y) / scale + height
        boxes.append((x, y, x + span_x, y + span_y))
    core = [min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes)]

    components = {}
    for statement in def_section(text, "COMPONENTS", path):
        match = re.match(r"^- (\S+) (\S+)( \+ .*)?$", statement)
        if not match:
            raise CheckError("%s: unparsed component '%s'" % (path, statement[:80]))
        components[match.group(1)] = match.group(2)
    return {"die": die, "core": core, "components": components}


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def utilization(level, layout, macros, outlines):
    """Cell and macro area over the core, with fillers and decaps left out, and its description."""
    areas = {"cells": 0.0, "taps": 0.0, "spacers": 0.0, "macros": 0.0, "blocks": 0.0}
    for name, master in layout["components"].items():
        if master in outlines:
            areas["blocks"] += outlines[master]
            continue
        if master not in macros:
            raise CheckError("%s: master %s of %s is in no LEF" % (level, master, name))
        width, height, kind = macros[master]
        if kind.startswith("BLOCK"):
            areas["macros"] += width * height
        elif kind == "CORE SPACER":
            areas["spacers"] += width * height
        elif kind == "CORE WELLTAP":
            areas["taps"] += width * height
        else:
            areas["cells"] += width * height
    core = area(layout["core"])
    if core <= 0:
        raise CheckError("%s: the core is empty" % level)
    used = areas["cells"] + areas["taps"] + areas["macros"] + areas["blocks"]
    core_box = layout["core"]
    text = ("%.1f%% of the %.1f x %.1f um core (%.1f um2): cells %.1f um2, taps %.1f um2, "
            "SRAMs %.1f um2, slice outlines %.1f um2; fillers and decaps %.1f um2 not counted"
            % (100 * used / core, core_box[2] - core_box[0], core_box[3] - core_box[1], core,
               areas["cells"], areas["taps"], areas["macros"], areas["blocks"], areas["spacers"]))
    return 100 * used / core, text


# Read IR drop

def ir_drop(run_dir):
    """The static drop of a whole sign-off run in % of the supply, or None."""
    path = Path(run_dir) / "report.json"
    if not path.is_file():
        return None, "%s does not exist" % path
    try:
        report = json.loads(path.read_text())
    except ValueError as error:
        raise CheckError("%s can't be read: %s" % (path, error))
    check = report.get("checks", {}).get("ir")
    if not check or "ir" in report.get("not_run", []):
        return None, "%s holds no ir check" % path
    figure = check.get("figures", {}).get(IR_FIGURE, {})
    value = figure.get("value") if isinstance(figure, dict) else figure
    if not isinstance(value, (int, float)):
        return None, "the ir check in %s gives no %s (status %s)" % (path, IR_FIGURE, check.get("status"))
    return float(value), "%s, ir check %s" % (path, check.get("status"))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slice-netlist", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--slice-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--slice-placed-def", required=True, help="the slice after placement, scan swap and repair")
    parser.add_argument("--slice-utilization-pct", type=float, required=True)
    parser.add_argument("--slice-utilization-tolerance", type=float, required=True, help="in points")
    parser.add_argument("--lefs", required=True, nargs="+", help="technology, cell and SRAM LEFs")
    parser.add_argument("--slice-signoff", required=True, help="the slice's sign-off folder")
    parser.add_argument("--top-signoff", required=True, help="the top's sign-off folder")
    parser.add_argument("--copies", type=int, default=8)
    parser.add_argument("--slvt-max-pct", type=float, required=True)
    parser.add_argument("--ir-slice-max-pct", type=float, required=True)
    parser.add_argument("--ir-top-max-pct", type=float, required=True)
    parser.add_argument("--ir-total-max-pct", type=float, required=True)
    parser.add_argument("--report", help="also write the results here")
    arguments = parser.parse_args()

    results = Results()
    try:
        run(results, arguments)
    except CheckError as error:
        results.report("inputs", False, str(error))
    results.add("physical-checks: %s" % ("FAIL" if results.failed else "PASS"))
    if arguments.report:
        Path(arguments.report).parent.mkdir(parents=True, exist_ok=True)
        Path(arguments.report).write_text("\n".join(results.lines) + "\n")
    return 1 if results.failed else 0


def run(results, arguments):
    lefs = [os.path.expandvars(path) for path in arguments.lefs]
    macros, sites = read_lefs(lefs)
    spacers = {name for name, (_, _, kind) in macros.items() if kind == "CORE SPACER"}
    taps = {name for name, (_, _, kind) in macros.items() if kind == "CORE WELLTAP"}
    print("read %d LEF macros and %d sites" % (len(macros), len(sites)), flush=True)

    # Count the SLVT cells of the whole design
    slice_counts = cell_counts(read_netlist(arguments.slice_netlist, "rxpcs_slice"), spacers, taps)
    top_masters = read_netlist(arguments.top_netlist, "rxpcs_top")
    top_counts = cell_counts(top_masters, spacers, taps)
    copies = top_masters.get(SLICE_MASTER, 0)
    if copies != arguments.copies:
        raise CheckError("%s holds %d slice copies, not %d" % (arguments.top_netlist, copies, arguments.copies))
    unknown = {master for master in slice_counts["other"]} | \
        {master for master in top_counts["other"] if master != SLICE_MASTER and macros.get(master, ("", "", ""))[2] != "BLOCK"}
    if unknown:
        raise CheckError("masters that are neither cells nor macros: %s" % ", ".join(sorted(unknown)))
    for level, counts in (("slice", slice_counts), ("top", top_counts)):
        results.add("cells/%s: %d standard cells, %d SLVT (%.1f%%); left out: %d fillers and decaps, %d taps"
                    % (level, counts["cells"], counts["slvt"], 100 * counts["slvt"] / max(counts["cells"], 1),
                       counts["spacers"], counts["taps"]))
    cells = top_counts["cells"] + copies * slice_counts["cells"]
    slvt = top_counts["slvt"] + copies * slice_counts["slvt"]
    if cells == 0:
        raise CheckError("no standard cells were found")
    share = 100 * slvt / cells
    results.report("slvt_share", share <= arguments.slvt_max_pct,
                   "%d of %d standard cells of the top and %d slices are SLVT, %.2f%%, at most %.0f%%"
                   % (slvt, cells, copies, share, arguments.slvt_max_pct))

    # Hold the slice's placed, scan-inserted utilization to its target, and report the routed figures
    slice_placed = read_def(arguments.slice_placed_def, sites)
    slice_layout = read_def(arguments.slice_def, sites)
    top_layout = read_def(arguments.top_def, sites)
    outlines = {SLICE_MASTER: area(slice_layout["die"])}
    placed, text = utilization("slice", slice_placed, macros, {})
    low = arguments.slice_utilization_pct - arguments.slice_utilization_tolerance
    high = arguments.slice_utilization_pct + arguments.slice_utilization_tolerance
    results.report("utilization/slice_placed", low <= placed <= high,
                   "placed: %s; target %.0f%% +/- %.0f points" % (text, arguments.slice_utilization_pct,
                                                                 arguments.slice_utilization_tolerance))
    for level, layout, level_outlines in (("slice", slice_layout, {}), ("top", top_layout, outlines)):
        _, text = utilization(level, layout, macros, level_outlines)
        results.add("utilization/%s routed: %s" % (level, text))

    # Hold the IR drop to each level's share
    drops = {}
    for level, run_dir, limit in (("slice", arguments.slice_signoff, arguments.ir_slice_max_pct),
                                  ("top", arguments.top_signoff, arguments.ir_top_max_pct)):
        value, source = ir_drop(run_dir)
        if value is None:
            results.report("ir/%s" % level, False, "no IR result: %s" % source)
            continue
        drops[level] = value
        results.report("ir/%s" % level, value <= limit,
                       "%.3f%% of the supply, at most %.0f%% (%s)" % (value, limit, source))
    if len(drops) == 2:
        total = drops["slice"] + drops["top"]
        results.report("ir/total", total <= arguments.ir_total_max_pct,
                       "%.3f%% from slice and top together, at most %.0f%%" % (total, arguments.ir_total_max_pct))
    else:
        results.report("ir/total", False, "no IR result for both levels")


if __name__ == "__main__":
    sys.exit(main())
