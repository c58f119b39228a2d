#!/usr/bin/env python3
"""Gray pointer sequence check."""
import sys


def gray(index):
    return index ^ (index >> 1)


# Code count p as the reflected Gray code of p + offset, as the RTL does, or of p alone for plain Gray code.
def sequence(depth, plain):
    count = 2 * depth
    bits = (count - 1).bit_length()
    offset = 0 if plain else ((1 << bits) - count) // 2
    return [gray(p + offset) for p in range(count)], bits


# Every step, the wrap included, must change one bit.
def check(depth, plain):
    codes, bits = sequence(depth, plain)
    faults = []
    if len(set(codes)) != len(codes):
        faults.append("codes repeat")
    if max(codes) >= 1 << bits:
        faults.append("code wider than %d bits" % bits)
    for step in range(len(codes)):
        current = codes[step]
        following = codes[(step + 1) % len(codes)]
        changed = bin(current ^ following).count("1")
        if changed != 1:
            faults.append("step %d -> %d changes %d bits (%s -> %s)" % (
                step, (step + 1) % len(codes), changed,
                format(current, "0%db" % bits), format(following, "0%db" % bits)))
    return faults


def main():
    plain = "--plain" in sys.argv[1:]
    kind = "plain Gray code" if plain else "RTL sequence"
    failed = 0
    for depth in range(4, 13):
        faults = check(depth, plain)
        if faults:
            failed += 1
            print("depth %2d: FAIL, %s" % (depth, "; ".join(faults)))
        else:
            print("depth %2d: pass, %d codes" % (depth, 2 * depth))
    print("%s: %d passed, %d failed" % (kind, 9 - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
