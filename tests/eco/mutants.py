#!/usr/bin/env python3
"""Mutants of the error counters' saturation compare and RET_DROPPED's double step, each run on the
register block bench.

The sign-off command draws its mutants from the whole design, and its draw for release 1.1's top
held none in the saturation compare of the register block. This script makes each mutant of that
compare, and of the step by which RET_DROPPED takes a drop and a cut in one cycle, in a copy of the
RTL, runs tests/eco/run.sh on it, and counts it caught when the bench ends with BENCH FAIL after a
good build. The unmutated copy runs first and must pass, and an
equivalent rewrite of the compare runs last and must survive, which shows that the script sees a
survivor.
A mutant whose text is not found exactly once, a failed build, a missing simulator or a
time-out fails the script, as does any mutant that survives.

  mutants.py RTL_DIR BUILD_DIR
"""

import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
TARGET = "axil_registers.sv"
SATURATES = "localparam logic [KINDS-1:0] SATURATES = 9'b1_1011_1000;"
CONDITION = "end else if (event_pulse[c][k] && !(SATURATES[k] && counter[c][k] == 16'hFFFF)) begin"
STEP = "assign step = event_double[c][k] && !(SATURATES[k] && counter[c][k] == 16'hFFFE) ? 16'd2 : 16'd1;"
CUT_INPUT = "evt_ret_dropped[c] || evt_payload_cut[c],"
KIND_NAMES = ["DELIMITERS", "BURST_ENDS", "CODEWORDS", "CW_DROPPED", "CRC_ERRORS", "RET_DROPPED",
              "PAYLOADS", "OVERFLOWS", "RET_MALFORMED"]


def saturates_with(bits):
    """The SATURATES line with the given 9-bit value, written as the RTL writes it."""
    text = format(bits, "09b")
    return SATURATES.replace("9'b1_1011_1000", f"9'b{text[0]}_{text[1:5]}_{text[5:]}")


def mutants():
    value = 0b1_1011_1000
    rows = [
        ("no kind saturates", SATURATES, saturates_with(0)),
        ("every kind saturates", SATURATES, saturates_with(0x1FF)),
    ]
    for kind, name in enumerate(KIND_NAMES):
        rows.append((f"SATURATES bit {kind} ({name}) inverted", SATURATES, saturates_with(value ^ (1 << kind))))
    rows += [
        ("top compared with 65,534", CONDITION, CONDITION.replace("16'hFFFF", "16'hFFFE")),
        ("top compared with 32,767", CONDITION, CONDITION.replace("16'hFFFF", "16'h7FFF")),
        ("compare '==' made '!='", CONDITION, CONDITION.replace("== 16'hFFFF", "!= 16'hFFFF")),
        ("compare stuck at 0", CONDITION, CONDITION.replace("counter[c][k] == 16'hFFFF", "1'b0")),
        ("compare stuck at 1", CONDITION, CONDITION.replace("counter[c][k] == 16'hFFFF", "1'b1")),
        ("hold condition not inverted", CONDITION, CONDITION.replace("&& !(SATURATES", "&& (SATURATES")),
        ("'&&' of kind and compare made '||'", CONDITION, CONDITION.replace("SATURATES[k] &&", "SATURATES[k] ||")),
        ("kind index stuck at 0", CONDITION, CONDITION.replace("SATURATES[k]", "SATURATES[0]")),
        ("kind index reversed", CONDITION, CONDITION.replace("SATURATES[k]", "SATURATES[8-k]")),
        ("event term dropped", CONDITION, CONDITION.replace("event_pulse[c][k] && ", "")),
        ("cut input left out of RET_DROPPED", CUT_INPUT, "evt_ret_dropped[c],"),
        ("drop and cut in one cycle counted once", STEP, STEP.replace("16'd2", "16'd1")),
        ("drop and cut at 65,534 not held at the top", STEP,
         STEP.replace(" && !(SATURATES[k] && counter[c][k] == 16'hFFFE)", "")),
    ]
    return rows


def run_bench(rtl, build):
    """Run the register bench on rtl; return its exit status, its verdict line and its log."""
    env = dict(os.environ, REGISTERS_BUILD=build)
    try:
        result = subprocess.run([os.path.join(ROOT, "tests/eco/run.sh"), rtl], env=env, capture_output=True,
                                text=True, timeout=900)
    except subprocess.TimeoutExpired:
        return None, "time-out", ""
    verdicts = re.findall(r"^BENCH (?:PASS|FAIL.*)$", result.stdout, re.M)
    return result.returncode, (verdicts[-1] if verdicts else "no verdict"), result.stdout


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    source, build = os.path.abspath(sys.argv[1]), os.path.abspath(sys.argv[2])
    original = open(os.path.join(source, TARGET)).read()
    for line in (SATURATES, CONDITION, STEP, CUT_INPUT):
        if original.count(line) != 1:
            print(f"eco mutants: FAIL, {TARGET} holds '{line}' {original.count(line)} times, not once")
            return 1

    # The unmutated copy must pass, or a failure would say nothing of the mutant
    status, verdict, _ = run_bench(source, os.path.join(build, "original"))
    print(f"eco mutants: unmutated copy: {verdict}")
    if status != 0 or verdict != "BENCH PASS":
        print("eco mutants: FAIL, the bench does not pass on the unmutated copy")
        return 1

    caught = 0
    problems = []
    rows = mutants()
    control = ("control: top written 16'd65535, equivalent", CONDITION, CONDITION.replace("16'hFFFF", "16'd65535"))
    for number, (name, old, new) in enumerate(rows + [control], 1):
        if old == new or original.count(old) != 1:
            problems.append(f"mutant {number} ({name}) does not apply")
            continue
        folder = os.path.join(build, f"mutant{number:02d}")
        shutil.rmtree(folder, ignore_errors=True)
        shutil.copytree(source, os.path.join(folder, "rtl"))
        with open(os.path.join(folder, "rtl", TARGET), "w") as handle:
            handle.write(original.replace(old, new))
        status, verdict, log = run_bench(os.path.join(folder, "rtl"), os.path.join(folder, "sim"))
        first_error = next((line for line in log.splitlines() if line.startswith("ERROR")), "")
        if status is None or verdict in ("no verdict",) or "(build)" in verdict or "(no " in verdict:
            problems.append(f"mutant {number} ({name}) did not run: {verdict}")
            result = "did not run"
        elif number > len(rows):
            result = "survived" if status == 0 and verdict == "BENCH PASS" else "CAUGHT"
            if result != "survived":
                problems.append(f"the equivalent control was caught: {verdict}")
        elif status != 0 and verdict.startswith("BENCH FAIL"):
            caught += 1
            result = "caught"
        else:
            result = "SURVIVED"
            problems.append(f"mutant {number} ({name}) survived")
        print(f"eco mutants: {number:2d} {result:11s} {name}: {first_error[:110]}")

    print(f"eco mutants: {caught} of {len(rows)} caught")
    for problem in problems:
        print(f"eco mutants: {problem}")
    return 0 if caught == len(rows) and not problems else 1


if __name__ == "__main__":
    sys.exit(main())
