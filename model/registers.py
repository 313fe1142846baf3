"""APB register file of the macro, as seen at the APB port."""

from dataclasses import dataclass

ID_BASE = 0x53560100

CTRL = 0x004
STATUS = 0x008
LANE = 0x00C
SCALE = 0x010
LEVELS = (0x020, 0x024, 0x028, 0x02C)
ID = 0x000
ACCEPTED = 0x040
DROP_BREAK = 0x044
DROP_BUSY = 0x048
REALIGN = 0x04C

COUNTERS = (ACCEPTED, DROP_BREAK, DROP_BUSY, REALIGN)
READ_ONLY = (ID, STATUS) + COUNTERS
GUARDED = (LANE, SCALE) + LEVELS
MAPPED = (ID, CTRL, STATUS, LANE, SCALE) + LEVELS + COUNTERS

RESET_LEVELS_WORD = 0x6020E0A0


def copies_range(pairs):
    """Legal COPIES for a PAIRS value: PAIRS x COPIES of at least 15, at most 8."""
    return range((15 + pairs - 1) // pairs, 9)


@dataclass(frozen=True)
class Fields:
    """Configuration that a block runs on."""
    levels: tuple
    shift: int
    copies: int
    phase: int


@dataclass(frozen=True)
class Snapshot:
    enable: bool
    fields: Fields


def levels_from_words(words):
    levels = []
    for word in words:
        levels.extend((word >> (8 * k)) & 0xFF for k in range(4))
    return tuple(levels)


RESET_FIELDS = Fields(levels_from_words([RESET_LEVELS_WORD] * 4), 2, 4, 0)
RESET_SNAPSHOT = Snapshot(False, RESET_FIELDS)


@dataclass(frozen=True)
class Status:
    """What the core returns through the status handshake."""
    idle: bool = True
    running: bool = False
    grid: bool = False
    accepted: int = 0
    drop_break: int = 0
    drop_busy: int = 0
    realign: int = 0

    def read(self, address):
        if address == STATUS:
            return int(self.idle) | int(self.running) << 1 | int(self.grid) << 2
        return {ACCEPTED: self.accepted, DROP_BREAK: self.drop_break,
                DROP_BUSY: self.drop_busy, REALIGN: self.realign}[address]


RESET_STATUS = Status()


class Registers:
    def __init__(self, pairs=4):
        self.pairs = pairs
        self.reset()

    def reset(self):
        self.ctrl = 0
        self.lane = 0x004
        self.scale = 0x2
        self.levels = [RESET_LEVELS_WORD] * 4

    def snapshot(self):
        fields = Fields(levels_from_words(self.levels), self.scale & 0x3,
                        self.lane & 0xF, (self.lane >> 8) & 0x7)
        return Snapshot(bool(self.ctrl & 1), fields)

    def read_value(self, address, status):
        if address == ID:
            return ID_BASE | self.pairs
        if address == CTRL:
            return self.ctrl
        if address == LANE:
            return self.lane
        if address == SCALE:
            return self.scale
        if address in LEVELS:
            return self.levels[LEVELS.index(address)]
        return status.read(address)

    def access(self, write, address, wdata, status):
        """One APB transfer. Returns (rdata, slverr, snapshot_sent).

        status is the core status that the APB side holds at the transfer.
        """
        if address % 4 or address not in MAPPED:
            return 0, True, False
        if not write:
            return self.read_value(address, status), False, False
        if address in READ_ONLY:
            return 0, True, False
        if address == CTRL:
            self.ctrl = wdata & 0x1
            return 0, False, True
        if (self.ctrl & 1) or not status.idle:
            return 0, True, False
        if address == LANE:
            copies = wdata & 0xF
            phase = (wdata >> 8) & 0x7
            if copies not in copies_range(self.pairs) or phase >= copies:
                return 0, True, False
            self.lane = wdata & 0x70F
        elif address == SCALE:
            self.scale = wdata & 0x3
        else:
            self.levels[LEVELS.index(address)] = wdata & 0xFFFFFFFF
        return 0, False, True
