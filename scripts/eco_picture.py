#!/usr/bin/env python3
"""Layout picture of a functional ECO: the routed GDS with the ECO's cells marked.

The Makefile no longer uses this script, which runs at commit 55af12e.

Reads the DEF before and after the ECO and marks every cell that the ECO added or resized:
red for the cells of the functional ECO (named with the given prefix), yellow for the others,
which the timing ECO adds or resizes. Fillers, taps and decaps are left out, since the ECO
removes and puts back the fillers. Only metal 3 and 4 and the cells' boundary are drawn, so
that the marks stay visible. Needs the klayout Python module.

  eco_picture.py --before A.def --after B.def --gds B.gds --out picture.png [--prefix eco1_] [--zoom MARGIN]
"""

import argparse
import re
import sys

SKIP = ("FILLER", "TAPCELL", "DECAP")
LAYERS = {(30, 0), (40, 0), (235, 0)}


def components(path):
    """Instance name -> (master, x, y, orient) of every placed cell but fillers, taps and decaps."""
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        sys.exit(f"eco_picture: no UNITS line in {path}")
    scale = float(units.group(1))
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS")
    if start < 0 or end < 0:
        sys.exit(f"eco_picture: no COMPONENTS section in {path}")
    cells = {}
    for entry in text[start:end].split(";")[1:]:
        match = re.match(r"\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", entry, re.S)
        if not match:
            if entry.strip():
                sys.exit(f"eco_picture: unparsed component in {path}: {entry.strip()[:80]}")
            continue
        name, master, x, y, orient = match.groups()
        if master.startswith(SKIP):
            continue
        cells[name] = (master, int(x) / scale, int(y) / scale, orient)
    if not cells:
        sys.exit(f"eco_picture: no cells read from {path}")
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--mark", type=float, default=2.5, help="side of a mark in um")
    parser.add_argument("--width", type=int, default=2400)
    parser.add_argument("--zoom", type=float, metavar="MARGIN",
                        help="show only the functional ECO's cells and this margin in um around them")
    args = parser.parse_args()

    import klayout.db as db
    import klayout.lay as lay

    before = components(args.before)
    after = components(args.after)
    functional = [n for n in after if n not in before and n.startswith(args.prefix)]
    timing = [n for n in after if n not in before and not n.startswith(args.prefix)]
    timing += [n for n in after if n in before and after[n][0] != before[n][0]]
    if not functional:
        sys.exit(f"eco_picture: no cell named {args.prefix}* was added")

    view = lay.LayoutView()
    view.load_layout(args.gds, True)
    view.max_hier()
    layer = view.begin_layers()
    while not layer.at_end():
        props = layer.current()
        props.visible = (props.source_layer, props.source_datatype) in LAYERS
        view.set_layer_properties(layer, props)
        layer.next()
    die = view.cellview(0).layout().top_cell().dbbox()
    if args.zoom is not None:
        xs = [after[name][1] for name in functional]
        ys = [after[name][2] for name in functional]
        die = db.DBox(min(xs), min(ys), max(xs), max(ys)).enlarged(args.zoom, args.zoom)
        view.zoom_box(die)
    else:
        view.zoom_box(die.enlarged(die.width() / 100, die.width() / 100))

    markers = []
    for names, color in ((timing, 0xffd000), (functional, 0xff2020)):
        for name in names:
            _, x, y, _ = after[name]
            marker = lay.Marker(view)
            marker.set(db.DBox(x - args.mark / 2, y - args.mark / 2, x + args.mark / 2, y + args.mark / 2))
            marker.color = color
            marker.frame_color = color
            marker.line_width = 1
            marker.dither_pattern = 0
            markers.append(marker)
    height = int(args.width * die.height() / die.width())
    view.save_image(args.out, args.width, height)
    print(f"eco_picture: wrote {args.out}: {len(functional)} cells of the functional ECO (red), "
          f"{len(timing)} added or resized by the timing ECO (yellow)")


if __name__ == "__main__":
    main()
