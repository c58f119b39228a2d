#!/usr/bin/env python3
"""Floorplan check case: a slice pin on the wrong edge."""

import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[2]
UNITS = 1000
DIE = (0, 0, 22.16, 42.16)
CORE = (1.08, 1.08, 21.08, 41.08)
MOVED_PIN = "serdes_rxd[5]"

# Stretches of each edge, as in the slice's floorplan settings
GROUPS = [
    ("south", 0.02, 0.30, [r"serdes_rxd"]),
    ("south", 0.32, 0.40, [r"rst_line_n", r"scan_in", r"scan_out", r"rst_mac_n"]),
    ("south", 0.42, 0.98, [r"mac_rxd", r"mac_rxc"]),
    ("north", 0.02, 0.44, [r"egr_valid", r"egr_first", r"egr_data", r"egr_ready"]),
    ("north", 0.46, 0.56, [r"clk_core", r"clk_l25", r"clk_l10", r"clk_m25", r"clk_m10", r"test_mode",
                           r"scan_en", r"rst_core_n", r"cfg_.*", r"mac_ready", r"line_ready", r"evt_.*"]),
    ("north", 0.58, 0.98, [r"ing_valid", r"ing_index", r"ing_data"]),
]


def slice_ports():
    """Ports of the slice in bit order, from its RTL."""
    text = (ROOT / "rtl" / "rxpcs_slice.sv").read_text()
    ports = []
    for direction, high, low, name in re.findall(
            r"^\s*(input|output)\s+logic\s*(?:\[(\d+):(\d+)\])?\s*(\w+)", text, re.M):
        if high:
            ports += [("%s[%d]" % (name, bit), direction) for bit in range(int(low), int(high) + 1)]
        else:
            ports.append((name, direction))
    return ports


def dbu(value):
    return int(round(value * UNITS))


def build():
    ports = dict(slice_ports())
    groups = []
    placed = {}
    for edge, start, end, patterns in GROUPS:
        names = [name for name in ports if any(re.fullmatch(pattern, name.split("[")[0]) for pattern in patterns)]
        groups.append({"edge": edge, "from": start, "to": end, "ports": names})
        width = DIE[2] - DIE[0]
        for index, name in enumerate(names):
            x = width * (start + (end - start) * (index + 0.5) / len(names))
            placed[name] = (x, DIE[1] if edge == "south" else DIE[3])

    # Move one SerDes bit to the north edge, over its own stretch
    x, _ = placed[MOVED_PIN]
    placed[MOVED_PIN] = (x, DIE[3])

    flops = ["chain%d_flop%d" % (chain, index) for chain in range(3) for index in range(2)]
    lines = [
        "VERSION 5.8 ;",
        'DIVIDERCHAR "/" ;',
        'BUSBITCHARS "[]" ;',
        "DESIGN rxpcs_slice ;",
        "UNITS DISTANCE MICRONS %d ;" % UNITS,
        "DIEAREA ( %d %d ) ( %d %d ) ;" % tuple(dbu(value) for value in DIE),
        "COMPONENTS %d ;" % len(flops),
    ]
    for index, flop in enumerate(flops):
        lines.append("    - %s SDFHx1_ASAP7_75t_R + PLACED ( %d %d ) N ;"
                     % (flop, dbu(CORE[0] + 2 + 3 * index), dbu(CORE[1] + 0.27 * 4 * index)))
    lines.append("END COMPONENTS")

    lines.append("PINS %d ;" % (len(placed) + 2))
    for net in ("VDD", "VSS"):
        lines.append("    - %s + NET %s + SPECIAL + DIRECTION INOUT + USE %s" % (
            net, net, "POWER" if net == "VDD" else "GROUND"))
        lines.append("      + PORT")
        lines.append("        + LAYER M6 ( %d -144 ) ( %d 144 )" % (-dbu(10), dbu(10)))
        lines.append("        + FIXED ( %d %d ) N ;" % (dbu(11.08), dbu(10 if net == "VDD" else 20)))
    for name, (x, y) in placed.items():
        lines.append("    - %s + NET %s + DIRECTION %s + USE SIGNAL" % (name, name, ports[name].upper()))
        lines.append("      + PORT")
        lines.append("        + LAYER M5 ( -12 0 ) ( 12 76 )")
        lines.append("        + PLACED ( %d %d ) %s ;" % (dbu(x), dbu(y), "N" if y == DIE[1] else "S"))
    lines.append("END PINS")

    lines.append("SPECIALNETS 2 ;")
    for net, y in (("VDD", 10), ("VSS", 20)):
        lines.append("    - %s ( * %s ) + USE %s" % (net, net, "POWER" if net == "VDD" else "GROUND"))
        lines.append("      + ROUTED M6 288 + SHAPE STRIPE ( %d %d ) ( %d %d )" % (
            dbu(CORE[0]), dbu(y), dbu(CORE[2]), dbu(y)))
        lines.append("      NEW M1 18 + SHAPE FOLLOWPIN ( %d %d ) ( %d %d ) ;" % (
            dbu(CORE[0]), dbu(y + 1), dbu(CORE[2]), dbu(y + 1)))
    lines.append("END SPECIALNETS")

    nets = []
    chains = []
    for chain in range(3):
        first, second = "chain%d_flop0" % chain, "chain%d_flop1" % chain
        scan_in, scan_out = "scan_in[%d]" % chain, "scan_out[%d]" % chain
        nets.append("    - %s ( PIN %s ) ( %s SI ) + USE SIGNAL ;" % (scan_in, scan_in, first))
        nets.append("    - chain%d_link ( %s QN ) ( %s SI ) + USE SIGNAL ;" % (chain, first, second))
        nets.append("    - %s ( PIN %s ) ( %s QN ) + USE SIGNAL ;" % (scan_out, scan_out, second))
        chains.append({"domain": ("line", "mac", "core")[chain], "scan_in": scan_in, "scan_out": scan_out,
                       "length": 2, "inverting": False, "flops": [first, second]})
    lines.append("NETS %d ;" % len(nets))
    lines += nets
    lines.append("END NETS")
    lines.append("END DESIGN")

    core_area = (CORE[2] - CORE[0]) * (CORE[3] - CORE[1])
    lefs = ["$FLOW_HOME/platforms/asap7/lef/asap7_tech_1x_201209.lef",
            "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef"]
    settings = {
        "level": "rxpcs_slice", "die": list(DIE), "core": list(CORE),
        "synthesized_area": round(0.52 * core_area, 3), "utilization": 0.52, "aspect_ratio": 2.0,
        "signal_layers": "M2-M6", "top_signal_layer": "M6", "top_supply_layer": "M6",
        "macro_halo": [0, 0, 0, 0], "pin_groups": groups, "lefs": lefs,
    }
    (HERE / "placed.def").write_text("\n".join(lines) + "\n")
    (HERE / "settings.json").write_text(json.dumps(settings, indent=1) + "\n")
    (HERE / "scan_chains.json").write_text(json.dumps({"level": "rxpcs_slice", "chains": chains}, indent=1) + "\n")
    print("wrote placed.def, settings.json and scan_chains.json with %s on the north edge" % MOVED_PIN)


def check():
    command = [sys.executable, str(ROOT / "scripts" / "check_floorplan.py"), "--def", str(HERE / "placed.def"),
               "--settings", str(HERE / "settings.json"), "--chains", str(HERE / "scan_chains.json")]
    result = subprocess.run(command, capture_output=True, text=True)
    print(result.stdout, end="")
    caught = result.returncode == 1 and "FAIL pin_sides" in result.stdout
    print("the checker %s the moved pin" % ("caught" if caught else "missed"))
    return 0 if caught else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--check", action="store_true", help="run the checker on the case, which must fail")
    arguments = parser.parse_args()
    build()
    return check() if arguments.check else 0


if __name__ == "__main__":
    sys.exit(main())
