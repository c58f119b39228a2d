"""CRC-40 of a codeword."""

from .constants import CRC_BITS, CRC_POLY

CRC_MASK = (1 << CRC_BITS) - 1


def crc40_serial(bits):
    """Return the CRC register after shifting in the bits in order."""
    register = 0
    for bit in bits:
        feedback = (bit & 1) ^ ((register >> (CRC_BITS - 1)) & 1)
        register = (register << 1) & CRC_MASK
        if feedback:
            register ^= CRC_POLY
    return register


def _byte_table():
    table = []
    for byte in range(256):
        register = 0
        for i in range(8):
            feedback = ((byte >> i) & 1) ^ ((register >> (CRC_BITS - 1)) & 1)
            register = (register << 1) & CRC_MASK
            if feedback:
                register ^= CRC_POLY
        table.append(register)
    return table


_TABLE = _byte_table()


def crc40(bits):
    """Same result as crc40_serial, eight bits at a time.

    Each table entry holds the effect of one input byte on a cleared register;
    the register's own top byte is folded in by linearity.
    """
    count = len(bits)
    head = count % 8
    register = crc40_serial(bits[:head]) if head else 0
    for start in range(head, count, 8):
        byte = 0
        for i in range(8):
            byte |= (bits[start + i] & 1) << i
        top = 0
        for i in range(8):
            top |= ((register >> (CRC_BITS - 1 - i)) & 1) << i
        register = ((register << 8) & CRC_MASK) ^ _TABLE[byte ^ top]
    return register
