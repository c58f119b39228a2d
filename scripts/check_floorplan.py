#!/usr/bin/env python3
"""Floorplan and scan check of a placed level."""

import argparse
import json
import os
import re
import sys
from pathlib import Path

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]

# Targets of each level, from the specification's floorplan and scan plan
TARGETS = {
    "rxpcs_slice": {
        "utilization": 0.52,
        "utilization_tolerance": 0.01,
        "aspect_ratio": 2.0,
        "aspect_tolerance": 0.1,
        "placed_density_max": 0.70,
        "top_signal_layer": "M6",
        "top_supply_layer": "M6",
        "edges": [
            (r"serdes_rxd\[\d+\]|mac_rxd\[\d+\]|mac_rxc\[\d+\]", "south"),
            (r"rst_line_n|rst_mac_n|scan_in\[\d+\]|scan_out\[\d+\]", "south"),
            (r".*", "north"),
        ],
        "chains": [("scan_in[%d]" % index, "scan_out[%d]" % index) for index in range(3)],
    },
    "rxpcs_top": {
        "placed_density_max": 0.70,
        "top_signal_layer": "M7",
        "top_supply_layer": "M9",
        "channel_max": 12.0,
        "edges": [
            (r"dec_.*", "north"),
            (r"serdes_rxd\[\d+\]|mac_rxd\[\d+\]|mac_rxc\[\d+\]", "south"),
            (r"rst_line_n\[\d+\]|rst_mac_n\[\d+\]|scan_in_ch\[\d+\]|scan_out_ch\[\d+\]", "south"),
            (r".*", "west"),
        ],
        "chains": [("scan_in_top[%d]" % index, "scan_out_top[%d]" % index) for index in range(4)],
    },
}

# Bits of each channel on the top's south edge
CHANNEL_BUSES = {
    "serdes_rxd": 32,
    "mac_rxd": 64,
    "mac_rxc": 8,
    "rst_line_n": 1,
    "rst_mac_n": 1,
    "scan_in_ch": 3,
    "scan_out_ch": 3,
}

MINIMUM_HALO_UM = 1.0
EPSILON = 1e-6
BUFFER_MASTER = re.compile(r"^(BUF|INV|HB)\w*")
SCAN_MASTER = re.compile(r"^SDF\w*")


class Results:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def report(self, name, ok, detail):
        print("%s %s: %s" % ("PASS" if ok else "FAIL", name, detail), flush=True)
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def statements(text, section):
    match = re.search(r"^%s\b[^;]*;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not match:
        return []
    body = match.group(1)
    return [" ".join(part.split()) for part in re.split(r";\s*\n", body) if part.strip().startswith("-")]


def read_def(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    components = {}
    for line in statements(text, "COMPONENTS"):
        tokens = line.split()
        name, master = tokens[1], tokens[2]
        component = {"master": master, "placed": False, "halo": None}
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", line)
        if place:
            component.update(placed=True, x=int(place.group(2)) / units,
                             y=int(place.group(3)) / units, orient=place.group(4))
        halo = re.search(r"\+ HALO (?:SOFT )?(-?\d+) (-?\d+) (-?\d+) (-?\d+)", line)
        if halo:
            component["halo"] = [int(value) / units for value in halo.groups()]
        components[name] = component

    pins = {}
    for line in statements(text, "PINS"):
        tokens = line.split()
        name = tokens[1]
        if "+ SPECIAL" in line:
            layers = re.findall(r"\+ LAYER (\w+)", line)
            pins.setdefault(name, {"special": True, "layers": []})["layers"].extend(layers)
            continue
        pin = {"special": False, "layers": re.findall(r"\+ LAYER (\w+)", line), "placed": False}
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", line)
        if place:
            pin.update(placed=True, x=int(place.group(2)) / units, y=int(place.group(3)) / units)
        pins[name] = pin

    nets = {}
    for line in statements(text, "NETS"):
        name = line.split()[1]
        connections = re.findall(r"\( (\S+) (\S+) \)", line.split(" + ")[0])
        nets[name] = connections

    special_layers = set(re.findall(r"^\s*[+ ]*(?:ROUTED|NEW|FIXED)?\s*(M\d|Pad) \d+",
                                    "\n".join(re.findall(r"^SPECIALNETS.*?^END SPECIALNETS", text, re.S | re.M)),
                                    re.M))
    return {"die": die, "components": components, "pins": pins, "nets": nets, "special_layers": special_layers}


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = Path(os.path.expandvars(path)).read_text()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            body = match.group(2)
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            kind = re.search(r"CLASS (\w+)", body)
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)),
                                         kind.group(1) if kind else "CORE")
    return sizes


def footprint(component, sizes):
    width, height, _ = sizes[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return component["x"], component["y"], component["x"] + width, component["y"] + height


def overlap(a, b):
    """Boxes (x_low, y_low, x_high, y_high) share area; touching edges do not count."""
    return (a[0] < b[2] - EPSILON and b[0] < a[2] - EPSILON and
            a[1] < b[3] - EPSILON and b[1] < a[3] - EPSILON)


def layer_index(name):
    return LAYERS.index(name) if name in LAYERS else -1


def pin_edge(pin, die):
    x_low, y_low, x_high, y_high = die
    distances = {"west": pin["x"] - x_low, "east": x_high - pin["x"],
                 "south": pin["y"] - y_low, "north": y_high - pin["y"]}
    return min(distances, key=distances.get)


def check_utilization(results, design, settings, sizes, target):
    core = settings["core"]
    core_width = core[2] - core[0]
    core_height = core[3] - core[1]
    core_area = core_width * core_height
    if "utilization" in target:
        outline = settings["synthesized_area"] / core_area
        results.report("outline_utilization",
                       abs(outline - target["utilization"]) <= target["utilization_tolerance"],
                       "%.1f%% of the core from the synthesized area, target %.0f%%"
                       % (100 * outline, 100 * target["utilization"]))
    if "aspect_ratio" in target:
        aspect = core_height / core_width
        results.report("aspect_ratio", abs(aspect - target["aspect_ratio"]) <= target["aspect_tolerance"],
                       "core %.2f x %.2f um, height over width %.2f, target %.1f"
                       % (core_width, core_height, aspect, target["aspect_ratio"]))

    cells = 0.0
    blocks = 0.0
    unplaced = []
    for name, component in design["components"].items():
        if not component["placed"]:
            unplaced.append(name)
            continue
        width, height, kind = sizes[component["master"]]
        if kind == "BLOCK":
            blocks += width * height
        else:
            cells += width * height
    results.report("placed", not unplaced, "%d instances, %d unplaced%s" % (
        len(design["components"]), len(unplaced), (" such as " + unplaced[0]) if unplaced else ""))
    density = cells / (core_area - blocks)
    results.report("placed_density", density <= target["placed_density_max"],
                   "cells fill %.1f%% of the core outside macros, at most %.0f%%; with macros %.1f%%"
                   % (100 * density, 100 * target["placed_density_max"], 100 * (cells + blocks) / core_area))


def check_halos(results, design, settings, sizes):
    blocks = {name: component for name, component in design["components"].items()
              if component["placed"] and sizes[component["master"]][2] == "BLOCK"}
    if not blocks:
        results.report("keep_outs", True, "no macros at this level")
        return

    halo_setting = settings["macro_halo"]
    short = [name for name, component in blocks.items()
             if component["halo"] is None or min(component["halo"]) < min(halo_setting) - 1e-6]
    results.report("macro_halos", not short and min(halo_setting) >= MINIMUM_HALO_UM,
                   "%d macros, halo setting %s um, at least %.1f um; %d short%s" % (
                       len(blocks), halo_setting, MINIMUM_HALO_UM, len(short),
                       (" such as " + short[0]) if short else ""))

    die = design["die"]
    boxes = {}
    for name, component in blocks.items():
        left, bottom, right, top = component["halo"] or (0, 0, 0, 0)
        x_low, y_low, x_high, y_high = footprint(component, sizes)
        boxes[name] = (x_low, y_low, x_high, y_high, x_low - left, y_low - bottom, x_high + right, y_high + top)

    outside = [name for name, box in boxes.items()
               if box[0] < die[0] - EPSILON or box[1] < die[1] - EPSILON or
               box[2] > die[2] + EPSILON or box[3] > die[3] + EPSILON]
    overlaps = []
    names = sorted(boxes)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            if overlap(boxes[first][:4], boxes[second][:4]):
                overlaps.append((first, second))
    results.report("macro_overlap", not outside and not overlaps,
                   "%d outside the die, %d overlapping pairs%s" % (
                       len(outside), len(overlaps), (" such as %s and %s" % overlaps[0]) if overlaps else ""))

    intruders = []
    for name, component in design["components"].items():
        if not component["placed"] or name in blocks:
            continue
        cell = footprint(component, sizes)
        for block, box in boxes.items():
            if overlap(cell, box[4:]):
                intruders.append((name, block))
                break
    results.report("keep_outs", not intruders, "%d cells inside a macro or its halo%s" % (
        len(intruders), (" such as %s in %s" % intruders[0]) if intruders else ""))


def check_pins(results, design, settings, target):
    die = design["die"]
    signal_pins = {name: pin for name, pin in design["pins"].items() if not pin["special"]}
    unplaced = [name for name, pin in signal_pins.items() if not pin["placed"]]
    results.report("pins_placed", not unplaced, "%d ports, %d unplaced" % (len(signal_pins), len(unplaced)))

    wrong_target = []
    wrong_side = []
    out_of_stretch = []
    grouped = set()
    for group in settings["pin_groups"]:
        edge = group["edge"]
        length = die[2] - die[0] if edge in ("north", "south") else die[3] - die[1]
        begin = group["from"] * length
        end = group["to"] * length
        for name in group["ports"]:
            grouped.add(name)
            wanted = next(side for pattern, side in target["edges"] if re.fullmatch(pattern, name))
            if wanted != edge:
                wrong_target.append("%s set to %s, wanted %s" % (name, edge, wanted))
            pin = signal_pins.get(name)
            if pin is None or not pin["placed"]:
                continue
            side = pin_edge(pin, die)
            if side != edge:
                wrong_side.append("%s on %s, wanted %s" % (name, side, edge))
                continue
            position = pin["x"] - die[0] if edge in ("north", "south") else pin["y"] - die[1]
            if not begin - 1e-3 <= position <= end + 1e-3:
                out_of_stretch.append("%s at %.2f um, outside %.2f to %.2f" % (name, position, begin, end))
    loose = sorted(set(signal_pins) - grouped)
    results.report("pin_settings", not wrong_target and not loose,
                   "%d ports in %d groups, %d against the edge plan, %d in no group%s" % (
                       len(grouped), len(settings["pin_groups"]), len(wrong_target), len(loose),
                       (": " + (wrong_target + loose)[0]) if wrong_target or loose else ""))
    results.report("pin_sides", not wrong_side, "%d pins on the wrong edge%s" % (
        len(wrong_side), (": " + wrong_side[0]) if wrong_side else ""))
    results.report("pin_stretches", not out_of_stretch, "%d pins outside their stretch%s" % (
        len(out_of_stretch), (": " + out_of_stretch[0]) if out_of_stretch else ""))


def check_channel_pins(results, design, settings, sizes):
    columns = settings.get("columns", [])
    if not columns:
        return
    faults = []
    for channel, column in enumerate(columns):
        slice_component = design["components"].get(column["slice"])
        if slice_component is None or not slice_component["placed"]:
            faults.append("%s is missing" % column["slice"])
            continue
        x_low, _, x_high, _ = footprint(slice_component, sizes)
        for bus, width in CHANNEL_BUSES.items():
            for bit in range(channel * width, (channel + 1) * width):
                pin = design["pins"].get("%s[%d]" % (bus, bit))
                if pin is None or not pin.get("placed"):
                    faults.append("%s[%d] is missing" % (bus, bit))
                elif not x_low <= pin["x"] <= x_high:
                    faults.append("%s[%d] at x %.2f, outside %s (%.2f to %.2f)"
                                  % (bus, bit, pin["x"], column["slice"], x_low, x_high))
    results.report("channel_pins", not faults, "%d channels, %d pins outside their slice's span%s" % (
        len(columns), len(faults), (": " + faults[0]) if faults else ""))


def pin_side_of(component, sizes):
    # Both SRAMs have their pins on the west edge as drawn
    return "east" if component["orient"] in ("FN", "S") else "west"


def check_macros(results, design, settings, sizes, target):
    columns = settings.get("columns", [])
    if not columns:
        results.report("macro_orientation", True, "no macros at this level")
        return
    faults = []
    slices = []
    for channel, column in enumerate(columns):
        parts = [column["slice"], column["payload"]] + column["ingress"]
        missing = [name for name in parts if name not in design["components"]]
        if missing:
            faults.append("channel %d lacks %s" % (channel, missing[0]))
            continue
        slice_box = footprint(design["components"][column["slice"]], sizes)
        payload = design["components"][column["payload"]]
        west, east = sorted((design["components"][name] for name in column["ingress"]), key=lambda c: c["x"])
        payload_box = footprint(payload, sizes)
        west_box = footprint(west, sizes)
        east_box = footprint(east, sizes)
        slices.append(slice_box)

        for name in parts[1:]:
            if design["components"][name]["orient"] not in ("N", "S", "FN", "FS"):
                faults.append("%s is turned (%s)" % (name, design["components"][name]["orient"]))
        if pin_side_of(west, sizes) != "east" or pin_side_of(east, sizes) != "west":
            faults.append("channel %d ingress pins face %s and %s, not each other"
                          % (channel, pin_side_of(west, sizes), pin_side_of(east, sizes)))
        if west_box[2] >= east_box[0]:
            faults.append("channel %d ingress pair has no logic channel" % channel)
        if not slice_box[3] <= payload_box[1] < min(west_box[1], east_box[1]):
            faults.append("channel %d is not stacked slice, payload, ingress" % channel)
        column_low = slice_box[0] - target["channel_max"]
        column_high = slice_box[2] + target["channel_max"]
        for box in (payload_box, west_box, east_box):
            if box[0] < column_low or box[2] > column_high:
                faults.append("channel %d macro outside its column" % channel)
    results.report("macro_orientation", not faults, "%d columns, %d faults%s" % (
        len(columns), len(faults), (": " + faults[0]) if faults else ""))

    row_faults = []
    for index in range(1, len(slices)):
        gap = slices[index][0] - slices[index - 1][2]
        if gap < 0 or gap > target["channel_max"] + 1e-6:
            row_faults.append("channel between slices %d and %d is %.2f um" % (index - 1, index, gap))
        if abs(slices[index][1] - slices[0][1]) > 1e-6:
            row_faults.append("slice %d is off the row" % index)
    if slices and min(box[1] for box in slices) - design["die"][1] > 2 * target["channel_max"]:
        row_faults.append("the slice row is not along the south edge")
    results.report("slice_row", not row_faults, "%d slices, channels at most %.0f um%s" % (
        len(slices), target["channel_max"], (": " + row_faults[0]) if row_faults else ""))


def trace_chain(design, pin_net, scan_in, scan_out):
    """Follow a chain from its input port; return its flops, the inverters passed and a fault."""
    net = pin_net.get(("PIN", scan_in))
    flops = []
    inversions = 0
    seen = set()
    while net is not None:
        if net in seen:
            return flops, inversions, "loops at net %s" % net
        seen.add(net)

        # Search the net and the buffers and inverters behind it, counting inverters per path
        frontier = [(net, 0)]
        flop_hits = []
        port_hit = None
        while frontier:
            current, inverted = frontier.pop()
            for owner, pin in design["nets"].get(current, []):
                if owner == "PIN":
                    if pin == scan_out:
                        port_hit = inverted
                    continue
                component = design["components"][owner]
                master = component["master"]
                if component["block"] and pin.startswith("scan_"):
                    return flops, inversions, "enters %s at %s" % (owner, pin)
                if SCAN_MASTER.match(master) and pin == "SI":
                    flop_hits.append((owner, inverted))
                elif BUFFER_MASTER.match(master) and pin == "A":
                    output = pin_net.get((owner, "Y"))
                    if output and output not in seen:
                        seen.add(output)
                        frontier.append((output, inverted + master.startswith("INV")))
        if port_hit is not None and not flop_hits:
            return flops, inversions + port_hit, None
        if len(flop_hits) != 1:
            return flops, inversions, "net %s reaches %d scan inputs" % (net, len(flop_hits))
        flop, inverted = flop_hits[0]
        flops.append(flop)
        inversions += inverted + 1
        net = pin_net.get((flop, "QN"))
    return flops, inversions, "ends without reaching %s" % scan_out


def check_chains(results, design, chains_file, target):
    recorded = {chain["scan_in"]: chain for chain in chains_file["chains"]}
    wanted = target["chains"]
    names = ", ".join(scan_in for scan_in, _ in wanted)
    results.report("chain_count", sorted(recorded) == sorted(scan_in for scan_in, _ in wanted),
                   "%d chains recorded, %d wanted (%s)" % (len(recorded), len(wanted), names))

    pin_net = {}
    for net, connections in design["nets"].items():
        for owner, pin in connections:
            pin_net[(owner, pin)] = net
    stitched = {}
    for scan_in, scan_out in wanted:
        flops, inversions, fault = trace_chain(design, pin_net, scan_in, scan_out)
        chain = recorded.get(scan_in)
        if fault is None and chain is not None and flops != chain["flops"]:
            fault = "order differs from the recorded chain"
        if fault is None and chain is not None and chain["scan_out"] != scan_out:
            fault = "recorded with output %s" % chain["scan_out"]
        if fault is None and chain is not None and chain.get("inverting") != bool(inversions % 2):
            fault = "recorded as %sinverting" % ("" if chain.get("inverting") else "not ")
        for flop in flops:
            if flop in stitched:
                fault = fault or "%s is also on the chain from %s" % (flop, stitched[flop])
            stitched[flop] = scan_in
        domain = chain["domain"] if chain else "?"
        results.report("chain %s" % scan_in, fault is None and len(flops) > 0,
                       "%d %s flops to %s, %s%s" % (
                           len(flops), domain, scan_out,
                           "inverting" if inversions % 2 else "not inverting",
                           ("; " + fault) if fault else ""))

    scan_flops = {name for name, component in design["components"].items()
                  if SCAN_MASTER.match(component["master"])}
    loose = sorted(scan_flops - set(stitched))
    results.report("chain_coverage", not loose, "%d scan flops, %d on no chain%s" % (
        len(scan_flops), len(loose), (" such as " + loose[0]) if loose else ""))


def check_layers(results, design, settings, target):
    top_signal = target["top_signal_layer"]
    top_supply = target["top_supply_layer"]
    highest_setting = settings["signal_layers"].split("-")[-1]
    results.report("layer_settings",
                   settings["top_signal_layer"] == top_signal and highest_setting == top_signal
                   and settings["top_supply_layer"] == top_supply,
                   "signals %s (top %s, wanted %s), supply top %s (wanted %s)" % (
                       settings["signal_layers"], settings["top_signal_layer"], top_signal,
                       settings["top_supply_layer"], top_supply))

    high_pins = [name for name, pin in design["pins"].items()
                 if not pin["special"] and any(layer_index(layer) > layer_index(top_signal) for layer in pin["layers"])]
    results.report("pin_layers", not high_pins, "%d signal pins above %s%s" % (
        len(high_pins), top_signal, (" such as " + high_pins[0]) if high_pins else ""))

    supply_layers = sorted(design["special_layers"], key=layer_index)
    supply_pins = {layer for pin in design["pins"].values() if pin["special"] for layer in pin["layers"]}
    ok = bool(supply_layers) and layer_index(supply_layers[-1]) == layer_index(top_supply)
    if settings["level"] == "rxpcs_slice":
        ok = ok and supply_pins == {top_supply}
    results.report("supply_layers", ok, "grid on %s, supply pins on %s, top supply layer %s" % (
        " ".join(supply_layers) or "nothing", " ".join(sorted(supply_pins)) or "nothing", top_supply))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="placed DEF")
    parser.add_argument("--settings", required=True, help="settings.json of the floorplan stage")
    parser.add_argument("--chains", required=True, help="scan_chains.json of the placement stage")
    parser.add_argument("--lef", action="append", default=[], help="further LEF, such as a hardened block's")
    arguments = parser.parse_args()

    results = Results()
    try:
        settings = json.loads(Path(arguments.settings).read_text())
        chains = json.loads(Path(arguments.chains).read_text())
        design = read_def(arguments.def_path)
        sizes = read_lef_sizes(settings["lefs"] + arguments.lef)
        target = TARGETS[settings["level"]]
    except (OSError, ValueError, KeyError, AttributeError) as error:
        results.report("inputs", False, "cannot read the inputs: %s" % error)
        print("%d passed, %d failed" % (results.passed, results.failed))
        return 1

    print("checking %s from %s" % (settings["level"], arguments.def_path), flush=True)
    missing = sorted({component["master"] for component in design["components"].values()} - set(sizes))
    results.report("views", not missing, "%d masters, %d without a LEF%s" % (
        len({component["master"] for component in design["components"].values()}), len(missing),
        (" such as " + missing[0]) if missing else ""))
    if missing:
        print("%d passed, %d failed" % (results.passed, results.failed))
        return 1
    for component in design["components"].values():
        component["block"] = sizes[component["master"]][2] == "BLOCK"

    check_utilization(results, design, settings, sizes, target)
    check_halos(results, design, settings, sizes)
    check_pins(results, design, settings, target)
    check_channel_pins(results, design, settings, sizes)
    check_macros(results, design, settings, sizes, target)
    check_chains(results, design, chains, target)
    check_layers(results, design, settings, target)

    print("%d passed, %d failed" % (results.passed, results.failed))
    return 1 if results.failed else 0


if __name__ == "__main__":
    sys.exit(main())
