"""Bit-exact engine pair: branch metrics, forward and backward trellis, merge."""

METRIC_MOD = 512
STATES = 4
WINDOW = 64
BLOCK = 32
WARMUP = 16


def signed8(value):
    value &= 0xFF
    return value - 256 if value & 0x80 else value


def branch_metric(sample, level):
    return min(63, abs(signed8(sample) - signed8(level)))


def less(a, b):
    # Modulo compare: the metrics of one step lie within 126 of each other.
    return (a - b) % METRIC_MOD >= 256


def minimum(values):
    """Smallest value by the modulo compare, and its index (lowest on a tie)."""
    best = 0
    for index in range(1, len(values)):
        if less(values[index], values[best]):
            best = index
    return values[best], best


def branch_metrics(samples, levels, absent):
    """BM[n][s][t] for the 64 window symbols."""
    table = []
    for n in range(WINDOW):
        if absent and n < WARMUP:
            table.append([[0] * STATES for _ in range(STATES)])
            continue
        row = []
        for s in range(STATES):
            row.append([branch_metric(samples[n], levels[4 * s + t]) for t in range(STATES)])
        table.append(row)
    return table


def forward(bm):
    """Best state and differences F(n, s) for window symbols 16 to 47."""
    metrics = [0] * STATES
    stored = {}
    for n in range(WARMUP + BLOCK):
        new = []
        for t in range(STATES):
            sums = [(metrics[s] + bm[n][s][t]) % METRIC_MOD for s in range(STATES)]
            new.append(minimum(sums)[0])
        metrics = new
        if n >= WARMUP:
            low, best = minimum(metrics)
            differences = [min(63, (m - low) % METRIC_MOD) for m in metrics]
            stored[n] = (best, differences)
    return stored


def backward(bm):
    """Normalized backward metrics G(n, s) for window symbols 47 down to 16."""
    metrics = [0] * STATES
    normalized = {}
    for n in range(WINDOW - 1, WARMUP, -1):
        new = []
        for s in range(STATES):
            sums = [(bm[n][s][t] + metrics[t]) % METRIC_MOD for t in range(STATES)]
            new.append(minimum(sums)[0])
        metrics = new
        if n - 1 < WARMUP + BLOCK:
            low = minimum(metrics)[0]
            normalized[n - 1] = [min(63, (m - low) % METRIC_MOD) for m in metrics]
    return normalized


def gray(value):
    return value ^ (value >> 1)


def reliability(total, bit, shift):
    """Sign-magnitude nibble for one Gray bit from the four merged sums."""
    zero = min(total[v] for v in range(STATES) if not (gray(v) >> bit) & 1)
    one = min(total[v] for v in range(STATES) if (gray(v) >> bit) & 1)
    difference = zero - one
    sign = 1 if difference > 0 else 0
    magnitude = min(7, abs(difference) >> shift)
    return (sign << 3) | magnitude


def merge(forward_store, backward_store, shift):
    """Slot bytes of the 32 block symbols, Gray bit 1 in [7:4], bit 0 in [3:0]."""
    slots = []
    for j in range(BLOCK):
        n = WARMUP + j
        differences = forward_store[n][1]
        total = [differences[v] + backward_store[n][v] for v in range(STATES)]
        high = reliability(total, 1, shift)
        low = reliability(total, 0, shift)
        slots.append((high << 4) | low)
    return slots


def window_reliabilities(samples, levels, shift, absent=False):
    """Reliability bytes of block symbols 0 to 31 from 64 window samples."""
    assert len(samples) == WINDOW and len(levels) == 16
    bm = branch_metrics(samples, levels, absent)
    return merge(forward(bm), backward(bm), shift)
