"""Bit vector helpers."""


def to_bits(value, width):
    return [(value >> i) & 1 for i in range(width)]


def from_bits(bits):
    value = 0
    for i, bit in enumerate(bits):
        value |= (bit & 1) << i
    return value


def field(value, low, width):
    return (value >> low) & ((1 << width) - 1)


def popcount(value):
    return bin(value).count("1")
