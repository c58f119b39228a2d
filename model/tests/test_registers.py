"""Register map tests."""

from rxpcs_model.registers import OKAY, SLVERR, RegisterFile, address_of, decode


def test_map_decodes():
    assert decode(0x000) == ("ID", None)
    assert decode(0x100) == ("CTRL", 0)
    assert decode(0x2E0) == ("OVERFLOWS", 7)
    assert decode(0x124) == ("RET_MALFORMED", 0)
    assert decode(0x2E4) == ("RET_MALFORMED", 7)
    assert decode(0x128) is None
    assert decode(0x300) is None
    assert decode(0x010) is None
    assert address_of("PAYLOADS", 3) == 0x1DC


def test_reset_values_and_id():
    registers = RegisterFile()
    assert registers.read(0x000) == (0x5258_5043, OKAY)
    assert registers.read(0x100) == (0x400, OKAY)
    assert registers.read(0x00C) == (0, OKAY)


def test_writes_follow_strobes_and_fields():
    registers = RegisterFile()
    assert registers.write(0x00C, 0xAABBCCDD, strobe=0b0101) == OKAY
    assert registers.read(0x00C) == (0x00BB00DD, OKAY)
    registers.write(0x140, 0xFFFF_FFFF)
    assert registers.read(0x140) == (0x0F03, OKAY)


def test_read_only_and_unmapped():
    registers = RegisterFile()
    assert registers.write(0x000, 0) == OKAY
    assert registers.read(0x000)[0] == 0x5258_5043
    assert registers.write(0x124, 1) == OKAY
    assert registers.read(0x124) == (0, OKAY)
    assert registers.write(0x128, 1) == SLVERR
    assert registers.read(0xFFC) == (0, SLVERR)
