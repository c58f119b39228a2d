"""Gray pointer sequences for FIFO depths that are not powers of two."""


def gray(value):
    return value ^ (value >> 1)


def pointer_width(depth):
    """Bits of a pointer that counts 2 x depth states."""
    return max(1, (2 * depth - 1).bit_length())


def gray_sequence(depth):
    """The 2 x depth codes taken from the middle of the reflected Gray code.

    The first and last codes are mirror images, so the wrap changes one bit.
    """
    if depth < 1:
        raise ValueError("depth must be positive")
    half = 1 << (pointer_width(depth) - 1)
    return [gray(value) for value in range(half - depth, half + depth)]


def single_bit_steps(sequence):
    """True when every step, the wrap included, changes exactly one bit."""
    steps = zip(sequence, sequence[1:] + sequence[:1])
    return all(bin(a ^ b).count("1") == 1 for a, b in steps)
