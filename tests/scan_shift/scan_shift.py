#!/usr/bin/env python3
"""Scan shift stimulus and verdict."""

import argparse
import json
import random
import re
import sys
from pathlib import Path

LEAD_ONES = 32
LEAD_ZEROS = 32
EXTRA_BITS = 64
SHORTEST_MATCH = 64
SHIFT_PORTS = ("test_mode", "scan_en")
PHYSICAL_ONLY = re.compile(r"(FILLER|TAPCELL|DECAP)\w*_ASAP7_75t_\w+$")
CLOCK_GATE = re.compile(r"ICG\w*_ASAP7_75t_\w+$")
BUFFER = re.compile(r"(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"INV\w*_ASAP7_75t_\w+$")
MACRO_MODELS = Path(__file__).resolve().parents[2] / "models"


class NetlistError(Exception):
    pass


def say(text):
    print("scan-shift: " + text, flush=True)


# Read the modules of a netlist
class Module:
    def __init__(self, name, body):
        self.name = name
        self.ports = []
        self.widths = {}
        self.instances = []
        self.assigns = []
        for statement in body.split(";"):
            statement = " ".join(statement.split())
            if not statement:
                continue
            declaration = re.fullmatch(r"(input|output|inout|wire)\s*(?:\[(\d+):(\d+)\])?\s*(\S+)", statement)
            if declaration:
                kind, high, low, name = declaration.groups()
                width = abs(int(high) - int(low)) + 1 if high else 1
                self.widths[name] = (width, int(high or 0), int(low or 0))
                if kind != "wire":
                    self.ports.append((name, kind, width))
                continue
            assign = re.fullmatch(r"assign (\S+) = (\S+)", statement)
            if assign:
                self.assigns.append((assign.group(1), assign.group(2)))
                continue
            instance = re.fullmatch(r"(\S+) (\\\S+|\S+) ?\((.*)\)", statement)
            if not instance:
                raise NetlistError("unparsed statement in %s: %s" % (self.name, statement[:120]))
            cell, instance_name, pin_text = instance.groups()
            pins = {pin: connection.strip() for pin, connection in
                    re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+ ?|[^()\s]*)\s*\)", pin_text)}
            self.instances.append((cell, instance_name, pins))

    # Expand a connection into bit names, most significant first
    def bits(self, expression):
        expression = expression.strip()
        if expression.startswith("{") and expression.endswith("}"):
            result = []
            for part in expression[1:-1].split(","):
                result += self.bits(part)
            return result
        part_select = re.fullmatch(r"([^\\\s\[]\S*)\[(\d+):(\d+)\]", expression)
        if part_select:
            name, high, low = part_select.group(1), int(part_select.group(2)), int(part_select.group(3))
            step = -1 if high >= low else 1
            return ["%s[%d]" % (name, index) for index in range(high, low + step, step)]
        if expression in self.widths and self.widths[expression][0] > 1:
            width, high, low = self.widths[expression]
            step = -1 if high >= low else 1
            return ["%s[%d]" % (expression, index) for index in range(high, low + step, step)]
        return [expression]

    def port_bits(self, direction):
        result = set()
        for name, kind, width in self.ports:
            if kind == direction:
                result.update(self.bits(name) if width > 1 else [name])
        return result


def read_netlist(path):
    text = Path(path).read_text()
    modules = {}
    for match in re.finditer(r"^\s*module\s+(\S+)\s*\((.*?)\);(.*?)^\s*endmodule", text, re.M | re.S):
        modules[match.group(1)] = Module(match.group(1), match.group(3))
    if not modules:
        raise NetlistError("no module in %s" % path)
    return modules


def port_parts(bit):
    match = re.fullmatch(r"(\w+)\[(\d+)\]", bit)
    return (match.group(1), int(match.group(2))) if match else (bit, 0)


def verilog_name(name):
    return "\\" + name.replace("\\", "")


# Read a chain record
def read_chains(path, level):
    data = json.loads(Path(path).read_text())
    if data.get("level") != level:
        raise NetlistError("%s describes level %s, not %s" % (path, data.get("level"), level))
    chains = data.get("chains")
    if not chains:
        raise NetlistError("%s lists no chain" % path)
    for chain in chains:
        for key in ("domain", "scan_in", "scan_out", "length", "inverting", "flops"):
            if key not in chain:
                raise NetlistError("a chain of %s has no %s" % (path, key))
    return chains


# Compare a description with the flops of its netlist
def description_faults(chain, module):
    faults = []
    scan_flops = {name for cell, name, pins in module.instances if cell.startswith("SDF")}
    missing = [flop for flop in chain["flops"] if verilog_name(flop) not in scan_flops and flop not in scan_flops]
    if missing:
        faults.append("%d listed flops are not scan flops of %s (first %s)" % (len(missing), module.name, missing[0]))
    if len(chain["flops"]) != chain["length"]:
        faults.append("length %d but %d flops listed" % (chain["length"], len(chain["flops"])))
    return faults


# Follow buffers and inverters at the top
class BufferGraph:
    def __init__(self, module):
        self.driver = {}
        self.loads = {}
        for cell, name, pins in module.instances:
            if BUFFER.match(cell) or INVERTER.match(cell):
                inverting = bool(INVERTER.match(cell))
                self.link(pins.get("A"), pins.get("Y"), inverting)
        for target, source in module.assigns:
            self.link(source, target, False)
        self.inputs = module.port_bits("input")
        self.outputs = module.port_bits("output")

    def link(self, source, target, inverting):
        if source and target:
            self.driver[target] = (source, inverting)
            self.loads.setdefault(source, []).append((target, inverting))

    def source_port(self, net):
        inverted = False
        for _ in range(1000):
            if net in self.inputs:
                return net, inverted
            if net not in self.driver:
                return None, inverted
            net, inverting = self.driver[net]
            inverted ^= inverting
        return None, inverted

    def sink_ports(self, net):
        found = []
        seen = set()
        frontier = [(net, False)]
        while frontier:
            net, inverted = frontier.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in self.outputs:
                found.append((net, inverted))
            frontier += [(target, inverted ^ inverting) for target, inverting in self.loads.get(net, [])]
        return found


def slice_copy_chains(top, slice_module, slice_chains):
    graph = BufferGraph(top)
    copies = []
    for cell, name, pins in top.instances:
        if cell == slice_module.name:
            number = re.search(r"_(\d+)$", name)
            if not number:
                raise NetlistError("slice copy %s has no number" % name)
            copies.append((int(number.group(1)), name, pins))
    if not copies:
        raise NetlistError("%s holds no instance of %s" % (top.name, slice_module.name))
    per_copy = len(slice_chains)
    chains = []
    for copy_index, copy_name, pins in sorted(copies):
        for chain_index, chain in enumerate(slice_chains):
            faults = []
            expected_in = "scan_in_ch[%d]" % (per_copy * copy_index + chain_index)
            expected_out = "scan_out_ch[%d]" % (per_copy * copy_index + chain_index)
            inverted = bool(chain["inverting"])

            # Follow the slice's scan input back to a port
            in_name, in_bit = port_parts(chain["scan_in"])
            in_nets = top.bits(pins.get(in_name, ""))
            in_width = slice_module.widths[in_name][0]
            if len(in_nets) != in_width:
                raise NetlistError("%s/%s has %d nets for %d bits" % (copy_name, in_name, len(in_nets), in_width))
            port, inverting = graph.source_port(in_nets[in_width - 1 - in_bit])
            if port is None:
                faults.append("%s/%s is not driven from a port through buffers" % (copy_name, chain["scan_in"]))
                port = expected_in
            elif port != expected_in:
                faults.append("%s/%s is driven from %s, not %s" % (copy_name, chain["scan_in"], port, expected_in))
            inverted ^= inverting
            scan_in = port

            # Follow the slice's scan output forward to a port
            out_name, out_bit = port_parts(chain["scan_out"])
            out_nets = top.bits(pins.get(out_name, ""))
            out_width = slice_module.widths[out_name][0]
            if len(out_nets) != out_width:
                raise NetlistError("%s/%s has %d nets for %d bits" % (copy_name, out_name, len(out_nets), out_width))
            sinks = graph.sink_ports(out_nets[out_width - 1 - out_bit])
            scan_out = expected_out
            if len(sinks) != 1:
                faults.append("%s/%s reaches %d ports through buffers" % (copy_name, chain["scan_out"], len(sinks)))
            else:
                scan_out, inverting = sinks[0]
                inverted ^= inverting
                if scan_out != expected_out:
                    faults.append("%s/%s drives %s, not %s" % (copy_name, chain["scan_out"], scan_out, expected_out))

            chains.append({
                "name": "%s chain %d" % (copy_name, chain_index),
                "domain": chain["domain"], "scan_in": scan_in, "scan_out": scan_out,
                "length": chain["length"], "inverting": inverted, "faults": faults,
                "slice_chain": chain_index,
            })
    return chains


# Find a model for every cell
def write_models(modules, kit_models, output):
    modelled = set(re.findall(r"^module\s+(\w+)", Path(kit_models).read_text(), re.M))
    connected = {}
    for module in modules.values():
        for cell, name, pins in module.instances:
            connected[cell] = connected.get(cell, False) or bool(pins)
    kit = [cell for cell in connected if cell in modelled]
    clock_gates = []
    physical = []
    macros = []
    for cell in sorted(connected):
        if cell in modelled or cell in modules:
            continue
        if CLOCK_GATE.match(cell):
            clock_gates.append(cell)
        elif PHYSICAL_ONLY.match(cell) and not connected[cell]:
            physical.append(cell)
        elif (MACRO_MODELS / (cell + ".sv")).is_file():
            macros.append(str(MACRO_MODELS / (cell + ".sv")))
        else:
            raise NetlistError("no simulation model for cell %s" % cell)

    lines = ["// Cells without a Liberty function, written by tests/scan_shift/scan_shift.py", ""]
    if clock_gates:
        lines.append('`include "clock_gate_model.svh"')
        lines += ["`SCAN_SHIFT_CLOCK_GATE(%s)" % cell for cell in clock_gates]
        lines.append("")
    lines += ["module %s;\nendmodule" % cell for cell in physical]
    Path(output).write_text("\n".join(lines) + "\n")
    say("cell types: %d from the Liberty, %d clock gates, %d without function, %d macros"
        % (len(kit), len(clock_gates), len(physical), len(macros)))
    return macros


# Write the testbench's sizes and the instance under test
def write_instance(module, chains, cycles, folder):
    ports = {name: (kind, width) for name, kind, width in module.ports}
    for name in ("clk_core",) + SHIFT_PORTS:
        if ports.get(name) != ("input", 1):
            raise NetlistError("%s has no 1-bit input %s" % (module.name, name))

    # Lay the scan ports side by side in the testbench's vectors
    offsets = {"scan_in": {}, "scan_out": {}}
    widths = {}
    for side, direction in (("scan_in", "input"), ("scan_out", "output")):
        width = 0
        for chain in chains:
            name, bit = port_parts(chain[side])
            if name not in ports or ports[name][0] != direction or bit >= ports[name][1]:
                raise NetlistError("%s has no %s %s" % (module.name, direction, chain[side]))
            if name not in offsets[side]:
                offsets[side][name] = width
                width += ports[name][1]
            chain[side + "_index"] = offsets[side][name] + bit
        taken = [chain[side + "_index"] for chain in chains]
        for chain in chains:
            sharing = [other["name"] for other in chains if other[side + "_index"] == chain[side + "_index"]]
            if len(sharing) > 1:
                raise NetlistError("%s is shared by %s" % (chain[side], " and ".join(sharing)))
        if len(taken) != width:
            raise NetlistError("%d %s bits but %d chains" % (width, side, len(taken)))
        widths[side] = width

    connections = []
    held_high = []
    held_low = []
    for name, kind, width in module.ports:
        side = "scan_in" if kind == "input" else "scan_out"
        if name in offsets[side]:
            low = offsets[side][name]
            connections.append(".%s(%s[%d:%d])" % (name, side, low + width - 1, low))
        elif kind != "input":
            connections.append(".%s()" % name)
        elif name == "clk_core":
            connections.append(".clk_core(clk_core)")
        elif name in SHIFT_PORTS or name.endswith("_n") or name.endswith("resetn"):
            connections.append(".%s('1)" % name)
            held_high.append(name)
        else:
            connections.append(".%s('0)" % name)
            held_low.append(name)
    say("held high: " + ", ".join(held_high))
    say("held low: %d inputs, clocks %s" % (len(held_low), ", ".join(name for name in held_low if name.startswith("clk"))))

    Path(folder, "scan_shift_sizes.svh").write_text(
        "// Sizes, written by tests/scan_shift/scan_shift.py\n"
        "localparam int CYCLES = %d;\nlocalparam int IN_BITS = %d;\nlocalparam int OUT_BITS = %d;\n"
        % (cycles, widths["scan_in"], widths["scan_out"]))
    Path(folder, "scan_shift_dut.svh").write_text(
        "// Instance under test, written by tests/scan_shift/scan_shift.py\n"
        "%s dut (\n  %s\n);\n" % (module.name, ",\n  ".join(connections)))
    return widths["scan_in"], widths["scan_out"]


# Give each chain its own stream, so that a crossed chain shows
def stream(chain, cycles):
    generator = random.Random("scan-shift " + chain["scan_in"])
    bits = "1" * LEAD_ONES + "0" * LEAD_ZEROS
    return bits + "".join(generator.choice("01") for _ in range(cycles - len(bits)))


def prepare(arguments):
    folder = Path(arguments.folder)
    folder.mkdir(parents=True, exist_ok=True)
    say("reading %s" % arguments.netlist)
    modules = read_netlist(arguments.netlist)
    if arguments.level not in modules:
        raise NetlistError("%s defines no module %s" % (arguments.netlist, arguments.level))
    level = modules[arguments.level]
    chains = []
    for index, chain in enumerate(read_chains(arguments.chains, arguments.level)):
        chains.append(dict(chain, name="chain %d" % index, faults=description_faults(chain, level)))
    for chain in chains:
        del chain["flops"]

    # Add the chains of every slice copy at the top
    if arguments.slice_netlist:
        say("reading %s" % arguments.slice_netlist)
        slice_modules = read_netlist(arguments.slice_netlist)
        if "rxpcs_slice" not in slice_modules:
            raise NetlistError("%s defines no module rxpcs_slice" % arguments.slice_netlist)
        slice_module = slice_modules["rxpcs_slice"]
        slice_chains = read_chains(arguments.slice_chains, "rxpcs_slice")
        slice_faults = [description_faults(chain, slice_module) for chain in slice_chains]
        for chain in slice_copy_chains(level, slice_module, slice_chains):
            chain["faults"] = slice_faults[chain.pop("slice_chain")] + chain["faults"]
            chains.append(chain)
        modules.update(slice_modules)

    cycles = 2 * max(chain["length"] for chain in chains) + EXTRA_BITS
    in_bits, out_bits = write_instance(level, chains, cycles, folder)
    macros = write_models(modules, arguments.kit_models, folder / "kit_extra.sv")
    (folder / "macros.f").write_text("".join(path + "\n" for path in macros))

    # Write one stimulus word per clock, scan_in[0] rightmost
    columns = [["0"] * cycles for _ in range(in_bits)]
    for chain in chains:
        columns[chain["scan_in_index"]] = list(stream(chain, cycles))
    with open(folder / "stimulus.mem", "w") as memory:
        for cycle in range(cycles):
            memory.write("".join(columns[bit][cycle] for bit in reversed(range(in_bits))) + "\n")
    (folder / "chains.json").write_text(json.dumps(
        {"level": arguments.level, "cycles": cycles, "in_bits": in_bits, "out_bits": out_bits, "chains": chains}, indent=1))
    say("%d chains, longest %d flops, %d clocks" % (len(chains), max(chain["length"] for chain in chains), cycles))


# Judge each chain
def describe_output(observed, start):
    unknown = sum(1 for bit in observed if bit not in "01")
    if unknown:
        return "%d unknown output bits" % unknown
    settled = len(observed.rstrip(observed[-1]))
    if len(observed) - settled >= SHORTEST_MATCH:
        return "the output stays at %s from clock %d on" % (observed[-1], start + settled)
    return "the pattern is not seen at the output"


def judge(chain, sent, observed, cycles):
    length = chain["length"]
    inverted = sent.translate(str.maketrans("01", "10"))
    expected = inverted if chain["inverting"] else sent
    if length < cycles and observed[length:] == expected[:cycles - length]:
        return []
    window = observed[length:]
    wrong = sum(1 for got, want in zip(window, expected) if got != want)
    reason = "%d of %d bits wrong after %d clocks" % (wrong, len(window), length)

    # Find where the pattern does come out, if anywhere
    for delay in range(0, cycles - SHORTEST_MATCH + 1):
        for polarity, candidate in (("not inverting", sent), ("inverting", inverted)):
            if observed[delay:] == candidate[:cycles - delay]:
                return [reason, "the pattern comes out after %d clocks, %s" % (delay, polarity)]
    return [reason, describe_output(observed[length:], length)]


def check(arguments):
    table = json.loads(Path(arguments.table).read_text())
    cycles, in_bits, out_bits = table["cycles"], table["in_bits"], table["out_bits"]
    stimulus = Path(arguments.stimulus).read_text().split()
    response = Path(arguments.response).read_text().split()
    if len(stimulus) != cycles or any(len(word) != in_bits for word in stimulus):
        raise NetlistError("stimulus is not %d words of %d bits" % (cycles, in_bits))
    if len(response) != cycles or any(len(word) != out_bits for word in response):
        raise NetlistError("response has %d words, expected %d of %d bits" % (len(response), cycles, out_bits))
    response = [word.lower() for word in response]

    passed = 0
    rows = []
    for chain in table["chains"]:
        sent = "".join(word[in_bits - 1 - chain["scan_in_index"]] for word in stimulus)
        observed = "".join(word[out_bits - 1 - chain["scan_out_index"]] for word in response)
        faults = chain["faults"] + judge(chain, sent, observed, cycles)
        passed += not faults
        rows.append((chain, faults))

    name_width = max(len(chain["name"]) for chain, _ in rows)
    port_width = max(len(chain["scan_in"]) + len(chain["scan_out"]) + 4 for chain, _ in rows)
    say("%-*s  %-*s  %-6s  %6s  %-9s  %s" % (name_width, "chain", port_width, "ports", "domain", "length",
                                              "inverting", "result"))
    for chain, faults in rows:
        ports = "%s -> %s" % (chain["scan_in"], chain["scan_out"])
        say("%-*s  %-*s  %-6s  %6d  %-9s  %s" % (name_width, chain["name"], port_width, ports, chain["domain"],
                                                  chain["length"], "yes" if chain["inverting"] else "no",
                                                  "FAIL" if faults else "PASS"))
        for fault in faults:
            say("    " + fault)
    say("%d of %d chains pass" % (passed, len(rows)))
    return passed == len(rows)


# Spoil the inputs, for a run that must fail
def scan_input(text, flop):
    start = text.find(" " + flop + " ")
    if start < 0:
        raise NetlistError("flop %s not found" % flop)
    end = text.index(";", start)
    connection = re.search(r"\.SI\(\s*(\\\S+ ?|[^()\s]*)\s*\)", text[start:end])
    if not connection:
        raise NetlistError("flop %s has no SI pin" % flop)
    return start + connection.start(), start + connection.end(), connection.group(1).strip()


def set_scan_input(text, flop, net):
    start, end, old = scan_input(text, flop)
    return text[:start] + ".SI(%s)" % net + text[end:], old


def make_fault(arguments):
    folder = Path(arguments.folder)
    folder.mkdir(parents=True, exist_ok=True)
    data = json.loads(Path(arguments.chains).read_text())
    chain = data["chains"][0]
    netlist = folder / "netlist.v"
    chains = folder / "scan_chains.json"
    if arguments.kind == "length":
        chain["length"] += 1
        chains.write_text(json.dumps(data))
        netlist.write_text(Path(arguments.netlist).read_text())
        say("fault: length of chain 0 (%s) given as %d" % (chain["scan_in"], chain["length"]))
    else:
        text = Path(arguments.netlist).read_text()
        flops = [verilog_name(flop) for flop in chain["flops"]]
        middle = len(flops) // 2
        if arguments.kind == "tie":
            text, old = set_scan_input(text, flops[middle], "1'b0")
            say("fault: SI of %s (flop %d of chain 0) tied low instead of %s" % (flops[middle], middle, old))
        else:
            bypass = scan_input(text, flops[middle])[2]
            text, old = set_scan_input(text, flops[middle + 1], bypass)
            say("fault: flop %d of chain 0 bypassed, SI of %s moved from %s to %s"
                % (middle, flops[middle + 1], old, bypass))
        netlist.write_text(text)
        chains.write_text(Path(arguments.chains).read_text())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("prepare")
    command.add_argument("--level", required=True)
    command.add_argument("--netlist", required=True)
    command.add_argument("--chains", required=True)
    command.add_argument("--slice-netlist")
    command.add_argument("--slice-chains")
    command.add_argument("--kit-models", required=True)
    command.add_argument("--folder", required=True)
    command = commands.add_parser("check")
    command.add_argument("--table", required=True)
    command.add_argument("--stimulus", required=True)
    command.add_argument("--response", required=True)
    command = commands.add_parser("fault")
    command.add_argument("kind", choices=("length", "tie", "bypass"))
    command.add_argument("--netlist", required=True)
    command.add_argument("--chains", required=True)
    command.add_argument("--folder", required=True)
    arguments = parser.parse_args()
    try:
        if arguments.command == "prepare":
            prepare(arguments)
        elif arguments.command == "check":
            return 0 if check(arguments) else 1
        else:
            make_fault(arguments)
    except (NetlistError, OSError, ValueError, KeyError) as error:
        say("error: %s" % error)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
