import math

MASK32 = (1 << 32) - 1
MASK35 = (1 << 35) - 1

ARCTAN = (
    2097152, 1238021, 654136, 332050, 166669, 83416, 41718, 20860,
    10430, 5215, 2608, 1304, 652, 326, 163, 81,
)
CORDIC_START = 318000

LATENCY = 14
NOTICE = 8
BLOCK = 8

OKAY = 0
ERROR = 1

LINE_START_IGNORED = 1
SHORT_LINE = 2
ORPHAN_SAMPLE = 4

CTRL = 0x00
SEQ_LEN = 0x04
STATUS = 0x08
ERROR_FLAGS = 0x0C
LINE_COUNT = 0x10
BURST_COUNT = 0x14
OUT_LINE_COUNT = 0x18
PARAMS = 0x1C

ENTRY_BASE = 0x1000
TABLE_BASE = {"start_phase": 0x4000, "start_rate": 0x5000, "curvature": 0x6000}
RUN_PHASE_BASE = 0x7000
RUN_RATE_BASE = 0x7400


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sat16(value):
    return max(-32768, min(32767, value))


def pack_iq(i, q):
    return (i & 0xFFFF) << 16 | (q & 0xFFFF)


def unpack_iq(word):
    return signed(word >> 16, 16), signed(word, 16)


# phase to cosine and sine

def cordic_vector(residual, trace=None):
    z = residual * 16
    x, y = CORDIC_START, 0
    for i, step in enumerate(ARCTAN):
        if z >= 0:
            x, y, z = x - (y >> i), y + (x >> i), z - step
        else:
            x, y, z = x + (y >> i), y - (x >> i), z + step
        if trace is not None:
            trace.append((x, y, z))
    return x, y


def cordic(angle):
    quadrant = (angle >> 18) & 3
    x, y = cordic_vector(angle & 0x3FFFF)
    c = sat16((x + 8) >> 4)
    s = sat16((y + 8) >> 4)
    if quadrant == 0:
        return c, s
    if quadrant == 1:
        return -s, c
    if quadrant == 2:
        return -c, -s
    return s, -c


def cordic_gain():
    gain = 1.0
    for i in range(len(ARCTAN)):
        gain *= math.sqrt(1.0 + 2.0 ** (-2 * i))
    return CORDIC_START * gain / 16


# rotator

def rotate(iq, cos, sin):
    i, q = unpack_iq(iq)
    rounding = 1 << 14
    i_out = sat16((i * cos - q * sin + rounding) >> 15)
    q_out = sat16((i * sin + q * cos + rounding) >> 15)
    return pack_iq(i_out, q_out)


# phase recursion and interpolation

def reseed(start_phase, start_rate, phase_offset, rate_offset):
    phases = [(p + phase_offset) & MASK32 for p in start_phase]
    rates = [(r + rate_offset) & MASK32 for r in start_rate]
    return phases, rates


def advance(phases, rates, curvature):
    next_phases = [(p + r) & MASK32 for p, r in zip(phases, rates)]
    next_rates = [(r + c) & MASK32 for r, c in zip(rates, curvature)]
    return next_phases, next_rates


def burst_nodes(start_phase, start_rate, curvature, phase_offset, rate_offset, lines):
    phases, rates = reseed(start_phase, start_rate, phase_offset, rate_offset)
    nodes = []
    for _ in range(lines):
        nodes.append(phases)
        phases, rates = advance(phases, rates, curvature)
    return nodes


def slopes(nodes):
    if len(nodes) < 2:
        raise ValueError("a line needs at least 2 blocks")
    result = [signed(nodes[b + 1] - nodes[b], 32) for b in range(len(nodes) - 1)]
    result.append(result[-1])
    return result


def sample_phase(node, slope, k):
    return (8 * node + k * slope) & MASK35


def sample_phases(nodes):
    result = []
    for node, slope in zip(nodes, slopes(nodes)):
        result.extend(sample_phase(node, slope, k) for k in range(BLOCK))
    return result


def converter_angle(phase):
    return phase >> 15


# sequence entries

def entry_words(subswath, blocks, lines, overlap_start=0, overlap_end=0,
                phase_offset=0, rate_offset=0):
    return [
        (blocks & 0x1FF) | (subswath & 3) << 12 | (lines & 0xFFFF) << 16,
        (overlap_start & 0xFFF) | (overlap_end & 0xFFF) << 16,
        phase_offset & MASK32,
        rate_offset & MASK32,
    ]


def entry_fields(words):
    if any(word is None for word in words):
        raise ValueError("sequence entry used before all its words were loaded")
    return {
        "blocks": words[0] & 0x1FF,
        "subswath": (words[0] >> 12) & 3,
        "lines": words[0] >> 16,
        "overlap_start": words[1] & 0xFFF,
        "overlap_end": (words[1] >> 16) & 0xFFF,
        "phase_offset": words[2],
        "rate_offset": words[3],
    }


def line_tag(fields, index):
    lines = fields["lines"]
    tag = 0
    if index == 0:
        tag |= 1 << 2
    if index < fields["overlap_start"]:
        tag |= 1 << 3
    if index + fields["overlap_end"] >= lines:
        tag |= 1 << 4
    tag |= fields["subswath"] << 5
    if index == lines - 1:
        tag |= 1 << 7
    return tag


def decode(address, seq_depth):
    if address < 0x20:
        return "register", address, None
    if ENTRY_BASE <= address < ENTRY_BASE + 16 * seq_depth:
        offset = address - ENTRY_BASE
        return "entry", offset >> 4, (offset >> 2) & 3
    for name, base in TABLE_BASE.items():
        if base <= address < base + 0xC00:
            offset = address - base
            return name, offset >> 10, (offset >> 2) & 0xFF
    if RUN_PHASE_BASE <= address < RUN_PHASE_BASE + 0x400:
        return "run_phase", None, (address - RUN_PHASE_BASE) >> 2
    if RUN_RATE_BASE <= address < RUN_RATE_BASE + 0x400:
        return "run_rate", None, (address - RUN_RATE_BASE) >> 2
    return None


def known(words, table):
    if None in words:
        raise ValueError(f"{table} table word read before it was written")
    return words


class Line:
    def __init__(self, fields, index, nodes, open_cycle):
        self.fields = fields
        self.index = index
        self.length = BLOCK * fields["blocks"]
        self.count = 0
        self.phases = sample_phases(nodes)
        self.tag = line_tag(fields, index)
        self.open_cycle = open_cycle


class Bsync:
    """Cycle model of bsync at its ports.

    Cycle t counts the input-register edges from 0, and the edges with
    t % 2 == phase are clk_half edges, so they load slot 0 samples.
    """

    def __init__(self, seq_depth=32, phase=0):
        if not 16 <= seq_depth <= 64:
            raise ValueError("SEQ_DEPTH must be 16 to 64")
        self.seq_depth = seq_depth
        self.phase = phase
        self.start_phase = [[None] * 256 for _ in range(3)]
        self.start_rate = [[None] * 256 for _ in range(3)]
        self.curvature = [[None] * 256 for _ in range(3)]
        self.run_phase = [None] * 256
        self.run_rate = [None] * 256
        self.entries = [[None] * 4 for _ in range(seq_depth)]
        self.in_reset = False
        self.reset()

    def reset(self):
        self.cycle = 0
        self.run = 0
        self.seq_len = 1
        self.error = 0
        self.line_count = 0
        self.burst_count = 0
        self.out_line_count = 0
        self.entry = 0
        self.restart = True
        self.burst = None
        self.line_index = 0
        self.line = None
        self.pending = None
        self.last_accept = None
        self.slot0 = None
        self.tag_attributes = 0
        self.launches = []
        self.counts = []
        self.out_clear = None
        self.beats = []
        self.events = []

    # register and memory map

    def ahb(self, write, address, data=0, size=2):
        if self.in_reset or size != 2 or address & 3:
            return ERROR, 0
        target = decode(address, self.seq_depth)
        if target is None:
            return ERROR, 0
        region, index, word = target
        if write:
            return self._write(region, index, word, data & MASK32), 0
        value = self._read(region, index, word)
        return OKAY, value

    def _write(self, region, index, word, data):
        if region == "register":
            return self._write_register(index, data)
        if region == "entry":
            if word == 0:
                blocks = data & 0x1FF
                subswath = (data >> 12) & 3
                lines = data >> 16
                if subswath == 3 or not 2 <= blocks <= 256 or lines == 0:
                    return ERROR
                data &= 0xFFFF31FF
            elif word == 1:
                data &= 0x0FFF0FFF
            self.entries[index][word] = data
            return OKAY
        if region in TABLE_BASE:
            getattr(self, region)[index][word] = data
            return OKAY
        return ERROR

    def _write_register(self, offset, data):
        if offset == CTRL:
            run = data & 1
            if run and not self.run:
                self.restart = True
                self._clear_counters()
            self.run = run
            return OKAY
        if offset == SEQ_LEN:
            length = data & 0x7F
            if not 1 <= length <= self.seq_depth:
                return ERROR
            self.seq_len = length
            return OKAY
        if offset == ERROR_FLAGS:
            self.error &= ~data & 7
            return OKAY
        return ERROR

    def _read(self, region, index, word):
        if region == "register":
            return self.register(index)
        if region == "entry":
            return self.entries[index][word]
        if region in TABLE_BASE:
            return getattr(self, region)[index][word]
        return getattr(self, region)[word]

    def status(self):
        is_open = self.line is not None
        return self.entry | is_open << 8 | self.line_index << 16

    def register(self, offset):
        values = {
            CTRL: self.run,
            SEQ_LEN: self.seq_len,
            STATUS: self.status(),
            ERROR_FLAGS: self.error,
            LINE_COUNT: self.line_count,
            BURST_COUNT: self.burst_count,
            OUT_LINE_COUNT: self.out_line_count,
            PARAMS: self.seq_depth | LATENCY << 8,
        }
        return values[offset]

    # scheduler and engine

    # A restart executed in cycle W clears the clk_core counters at the end of W and
    # OUT_LINE_COUNT at the first clk_half edge after W+1. A count due at either edge is lost.
    def _clear_counters(self):
        t = self.cycle
        self.line_count = 0
        self.burst_count = 0
        self.counts = []
        self.out_clear = t + 1 if (t + 1) % 2 == self.phase else t + 2
        self.events.append((t, "restart"))

    def _flag(self, bit, kind):
        self.error |= bit
        self.events.append((self.cycle, kind))

    def _line_start(self):
        t = self.cycle
        if not self.run:
            self.events.append((t, "ignored_stopped"))
            return
        if self.last_accept is not None and t - self.last_accept < NOTICE:
            self._flag(LINE_START_IGNORED, "ignored")
            return
        if self.line is not None and self.line.length - self.line.count > BLOCK:
            self._flag(LINE_START_IGNORED, "ignored")
            return
        self._accept()

    def _accept(self):
        t = self.cycle
        burst_done = self.burst is None or self.line_index + 1 >= self.burst["lines"]
        if self.restart or burst_done:
            if self.restart:
                self.entry = 0
            elif self.entry + 1 < self.seq_len:
                self.entry += 1
            else:
                self.entry = 0
            self.restart = False
            self.burst = entry_fields(self.entries[self.entry])
            self.line_index = 0
            begins_burst = True
            self.events.append((t, "burst"))
        else:
            self.line_index += 1
            begins_burst = False
        # counted at the end of the next cycle, as the notice begins
        self.counts.append((t + 2, begins_burst))
        self.last_accept = t
        nodes = self._engine(self.burst, self.line_index == 0)
        self.pending = Line(self.burst, self.line_index, nodes, t + NOTICE)
        self.events.append((t, "accept"))

    def _engine(self, fields, is_reseed):
        nb = fields["blocks"]
        s = fields["subswath"]
        if is_reseed:
            phases, rates = reseed(
                known(self.start_phase[s][:nb], "start phase"),
                known(self.start_rate[s][:nb], "start rate"),
                fields["phase_offset"], fields["rate_offset"])
        else:
            phases = known(self.run_phase[:nb], "run phase")
            rates = known(self.run_rate[:nb], "run rate")
        curvature = known(self.curvature[s][:nb], "curvature")
        self.run_phase[:nb], self.run_rate[:nb] = advance(phases, rates, curvature)
        return phases

    # one clk_core cycle

    def step(self, valid, line_start, data_h=0, data_v=0):
        t = self.cycle
        if self.out_clear == t:
            self.launches = [launch for launch in self.launches if launch > t]
            self.out_line_count = 0
            self.out_clear = None
        while self.launches and self.launches[0] <= t:
            self.launches.pop(0)
            self.out_line_count = (self.out_line_count + 1) & MASK32
        while self.counts and self.counts[0][0] <= t:
            _, begins_burst = self.counts.pop(0)
            self.line_count = (self.line_count + 1) & MASK32
            if begins_burst:
                self.burst_count = (self.burst_count + 1) & MASK32

        if self.pending is not None and self.pending.open_cycle == t:
            if self.line is not None:
                self._flag(SHORT_LINE, "short")
            self.line = self.pending
            self.pending = None

        if line_start:
            self._line_start()

        sample = None
        if valid:
            line = self.line
            if line is not None:
                index = line.count
                line.count += 1
                if line.count == line.length:
                    self.line = None
                cos, sin = cordic(converter_angle(line.phases[index]))
                sample = {
                    "h": rotate(data_h, cos, sin),
                    "v": rotate(data_v, cos, sin),
                    "first": index == 0,
                    "tag": line.tag,
                }
            elif self.run:
                self._flag(ORPHAN_SAMPLE, "orphan")
            else:
                self.events.append((t, "dropped"))

        if t % 2 == self.phase:
            self.slot0 = sample
        else:
            self._beat(t - 1, self.slot0, sample)
            self.slot0 = None
        self.cycle += 1

    def _beat(self, first_cycle, slot0, slot1):
        valid = 0
        data = 0
        tag = 0
        for slot, sample in enumerate((slot0, slot1)):
            if sample is None:
                continue
            valid |= 1 << slot
            data |= (sample["v"] << 32 | sample["h"]) << (64 * slot)
            self.tag_attributes = sample["tag"]
            if sample["first"]:
                tag |= 1 << slot
        launch = first_cycle + LATENCY
        self.launches.extend([launch] * bin(tag).count("1"))
        self.beats.append({
            "cycle": first_cycle,
            "launch": launch,
            "valid": valid,
            "tag": tag | self.tag_attributes,
            "data": data,
        })

    def drain(self):
        for _ in range(LATENCY + 2):
            self.step(0, 0)


def simulate(model, cycles, accesses=None):
    """Drive per-cycle west inputs (valid, line_start, data_h, data_v).

    accesses maps a cycle to a list of (write, address, data) that the core
    executes before that cycle's input; their responses are returned in order.
    """
    accesses = accesses or {}
    responses = []
    for valid, line_start, data_h, data_v in cycles:
        for write, address, data in accesses.get(model.cycle, ()):
            responses.append((model.cycle, write, address) + model.ahb(write, address, data))
        model.step(valid, line_start, data_h, data_v)
    return responses
