"""257b transcoding of four 64b/66b blocks."""

from .xgmii import Block66

# restored type byte for each high nibble, 0 is invalid
RESTORED_TYPE = (None, 0x1E, 0x2D, 0x33, 0x4B, 0x55, 0x66, 0x78, 0x87, 0x99,
                 0xAA, 0xB4, 0xCC, 0xD2, 0xE1, 0xFF)

MASK64 = (1 << 64) - 1


class TranscodeError(ValueError):
    pass


def encode_257(blocks):
    """Return (header bit, 256-bit payload) for four 66b blocks."""
    if len(blocks) != 4:
        raise TranscodeError("a 257b block takes four 66b blocks")
    if all(block.is_data for block in blocks):
        payload = 0
        for k, block in enumerate(blocks):
            payload |= (block.value & MASK64) << (64 * k)
        return 1, payload

    flags = 0
    for k, block in enumerate(blocks):
        flags |= int(block.is_data) << k
    first_control = next(k for k, block in enumerate(blocks) if not block.is_data)

    payload = flags
    position = 4
    for k, block in enumerate(blocks):
        if k == first_control:
            block_type = block.value & 0xFF
            if RESTORED_TYPE[block_type >> 4] != block_type:
                raise TranscodeError(f"type {block_type:02X} has no compressed form")
            payload |= (block_type >> 4) << position
            payload |= (block.value >> 8) << (position + 4)
            position += 60
        else:
            payload |= (block.value & MASK64) << position
            position += 64
    return 0, payload


def decode_257(header, payload):
    """Return four 66b blocks, or None in place of a block that is invalid.

    A None block decodes to the error word.
    """
    if header:
        return [Block66(True, (payload >> (64 * k)) & MASK64) for k in range(4)]

    flags = payload & 0xF
    if flags == 0xF:
        return [None] * 4

    first_control = next(k for k in range(4) if not (flags >> k) & 1)
    blocks = []
    position = 4
    for k in range(4):
        if k == first_control:
            nibble = (payload >> position) & 0xF
            upper = (payload >> (position + 4)) & ((1 << 56) - 1)
            position += 60
            restored = RESTORED_TYPE[nibble]
            if restored is None:
                blocks.append(None)
            else:
                blocks.append(Block66(False, (upper << 8) | restored))
        else:
            value = (payload >> position) & MASK64
            position += 64
            blocks.append(Block66(bool((flags >> k) & 1), value))
    return blocks
