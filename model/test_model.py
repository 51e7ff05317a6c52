import math
import pathlib
import random
import sys
import tempfile
import types
from fractions import Fraction

import pytest

HERE = pathlib.Path(__file__).resolve().parent
sys.path.insert(0, str(HERE))
import bsync_model  # noqa: E402

MUTANTS = HERE.parent / "tests" / "cases" / "model_mutants.txt"

SPEC_ARCTAN = (
    2097152, 1238021, 654136, 332050, 166669, 83416, 41718, 20860,
    10430, 5215, 2608, 1304, 652, 326, 163, 81,
)

# largest distance of cos and sin from the gain-scaled ideal, in output lsb
CORDIC_ERROR_BOUND = 2.0

MASK32 = (1 << 32) - 1


def s16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def iq(i, q):
    return (i & 0xFFFF) << 16 | (q & 0xFFFF)


# cycle helpers

def load_tables(model, device, rng, subswaths=(0, 1, 2), blocks=256):
    values = {}
    for subswath in subswaths:
        for block in range(blocks):
            for name, base in model.TABLE_BASE.items():
                value = rng.getrandbits(32)
                values[name, subswath, block] = value
                assert device.ahb(1, base + 0x400 * subswath + 4 * block, value) == (0, 0)
    return values


def load_entry(model, device, entry, *fields, **named):
    for word, data in enumerate(model.entry_words(*fields, **named)):
        assert device.ahb(1, model.ENTRY_BASE + 16 * entry + 4 * word, data) == (0, 0)


def make_device(model, entries, seq_len=1, phase=0, seed=1):
    device = model.Bsync(phase=phase)
    rng = random.Random(seed)
    tables = load_tables(model, device, rng)
    for index, fields in enumerate(entries):
        load_entry(model, device, index, *fields)
    assert device.ahb(1, model.SEQ_LEN, seq_len) == (0, 0)
    assert device.ahb(1, model.CTRL, 1) == (0, 0)
    return device, tables


def sample_data(cycle):
    return iq(37 * cycle - 20000, 11 * cycle), iq(-13 * cycle, 29 * cycle + 5)


def stream(length, starts=(), samples=()):
    starts = set(starts)
    samples = set(samples)
    cycles = []
    for t in range(length):
        h, v = sample_data(t) if t in samples else (0xDEADBEEF, 0x5A5A5A5A)
        cycles.append((int(t in samples), int(t in starts), h, v))
    return cycles


def full_rate(start, blocks):
    return list(range(start + 8, start + 8 + 8 * blocks))


def outputs(device):
    result = {}
    for beat in device.beats:
        for slot in range(2):
            if beat["valid"] >> slot & 1:
                data = beat["data"] >> (64 * slot)
                result[beat["cycle"] + slot] = {
                    "h": data & MASK32,
                    "v": (data >> 32) & MASK32,
                    "first": bool(beat["tag"] >> slot & 1),
                    "beat": beat,
                }
    return result


def kinds(device, kind):
    return [cycle for cycle, name in device.events if name == kind]


def run(model, device, cycles, accesses=None):
    return model.simulate(device, cycles, accesses)


# converter

def check_arctan_constants(model):
    assert tuple(model.ARCTAN) == SPEC_ARCTAN
    for i, value in enumerate(SPEC_ARCTAN):
        assert value == round(math.atan(2.0 ** -i) / (2 * math.pi) * 2 ** 24)


def ideal_gain():
    gain = 318000 / 16
    for i in range(16):
        gain *= math.sqrt(1 + 4.0 ** -i)
    return gain


def check_cordic_error(model):
    gain = ideal_gain()
    worst = 0.0
    for angle in range(1 << 20):
        c, s = model.cordic(angle)
        theta = 2 * math.pi * angle / (1 << 20)
        worst = max(worst, abs(c - gain * math.cos(theta)), abs(s - gain * math.sin(theta)))
        assert -32767 <= c <= 32767 and -32767 <= s <= 32767
    assert worst <= CORDIC_ERROR_BOUND, worst


def spec_walk(angle):
    quadrant, residual = divmod(angle, 1 << 18)
    z = residual << 4
    x = 318000
    y = 0
    for i in range(16):
        d = 1 if z >= 0 else -1
        x, y, z = x - d * (y >> i), y + d * (x >> i), z - d * SPEC_ARCTAN[i]
        assert -(1 << 20) <= x < (1 << 20) and -(1 << 20) <= y < (1 << 20)
    c = min(32767, max(-32768, (x + 8) >> 4))
    s = min(32767, max(-32768, (y + 8) >> 4))
    return [(c, s), (-s, c), (-c, -s), (s, -c)][quadrant]


def check_cordic_bits(model):
    angles = list(range(0, 1 << 20, 61)) + [0, 1, (1 << 18) - 1, 1 << 18, (1 << 19) + 7, (1 << 20) - 1]
    for angle in angles:
        assert model.cordic(angle) == spec_walk(angle), angle


def check_cordic_range(model):
    for residual in range(0, 1 << 18, 3):
        trace = []
        model.cordic_vector(residual, trace)
        for x, y, _ in trace:
            assert -(1 << 20) <= x < (1 << 20) and -(1 << 20) <= y < (1 << 20)


# rotator

def exact_rotation(i, q, c, s):
    def round_sat(value):
        return min(32767, max(-32768, math.floor(Fraction(value, 1 << 15) + Fraction(1, 2))))
    return round_sat(i * c - q * s), round_sat(i * s + q * c)


def check_rotate_identity(model):
    rng = random.Random(3)
    for _ in range(2000):
        i = rng.randrange(-16383, 16384)
        q = rng.randrange(-16383, 16384)
        assert model.rotate(iq(i, q), 32767, 0) == iq(i, q)
        assert model.rotate(iq(i, q), 0, 32767) == iq(-q, i)
        assert model.rotate(iq(i, q), -32767, 0) == iq(-i, -q)
    c, s = model.cordic(0)
    assert s == 0 and abs(c - ideal_gain()) < 1
    for value in (-32767, -20000, -1, 0, 1, 12345, 32767):
        out = model.rotate(iq(value, -value), c, s)
        assert abs(s16(out >> 16) - value * c / 32768) <= 0.5
        assert abs(s16(out) + value * c / 32768) <= 0.5


def check_rotate_saturation(model):
    corners = (-32768, -32767, -1, 0, 1, 16384, 32767)
    for i in corners:
        for q in corners:
            for c in corners:
                for s in corners:
                    out = model.rotate(iq(i, q), c, s)
                    assert (s16(out >> 16), s16(out)) == exact_rotation(i, q, c, s), (i, q, c, s)
    assert model.rotate(iq(-32768, -32768), -32768, -32768) == iq(0, 32767)
    assert model.rotate(iq(-32768, 32767), 32767, 32767) == iq(-32768, -1)
    assert model.rotate(iq(32767, -32768), 32767, 32767) == iq(32767, -1)


# phase

def check_recursion_closed_form(model):
    rng = random.Random(5)
    blocks = 7
    lines = 60
    start_phase = [rng.getrandbits(32) for _ in range(blocks)]
    start_rate = [rng.getrandbits(32) for _ in range(blocks)]
    curvature = [rng.getrandbits(32) for _ in range(blocks)]
    phase_offset = rng.getrandbits(32)
    rate_offset = rng.getrandbits(32)
    nodes = model.burst_nodes(start_phase, start_rate, curvature, phase_offset, rate_offset, lines)
    assert len(nodes) == lines
    for n in range(lines):
        for b in range(blocks):
            p0 = start_phase[b] + phase_offset
            r0 = start_rate[b] + rate_offset
            assert nodes[n][b] == (p0 + n * r0 + n * (n - 1) // 2 * curvature[b]) % (1 << 32)


def check_recursion_in_device(model):
    blocks = 3
    lines = 5
    device, tables = make_device(model, [(1, blocks, 9, 0, 0, 0x80000001, 0xFFFFFFF0)])
    starts = []
    samples = []
    for n in range(lines):
        start = 4 + n * 8 * blocks
        starts.append(start)
        samples += full_rate(start, blocks)
    run(model, device, stream(starts[-1] + 8 * blocks + 40, starts, samples))
    results = outputs(device)
    for b in range(blocks):
        p0 = (tables["start_phase", 1, b] + 0x80000001) & MASK32
        r0 = (tables["start_rate", 1, b] + 0xFFFFFFF0) & MASK32
        c = tables["curvature", 1, b]
        closed = [(p0 + n * r0 + n * (n - 1) // 2 * c) % (1 << 32) for n in range(lines + 1)]
        assert device.ahb(0, model.RUN_PHASE_BASE + 4 * b) == (0, closed[lines])
        assert device.ahb(0, model.RUN_RATE_BASE + 4 * b) == (0, (r0 + lines * c) % (1 << 32))
        if b == 0:
            node = closed[lines - 1]
    cycle = samples[-8 * blocks]
    cos, sin = spec_walk((8 * node) % (1 << 35) >> 15)
    h, v = sample_data(cycle)
    assert results[cycle]["h"] == model.rotate(h, cos, sin)
    assert results[cycle]["v"] == model.rotate(v, cos, sin)


def check_interpolation(model):
    rng = random.Random(7)
    for blocks in (2, 3, 17, 256):
        nodes = [rng.getrandbits(32) for _ in range(blocks)]
        slopes = model.slopes(nodes)
        phases = model.sample_phases(nodes)
        assert len(slopes) == blocks and len(phases) == 8 * blocks
        for b in range(blocks - 1):
            assert -(1 << 31) <= slopes[b] < (1 << 31)
            assert (slopes[b] - (nodes[b + 1] - nodes[b])) % (1 << 32) == 0
            assert model.sample_phase(nodes[b], slopes[b], 8) == 8 * nodes[b + 1]
            assert (8 * nodes[b] + 8 * slopes[b]) % (1 << 35) == 8 * nodes[b + 1]
        assert slopes[-1] == slopes[-2]
        for b in range(blocks):
            slope = slopes[b]
            for k in range(8):
                assert phases[8 * b + k] == (8 * nodes[b] + k * slope) % (1 << 35)
        assert all(model.converter_angle(phase) == phase >> 15 for phase in phases)


# scheduler

def check_nine_and_eight_left(model):
    device, _ = make_device(model, [(0, 2, 100)])
    first = full_rate(2, 2)
    late = 2 + 16
    run(model, device, stream(80, [2, late - 1, late], first + full_rate(late, 2)))
    assert kinds(device, "ignored") == [late - 1]
    assert kinds(device, "accept") == [2, late]
    assert device.error == model.LINE_START_IGNORED
    assert device.register(model.LINE_COUNT) == 2
    results = outputs(device)
    assert sorted(results) == first + full_rate(late, 2)
    assert results[late + 8]["first"] and results[first[0]]["first"]


def check_short_line(model):
    device, _ = make_device(model, [(0, 2, 100)])
    line = full_rate(2, 2)
    cut = 2 + 16
    kept = [t for t in line if t < cut] + [cut, cut + 2, cut + 4]
    second = full_rate(cut, 2)
    run(model, device, stream(80, [2, cut], kept + second))
    assert kinds(device, "short") == [cut + 8]
    assert device.error == model.SHORT_LINE
    assert sorted(outputs(device)) == sorted(kept + second)


def check_complete_line_not_short(model):
    device, _ = make_device(model, [(0, 2, 100)])
    line = full_rate(2, 2)
    cut = 2 + 16
    second = full_rate(cut, 2)
    run(model, device, stream(80, [2, cut], line + second))
    assert device.error == 0
    assert device.register(model.LINE_COUNT) == 2


def check_orphan(model):
    device, _ = make_device(model, [(0, 2, 100)])
    line = full_rate(10, 2)
    orphans = [3, 5, line[-1] + 3]
    run(model, device, stream(80, [10], line + orphans))
    assert kinds(device, "orphan") == orphans
    assert device.error == model.ORPHAN_SAMPLE
    results = outputs(device)
    assert sorted(results) == line
    for beat in device.beats:
        for slot in range(2):
            if not beat["valid"] >> slot & 1:
                assert beat["data"] >> (64 * slot) & ((1 << 64) - 1) == 0

    device, _ = make_device(model, [(0, 2, 100)])
    device.ahb(1, model.CTRL, 0)
    run(model, device, stream(40, [10], [3, 5, 20]))
    assert device.error == 0 and not outputs(device)
    assert kinds(device, "dropped") == [3, 5, 20]
    assert kinds(device, "ignored_stopped") == [10]


def check_notice(model):
    device, _ = make_device(model, [(0, 2, 100)])
    starts = [2, 2 + 7, 2 + 8, 40, 41]
    run(model, device, stream(90, starts, full_rate(2, 2) + full_rate(40, 2)))
    assert kinds(device, "accept") == [2, 40]
    assert kinds(device, "ignored") == [9, 10, 41]


def check_seq_len_wrap(model):
    entries = [(0, 2, 1, 1, 0), (2, 3, 2, 0, 1), (1, 2, 1)]
    device, _ = make_device(model, entries, seq_len=2)
    starts = []
    samples = []
    cycle = 4
    blocks = [2, 3, 3, 2, 3, 3, 2]
    for nb in blocks:
        starts.append(cycle)
        samples += full_rate(cycle, nb)
        cycle += 8 * nb
    run(model, device, stream(cycle + 40, starts, samples))
    assert device.register(model.BURST_COUNT) == 5
    assert device.register(model.LINE_COUNT) == 7
    assert device.register(model.STATUS) == 0
    subswaths = [outputs(device)[start + 8]["beat"]["tag"] >> 5 & 3 for start in starts]
    assert subswaths == [0, 2, 2, 0, 2, 2, 0]
    assert device.error == 0


def check_seq_len_change(model):
    entries = [(0, 2, 2), (1, 2, 2), (2, 2, 2)]
    device, _ = make_device(model, entries, seq_len=3)
    starts = [4 + 20 * n for n in range(8)]
    samples = [t for start in starts for t in full_rate(start, 2)]
    accesses = {starts[2] + 9: [(1, model.SEQ_LEN, 2)]}
    run(model, device, stream(180, starts, samples), accesses)
    subswaths = [outputs(device)[start + 8]["beat"]["tag"] >> 5 & 3 for start in starts]
    assert subswaths == [0, 0, 1, 1, 0, 0, 1, 1]
    assert device.error == 0


def check_run_restart(model):
    entries = [(0, 2, 3), (1, 2, 3)]
    device, _ = make_device(model, entries, seq_len=2)
    starts = [4, 20, 36, 52, 70, 90]
    samples = [t for start in starts if start != 36 for t in full_rate(start, 2)] + [44]
    accesses = {
        30: [(1, model.CTRL, 0)],
        45: [(1, model.CTRL, 1)],
        60: [(1, model.CTRL, 1)],
    }
    run(model, device, stream(130, starts, samples), accesses)
    assert kinds(device, "ignored_stopped") == [36]
    assert kinds(device, "dropped") == [44]
    assert kinds(device, "accept") == [4, 20, 52, 70, 90]
    assert kinds(device, "burst") == [4, 52]
    results = outputs(device)
    assert sorted(results) == sorted(t for t in samples if t != 44)
    assert device.error == 0
    tags = [results[start + 8]["beat"]["tag"] >> 2 & 0x3F for start in (4, 20, 52, 70, 90)]
    assert [tag & 1 for tag in tags] == [1, 0, 1, 0, 0]
    assert device.register(model.STATUS) == 2 << 16


def check_entry_rewrite(model):
    entries = [(0, 2, 2, 0, 0), (1, 3, 1)]
    device, _ = make_device(model, entries, seq_len=2)
    starts = []
    samples = []
    cycle = 4
    for nb in (2, 2, 3, 4, 4):
        starts.append(cycle)
        samples += full_rate(cycle, nb)
        cycle += 8 * nb
    new_word = model.entry_words(2, 4, 2)[0]
    accesses = {starts[0] + 12: [(1, model.ENTRY_BASE, new_word)]}
    run(model, device, stream(cycle + 40, starts, samples), accesses)
    assert device.error == 0
    assert device.register(model.LINE_COUNT) == 5
    results = outputs(device)
    assert sorted(results) == samples
    assert [results[start + 8]["beat"]["tag"] >> 5 & 3 for start in starts] == [0, 0, 1, 2, 2]
    assert device.ahb(0, model.ENTRY_BASE) == (0, new_word)


def check_slots_and_latency(model):
    for phase in (0, 1):
        for start in (5, 6):
            device, _ = make_device(model, [(0, 2, 4)], phase=phase)
            samples = full_rate(start, 2) + [start + 40 + 8 + 3 * n for n in range(16)]
            run(model, device, stream(140, [start, start + 40], samples))
            results = outputs(device)
            assert sorted(results) == samples
            for cycle, result in results.items():
                beat = result["beat"]
                slot = (cycle - phase) % 2
                assert beat["cycle"] == cycle - slot
                assert beat["launch"] - cycle == 14 - slot
            for beat in device.beats:
                assert (beat["cycle"] - phase) % 2 == 0
            first = results[start + 8]
            assert first["first"]
            assert first["beat"]["tag"] & 3 == 1 << ((start + 8 - phase) % 2)
            assert sum(bin(beat["tag"] & 3).count("1") for beat in device.beats) == 2


def check_tag_hold(model):
    device, _ = make_device(model, [(1, 2, 3, 2, 1)])
    starts = [4, 40]
    samples = full_rate(4, 2) + full_rate(40, 2)
    run(model, device, stream(100, starts, samples))
    expected = {}
    held = 0
    for beat in device.beats:
        for slot in range(2):
            cycle = beat["cycle"] + slot
            if beat["valid"] >> slot & 1:
                held = 0x2C if cycle < 40 else 0x28
        expected[beat["cycle"]] = held
    for beat in device.beats:
        assert beat["tag"] & 0xFC == expected[beat["cycle"]], beat["cycle"]
    assert device.beats[0]["tag"] == 0


def check_line_tags(model):
    fields = {"lines": 6, "overlap_start": 2, "overlap_end": 3, "subswath": 2}
    tags = [model.line_tag(fields, index) for index in range(6)]
    assert tags == [0x4C, 0x48, 0x40, 0x50, 0x50, 0xD0]
    fields = {"lines": 2, "overlap_start": 9, "overlap_end": 9, "subswath": 1}
    assert [model.line_tag(fields, index) for index in range(2)] == [0x3C, 0xB8]


def check_counters(model):
    device, _ = make_device(model, [(0, 2, 2), (2, 2, 1)], seq_len=2)
    starts = [4, 21, 37, 53]
    samples = [t for start in starts for t in full_rate(start, 2)]
    accesses = {t: [(0, model.OUT_LINE_COUNT, 0)] for t in range(0, 90)}
    responses = run(model, device, stream(90, starts, samples), accesses)
    seen = {cycle: data for cycle, _, _, _, data in responses}
    launches = [start + 8 + 14 - ((start + 8) % 2) for start in starts]
    for index, launch in enumerate(launches):
        assert seen[launch] == index and seen[launch + 1] == index + 1
    assert device.register(model.LINE_COUNT) == 4
    assert device.register(model.BURST_COUNT) == 3
    assert device.register(model.OUT_LINE_COUNT) == 4
    assert device.error == 0

    device, _ = make_device(model, [(0, 3, 5)])
    accesses = {t: [(0, model.STATUS, 0)] for t in range(0, 40)}
    responses = run(model, device, stream(40, [4], full_rate(4, 3)[:10]), accesses)
    status = {cycle: data for cycle, _, _, _, data in responses}
    assert status[4] == 0 and status[5] == 0 and status[12] == 0
    assert status[13] == 0x100 and status[39] == 0x100


# counters at a restart

COUNTERS = ("LINE_COUNT", "BURST_COUNT", "OUT_LINE_COUNT")


def read_counters(responses, model, cycle):
    addresses = [getattr(model, name) for name in COUNTERS]
    return [data for at, write, address, _, data in responses
            if at == cycle and not write and address in addresses]


def counter_reads(model, cycles):
    return {t: [(0, getattr(model, name), 0) for name in COUNTERS] for t in cycles}


def check_restart_counters(model):
    device, _ = make_device(model, [(0, 2, 2), (2, 2, 1)], seq_len=2)
    starts = [4, 21, 37, 53, 130]
    samples = [t for start in starts for t in full_rate(start, 2)]
    accesses = counter_reads(model, range(85, 175))
    accesses[85].insert(0, (1, model.CTRL, 1))
    accesses[90].insert(0, (1, model.CTRL, 0))
    accesses[100].insert(0, (1, model.CTRL, 1))
    responses = run(model, device, stream(175, starts, samples), accesses)
    assert kinds(device, "restart") == [0, 100]
    assert read_counters(responses, model, 99) == [4, 3, 4]
    # the clk_core counters read 0 at once, OUT_LINE_COUNT from the clk_half edge 102 on
    for t in range(100, 103):
        assert read_counters(responses, model, t) == [0, 0, 4], t
    for t in range(103, 133):
        assert read_counters(responses, model, t) == [0, 0, 0], t
    assert read_counters(responses, model, 133) == [1, 1, 0]
    assert read_counters(responses, model, 152) == [1, 1, 0]
    assert read_counters(responses, model, 153) == [1, 1, 1]
    assert device.register(model.STATUS) & 0x3F == 0
    assert device.error == 0


def check_restart_same_cycle(model):
    # the line start at 40 is counted at the end of cycle 41, in which the restart executes
    entries = [(0, 2, 1)]
    device, _ = make_device(model, entries)
    accesses = counter_reads(model, range(42, 60))
    accesses[41] = [(1, model.CTRL, 0)]
    accesses[42].append((1, model.CTRL, 1))
    responses = run(model, device, stream(60, [4, 40], full_rate(4, 2)), accesses)
    assert kinds(device, "accept") == [4, 40]
    assert read_counters(responses, model, 42)[:2] == [1, 1]
    for t in range(43, 60):
        assert read_counters(responses, model, t)[:2] == [0, 0], t

    # the first sample of the line leaves at edge 26; a restart in cycle W clears at W+2 or W+3
    for restart, expected in ((22, 1), (23, 1), (24, 0), (25, 0), (26, 0)):
        device, _ = make_device(model, entries)
        accesses = {10: [(1, model.CTRL, 0)], restart: [(1, model.CTRL, 1)]}
        run(model, device, stream(60, [4], full_rate(4, 2)), accesses)
        assert device.register(model.OUT_LINE_COUNT) == expected, restart
        assert device.register(model.LINE_COUNT) == 0
        assert sorted(outputs(device)) == full_rate(4, 2)


def check_restart_in_flight(model):
    entries = [(1, 2, 4)]
    reference, _ = make_device(model, entries)
    starts = [4, 20]
    samples = full_rate(4, 2) + full_rate(20, 2)
    run(model, reference, stream(80, starts, samples))
    device, _ = make_device(model, entries)
    run(model, device, stream(80, starts, samples), {30: [(1, model.CTRL, 0)], 36: [(1, model.CTRL, 1)]})
    assert device.beats == reference.beats
    assert device.register(model.LINE_COUNT) == 0
    assert device.register(model.BURST_COUNT) == 0
    assert device.register(model.OUT_LINE_COUNT) == 1
    assert reference.register(model.OUT_LINE_COUNT) == 2


def check_restart_after_reset(model):
    entries = [(0, 2, 3)]
    device, _ = make_device(model, entries)
    run(model, device, stream(5, [4]))
    device.reset()
    assert device.ahb(0, model.CTRL) == (0, 0)
    assert device.ahb(1, model.CTRL, 1) == (0, 0)
    run(model, device, stream(60, [0], full_rate(0, 2)))
    reference, _ = make_device(model, entries)
    run(model, reference, stream(60, [0], full_rate(0, 2)))
    assert kinds(device, "restart") == [0]
    assert kinds(device, "accept") == kinds(reference, "accept") == [0]
    assert kinds(device, "burst") == [0]
    assert device.beats == reference.beats
    assert [device.register(getattr(model, name)) for name in COUNTERS] == [1, 1, 1]


# register map

def check_decode_errors(model):
    device = model.Bsync(seq_depth=16)
    error = (model.ERROR, 0)
    for address in (0x0020, 0x0FFC, 0x1000 + 16 * 16, 0x4C00, 0x4FFC, 0x5C00, 0x6FFC, 0x7800, 0xFFFC, 0x2000):
        assert device.ahb(0, address) == error, hex(address)
        assert device.ahb(1, address, 1) == error, hex(address)
    for address in (0x0002, 0x1001, 0x4003):
        assert device.ahb(0, address) == error
    assert device.ahb(0, 0x0000, size=1) == error
    assert device.ahb(0, 0x0000, size=3) == error
    for address in (0x1000 + 16 * 15 + 12, 0x4BFC, 0x5000, 0x6800, 0x7000, 0x77FC):
        assert device.ahb(0, address)[0] == model.OKAY, hex(address)
    assert device.ahb(0, model.PARAMS) == (model.OKAY, 16 | 14 << 8)
    device.in_reset = True
    assert device.ahb(0, model.PARAMS) == error
    assert device.ahb(1, model.CTRL, 1) == error
    device.in_reset = False
    assert device.ahb(0, model.CTRL) == (model.OKAY, 0)


def check_read_only(model):
    device = model.Bsync()
    for address in (model.STATUS, model.LINE_COUNT, model.BURST_COUNT, model.OUT_LINE_COUNT,
                    model.PARAMS, 0x7000, 0x73FC, 0x7400, 0x77FC):
        assert device.ahb(1, address, 0xFFFFFFFF) == (model.ERROR, 0), hex(address)
    assert device.ahb(0, model.PARAMS) == (model.OKAY, 32 | 14 << 8)
    assert device.ahb(0, model.STATUS) == (model.OKAY, 0)


def check_read_back(model):
    device = model.Bsync()
    assert [device.ahb(0, offset)[1] for offset in range(0, 0x20, 4)] == [0, 1, 0, 0, 0, 0, 0, 32 | 14 << 8]
    assert device.ahb(1, model.CTRL, 0xFFFFFFFF) == (0, 0)
    assert device.ahb(0, model.CTRL) == (0, 1)
    assert device.ahb(1, model.SEQ_LEN, 0xFFFFFF85) == (0, 0)
    assert device.ahb(0, model.SEQ_LEN) == (0, 5)
    assert device.ahb(1, model.SEQ_LEN, 33) == (model.ERROR, 0)
    assert device.ahb(1, model.SEQ_LEN, 0) == (model.ERROR, 0)
    assert device.ahb(1, model.SEQ_LEN, 32) == (0, 0)
    assert device.ahb(0, model.SEQ_LEN) == (0, 32)
    for name, base in model.TABLE_BASE.items():
        assert device.ahb(1, base + 0x800 + 4 * 255, 0xCAFEF00D) == (0, 0)
        assert device.ahb(0, base + 0x800 + 4 * 255) == (0, 0xCAFEF00D)
    base = model.ENTRY_BASE + 16 * 31
    assert device.ahb(1, base, 0xFFFFEF00) == (0, 0)
    assert device.ahb(1, base + 4, 0xFFFFFFFF) == (0, 0)
    assert device.ahb(1, base + 8, 0x89ABCDEF) == (0, 0)
    assert device.ahb(1, base + 12, 0x01234567) == (0, 0)
    assert [device.ahb(0, base + 4 * word)[1] for word in range(4)] == [0xFFFF2100, 0x0FFF0FFF, 0x89ABCDEF, 0x01234567]
    assert device.ahb(0, model.ENTRY_BASE) == (0, None)


def check_entry_validity(model):
    device = model.Bsync()
    base = model.ENTRY_BASE + 16 * 3
    good = model.entry_words(2, 256, 65535)[0]
    assert device.ahb(1, base, good) == (0, 0)
    for word in (model.entry_words(3, 10, 1)[0], model.entry_words(0, 1, 1)[0],
                 model.entry_words(0, 0, 1)[0], model.entry_words(0, 257, 1)[0],
                 model.entry_words(0, 511, 1)[0], model.entry_words(1, 10, 0)[0]):
        assert device.ahb(1, base, word) == (model.ERROR, 0), hex(word)
        assert device.ahb(0, base) == (0, good)
    assert device.ahb(1, base, model.entry_words(0, 2, 1)[0]) == (0, 0)
    assert device.ahb(0, base) == (0, 0x00010002)


def check_w1c(model):
    device, _ = make_device(model, [(0, 2, 100)])
    accesses = {
        5: [(1, model.ERROR_FLAGS, model.ORPHAN_SAMPLE)],
        8: [(1, model.ERROR_FLAGS, model.ORPHAN_SAMPLE)],
        12: [(1, model.ERROR_FLAGS, 0xFFFFFFFA)],
        13: [(0, model.ERROR_FLAGS, 0)],
    }
    run(model, device, stream(14, [], [3, 5]), accesses)
    assert device.error == 0
    assert device.ahb(1, model.ERROR_FLAGS, 0)[0] == model.OKAY
    device, _ = make_device(model, [(0, 2, 100)])
    run(model, device, stream(10, [], [3, 5]), {5: [(1, model.ERROR_FLAGS, 0xFFFFFFFF)]})
    assert device.error == model.ORPHAN_SAMPLE
    assert device.ahb(1, model.ERROR_FLAGS, model.SHORT_LINE) == (0, 0)
    assert device.error == model.ORPHAN_SAMPLE
    assert device.ahb(1, model.ERROR_FLAGS, model.ORPHAN_SAMPLE) == (0, 0)
    assert device.ahb(0, model.ERROR_FLAGS) == (0, 0)


# vectors against the closed form

def parse_access(line):
    value = int(line, 16)
    return {
        "error": value >> 53 & 1,
        "write": value >> 52 & 1,
        "size": value >> 48 & 0xF,
        "address": value >> 32 & 0xFFFF,
        "data": value & MASK32,
    }


def closed_form_east(setup, west, phase):
    words = {}
    seq_len = 1
    for access in map(parse_access, setup):
        assert access["write"] and not access["error"]
        words[access["address"]] = access["data"]
        if access["address"] == 0x04:
            seq_len = access["data"]
    entries = []
    for entry in range(seq_len):
        base = 0x1000 + 16 * entry
        word0, word1 = words[base], words[base + 4]
        entries.append({
            "blocks": word0 & 0x1FF, "subswath": word0 >> 12 & 3, "lines": word0 >> 16,
            "overlap_start": word1 & 0xFFF, "overlap_end": word1 >> 16 & 0xFFF,
            "phase_offset": words[base + 8], "rate_offset": words[base + 12],
        })

    outputs_by_cycle = {}
    line = None
    burst = -1
    index = 0
    pending = {}
    for cycle, text in enumerate(west):
        value = int(text, 16)
        if cycle in pending:
            line = pending.pop(cycle)
        if value >> 65 & 1:
            if burst < 0 or index + 1 == entries[burst % seq_len]["lines"]:
                burst += 1
                index = 0
            else:
                index += 1
            fields = entries[burst % seq_len]
            s = fields["subswath"]
            n = index
            nodes = []
            for b in range(fields["blocks"]):
                p0 = words[0x4000 + 0x400 * s + 4 * b] + fields["phase_offset"]
                r0 = words[0x5000 + 0x400 * s + 4 * b] + fields["rate_offset"]
                c = words[0x6000 + 0x400 * s + 4 * b]
                nodes.append((p0 + n * r0 + n * (n - 1) // 2 * c) % (1 << 32))
            tag = (n == 0) << 2 | (n < fields["overlap_start"]) << 3
            tag |= (n >= fields["lines"] - fields["overlap_end"]) << 4
            tag |= s << 5 | (n == fields["lines"] - 1) << 7
            pending[cycle + 8] = {"nodes": nodes, "count": 0, "tag": tag}
        if value >> 64 & 1:
            assert line is not None and line["count"] < 8 * len(line["nodes"]), cycle
            k = line["count"]
            line["count"] += 1
            nodes = line["nodes"]
            block = k // 8
            before_last = min(block, len(nodes) - 2)
            slope = (nodes[before_last + 1] - nodes[before_last]) % (1 << 32)
            slope -= (slope >> 31) << 32
            sample_phase = (8 * nodes[block] + k % 8 * slope) % (1 << 35)
            c, s = spec_walk(sample_phase >> 15)
            turned = []
            for word in (value & MASK32, value >> 32 & MASK32):
                i_out, q_out = exact_rotation(s16(word >> 16), s16(word), c, s)
                turned.append(iq(i_out, q_out))
            outputs_by_cycle[cycle] = (turned[0] | turned[1] << 32, k == 0, line["tag"])

    east = []
    held = 0
    for first in range(-phase, len(west), 2):
        valid = tag = data = 0
        for slot in range(2):
            result = outputs_by_cycle.get(first + slot)
            if result:
                valid |= 1 << slot
                data |= result[0] << (64 * slot)
                tag |= result[1] << slot
                held = result[2]
        east.append(f"{valid:01x}{tag | held:02x}{data:032x}")
    return east


def check_vectors_closed_form(model):
    import gen_cases
    scenario = gen_cases.gaps(random.Random(1), module=model)
    assert scenario.model.error == 0
    with tempfile.TemporaryDirectory() as directory:
        scenario.save(pathlib.Path(directory))
        files = {kind: (pathlib.Path(directory) / f"gaps_{kind}.hex").read_text().split()
                 for kind in ("setup", "west", "east", "sizes")}
    phase = int(files["sizes"][4], 16)
    assert files["east"] == closed_form_east(files["setup"], files["west"], phase)


CHECKS = {
    name: function for name, function in globals().items()
    if name.startswith("check_") and callable(function)
}


@pytest.mark.parametrize("name", sorted(CHECKS))
def test_model(name):
    CHECKS[name](bsync_model)


def load_mutants():
    mutants = []
    for number, line in enumerate(MUTANTS.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        name, old, new = line.split("\t")
        decode = lambda text: text.replace("\\n", "\n").replace("\\t", "\t")  # noqa: E731
        mutants.append(pytest.param(name, decode(old), decode(new), id=f"{number}-{name}"))
    return mutants


def build_mutant(old, new):
    source = (HERE / "bsync_model.py").read_text()
    assert source.count(old) == 1, f"mutant text not found once: {old!r}"
    module = types.ModuleType("bsync_mutant")
    exec(compile(source.replace(old, new), "bsync_mutant", "exec"), module.__dict__)
    return module


@pytest.mark.parametrize("name, old, new", load_mutants())
def test_mutant_is_caught(name, old, new):
    mutant = build_mutant(old, new)
    with pytest.raises(Exception):
        CHECKS[name](mutant)


def test_every_check_has_a_mutant():
    covered = {param.values[0] for param in load_mutants()}
    assert covered == set(CHECKS)


def test_cases_are_current(tmp_path):
    import gen_cases
    cases = HERE.parent / "tests" / "cases"
    for name, build in gen_cases.SCENARIOS.items():
        scenario = build(random.Random(f"{gen_cases.DEFAULT_SEED}-{name}"))
        scenario.save(tmp_path)
        for path in sorted(tmp_path.glob(f"{name}_*.hex")):
            assert (cases / path.name).read_text() == path.read_text(), path.name


@pytest.mark.parametrize("name", ["workload", "gaps"])
def test_case_files_closed_form(name):
    cases = HERE.parent / "tests" / "cases"
    files = {kind: (cases / f"{name}_{kind}.hex").read_text().split() for kind in ("setup", "west", "east", "sizes")}
    sizes = [int(word, 16) for word in files["sizes"]]
    assert sizes[:3] == [len(files["west"]), len(files["setup"]), len(files["east"])]
    assert files["east"] == closed_form_east(files["setup"], files["west"], sizes[4])
