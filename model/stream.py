"""Cycle-level model of the macro at its bus pins.

We step the copy one core cycle at a time: the outputs of cycle t come from
the inputs of t - 2 and the insertions scheduled for t, then the word of
cycle t runs through the reset, configuration, grid and candidate rules.
Configuration snapshots are given with the cycle at which they arrive, since
the crossing between the clocks does not fix it.
"""

import sys
from dataclasses import dataclass, field
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from model import trellis  # noqa: E402
from model.registers import RESET_FIELDS, RESET_SNAPSHOT, Status  # noqa: E402

CHUNKS = 5
CHUNK = 16
TILES = 8
SLOTS = 32
PAIR_SPACING = 48
LATENCY = 96
DRAIN = 97
RESET_DEPTH = 3
COUNTER_MASK = 0xFFFFFFFF
ZERO_CHUNK = bytes(CHUNK)


@dataclass
class Word:
    """Pins of one core cycle. Data words are five 16-byte chunks."""
    rst_n: int = 1
    smp_valid: int = 0
    smp_sync: int = 0
    smp_data: tuple = (ZERO_CHUNK,) * CHUNKS
    rel_valid: int = 0
    rel_data: tuple = (ZERO_CHUNK,) * CHUNKS


@dataclass
class Output:
    """Outputs of one core cycle. A value of None is undefined."""
    smp_valid: object
    smp_sync: object
    rel_valid: object
    smp_data: object
    rel_data: object
    inserted: dict = field(default_factory=dict)


@dataclass
class Block:
    number: int
    start: int
    accepted: bool = False
    tile: int = 0
    pair: int = 0
    slot: int = 0


def blocks_starting(word):
    """Blocks whose first symbol lies in grid word `word`."""
    return range((5 * word + 1) // 2, (5 * word + 4) // 2 + 1)


def completion_word(block):
    return (2 * block + 2) // 5


class Copy:
    def __init__(self, words, arrivals=(), pairs=4, memo=None):
        """words: list of Word; arrivals: (cycle, Snapshot) pairs."""
        self.words = words
        self.pairs = pairs
        self.arrivals = {}
        for cycle, snapshot in sorted(arrivals, key=lambda item: item[0]):
            self.arrivals[cycle] = snapshot
        self.memo = {} if memo is None else memo
        self.outputs = []
        self.status = []
        self.blocks = []
        self.time = 0
        self.drain_shift = 0
        self.bus_defined = self.reset_arrival()
        self.reset_state()

    def core_reset(self, cycle):
        """r(t): rst_n was low three cycles before. Unknown before the bench starts."""
        if cycle < RESET_DEPTH:
            return None
        return int(not self.words[cycle - RESET_DEPTH].rst_n)

    def reset_arrival(self):
        """First cycle with rel_out_data and the valids defined, or None.

        That is the cycle after the first one with r at 1. Until the core
        reset reaches the bus stages, the insertion logic runs from its
        power-up state and may replace any slot.
        """
        for cycle in range(RESET_DEPTH, len(self.words)):
            if self.core_reset(cycle):
                return cycle + 1
        return None

    def reset_state(self):
        self.grid = False
        self.grid_word = 0
        self.grid_start = 0
        self.waiting = []
        self.rotation = 0
        self.pair_last = {}
        self.accepted = 0
        self.drop_break = 0
        self.drop_busy = 0
        self.realign = 0
        self.running = RESET_FIELDS
        self.snapshot = RESET_SNAPSHOT
        self.capture = False
        self.last_accept = None
        self.pending = {}

    def run(self, until=None):
        end = len(self.words) if until is None else min(until, len(self.words))
        while self.time < end:
            self.step(self.time)
            self.time += 1
        return self

    # Outputs of cycle t
    def output(self, t):
        if t < 2:
            return Output(None, None, None, None, None)
        source = self.words[t - 2]
        resets = (self.core_reset(t - 2), self.core_reset(t - 1))
        if None in resets:
            passing = None
        else:
            passing = int(not any(resets))
        inserted = self.pending.pop(t, {})
        rel = list(source.rel_data) if source.rel_valid else [ZERO_CHUNK] * CHUNKS
        for chunk, (data, _sample) in inserted.items():
            rel[chunk] = data

        if self.bus_defined is None or t < self.bus_defined:
            return Output(None, None, None, source.smp_data, None, inserted)

        def gate(value):
            return None if passing is None else value & passing

        return Output(gate(source.smp_valid), gate(source.smp_sync),
                      gate(int(source.rel_valid or bool(inserted))),
                      source.smp_data, tuple(rel), inserted)

    def step(self, t):
        self.outputs.append(self.output(t))
        reset = self.core_reset(t)
        if reset is None or reset:
            self.reset_state()
            self.status.append(self.status_now())
            return

        if t in self.arrivals:
            self.snapshot = self.arrivals[t]
        if self.snapshot.fields == self.running:
            self.capture = self.snapshot.enable
        else:
            self.capture = False

        self.bus_word(t)

        idle = self.idle(t)
        if idle and self.snapshot.fields != self.running:
            self.running = self.snapshot.fields
        self.status.append(self.status_now(idle))

    def idle(self, t):
        if self.capture or self.waiting:
            return False
        return self.last_accept is None or t >= self.last_accept + DRAIN + self.drain_shift

    def status_now(self, idle=True):
        return Status(idle, self.capture, self.grid, self.accepted, self.drop_break,
                      self.drop_busy, self.realign)

    # Grid and sync
    def abandon_waiting(self):
        self.drop_break = (self.drop_break + len(self.waiting)) & COUNTER_MASK
        self.waiting = []

    def bus_word(self, t):
        word = self.words[t]
        if not word.smp_valid:
            if self.grid:
                self.grid = False
                self.abandon_waiting()
            return
        if word.smp_sync:
            if self.grid:
                index = self.grid_word + 1
                if index % 2 == 0 and (5 * index // 2) % self.running.copies == 0:
                    self.grid_word = index
                    self.grid_word_blocks(t, index)
                    return
                self.abandon_waiting()
            self.realign = (self.realign + 1) & COUNTER_MASK
            self.grid = True
            self.grid_start = t
            self.grid_word = 0
            self.grid_word_blocks(t, 0)
            return
        if self.grid:
            self.grid_word += 1
            self.grid_word_blocks(t, self.grid_word)

    def grid_word_blocks(self, t, index):
        complete = self.waiting
        self.waiting = []
        for number in blocks_starting(index):
            if self.capture and number % self.running.copies == self.running.phase:
                if completion_word(number) == index:
                    complete.append(number)
                else:
                    self.waiting.append(number)
        for number in complete:
            self.candidate_complete(t, number)

    # Rotation, pair busy and insertion
    def candidate_complete(self, t, number):
        tile = self.rotation % TILES
        pair = (self.rotation // TILES) % self.pairs
        slot = (self.rotation // TILES) % SLOTS
        block = Block(number, self.grid_start, False, tile, pair, slot)
        last = self.pair_last.get((tile, pair))
        if last is not None and t - last < PAIR_SPACING:
            self.drop_busy = (self.drop_busy + 1) & COUNTER_MASK
        else:
            block.accepted = True
            self.accepted = (self.accepted + 1) & COUNTER_MASK
            self.pair_last[(tile, pair)] = t
            self.last_accept = t
            self.schedule(block)
        self.blocks.append((t, block))
        self.rotation = (self.rotation + 1) % 256

    def grid_chunk(self, chunk):
        """Samples of grid chunk `chunk` of the running grid, or None when absent."""
        if chunk < 0:
            return None
        return self.words[self.grid_start + chunk // CHUNKS].smp_data[chunk % CHUNKS]

    def schedule(self, block):
        first = 2 * block.number - 1
        chunks = [self.grid_chunk(first + k) for k in range(4)]
        absent = chunks[0] is None
        if absent:
            chunks[0] = ZERO_CHUNK
        samples = b"".join(chunks)
        key = (samples, self.running.levels, self.running.shift, absent)
        slots = self.memo.get(key)
        if slots is None:
            slots = bytes(trellis.window_reliabilities(list(samples), list(self.running.levels),
                                                       self.running.shift, absent))
            self.memo[key] = slots
        for half in range(2):
            chunk = 2 * block.number + half
            sample = self.grid_start + chunk // CHUNKS
            self.pending.setdefault(sample + LATENCY, {})[chunk % CHUNKS] = (
                slots[CHUNK * half:CHUNK * (half + 1)], sample)


def chunk_int(data):
    return int.from_bytes(data, "little")


def word_int(chunks):
    value = 0
    for index, data in enumerate(chunks):
        value |= chunk_int(data) << (128 * index)
    return value
