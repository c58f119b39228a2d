#!/usr/bin/env python3
"""Counter word that never counts, in a copy of the ECO'd netlist."""
# The Makefile no longer uses this script, which runs at commit 55af12e

import argparse
import re
import sys

BASE = "u_axil_registers.counter"
IDENTIFIER = re.compile(r"^[A-Za-z_][\w$]*$")


def fail(message):
    sys.exit(f"eco control: {message}")


def token(name):
    return re.compile(r"(?<![\w$\\])" + re.escape(name) + r"(?![\w$])")


# Read each gate of the word from the report: its enable, polarity and output net
def read_gates(path, word):
    line_pattern = re.compile(
        r"^" + re.escape(f"{BASE}[{word}]") + r"\S*: enable (\S+) \((active low|active high)\), "
        r"(\d+) of its pins now on (\S+),")
    gates = []
    with open(path) as report:
        for line in report:
            match = line_pattern.match(line)
            if match:
                enable, polarity, pins, output = match.groups()
                gates.append({"enable": enable, "active_low": polarity == "active low", "pins": int(pins),
                              "output": output})
            elif line.startswith(f"{BASE}[{word}]"):
                fail(f"unparsed line of word {word} in {path}: {line.strip()}")
    if not gates:
        fail(f"no line for {BASE}[{word}] in {path}")

    # Check the names of the gates, one a line, in the order the ECO added them
    prefix = "eco1_" + BASE.replace(".", "_") + f"_{word}_hold"
    for index, gate in enumerate(gates):
        name = prefix + (f"_{index}" if index else "")
        if gate["output"] != name + "_out":
            fail(f"line {index + 1} of word {word} names {gate['output']}, not {name}_out")
        gate["instance"] = name
    return gates


# Replace the gate's output by a dangling wire and drive its old net with the inactive level
def break_gate(text, gate):
    instance, output = gate["instance"], gate["output"]
    dangling = instance + "_open"
    level = "1'b1" if gate["active_low"] else "1'b0"
    for name in (instance, output):
        if not IDENTIFIER.match(name):
            fail(f"{name} is not a plain identifier")
    if token(dangling).search(text):
        fail(f"{dangling} is already in the netlist")

    # Find the instance
    heads = list(re.finditer(r"(?m)^([ \t]*)(\S+)[ \t]+" + re.escape(instance) + r"[ \t]*\(", text))
    if len(heads) != 1:
        fail(f"instance {instance} found {len(heads)} times, not once")
    head = heads[0]
    end = text.find(");", head.end())
    if end < 0:
        fail(f"instance {instance} has no end")
    end += 2
    body = text[head.end():end]

    # Find the pin on the output net
    pins = list(re.finditer(r"\.(\w+)\(\s*" + re.escape(output) + r"\s*\)", body))
    if len(pins) != 1:
        fail(f"{output} is on {len(pins)} pins of {instance}, not one")
    pin = pins[0].group(1)
    loads = len(token(output).findall(text)) - 2
    if loads < 1:
        fail(f"{output} has no load besides its gate")

    # Find the net's declaration
    declarations = list(re.finditer(r"(?m)^([ \t]*)wire[ \t]+" + re.escape(output) + r"[ \t]*;", text))
    if len(declarations) != 1:
        fail(f"wire {output} declared {len(declarations)} times, not once")
    declaration = declarations[0]

    # Edit from the end of the file back, so that the earlier offsets hold
    indent = head.group(1)
    edits = [
        (end, end, f"\n{indent}assign {output} = {level};"),
        (head.end() + pins[0].start(), head.end() + pins[0].end(), f".{pin}({dangling})"),
        (declaration.end(), declaration.end(), f"\n{declaration.group(1)}wire {dangling};"),
    ]
    for start, stop, new in sorted(edits, reverse=True):
        text = text[:start] + new + text[stop:]
    print(f"eco control: {instance} ({head.group(2)}) pin {pin} now on {dangling}; "
          f"{output} tied to {level} for its {loads} loads, enable {gate['enable']} "
          f"({'active low' if gate['active_low'] else 'active high'})")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--word", type=int, default=1056, help="index of the word's first register")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    gates = read_gates(args.report, args.word)
    print(f"eco control: word {BASE}[{args.word}] has {len(gates)} gate(s) in {args.report}")

    print(f"eco control: reading {args.netlist}")
    with open(args.netlist) as netlist:
        text = netlist.read()
    for gate in gates:
        text = break_gate(text, gate)

    with open(args.out, "w") as out:
        out.write(text)
    print(f"eco control: wrote {args.out}, where word {args.word} never counts")


if __name__ == "__main__":
    main()
