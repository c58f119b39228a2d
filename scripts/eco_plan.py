#!/usr/bin/env python3
"""Registers that a functional patch changes, from two synthesized netlists."""

import argparse
import gzip
import random
import json
import re
import sys
from collections import defaultdict

# Output pins of the kit's cells; a pin of any other cell is a pin of a macro or block
CELL_OUTPUTS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L"}
CELL_SUFFIX = "_ASAP7_75t_"
CLOCK_PINS = {"CLK"}

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);\s*$", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


def plain(name):
    return name[1:] if name.startswith("\\") else name


# Read the logic function of each cell's outputs from Liberty
def read_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and cell and pin:
                    expression = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    functions[(cell, pin)] = compile(expression, f"{cell}/{pin}", "eval")
    return functions


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        self.driver = {}
        self.cells = {}
        self.registers = {}
        self.assigns = {}
        self.macro_pins = defaultdict(list)
        for match in re.finditer(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", text, re.M):
            self.assigns[match.group(1)] = match.group(2)
        for match in INSTANCE.finditer(text):
            cell, name, body = match.groups()
            if cell in KEYWORDS:
                continue
            name = plain(name)
            pins = {}
            for pin, value in CONNECTION.findall(body):
                value = value.strip()
                if value.startswith("{"):
                    bits = [bit.strip() for bit in value[1:-1].split(",")]
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = bit
                else:
                    pins[pin] = value
            is_cell = CELL_SUFFIX in cell
            self.cells[name] = (cell, pins, is_cell)
            if not is_cell:
                for pin, net in pins.items():
                    self.macro_pins[net].append(f"{name}/{pin}")
            if is_cell:
                for pin, net in pins.items():
                    if pin in CELL_OUTPUTS:
                        self.driver[net] = (name, pin)
                if CLOCK_PINS & pins.keys() and "D" in pins:
                    self.registers[name] = pins["D"]

    # Name a cone's leaf so that both netlists give it the same name
    def leaf(self, net):
        if net in self.driver:
            name, pin = self.driver[net]
            return f"{name}/{pin}"
        if net in self.assigns:
            return self.leaf(self.assigns[net])
        if net in self.macro_pins:
            return "|".join(sorted(self.macro_pins[net]))
        return plain(net)

    # Value of a net over the patterns that its cone's leaves take
    def value(self, net, patterns, functions, cache):
        if net in cache:
            return cache[net]
        if net in self.assigns:
            result = self.value(self.assigns[net], patterns, functions, cache)
        elif net not in self.driver:
            result = patterns[self.leaf(net)]
        else:
            name, pin = self.driver[net]
            cell, pins, _ = self.cells[name]
            if pin in {"H", "L"}:
                result = patterns["1'b1" if pin == "H" else "1'b0"]
            elif name in self.registers:
                result = patterns[f"{name}/{pin}"]
            else:
                inputs = {input_pin: self.value(input_net, patterns, functions, cache)
                          for input_pin, input_net in pins.items() if input_pin not in CELL_OUTPUTS}
                result = eval(functions[(cell, pin)], {}, inputs)
        cache[net] = result
        return result

    # Registers, ports and macro pins that a register's next state reads
    def support(self, register):
        seen = set()
        leaves = set()
        stack = [self.registers[register]]
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in self.assigns:
                stack.append(self.assigns[net])
                continue
            if net not in self.driver:
                leaves.add(self.leaf(net))
                continue
            name, pin = self.driver[net]
            cell, pins, _ = self.cells[name]
            if pin in {"H", "L"}:
                leaves.add("1'b1" if pin == "H" else "1'b0")
                continue
            if name in self.registers:
                leaves.add(f"{name}/{pin}")
                continue
            stack.extend(net for input_pin, net in pins.items() if input_pin not in CELL_OUTPUTS)
        return leaves


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="netlist of the released RTL")
    parser.add_argument("--after", required=True, help="netlist of the patched RTL")
    parser.add_argument("--liberty", nargs="+", required=True, help="the cells' Liberty files")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    print(f"eco plan: reading {args.before} and {args.after}", flush=True)
    before = Netlist(args.before)
    after = Netlist(args.after)
    if set(before.registers) != set(after.registers):
        added = sorted(set(after.registers) - set(before.registers))
        removed = sorted(set(before.registers) - set(after.registers))
        print(f"eco plan: FAIL, the patch adds registers {added[:5]} and removes {removed[:5]}; "
              "this plan handles changes of next state only")
        return 1

    # Compare each register's next state where its support changed: over every pattern of its
    # leaves up to 20 of them, otherwise over random ones
    functions = read_functions(args.liberty)
    changed = {}
    structural = 0
    sampled = 0
    for register in sorted(before.registers):
        old = before.support(register)
        new = after.support(register)
        if old == new:
            continue
        structural += 1
        leaves = sorted(old | new | {"1'b0", "1'b1"})
        if len(leaves) <= 22:
            count = max(8, 1 << (len(leaves) - 2))
            patterns = {}
            for index, leaf in enumerate(leaf for leaf in leaves if leaf not in ("1'b0", "1'b1")):
                patterns[leaf] = truth_column(index, count)
        else:
            count = 1 << 14
            generator = random.Random(register)
            patterns = {leaf: generator.getrandbits(count) for leaf in leaves}
            sampled += 1
        mask = (1 << count) - 1
        patterns["1'b0"] = 0
        patterns["1'b1"] = mask
        value_before = before.value(before.registers[register], patterns, functions, {}) & mask
        value_after = after.value(after.registers[register], patterns, functions, {}) & mask
        if value_before != value_after:
            changed[register] = (old, new)
    print(f"eco plan: {structural} of {len(before.registers)} registers read other signals after the patch, "
          f"{len(changed)} of them with another next state ({sampled} compared on random patterns)")
    if not changed:
        print("eco plan: FAIL, the patch changes no register's support")
        return 1

    # Group the changed registers into words: a word's registers read one another after the patch.
    # A register whose own support is unchanged (the top bit of a counter) joins its word this way.
    def reads(netlist, reader, register):
        support = netlist.support(reader)
        return f"{register}/QN" in support or f"{register}/Q" in support

    groups = {}
    for register, (_, new) in changed.items():
        groups.setdefault(register, {register})
        for leaf in new:
            other = leaf.rsplit("/", 1)[0]
            if other in after.registers and other != register and reads(after, other, register):
                merged = groups[register] | groups.setdefault(other, {other})
                for member in merged:
                    groups[member] = merged
    words = sorted({tuple(sorted(group, key=index_key)) for group in groups.values()})

    # Each word's other inputs before the patch: its enable and the reset
    shared = None
    for word in words:
        inputs = set().union(*(before.support(r) for r in word)) - {f"{r}/{p}" for r in word for p in ("Q", "QN")}
        shared = inputs if shared is None else shared & inputs
    plan = []
    for word in words:
        inputs = set().union(*(before.support(r) for r in word)) - {f"{r}/{p}" for r in word for p in ("Q", "QN")}
        own = sorted(inputs - shared)
        if len(own) != 1:
            print(f"eco plan: FAIL, word {word[0]} has {len(own)} inputs of its own ({own}), not one enable")
            return 1
        plan.append({"registers": list(word), "enable": own[0], "shared": sorted(inputs & shared)})
    sizes = sorted({len(item["registers"]) for item in plan})
    print(f"eco plan: {len(plan)} words of {sizes} registers, each with one enable; inputs shared by all: "
          f"{sorted(shared)}")
    for item in plan:
        print(f"eco plan: {item['registers'][0]} .. {item['registers'][-1]} enabled by {item['enable']}")
    with open(args.out, "w") as handle:
        json.dump({"generated_by": "scripts/eco_plan.py", "before": args.before, "after": args.after,
                   "words": plan}, handle, indent=1)
        handle.write("\n")
    # Write the same plan a word a line for the layout scripts: enable, shared inputs, registers
    text_path = re.sub(r"\.json$", "", args.out) + ".txt"
    with open(text_path, "w") as handle:
        handle.write(f"# generated by scripts/eco_plan.py from {args.before} and {args.after}\n")
        for item in plan:
            handle.write(" ".join([item["enable"], ",".join(item["shared"])] + item["registers"]) + "\n")
    print(f"eco plan: wrote {args.out} and {text_path}")
    return 0


# Column of variable index in a truth table of count rows, row r in bit r
def truth_column(index, count):
    if index < 3:
        block = bytes([(0xAA, 0xCC, 0xF0)[index]])
    else:
        half = 1 << (index - 3)
        block = bytes(half) + b"\xff" * half
    return int.from_bytes(block * (count // 8 // len(block) or 1), "little")


def index_key(name):
    match = re.search(r"\[(\d+)\]", name)
    return (re.sub(r"\[\d+\]", "", name), int(match.group(1)) if match else -1)


if __name__ == "__main__":
    sys.exit(main())
