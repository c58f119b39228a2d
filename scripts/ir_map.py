#!/usr/bin/env python3
# Supply drop maps and layer figures

import argparse
import array
import bisect
import csv
import re
import struct
import sys
import zlib


def fail(message):
    print(f"ir-map: {message}")
    print("ir-map: FAIL")
    sys.exit(1)


parser = argparse.ArgumentParser()
source = parser.add_mutually_exclusive_group(required=True)
source.add_argument("--voltages", help="instance pin voltages, ir/NET.voltage.csv of a sign-off run")
source.add_argument("--nodes", help="solved supply network, a binary SPICE raw file of one operating point")
parser.add_argument("--supply", type=float, required=True, help="the net's ideal voltage in V")
parser.add_argument("--reference", type=float, help="voltage that a drop in percent refers to (with --nodes)")
parser.add_argument("--width", type=float, help="die width in um (with --voltages)")
parser.add_argument("--height", type=float, help="die height in um (with --voltages)")
parser.add_argument("--regions", help="die and SRAM outlines, from the layer analysis (with --nodes)")
parser.add_argument("--check-pins", help="pin voltages of the same analysis, to compare with the nodes")
parser.add_argument("--net", default="", help="net name for the reports")
parser.add_argument("--layers", help="writes the worst drop of each layer here (with --nodes)")
parser.add_argument("--bin", type=float, default=1.4, help="bin size in um")
parser.add_argument("--scale-mv", type=float, required=True, help="drop shown in full red, in mV")
parser.add_argument("--label", default="", help="what made the map, stored in the PNG")
parser.add_argument("--out", required=True)
args = parser.parse_args()


def read_raw(path):
    """Node names and voltages of a one-point binary raw file."""
    try:
        with open(path, "rb") as file:
            header = {}
            names = []
            line = file.readline()
            while line and not line.startswith(b"Variables:"):
                key, _, value = line.decode().partition(":")
                header[key.strip()] = value.strip()
                line = file.readline()
            if header.get("Flags") != "real" or header.get("No. Points") != "1":
                fail(f"{path}: not a real operating point ({header})")
            count = int(header["No. Variables"])
            for _ in range(count):
                fields = file.readline().decode().split()
                if len(fields) != 3:
                    fail(f"{path}: unparsed variable line {fields}")
                names.append(fields[1])
            if file.readline() != b"Binary:\n":
                fail(f"{path}: no binary section after {count} variables")
            values = array.array("d")
            values.frombytes(file.read())
    except (OSError, KeyError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    if len(values) != count:
        fail(f"{path}: {len(values)} values for {count} variables")
    return names, values


def read_regions(path):
    regions = []
    units = None
    try:
        with open(path) as file:
            for number, line in enumerate(file, start=1):
                fields = line.rstrip("\n").split("\t")
                if number == 1:
                    match = re.match(r"# (\d+) database units per micron$", line.strip())
                    if not match:
                        fail(f"{path}:1: no database units")
                    units = int(match.group(1))
                    continue
                if number == 2 and fields[0] == "name":
                    continue
                try:
                    box = tuple(round(float(value) * units) for value in fields[2:6])
                except ValueError:
                    fail(f"{path}:{number}: unparsed line {fields}")
                if len(fields) != 6:
                    fail(f"{path}:{number}: unparsed line {fields}")
                regions.append((fields[0], fields[1], box))
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not regions or regions[0][0] != "die":
        fail(f"{path} does not begin with the die")
    return units, regions


def read_pins(path):
    """Rows of a pin voltage file: instance, layer, x and y in um, volts."""
    pins = []
    try:
        with open(path, newline="") as file:
            reader = csv.reader(file)
            header = next(reader, [])
            if header[:6] != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
                fail(f"{path}: unexpected header {header}")
            for line, row in enumerate(reader, start=2):
                try:
                    pins.append((row[0], row[2], float(row[3]), float(row[4]), float(row[5])))
                except (IndexError, ValueError):
                    fail(f"{path}:{line}: unparsed line {row}")
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not pins:
        fail(f"{path} holds no pin")
    return pins


# Gather points as (drop in mV, x um, y um, name)
points = []
label = args.net or "net"
if args.voltages:
    if args.width is None or args.height is None:
        fail("--voltages needs --width and --height")
    width, height = args.width, args.height
    for instance, _, x, y, volts in read_pins(args.voltages):
        if not (0 <= x <= width and 0 <= y <= height):
            fail(f"{args.voltages}: point ({x}, {y}) of {instance} lies off the die")
        points.append((abs(args.supply - volts) * 1000, x, y, instance))
else:
    if not args.regions or args.reference is None:
        fail("--nodes needs --regions and --reference")
    units, regions = read_regions(args.regions)
    die_box = regions[0][2]
    width, height = die_box[2] / units, die_box[3] / units
    names, values = read_raw(args.nodes)
    print(f"ir-map: {label}: read {len(names)} variables of {args.nodes}")

    # Split the node names into layer and place; the sources' currents are skipped
    node_pattern = re.compile(r"v\((iterm)?node_m(\d+)_(-?\d+)_(-?\d+)\)$")
    by_layer = {}
    voltage_at = {}
    for name, volts in zip(names, values):
        match = node_pattern.match(name)
        if not match:
            if name.startswith("i("):
                continue
            fail(f"{args.nodes}: unparsed node {name}")
        layer = int(match.group(2))
        x, y = int(match.group(3)), int(match.group(4))
        drop = abs(args.supply - volts) * 1000
        by_layer.setdefault(layer, []).append((drop, x, y))
        if match.group(1):
            voltage_at[(x, y)] = volts
        points.append((drop, x / units, y / units, name))
    if not by_layer:
        fail(f"{args.nodes} holds no node")

    # Compare the solved pin nodes with the analysis's own pin voltages
    if args.check_pins:
        matched = 0
        worst = (0.0, "")
        for instance, layer, x, y, volts in read_pins(args.check_pins):
            key = (round(x * units), round(y * units))
            if layer != "M1" or key not in voltage_at:
                continue
            matched += 1
            difference = abs(voltage_at[key] - volts) * 1000
            if difference > worst[0]:
                worst = (difference, instance)
        if matched < len(voltage_at) // 2:
            fail(f"only {matched} of {len(voltage_at)} pin nodes are in {args.check_pins}")
        # The pin file rounds to 1 uV, and pins that lie on one spot share a node in the deck
        if worst[0] > 0.01:
            fail(f"{label}: pin voltage of {worst[1]} differs from the solved network by {worst[0]:.4f} mV")
        print(f"ir-map: {label}: {matched} pins agree with the solved network within {worst[0]:.4f} mV")

    # Worst drop of each layer over the die and over each SRAM, with the nodes sorted by x
    for nodes in by_layer.values():
        nodes.sort(key=lambda node: node[1])
    node_x = {layer: [node[1] for node in nodes] for layer, nodes in by_layer.items()}

    # A layer without a node over an SRAM, such as M9 between sparse straps, is taken over the
    # outline grown in steps of 1, 2, 4 ... 64 um until it holds one; the growth is reported.
    def worst_by_layer(box, layers=None, grow=False):
        result = {}
        for layer in layers or by_layer:
            nodes = by_layer[layer]
            for margin in [0, 1, 2, 4, 8, 16, 32, 64] if grow else [0]:
                reach = margin * units
                start = bisect.bisect_left(node_x[layer], box[0] - reach)
                end = bisect.bisect_right(node_x[layer], box[2] + reach)
                inside = [node for node in nodes[start:end] if box[1] - reach <= node[2] <= box[3] + reach]
                if inside:
                    result[layer] = (max(inside), len(inside), margin)
                    break
        return result

    die = worst_by_layer(die_box)

    # Follow the worst cell's path through a window one M7 strap pitch either side of it
    lowest = min(by_layer)
    (_, cell_x, cell_y), _, _ = die[lowest]
    window = 10.8 * units
    cell_box = (cell_x - window, cell_y - window, cell_x + window, cell_y + window)
    cell = worst_by_layer(cell_box, grow=True)

    srams = []
    for name, master, box in regions[1:]:
        layers = worst_by_layer(box, [4])
        if 4 not in layers:
            fail(f"no M4 node of {args.net} over {name}")
        layers.update(worst_by_layer(box, [layer for layer in by_layer if layer > 4], grow=True))
        srams.append((layers[4][0][0], name, master, layers))
    srams.sort(reverse=True)
    sram_drop, sram_name, sram_master, sram = srams[0]

    def layer_text(layers, layer):
        if layer not in layers:
            return "      -             "
        (drop, x, y), _, margin = layers[layer]
        text = f"{drop:7.3f} ({x / units:5.1f}, {y / units:5.1f})"
        return text + (f" grown {margin} um" if margin else "")

    print(f"ir-map: {label}: worst drop by layer in mV ({args.reference:g} V is 100%), at (x, y) in um")
    print(f"ir-map:   layer  die                    worst cell +/-10.8 um      worst SRAM {sram_name}")
    for layer in sorted(die, reverse=True):
        columns = (layer_text(die, layer), f"{layer_text(cell, layer):26}", layer_text(sram, layer))
        print(f"ir-map:   M{layer:<5} " + "   ".join(columns))
    percent = 100 * sram_drop / 1000 / args.reference
    print(f"ir-map: {label}: worst SRAM {sram_name} at {sram_drop:.3f} mV on its M4 pins ({percent:.2f}%)")
    for drop, name, _, _ in srams[1:4]:
        print(f"ir-map:   next {name} at {drop:.3f} mV")

    # Write every region's layers, the die first and the SRAMs from the worst
    if args.layers:
        with open(args.layers, "w") as out:
            out.write(f"# {label}: worst drop of each layer in mV by region\n")
            out.write("region\tmaster\tlayer\tdrop_mv\tx_um\ty_um\tnodes\tgrown_um\n")
            ordered = [("die", "-", die), ("worst cell +/-10.8 um", "-", cell)]
            ordered += [(name, master, layers) for _, name, master, layers in srams]
            for name, master, layers in ordered:
                for layer in sorted(layers, reverse=True):
                    (drop, x, y), count, margin = layers[layer]
                    out.write(f"{name}\t{master}\tM{layer}\t{drop:.4f}\t{x / units:.3f}\t{y / units:.3f}\t"
                              f"{count}\t{margin}\n")
        print(f"ir-map: wrote {args.layers}")

if not points:
    fail("no point to draw")

# Keep the worst drop of each bin
columns = int(width / args.bin) + 1
rows_count = int(height / args.bin) + 1
worst = [[-1.0] * columns for _ in range(rows_count)]
peak = max(points)
for drop, x, y, _ in points:
    column = min(max(int(x / args.bin), 0), columns - 1)
    row_index = min(max(int(y / args.bin), 0), rows_count - 1)
    if drop > worst[row_index][column]:
        worst[row_index][column] = drop


# Colour a drop from blue through green and yellow to red; bins without a point stay grey
def colour(drop):
    if drop < 0:
        return (64, 64, 64)
    level = min(drop / args.scale_mv, 1.0)
    stops = [(0.0, (0, 0, 160)), (0.33, (0, 170, 60)), (0.66, (240, 220, 0)), (1.0, (220, 0, 0))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if level <= high:
            part = (level - low) / (high - low)
            return tuple(int(a + (b - a) * part) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


# Write the PNG, north up, with a 2 pixel bin and a colour scale from 0 to full red below the map
scale = 2
raw = bytearray()
for row_index in reversed(range(rows_count)):
    line = bytearray()
    for column in range(columns):
        line.extend(bytes(colour(worst[row_index][column])) * scale)
    for _ in range(scale):
        raw.append(0)
        raw.extend(line)
image_width = columns * scale
bar = bytearray()
for pixel in range(image_width):
    bar.extend(bytes(colour(args.scale_mv * pixel / (image_width - 1))))
for index in range(12):
    raw.append(0)
    raw.extend(bytes([255, 255, 255]) * image_width if index < 4 else bar)


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


description = (f"{args.net + ' ' if args.net else ''}static IR drop, worst of each {args.bin:g} um bin, "
               f"blue 0 to red {args.scale_mv:g} mV (scale below the map), grey no point")
with open(args.out, "wb") as out:
    out.write(b"\x89PNG\r\n\x1a\n")
    out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", image_width, rows_count * scale + 12, 8, 2, 0, 0, 0)))
    for key, text in (("Title", description), ("Source", args.label or (args.voltages or args.nodes))):
        out.write(chunk(b"tEXt", key.encode() + b"\0" + text.encode("latin-1", "replace")))
    out.write(chunk(b"IDAT", zlib.compress(bytes(raw), 9)))
    out.write(chunk(b"IEND", b""))
print(f"ir-map: {len(points)} points, worst {peak[0]:.2f} mV at {peak[3]} ({peak[1]:.1f}, {peak[2]:.1f}), "
      f"full red at {args.scale_mv:g} mV")
print(f"ir-map: wrote {args.out}")
