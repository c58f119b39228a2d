"""Codeword scrambler, x^58 + x^39 + 1, restarted at every codeword."""

from .constants import SCRAMBLER_TAPS

SHORT, LONG = SCRAMBLER_TAPS


def scramble(data_bits):
    scrambled = [0] * len(data_bits)
    for n, bit in enumerate(data_bits):
        value = bit
        if n >= SHORT:
            value ^= scrambled[n - SHORT]
        if n >= LONG:
            value ^= scrambled[n - LONG]
        scrambled[n] = value
    return scrambled


def descramble(scrambled_bits):
    data = [0] * len(scrambled_bits)
    for n, bit in enumerate(scrambled_bits):
        value = bit
        if n >= SHORT:
            value ^= scrambled_bits[n - SHORT]
        if n >= LONG:
            value ^= scrambled_bits[n - LONG]
        data[n] = value
    return data
