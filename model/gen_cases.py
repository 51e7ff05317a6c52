import argparse
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import bsync_model as bsync  # noqa: E402

DEFAULT_SEED = 20240
CASES = pathlib.Path(__file__).resolve().parents[1] / "tests" / "cases"

# how far an access made during the stream is moved to find the cycles that give the same vectors
WINDOW_SPAN = 40


class Scenario:
    def __init__(self, name, rng, phase=0, module=bsync):
        self.name = name
        self.rng = rng
        self.model = module.Bsync(phase=phase)
        self.module = module
        self.setup = []
        self.check = []
        self.cycles = []
        self.timed = []
        self.responses = []

    # bus accesses

    def access(self, records, write, address, data=0, size=2):
        response, read_data = self.model.ahb(write, address, data, size)
        value = data if write else read_data
        if value is None:
            raise ValueError(f"read of an unwritten word at {address:#06x}")
        records.append((response, write, size, address, value))
        return response

    def load(self, address, data, size=2):
        return self.access(self.setup, 1, address, data, size)

    def load_entry(self, entry, *fields, **named):
        for word, data in enumerate(bsync.entry_words(*fields, **named)):
            assert self.load(bsync.ENTRY_BASE + 16 * entry + 4 * word, data) == bsync.OKAY

    def load_tables(self, blocks_by_subswath):
        for subswath, blocks in blocks_by_subswath.items():
            for block in range(blocks):
                for base in bsync.TABLE_BASE.values():
                    self.load(base + 0x400 * subswath + 4 * block, self.rng.getrandbits(32))

    def start(self, seq_len):
        assert self.load(bsync.SEQ_LEN, seq_len) == bsync.OKAY
        assert self.load(bsync.CTRL, 1) == bsync.OKAY

    # west stream

    def junk(self):
        return self.rng.getrandbits(32)

    def sample_word(self):
        corner = self.rng.random()
        if corner < 0.02:
            return bsync.pack_iq(self.rng.choice((-32768, 32767)), self.rng.choice((-32768, 32767)))
        return self.rng.getrandbits(32)

    def place(self, cycle, valid=None, line_start=None):
        while len(self.cycles) <= cycle:
            self.cycles.append([0, 0, self.junk(), self.junk()])
        entry = self.cycles[cycle]
        if line_start is not None:
            entry[1] = line_start
        if valid:
            entry[0] = 1
            entry[2] = self.sample_word()
            entry[3] = self.sample_word()

    def full_rate_line(self, start, blocks):
        self.place(start, line_start=1)
        for cycle in range(start + bsync.NOTICE, start + bsync.NOTICE + 8 * blocks):
            self.place(cycle, valid=1)
        return start + 8 * blocks

    # accesses during the stream, executed by the core before the west input of their cycle

    def at(self, cycle, write, address, data=0):
        if self.timed and cycle <= self.timed[-1][0]:
            raise ValueError("accesses during the stream must come in order, one per cycle")
        self.timed.append((cycle, write, address, data))

    def timing(self, cycles):
        accesses = {}
        for cycle, (_, write, address, data) in zip(cycles, self.timed):
            accesses.setdefault(cycle, []).append((write, address, data))
        return accesses

    # run and save

    def run(self, tail=2 * bsync.LATENCY):
        if self.timed:
            self.place(self.timed[-1][0])
        self.place(len(self.cycles) + tail - 1)
        if len(self.cycles) % 2:
            self.place(len(self.cycles))
        nominal = [cycle for cycle, *_ in self.timed]
        self.responses = self.module.simulate(self.model, [tuple(cycle) for cycle in self.cycles],
                                              self.timing(nominal))

    # every beat and response, with the accesses during the stream at the given cycles
    def outcome(self, cycles):
        model = self.module.Bsync(phase=self.model.phase)
        for _, write, size, address, value in self.setup:
            model.ahb(write, address, value if write else 0, size)
        responses = self.module.simulate(model, [tuple(cycle) for cycle in self.cycles], self.timing(cycles))
        checks = [model.ahb(write, address, value if write else 0, size)
                  for _, write, size, address, value in self.check]
        beats = [(beat["cycle"], beat["valid"], beat["tag"], beat["data"]) for beat in model.beats]
        return beats, [response[1:] for response in responses], checks

    # the cycles around each access that leave the vectors unchanged, between its neighbours
    def windows(self):
        nominal = [cycle for cycle, *_ in self.timed]
        expected = self.outcome(nominal)
        result = []
        for index, cycle in enumerate(nominal):
            low = nominal[index - 1] + 1 if index > 0 else 0
            high = nominal[index + 1] - 1 if index + 1 < len(nominal) else len(self.cycles) - 1
            bounds = []
            for step in (-1, 1):
                edge = cycle
                while abs(edge + step - cycle) <= WINDOW_SPAN and low <= edge + step <= high:
                    moved = list(nominal)
                    moved[index] = edge + step
                    if self.outcome(moved) != expected:
                        break
                    edge += step
                bounds.append(edge)
            result.append((bounds[0], cycle, bounds[1]))
        for side in (0, 2):
            if self.outcome([window[side] for window in result]) != expected:
                raise ValueError(f"{self.name}: the windows of the accesses during the stream interact")
        return result

    def read(self, address):
        return self.access(self.check, 0, address)

    def write(self, address, data):
        return self.access(self.check, 1, address, data)

    def read_registers(self):
        for offset in range(0, bsync.PARAMS, 4):
            self.read(offset)

    def save(self, directory):
        directory.mkdir(parents=True, exist_ok=True)
        west = [f"{line_start << 1 | valid:01x}{data_v:08x}{data_h:08x}"
                for valid, line_start, data_h, data_v in self.cycles]
        east = [f"{beat['valid']:01x}{beat['tag']:02x}{beat['data']:032x}"
                for beat in self.model.beats]
        sizes = [len(west), len(self.setup), len(east), len(self.check), self.model.phase]
        files = {
            "west": west,
            "setup": [access_line(record) for record in self.setup],
            "east": east,
            "check": [access_line(record) for record in self.check],
        }
        if self.timed:
            sizes.append(len(self.timed))
            files["timed"] = [
                f"{earliest:04x}{nominal:04x}{latest:04x}"
                + access_line((response, write, 2, address, data if write else value))
                for (earliest, nominal, latest), (_, write, address, data), (*_, response, value)
                in zip(self.windows(), self.timed, self.responses)]
        files["sizes"] = [f"{size:08x}" for size in sizes]
        for kind, lines in files.items():
            (directory / f"{self.name}_{kind}.hex").write_text("\n".join(lines) + "\n")


def access_line(record):
    response, write, size, address, data = record
    return f"{response << 1 | write:01x}{size:01x}{address:04x}{data:08x}"


def workload(rng, module=bsync):
    scenario = Scenario("workload", rng, module=module)
    blocks = {0: 200, 1: 256, 2: 225}
    scenario.load_tables(blocks)
    lines = 4
    overlaps = {0: (1, 1), 1: (2, 1), 2: (0, 2)}
    for subswath in range(3):
        scenario.load_entry(subswath, subswath, blocks[subswath], lines, *overlaps[subswath],
                            rng.getrandbits(32), rng.getrandbits(32))
    scenario.start(3)

    # the odd gap before the last burst moves its line starts to the other clk_half phase
    cycle = 5
    for subswath, gap in ((0, 0), (1, 0), (2, 3)):
        cycle += gap
        for _ in range(lines):
            cycle = scenario.full_rate_line(cycle, blocks[subswath])
    scenario.run()

    scenario.read_registers()
    for entry in range(3):
        for word in range(4):
            scenario.read(bsync.ENTRY_BASE + 16 * entry + 4 * word)
    for block in (0, 1, 199, 224, 225, 255):
        scenario.read(bsync.RUN_PHASE_BASE + 4 * block)
        scenario.read(bsync.RUN_RATE_BASE + 4 * block)
    for subswath, block in ((0, 0), (1, 255), (2, 224)):
        for base in bsync.TABLE_BASE.values():
            scenario.read(base + 0x400 * subswath + 4 * block)
    return scenario


def gaps(rng, module=bsync):
    scenario = Scenario("gaps", rng, module=module)
    scenario.load_tables({2: 2})
    scenario.load_entry(0, 2, 2, 20, 3, 4, rng.getrandbits(32), rng.getrandbits(32))
    scenario.start(1)

    # each line leaves 0 to 8 samples for the notice of the next line start
    samples = 16
    start = 4
    tail = []
    for _ in range(24):
        scenario.place(start, line_start=1)
        for cycle in tail:
            scenario.place(cycle, valid=1)
        left = rng.randint(0, 8)
        cycle = start + bsync.NOTICE
        for _ in range(samples - left):
            while rng.random() < 0.4:
                cycle += 1
            scenario.place(cycle, valid=1)
            cycle += 1
        if rng.random() < 0.3:
            cycle += rng.randint(1, 20)
        start = cycle
        tail = sorted(rng.sample(range(start, start + bsync.NOTICE), left))
    scenario.place(start + bsync.NOTICE)
    for cycle in tail:
        scenario.place(cycle, valid=1)
    scenario.run()

    scenario.read_registers()
    for block in range(2):
        scenario.read(bsync.RUN_PHASE_BASE + 4 * block)
        scenario.read(bsync.RUN_RATE_BASE + 4 * block)
    return scenario


def corners(rng, module=bsync):
    scenario = Scenario("corners", rng, module=module)
    scenario.load_tables({0: 3, 2: 2})
    scenario.load_entry(0, 0, 3, 2, 1, 1, rng.getrandbits(32), rng.getrandbits(32))
    scenario.load_entry(1, 2, 2, 3, 0, 1, rng.getrandbits(32), rng.getrandbits(32))
    scenario.load_entry(2, 1, 100, 7, 2, 2, 0x1234, 0x5678)

    # refused loads leave everything unchanged
    entry2 = bsync.ENTRY_BASE + 32
    for word in (
        bsync.entry_words(1, 1, 7)[0],
        bsync.entry_words(1, 257, 7)[0],
        bsync.entry_words(3, 100, 7)[0],
        bsync.entry_words(1, 100, 0)[0],
    ):
        assert scenario.load(entry2, word) == bsync.ERROR
    for address, data in (
        (bsync.SEQ_LEN, 0), (bsync.SEQ_LEN, 65), (bsync.STATUS, 1), (bsync.LINE_COUNT, 1),
        (bsync.PARAMS, 1), (0x0020, 1), (0x4C00, 1), (0x5FFC, 1), (0x6C00, 1),
        (bsync.RUN_PHASE_BASE, 1), (bsync.RUN_RATE_BASE + 0x3FC, 1), (0x7800, 1), (0x0002, 1),
        (bsync.ENTRY_BASE + 16 * 64, 1),
    ):
        assert scenario.load(address, data) == bsync.ERROR
    assert scenario.load(bsync.CTRL, 0, size=1) == bsync.ERROR
    assert scenario.load(0x0000, 0, size=3) == bsync.ERROR
    scenario.start(2)

    # orphans before the first line, then a line start inside the notice
    for cycle in (1, 2, 6):
        scenario.place(cycle, valid=1)
    start = 10
    scenario.place(start, line_start=1)
    scenario.place(start + 3, line_start=1)
    scenario.place(start + 5, valid=1)
    for cycle in range(start + 8, start + 8 + 15):
        scenario.place(cycle, valid=1)

    # 9 samples left: ignored, 8 left: accepted and the old line completes
    cycle = start + 8 + 15
    scenario.place(cycle, valid=1, line_start=1)
    start = cycle + 1
    scenario.place(start, line_start=1)
    for cycle in range(start, start + 8):
        scenario.place(cycle, valid=1)
    scenario.place(start + 8, line_start=1)

    # the new line ends short: 8 left at the line start, 5 arrive in the notice
    for cycle in range(start + 8, start + 8 + 16):
        scenario.place(cycle, valid=1)
    start = start + 8 + 16
    scenario.place(start, line_start=1)
    for cycle in range(start, start + 5):
        scenario.place(cycle, valid=1)

    # entry 1 with valid gaps, an orphan after a completed line, and a late line start
    cycle = start + 8
    for line in range(3):
        count = 0
        while count < 16:
            if rng.random() < 0.7:
                scenario.place(cycle, valid=1)
                count += 1
            cycle += 1
        if line == 0:
            scenario.place(cycle + 2, valid=1)
            cycle += 5
        scenario.place(cycle, line_start=1)
        cycle += 8

    # sequence wraps to entry 0
    for _ in range(2):
        cycle = scenario.full_rate_line(cycle - 8, 3) + 8
    scenario.run()

    scenario.read_registers()
    for word in range(4):
        scenario.read(entry2 + 4 * word)
    scenario.read(0x4C00)
    scenario.read(bsync.ENTRY_BASE + 16 * 64)
    scenario.write(bsync.ERROR_FLAGS, bsync.SHORT_LINE)
    scenario.read(bsync.ERROR_FLAGS)
    scenario.write(bsync.ERROR_FLAGS, 0xFFFFFFFF)
    scenario.read(bsync.ERROR_FLAGS)
    for block in range(3):
        scenario.read(bsync.RUN_PHASE_BASE + 4 * block)
        scenario.read(bsync.RUN_RATE_BASE + 4 * block)
    return scenario


# restarts during the stream; every access there is a transfer of its own, and the accesses lie
# far enough apart for the bus to make them one after the other
SPACING = 40
COUNTERS = (bsync.LINE_COUNT, bsync.BURST_COUNT, bsync.OUT_LINE_COUNT)


def read_at(scenario, cycle, addresses):
    for address in addresses:
        scenario.at(cycle, 0, address)
        cycle += SPACING
    return cycle


def restart(rng, module=bsync):
    scenario = Scenario("restart", rng, module=module)
    scenario.load_tables({0: 2, 1: 3})
    scenario.load_entry(0, 0, 2, 3, 1, 1, rng.getrandbits(32), rng.getrandbits(32))
    scenario.load_entry(1, 1, 3, 2, 0, 1, rng.getrandbits(32), rng.getrandbits(32))
    scenario.start(2)

    # entry 0 at full rate, an orphan, then entry 1 with a line start inside its first notice
    cycle = 4
    for _ in range(3):
        cycle = scenario.full_rate_line(cycle, 2)
    scenario.place(cycle + 12, valid=1)
    start = cycle + 20
    scenario.place(start + 3, line_start=1)
    cycle = scenario.full_rate_line(start, 3)
    cycle = scenario.full_rate_line(cycle, 3) + 8 + 2 * bsync.LATENCY

    # RUN written 1 while it is 1 clears nothing, nor do RUN cleared, RUN written 0 while it is 0,
    # or other writes with bit 0 set while RUN is 0, a refused one among them
    scenario.at(cycle, 1, bsync.CTRL, 1)
    cycle = read_at(scenario, cycle + SPACING, COUNTERS)
    for address, data in ((bsync.CTRL, 0), (bsync.CTRL, 0), (bsync.SEQ_LEN, 3), (bsync.ERROR_FLAGS, 1),
                          (bsync.LINE_COUNT, 1)):
        scenario.at(cycle, 1, address, data)
        cycle += SPACING
    cycle = read_at(scenario, cycle, COUNTERS)

    # a restart with the west port idle: the counters read 0, the flags and STATUS stay
    scenario.at(cycle, 1, bsync.CTRL, 1)
    cycle = read_at(scenario, cycle + SPACING, COUNTERS + (bsync.ERROR_FLAGS, bsync.STATUS))
    scenario.at(cycle, 1, bsync.CTRL, 0)
    scenario.at(cycle + SPACING, 1, bsync.ERROR_FLAGS, 7)
    cycle += 2 * SPACING

    # line starts in every cycle up to the restart's: only the one in the first cycle with RUN
    # at 1 is accepted, as entry 0 of a new burst, and each later one in its notice would set
    # LINE_START_IGNORED
    for t in range(cycle - 3, cycle + 1):
        scenario.place(t, line_start=1)
    scenario.at(cycle, 1, bsync.CTRL, 1)
    for t in range(cycle + bsync.NOTICE, cycle + bsync.NOTICE + 16):
        scenario.place(t, valid=1)
    scenario.full_rate_line(cycle + 16, 2)
    scenario.run()

    scenario.read_registers()
    return scenario


def restart_near(rng, module=bsync):
    scenario = Scenario("restart_near", rng, module=module)
    scenario.load_tables({2: 2})
    scenario.load_entry(0, 2, 2, 1, 0, 0, rng.getrandbits(32), rng.getrandbits(32))
    scenario.start(1)

    # one-line bursts; the last line start lies in the last cycle with RUN at 1, and the one after
    # it would be flagged if RUN were still 1
    cycle = 4
    for _ in range(3):
        cycle = scenario.full_rate_line(cycle, 2)
    last = cycle + 8 + 2 * bsync.LATENCY
    scenario.place(last, line_start=1)
    scenario.place(last + 1, line_start=1)
    scenario.at(last + 1, 1, bsync.CTRL, 0)

    # the restart follows as soon as the bus allows; the line leaves east after the clear
    scenario.at(last + 2, 1, bsync.CTRL, 1)
    cycle = read_at(scenario, last + 2 + SPACING, COUNTERS)
    first = cycle + 2 * SPACING
    for t in range(first, first + 16):
        scenario.place(t, valid=1)
    scenario.run()

    scenario.read_registers()
    return scenario


def restart_flight(rng, module=bsync):
    scenario = Scenario("restart_flight", rng, module=module)
    scenario.load_tables({1: 2})
    scenario.load_entry(0, 1, 2, 4, 1, 1, rng.getrandbits(32), rng.getrandbits(32))
    scenario.start(1)

    # Two lines back to back, the first sample of the second one held back. The restart's clear
    # lands one clk_half edge before that sample leaves, at the same edge, or one edge after it.
    # A restart made before the input of an even cycle clears at the clk_half edge two cycles on.
    cycle = 4
    for offset, slot in ((2, 0), (0, 1), (-2, 0), (0, 0)):
        second = scenario.full_rate_line(cycle, 2)
        scenario.place(second, line_start=1)
        run_stop = second + SPACING
        restart_cycle = run_stop + 2 * SPACING
        first = restart_cycle + 2 + offset - bsync.LATENCY + slot
        for t in range(first, first + 16):
            scenario.place(t, valid=1)
        scenario.at(run_stop, 1, bsync.CTRL, 0)
        scenario.at(restart_cycle, 1, bsync.CTRL, 1)
        cycle = read_at(scenario, restart_cycle + SPACING, COUNTERS) + SPACING
    scenario.run()

    scenario.read_registers()
    return scenario


SCENARIOS = {"workload": workload, "gaps": gaps, "corners": corners, "restart": restart,
             "restart_near": restart_near, "restart_flight": restart_flight}


def main():
    parser = argparse.ArgumentParser(description="write the scenario vectors of the reference model")
    parser.add_argument("--seed", type=int, default=DEFAULT_SEED)
    parser.add_argument("--out", type=pathlib.Path, default=CASES)
    parser.add_argument("names", nargs="*", default=list(SCENARIOS))
    arguments = parser.parse_args()
    for name in arguments.names:
        rng = random.Random(f"{arguments.seed}-{name}")
        scenario = SCENARIOS[name](rng)
        scenario.save(arguments.out)
        model = scenario.model
        print(f"{name}: {len(scenario.cycles)} cycles, {len(model.beats)} beats, "
              f"{model.line_count} lines, {model.burst_count} bursts, error {model.error}")


if __name__ == "__main__":
    main()
