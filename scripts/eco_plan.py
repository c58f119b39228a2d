#!/usr/bin/env python3
"""Registers that a functional patch changes, from two synthesized netlists."""
# The Makefile no longer uses this script, which runs at commit 55af12e

import argparse
import fnmatch
import gzip
import itertools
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


# Read the logic function of each cell's outputs from Liberty, and each cell's area
def read_functions(paths, areas=None):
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
                match = re.match(r"\s*area\s*:\s*([\d.]+)", line)
                if match and cell and areas is not None:
                    areas.setdefault(cell, float(match.group(1)))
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


# Leaves of a net's cone: registers, ports and macro pins
def net_support(netlist, net, cache):
    if net in cache:
        return cache[net]
    if net in netlist.assigns:
        result = net_support(netlist, netlist.assigns[net], cache)
    elif net not in netlist.driver:
        result = frozenset([netlist.leaf(net)])
    else:
        name, pin = netlist.driver[net]
        cell, pins, _ = netlist.cells[name]
        if pin in {"H", "L"}:
            result = frozenset(["1'b1" if pin == "H" else "1'b0"])
        elif name in netlist.registers:
            result = frozenset([f"{name}/{pin}"])
        else:
            result = frozenset().union(*(net_support(netlist, input_net, cache)
                                         for input_pin, input_net in pins.items() if input_pin not in CELL_OUTPUTS))
    cache[net] = result
    return result


# Nets of a word's own logic whose value is the AND of some of the word's state bits, true or inverted.
# Each register gives its state inverted on QN. A term that also reads the enable would close a loop
# through the gate on that enable, so such terms are counted and left out.
def find_terms(netlist, word, enable, functions):
    bits = {f"{register}/QN": index for index, register in enumerate(word)}
    cone = set()
    stack = [netlist.registers[register] for register in word]
    while stack:
        net = stack.pop()
        if net in cone:
            continue
        cone.add(net)
        if net in netlist.assigns:
            stack.append(netlist.assigns[net])
            continue
        if net not in netlist.driver:
            continue
        name, pin = netlist.driver[net]
        if name in netlist.registers or pin in {"H", "L"}:
            continue
        stack.extend(input_net for input_pin, input_net in netlist.cells[name][1].items()
                     if input_pin not in CELL_OUTPUTS)

    supports = {}
    terms = {}
    excluded = 0
    for net in sorted(cone):
        if net not in netlist.driver or netlist.driver[net][0] in netlist.registers:
            continue
        support = net_support(netlist, net, supports)
        state = support & bits.keys()
        if len(state) < 2 or not support - bits.keys() <= {enable}:
            continue
        variables = sorted(support)
        count = max(8, 1 << len(variables))
        mask = (1 << count) - 1
        patterns = {leaf: truth_column(index, count) for index, leaf in enumerate(variables)}
        value = netlist.value(net, patterns, functions, {}) & mask
        all_ones = mask
        for leaf in state:
            all_ones &= ~patterns[leaf]
        if enable in support:
            event = patterns[enable]
            if value in (all_ones & event, all_ones & ~event & mask, mask ^ (all_ones & event),
                         mask ^ (all_ones & ~event & mask)):
                excluded += 1
            continue
        if value in (all_ones, mask ^ all_ones):
            driver = "/".join(netlist.driver[net])
            terms[driver] = (frozenset(bits[leaf] for leaf in state), value == all_ones)
    return terms, excluded


# Cover the word's bits with the widest terms, and take the rest from the registers' QN outputs
def choose_inputs(word, terms):
    uncovered = set(range(len(word)))
    chosen = []
    while uncovered:
        best = max(sorted(terms), key=lambda name: len(terms[name][0] & uncovered), default=None)
        if best is None or len(terms[best][0] & uncovered) < 2:
            break
        chosen.append((best, terms[best][1], sorted(terms[best][0])))
        uncovered -= terms[best][0]
    for index in sorted(uncovered):
        chosen.append((f"{word[index]}/QN", False, [index]))
    return chosen


# Library cells for the gate: one output, the regular threshold voltage, none of the flow's don't-use list
def gate_cells(functions, areas, dont_use):
    cells = {}
    for (cell, pin), code in functions.items():
        if not cell.endswith("_ASAP7_75t_R") or any(fnmatch.fnmatch(cell, pattern) for pattern in dont_use):
            continue
        if re.match(r"(DFF|SDF|DHL|DLL|ICG|TIE|HB)", cell) or "IQ" in code.co_names:
            continue
        cells.setdefault(cell, []).append((pin, code))
    return {cell: (outputs[0][0], outputs[0][1], sorted(outputs[0][1].co_names), areas.get(cell, 1.0))
            for cell, outputs in cells.items() if len(outputs) == 1}


# Smallest build of a function of the gate's inputs from one cell, or from two with one feeding the other
def build_gate(target, count, cells):
    rows = max(8, 1 << count)
    mask = (1 << rows) - 1
    columns = [truth_column(index, rows) for index in range(count)]
    best = None

    def evaluate(code, pins, values):
        return eval(code, {}, dict(zip(pins, values))) & mask

    for cell, (output, code, pins, area) in sorted(cells.items()):
        if len(pins) != count:
            continue
        for order in itertools.permutations(range(count)):
            if evaluate(code, pins, [columns[index] for index in order]) == target:
                candidate = (1, area, [(cell, dict(zip(pins, [f"input:{index}" for index in order])))])
                if best is None or candidate[:2] < best[:2]:
                    best = candidate
                break
    if best is not None:
        return best[2]

    for first, (_, code1, pins1, area1) in sorted(cells.items()):
        if len(pins1) > count:
            continue
        for chosen in itertools.permutations(range(count), len(pins1)):
            middle = evaluate(code1, pins1, [columns[index] for index in chosen])
            rest = [index for index in range(count) if index not in chosen]
            for second, (_, code2, pins2, area2) in sorted(cells.items()):
                if len(pins2) != len(rest) + 1:
                    continue
                sources = [(f"input:{index}", columns[index]) for index in rest] + [("cell:0", middle)]
                for order in itertools.permutations(range(len(sources))):
                    if evaluate(code2, pins2, [sources[index][1] for index in order]) != target:
                        continue
                    candidate = (2, area1 + area2, [
                        (first, dict(zip(pins1, [f"input:{index}" for index in chosen]))),
                        (second, dict(zip(pins2, [sources[index][0] for index in order])))])
                    if best is None or candidate[:2] < best[:2]:
                        best = candidate
                    break
    return None if best is None else best[2]


# Smallest cell that gives the OR of its inputs
def or_cell(count, cells):
    rows = max(8, 1 << count)
    columns = [truth_column(index, rows) for index in range(count)]
    target = 0
    for column in columns:
        target |= column
    choices = [(area, cell, pins) for cell, (_, code, pins, area) in cells.items()
               if len(pins) == count and eval(code, {}, dict(zip(pins, columns))) & ((1 << rows) - 1) == target]
    return min(choices)[1:] if choices else None


# The gate on a word's enable, for an enable that is active high and one that is active low. The
# terms come late through the incrementer's logic, so they go straight to the last one or two cells,
# and the registers' outputs go there through OR cells of up to four inputs.
def gate_recipes(inputs, cells):
    ranked = sorted(range(len(inputs)), key=lambda index: -len(inputs[index][2]))
    terms = [(f"term:{index}", inputs[index][1]) for index in ranked if len(inputs[index][2]) > 1]
    early = [(f"term:{index}", inputs[index][1]) for index in ranked if len(inputs[index][2]) == 1]
    first_stage = []
    while len(terms) + len(early) > 3:
        # Take the narrowest term into the ORs where the registers alone can't make room
        if len(early) <= 1:
            early.insert(0, terms.pop())
        merged = []
        for start in range(0, len(early), 4):
            group = early[start:start + 4]
            if len(group) == 1 or len(terms) + len(merged) + len(early) - start <= 3:
                merged.extend(early[start:])
                break
            if any(positive for _, positive in group):
                return None
            choice = or_cell(len(group), cells)
            if choice is None:
                return None
            cell, pins = choice
            first_stage.append((cell, dict(zip(pins, [source for source, _ in group]))))
            merged.append((f"cell:{len(first_stage) - 1}", False))
        if len(merged) == len(early):
            return None
        early = merged
    literals = terms + early

    count = len(literals) + 1
    rows = max(8, 1 << count)
    mask = (1 << rows) - 1
    columns = [truth_column(index, rows) for index in range(count)]
    full = mask
    for index, (_, positive) in enumerate(literals, start=1):
        full &= columns[index] if positive else ~columns[index] & mask
    sources = ["enable"] + [source for source, _ in literals]
    recipes = {}
    for polarity, target in (("high", columns[0] & ~full & mask), ("low", columns[0] | full)):
        recipe = build_gate(target, count, cells)
        if recipe is None:
            return None
        offset = len(first_stage)
        last_stage = []
        for cell, pins in recipe:
            mapped = {}
            for pin, source in pins.items():
                kind, index = source.split(":")
                mapped[pin] = sources[int(index)] if kind == "input" else f"cell:{offset + int(index)}"
            last_stage.append((cell, mapped))
        recipes[polarity] = first_stage + last_stage
    return recipes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="netlist of the released RTL")
    parser.add_argument("--after", required=True, help="netlist of the patched RTL")
    parser.add_argument("--routed", required=True, help="routed netlist of the released RTL, which the ECO changes")
    parser.add_argument("--liberty", nargs="+", required=True, help="the cells' Liberty files")
    parser.add_argument("--dont-use", nargs="*", default=[], help="cells kept out of the gates")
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
    areas = {}
    functions = read_functions(args.liberty, areas)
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
    # Find each word's terms in the routed netlist, and the gate on its enable
    print(f"eco plan: reading {args.routed}", flush=True)
    routed = Netlist(args.routed)
    cells = gate_cells(functions, areas, args.dont_use)
    kinds = defaultdict(int)
    for item in plan:
        word = item["registers"]
        missing = [register for register in word if register not in routed.registers]
        if missing:
            print(f"eco plan: FAIL, the routed netlist has no register {missing[0]}")
            return 1
        terms, excluded = find_terms(routed, word, item["enable"], functions)
        inputs = choose_inputs(word, terms)
        recipes = gate_recipes(inputs, cells)
        if recipes is None:
            print(f"eco plan: FAIL, no gate of one or two cells for word {word[0]} with {len(inputs)} terms")
            return 1
        item["terms_found"] = len(terms)
        item["terms_excluded"] = excluded
        item["inputs"] = [{"pin": pin, "all_ones_high": positive, "bits": covered}
                          for pin, positive, covered in inputs]
        item["gate"] = {polarity: [{"cell": cell, "pins": pins} for cell, pins in recipe]
                        for polarity, recipe in recipes.items()}
        kind = " + ".join(f"{'term' if not pin.endswith('/QN') or len(covered) > 1 else 'QN'} of "
                          f"{'bit' if len(covered) == 1 else 'bits'} {covered[0]}"
                          f"{'' if len(covered) == 1 else f'-{covered[-1]}'}"
                          for pin, _, covered in inputs)
        kinds[kind] += 1
        gates = ", ".join(f"{polarity}: " + " + ".join(cell for cell, _ in recipe) for polarity, recipe in recipes.items())
        print(f"eco plan: {word[0]}: {len(terms)} terms found, {excluded} left out as they read the enable; "
              f"compare from {kind}; gate {gates}")
    for kind, count in sorted(kinds.items(), key=lambda entry: -entry[1]):
        print(f"eco plan: {count} words compare {kind}")

    sizes = sorted({len(item["registers"]) for item in plan})
    print(f"eco plan: {len(plan)} words of {sizes} registers, each with one enable; inputs shared by all: "
          f"{sorted(shared)}")
    for item in plan:
        print(f"eco plan: {item['registers'][0]} .. {item['registers'][-1]} enabled by {item['enable']}")
    with open(args.out, "w") as handle:
        json.dump({"generated_by": "scripts/eco_plan.py", "before": args.before, "after": args.after,
                   "routed": args.routed, "words": plan}, handle, indent=1)
        handle.write("\n")
    # Write the same plan for the layout scripts. Each word: a line with the enable, the shared inputs
    # and the registers, a line per term (driving pin, high or low when the bits are all ones), and a
    # line per cell of the gate for an enable that is active high or active low.
    text_path = re.sub(r"\.json$", "", args.out) + ".txt"
    with open(text_path, "w") as handle:
        handle.write(f"# generated by scripts/eco_plan.py from {args.before}, {args.after} and {args.routed}\n")
        for item in plan:
            handle.write(" ".join(["word", item["enable"], ",".join(item["shared"])] + item["registers"]) + "\n")
            for term in item["inputs"]:
                handle.write(f"term {term['pin']} {'high' if term['all_ones_high'] else 'low'}\n")
            for polarity, recipe in item["gate"].items():
                for cell in recipe:
                    pins = " ".join(f"{pin}={source}" for pin, source in sorted(cell["pins"].items()))
                    handle.write(f"{polarity} {cell['cell']} {pins}\n")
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
