"""AXI4-Lite register map."""

from .constants import CHANNELS, THRESHOLD_RESET

ID_VALUE = 0x5258_5043
OKAY = 0b00
SLVERR = 0b10

GLOBAL = {0x000: "ID", 0x004: "STATUS", 0x008: "IN_FLIGHT", 0x00C: "SCRATCH"}
CHANNEL_BASE = 0x100
CHANNEL_STRIDE = 0x40
CHANNEL = {
    0x00: "CTRL",
    0x04: "DELIMITERS",
    0x08: "BURST_ENDS",
    0x0C: "CODEWORDS",
    0x10: "CW_DROPPED",
    0x14: "CRC_ERRORS",
    0x18: "RET_DROPPED",
    0x1C: "PAYLOADS",
    0x20: "OVERFLOWS",
    0x24: "RET_MALFORMED",
}
WRITABLE = {"SCRATCH": 0xFFFF_FFFF, "CTRL": 0x0000_0F03}
CTRL_RESET = THRESHOLD_RESET << 8

# Counters, in register order
COUNTER_NAMES = tuple(CHANNEL.values())[1:]
COUNTER_TOP = 0xFFFF
TRAFFIC_COUNTERS = ("DELIMITERS", "BURST_ENDS", "CODEWORDS", "PAYLOADS")
ERROR_COUNTERS = ("CW_DROPPED", "CRC_ERRORS", "RET_DROPPED", "OVERFLOWS", "RET_MALFORMED")
RELEASES = ("1.0", "1.1")
RELEASE = "1.1"


def counter_after(name, value, amount=1, release=RELEASE):
    """A counter's value after amount more events.

    Release 1.0 wraps every counter. From release 1.1 the error counters hold
    at COUNTER_TOP until a core reset, and the traffic counters still wrap.
    """
    if release not in RELEASES:
        raise ValueError(f"unknown release {release!r}, expected one of {RELEASES}")
    if name not in COUNTER_NAMES:
        raise ValueError(f"unknown counter {name!r}")
    if name in ERROR_COUNTERS and release != "1.0":
        return min(value + amount, COUNTER_TOP)
    return (value + amount) & COUNTER_TOP


def decode(address):
    """(name, channel) for a mapped byte address, else None; bits 1:0 are ignored."""
    if not 0 <= address < 0x1000:
        return None
    address &= ~3
    if address in GLOBAL:
        return GLOBAL[address], None
    offset = address - CHANNEL_BASE
    if 0 <= offset < CHANNELS * CHANNEL_STRIDE:
        channel, local = divmod(offset, CHANNEL_STRIDE)
        if local in CHANNEL:
            return CHANNEL[local], channel
    return None


def address_of(name, channel=None):
    if channel is None:
        return next(a for a, n in GLOBAL.items() if n == name)
    local = next(a for a, n in CHANNEL.items() if n == name)
    return CHANNEL_BASE + CHANNEL_STRIDE * channel + local


def strobe_mask(strobe):
    mask = 0
    for lane in range(4):
        if (strobe >> lane) & 1:
            mask |= 0xFF << (8 * lane)
    return mask


class RegisterFile:
    """Register values as software sees them; counters come from the channel models."""

    def __init__(self, release=RELEASE):
        if release not in RELEASES:
            raise ValueError(f"unknown release {release!r}, expected one of {RELEASES}")
        self.release = release
        self.scratch = 0
        self.ctrl = [CTRL_RESET] * CHANNELS
        self.counters = [dict.fromkeys(COUNTER_NAMES, 0) for _ in range(CHANNELS)]
        self.status = 0
        self.in_flight = 0

    def count(self, channel, name, amount=1):
        """Events of one channel's counter, by the rule of this release."""
        counters = self.counters[channel]
        counters[name] = counter_after(name, counters[name], amount, self.release)

    def core_reset(self):
        """Clear every counter; the configuration domain keeps its registers."""
        for counters in self.counters:
            for name in counters:
                counters[name] = 0
        self.status = 0
        self.in_flight = 0

    def read(self, address):
        decoded = decode(address)
        if decoded is None:
            return 0, SLVERR
        name, channel = decoded
        if name == "ID":
            return ID_VALUE, OKAY
        if name == "STATUS":
            return self.status, OKAY
        if name == "IN_FLIGHT":
            return self.in_flight, OKAY
        if name == "SCRATCH":
            return self.scratch, OKAY
        if name == "CTRL":
            return self.ctrl[channel], OKAY
        return self.counters[channel][name], OKAY

    def write(self, address, data, strobe=0xF):
        decoded = decode(address)
        if decoded is None:
            return SLVERR
        name, channel = decoded
        if name not in WRITABLE:
            return OKAY
        mask = strobe_mask(strobe) & WRITABLE[name]
        if name == "SCRATCH":
            self.scratch = (self.scratch & ~mask) | (data & mask)
        else:
            self.ctrl[channel] = (self.ctrl[channel] & ~mask) | (data & mask)
        return OKAY
