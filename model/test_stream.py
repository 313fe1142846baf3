#!/usr/bin/env python3
"""Self-test of the stream model against the rules of the specification."""

import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from model import registers as reg  # noqa: E402
from model import trellis  # noqa: E402
from model.stream import CHUNKS, ZERO_CHUNK, Copy, Word  # noqa: E402

RNG = random.Random(7)
AMPLITUDE = (-96, -32, 32, 96)


def chunk():
    return bytes(RNG.randrange(256) for _ in range(16))


def words(count, reset=10):
    result = []
    for t in range(count):
        result.append(Word(int(t >= reset), 0, 0, tuple(chunk() for _ in range(CHUNKS)),
                           int(RNG.random() < 0.7), tuple(chunk() for _ in range(CHUNKS))))
    return result


def stream(result, start, stop, syncs=()):
    for t in range(start, stop):
        result[t].smp_valid = 1
        result[t].smp_sync = int(t in syncs)


def enabled(copies=4, phase=0, shift=2, levels=reg.RESET_FIELDS.levels):
    return reg.Snapshot(True, reg.Fields(tuple(levels), shift, copies, phase))


def inserted_blocks(copy):
    return [block.number for _, block in copy.blocks if block.accepted]


# Tests
def test_trellis_clean_pam4():
    symbols = [RNG.randrange(4) for _ in range(64)]
    samples = [AMPLITUDE[s] & 0xFF for s in symbols]
    slots = trellis.window_reliabilities(samples, list(reg.RESET_FIELDS.levels), 2)
    for j, slot in enumerate(slots):
        gray = trellis.gray(symbols[16 + j])
        assert slot >> 7 == gray >> 1 and (slot >> 3) & 1 == gray & 1, j
        assert slot & 0x7 and (slot >> 4) & 0x7, j


def test_tie_reads_as_zero():
    slots = trellis.window_reliabilities([0] * 64, [0] * 16, 0)
    assert slots == [0] * 32


def test_pass_through_and_zeroing():
    pins = words(200)
    stream(pins, 20, 180)
    copy = Copy(pins).run()
    for t in range(5, 200):
        out = copy.outputs[t]
        source = pins[t - 2]
        assert out.smp_data == source.smp_data
        assert out.rel_data == (source.rel_data if source.rel_valid else (ZERO_CHUNK,) * CHUNKS)
        assert out.rel_valid == (source.rel_valid and t - 2 >= 13)
        assert out.smp_valid == (source.smp_valid and t - 2 >= 13)


def test_core_reset_timing():
    pins = words(300, reset=10)
    stream(pins, 0, 300, syncs=(10, 12, 13))
    copy = Copy(pins).run()
    assert [copy.core_reset(t) for t in range(3, 14)] == [1] * 10 + [0]
    assert copy.status[-1].realign == 1
    assert copy.grid_start == 13
    assert copy.outputs[14].smp_valid == 0 and copy.outputs[15].smp_valid == 1


def test_outputs_defined_after_reset():
    # rst_n low from power-up, so r is first known, and 1, in cycle 3
    pins = words(60, reset=10)
    stream(pins, 0, 60)
    copy = Copy(pins).run()
    assert [copy.outputs[t].smp_data is not None for t in range(6)] == [False] * 2 + [True] * 4
    assert [copy.outputs[t].rel_data is not None for t in range(6)] == [False] * 4 + [True] * 2
    # rst_n high at power-up and low from cycle 20, so r is first 1 in cycle 23
    pins = words(80, reset=0)
    for t in range(20, 28):
        pins[t].rst_n = 0
    stream(pins, 0, 80)
    copy = Copy(pins).run()
    assert all(copy.outputs[t].smp_data == pins[t - 2].smp_data for t in range(2, 80))
    assert all(copy.outputs[t].rel_data is None and copy.outputs[t].rel_valid is None for t in range(24))
    assert copy.outputs[24].rel_data is not None and copy.outputs[24].rel_valid == 0


def test_latency_throughput_and_ownership():
    for copies, phase in ((4, 0), (4, 3), (5, 4), (8, 7)):
        pins = words(1400)
        stream(pins, 20, 1400, syncs=(40,))
        copy = Copy(pins, [(30, enabled(copies, phase))]).run()
        numbers = inserted_blocks(copy)
        assert numbers == list(range(phase, numbers[-1] + 1, copies))
        latencies = {t - sample for t, out in enumerate(copy.outputs)
                     for sample in (value[1] for value in out.inserted.values())}
        assert latencies == {96}
        if copies == 4:
            count = sum(len(copy.outputs[t].inserted) for t in range(200, 1000)) * 16
            assert count == 20 * 800


def test_sync_rules():
    # COPIES 4: word 8 starts block 20, word 14 block 35, word 7 is odd
    for extra, realigns in ((8, 1), (14, 2), (7, 2)):
        pins = words(300)
        stream(pins, 20, 300, syncs=(40, 40 + extra))
        copy = Copy(pins, [(30, enabled())]).run()
        assert copy.status[-1].realign == realigns, (extra, copy.status[-1])


def test_sync_inside_window_and_break():
    # Block 24 (c0 3) starts in grid word 9; a sync at word 10 abandons it
    pins = words(300)
    stream(pins, 20, 300, syncs=(40, 50))
    copy = Copy(pins, [(30, enabled())]).run()
    assert copy.status[-1].drop_break == 1 and inserted_blocks(copy)[:7] == [0, 4, 8, 12, 16, 20, 0]
    # Block 52 (c0 4) starts in grid word 20; a break at word 21 abandons it
    pins = words(300)
    stream(pins, 20, 61, syncs=(40,))
    copy = Copy(pins, [(30, enabled())]).run()
    assert copy.status[-1].drop_break == 1
    assert inserted_blocks(copy)[-1] == 48


def test_busy_pairs():
    pins = words(300)
    stream(pins, 20, 200, syncs=range(40, 200))
    copy = Copy(pins, [(30, enabled())]).run()
    status = copy.status[-1]
    assert status.accepted + status.drop_busy == 160
    accepted = [block.accepted for _, block in copy.blocks]
    assert all(accepted[:32]) and not any(accepted[32:64]) and all(accepted[64:96])


def test_absent_warm_up():
    outputs = []
    for fill in (0x00, 0x7F):
        RNG.seed(3)
        pins = words(300)
        stream(pins, 20, 300, syncs=(40,))
        pins[39].smp_data = (bytes([fill] * 16),) * CHUNKS
        copy = Copy(pins, [(30, enabled())]).run()
        outputs.append(copy.outputs[136].inserted)
    assert outputs[0] and outputs[0] == outputs[1]


def test_fields_wait_for_idle():
    pins = words(800)
    stream(pins, 20, 800, syncs=(40,))
    other = enabled(levels=[level ^ 0x10 for level in reg.RESET_FIELDS.levels])
    copy = Copy(pins, [(30, enabled()), (200, other)]).run()
    last = max(t for t, block in copy.blocks if t < 200 and block.accepted)
    assert not copy.status[last + 96].idle and copy.status[last + 97].idle
    first = min(t for t, block in copy.blocks if t > 200)
    assert first > last + 97 and copy.running == other.fields


def test_disable_at_start_word():
    pins = words(400)
    stream(pins, 20, 400, syncs=(40,))
    copy = Copy(pins, [(30, enabled()), (100, reg.Snapshot(False, reg.RESET_FIELDS))]).run()
    starts = [40 + (2 * block.number) // 5 for _, block in copy.blocks]
    assert max(starts) < 100 and max(starts) >= 98


def test_registers():
    registers = reg.Registers(4)
    idle = reg.Status()
    busy = reg.Status(idle=False)
    assert registers.access(False, reg.ID, 0, idle) == (0x53560104, False, False)
    assert registers.access(False, reg.LEVELS[3], 0, idle)[0] == 0x6020E0A0
    assert registers.access(False, 0x006, 0, idle) == (0, True, False)
    assert registers.access(False, 0x030, 0, idle) == (0, True, False)
    assert registers.access(True, reg.STATUS, 1, idle)[1]
    assert registers.access(True, reg.LANE, 3, idle)[1]
    assert registers.access(True, reg.LANE, 5 | 5 << 8, idle)[1]
    assert not registers.access(True, reg.LANE, 8 | 7 << 8, idle)[1]
    assert registers.access(True, reg.SCALE, 1, busy)[1]
    assert not registers.access(True, reg.CTRL, 3, busy)[1]
    assert registers.access(True, reg.SCALE, 1, idle)[1]
    assert registers.snapshot().fields.copies == 8 and registers.snapshot().enable
    assert list(reg.copies_range(3)) == [5, 6, 7, 8] and list(reg.copies_range(2)) == [8]


def main():
    tests = [(name, function) for name, function in globals().items() if name.startswith("test_")]
    failed = 0
    for name, function in tests:
        try:
            function()
        except AssertionError as error:
            failed += 1
            print(f"FAIL {name} {error}")
    print(f"{len(tests) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
