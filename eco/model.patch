diff --git a/model/bsync_model.py b/model/bsync_model.py
index bc940c1..b32700b 100644
--- a/model/bsync_model.py
+++ b/model/bsync_model.py
@@ -258,6 +258,8 @@ class Bsync:
         self.slot0 = None
         self.tag_attributes = 0
         self.launches = []
+        self.counts = []
+        self.out_clear = None
         self.beats = []
         self.events = []
 
@@ -300,6 +302,7 @@ class Bsync:
             run = data & 1
             if run and not self.run:
                 self.restart = True
+                self._clear_counters()
             self.run = run
             return OKAY
         if offset == SEQ_LEN:
@@ -341,6 +344,16 @@ class Bsync:
 
     # scheduler and engine
 
+    # A restart executed in cycle W clears the clk_core counters at the end of W and
+    # OUT_LINE_COUNT at the first clk_half edge after W+1. A count due at either edge is lost.
+    def _clear_counters(self):
+        t = self.cycle
+        self.line_count = 0
+        self.burst_count = 0
+        self.counts = []
+        self.out_clear = t + 1 if (t + 1) % 2 == self.phase else t + 2
+        self.events.append((t, "restart"))
+
     def _flag(self, bit, kind):
         self.error |= bit
         self.events.append((self.cycle, kind))
@@ -371,11 +384,13 @@ class Bsync:
             self.restart = False
             self.burst = entry_fields(self.entries[self.entry])
             self.line_index = 0
-            self.burst_count = (self.burst_count + 1) & MASK32
+            begins_burst = True
             self.events.append((t, "burst"))
         else:
             self.line_index += 1
-        self.line_count = (self.line_count + 1) & MASK32
+            begins_burst = False
+        # counted at the end of the next cycle, as the notice begins
+        self.counts.append((t + 2, begins_burst))
         self.last_accept = t
         nodes = self._engine(self.burst, self.line_index == 0)
         self.pending = Line(self.burst, self.line_index, nodes, t + NOTICE)
@@ -400,9 +415,18 @@ class Bsync:
 
     def step(self, valid, line_start, data_h=0, data_v=0):
         t = self.cycle
+        if self.out_clear == t:
+            self.launches = [launch for launch in self.launches if launch > t]
+            self.out_line_count = 0
+            self.out_clear = None
         while self.launches and self.launches[0] <= t:
             self.launches.pop(0)
             self.out_line_count = (self.out_line_count + 1) & MASK32
+        while self.counts and self.counts[0][0] <= t:
+            _, begins_burst = self.counts.pop(0)
+            self.line_count = (self.line_count + 1) & MASK32
+            if begins_burst:
+                self.burst_count = (self.burst_count + 1) & MASK32
 
         if self.pending is not None and self.pending.open_cycle == t:
             if self.line is not None:
diff --git a/model/gen_cases.py b/model/gen_cases.py
index a2f5a48..128b399 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -9,6 +9,9 @@ import bsync_model as bsync  # noqa: E402
 DEFAULT_SEED = 20240
 CASES = pathlib.Path(__file__).resolve().parents[1] / "tests" / "cases"
 
+# how far an access made during the stream is moved to find the cycles that give the same vectors
+WINDOW_SPAN = 40
+
 
 class Scenario:
     def __init__(self, name, rng, phase=0, module=bsync):
@@ -19,6 +22,8 @@ class Scenario:
         self.setup = []
         self.check = []
         self.cycles = []
+        self.timed = []
+        self.responses = []
 
     # bus accesses
 
@@ -75,13 +80,65 @@ class Scenario:
             self.place(cycle, valid=1)
         return start + 8 * blocks
 
+    # accesses during the stream, executed by the core before the west input of their cycle
+
+    def at(self, cycle, write, address, data=0):
+        if self.timed and cycle <= self.timed[-1][0]:
+            raise ValueError("accesses during the stream must come in order, one per cycle")
+        self.timed.append((cycle, write, address, data))
+
+    def timing(self, cycles):
+        accesses = {}
+        for cycle, (_, write, address, data) in zip(cycles, self.timed):
+            accesses.setdefault(cycle, []).append((write, address, data))
+        return accesses
+
     # run and save
 
     def run(self, tail=2 * bsync.LATENCY):
+        if self.timed:
+            self.place(self.timed[-1][0])
         self.place(len(self.cycles) + tail - 1)
         if len(self.cycles) % 2:
             self.place(len(self.cycles))
-        self.module.simulate(self.model, [tuple(cycle) for cycle in self.cycles])
+        nominal = [cycle for cycle, *_ in self.timed]
+        self.responses = self.module.simulate(self.model, [tuple(cycle) for cycle in self.cycles],
+                                              self.timing(nominal))
+
+    # every beat and response, with the accesses during the stream at the given cycles
+    def outcome(self, cycles):
+        model = self.module.Bsync(phase=self.model.phase)
+        for _, write, size, address, value in self.setup:
+            model.ahb(write, address, value if write else 0, size)
+        responses = self.module.simulate(model, [tuple(cycle) for cycle in self.cycles], self.timing(cycles))
+        checks = [model.ahb(write, address, value if write else 0, size)
+                  for _, write, size, address, value in self.check]
+        beats = [(beat["cycle"], beat["valid"], beat["tag"], beat["data"]) for beat in model.beats]
+        return beats, [response[1:] for response in responses], checks
+
+    # the cycles around each access that leave the vectors unchanged, between its neighbours
+    def windows(self):
+        nominal = [cycle for cycle, *_ in self.timed]
+        expected = self.outcome(nominal)
+        result = []
+        for index, cycle in enumerate(nominal):
+            low = nominal[index - 1] + 1 if index > 0 else 0
+            high = nominal[index + 1] - 1 if index + 1 < len(nominal) else len(self.cycles) - 1
+            bounds = []
+            for step in (-1, 1):
+                edge = cycle
+                while abs(edge + step - cycle) <= WINDOW_SPAN and low <= edge + step <= high:
+                    moved = list(nominal)
+                    moved[index] = edge + step
+                    if self.outcome(moved) != expected:
+                        break
+                    edge += step
+                bounds.append(edge)
+            result.append((bounds[0], cycle, bounds[1]))
+        for side in (0, 2):
+            if self.outcome([window[side] for window in result]) != expected:
+                raise ValueError(f"{self.name}: the windows of the accesses during the stream interact")
+        return result
 
     def read(self, address):
         return self.access(self.check, 0, address)
@@ -105,8 +162,15 @@ class Scenario:
             "setup": [access_line(record) for record in self.setup],
             "east": east,
             "check": [access_line(record) for record in self.check],
-            "sizes": [f"{size:08x}" for size in sizes],
         }
+        if self.timed:
+            sizes.append(len(self.timed))
+            files["timed"] = [
+                f"{earliest:04x}{nominal:04x}{latest:04x}"
+                + access_line((response, write, 2, address, data if write else value))
+                for (earliest, nominal, latest), (_, write, address, data), (*_, response, value)
+                in zip(self.windows(), self.timed, self.responses)]
+        files["sizes"] = [f"{size:08x}" for size in sizes]
         for kind, lines in files.items():
             (directory / f"{self.name}_{kind}.hex").write_text("\n".join(lines) + "\n")
 
@@ -274,7 +338,125 @@ def corners(rng, module=bsync):
     return scenario
 
 
-SCENARIOS = {"workload": workload, "gaps": gaps, "corners": corners}
+# restarts during the stream; every access there is a transfer of its own, and the accesses lie
+# far enough apart for the bus to make them one after the other
+SPACING = 40
+COUNTERS = (bsync.LINE_COUNT, bsync.BURST_COUNT, bsync.OUT_LINE_COUNT)
+
+
+def read_at(scenario, cycle, addresses):
+    for address in addresses:
+        scenario.at(cycle, 0, address)
+        cycle += SPACING
+    return cycle
+
+
+def restart(rng, module=bsync):
+    scenario = Scenario("restart", rng, module=module)
+    scenario.load_tables({0: 2, 1: 3})
+    scenario.load_entry(0, 0, 2, 3, 1, 1, rng.getrandbits(32), rng.getrandbits(32))
+    scenario.load_entry(1, 1, 3, 2, 0, 1, rng.getrandbits(32), rng.getrandbits(32))
+    scenario.start(2)
+
+    # entry 0 at full rate, an orphan, then entry 1 with a line start inside its first notice
+    cycle = 4
+    for _ in range(3):
+        cycle = scenario.full_rate_line(cycle, 2)
+    scenario.place(cycle + 12, valid=1)
+    start = cycle + 20
+    scenario.place(start + 3, line_start=1)
+    cycle = scenario.full_rate_line(start, 3)
+    cycle = scenario.full_rate_line(cycle, 3) + 8 + 2 * bsync.LATENCY
+
+    # RUN written 1 while it is 1 clears nothing, nor do RUN cleared, RUN written 0 while it is 0,
+    # or other writes with bit 0 set while RUN is 0, a refused one among them
+    scenario.at(cycle, 1, bsync.CTRL, 1)
+    cycle = read_at(scenario, cycle + SPACING, COUNTERS)
+    for address, data in ((bsync.CTRL, 0), (bsync.CTRL, 0), (bsync.SEQ_LEN, 3), (bsync.ERROR_FLAGS, 1),
+                          (bsync.LINE_COUNT, 1)):
+        scenario.at(cycle, 1, address, data)
+        cycle += SPACING
+    cycle = read_at(scenario, cycle, COUNTERS)
+
+    # a restart with the west port idle: the counters read 0, the flags and STATUS stay
+    scenario.at(cycle, 1, bsync.CTRL, 1)
+    cycle = read_at(scenario, cycle + SPACING, COUNTERS + (bsync.ERROR_FLAGS, bsync.STATUS))
+    scenario.at(cycle, 1, bsync.CTRL, 0)
+    scenario.at(cycle + SPACING, 1, bsync.ERROR_FLAGS, 7)
+    cycle += 2 * SPACING
+
+    # line starts in every cycle up to the restart's: only the one in the first cycle with RUN
+    # at 1 is accepted, as entry 0 of a new burst, and each later one in its notice would set
+    # LINE_START_IGNORED
+    for t in range(cycle - 3, cycle + 1):
+        scenario.place(t, line_start=1)
+    scenario.at(cycle, 1, bsync.CTRL, 1)
+    for t in range(cycle + bsync.NOTICE, cycle + bsync.NOTICE + 16):
+        scenario.place(t, valid=1)
+    scenario.full_rate_line(cycle + 16, 2)
+    scenario.run()
+
+    scenario.read_registers()
+    return scenario
+
+
+def restart_near(rng, module=bsync):
+    scenario = Scenario("restart_near", rng, module=module)
+    scenario.load_tables({2: 2})
+    scenario.load_entry(0, 2, 2, 1, 0, 0, rng.getrandbits(32), rng.getrandbits(32))
+    scenario.start(1)
+
+    # one-line bursts; the last line start lies in the last cycle with RUN at 1, and the one after
+    # it would be flagged if RUN were still 1
+    cycle = 4
+    for _ in range(3):
+        cycle = scenario.full_rate_line(cycle, 2)
+    last = cycle + 8 + 2 * bsync.LATENCY
+    scenario.place(last, line_start=1)
+    scenario.place(last + 1, line_start=1)
+    scenario.at(last + 1, 1, bsync.CTRL, 0)
+
+    # the restart follows as soon as the bus allows; the line leaves east after the clear
+    scenario.at(last + 2, 1, bsync.CTRL, 1)
+    cycle = read_at(scenario, last + 2 + SPACING, COUNTERS)
+    first = cycle + 2 * SPACING
+    for t in range(first, first + 16):
+        scenario.place(t, valid=1)
+    scenario.run()
+
+    scenario.read_registers()
+    return scenario
+
+
+def restart_flight(rng, module=bsync):
+    scenario = Scenario("restart_flight", rng, module=module)
+    scenario.load_tables({1: 2})
+    scenario.load_entry(0, 1, 2, 4, 1, 1, rng.getrandbits(32), rng.getrandbits(32))
+    scenario.start(1)
+
+    # Two lines back to back, the first sample of the second one held back. The restart's clear
+    # lands one clk_half edge before that sample leaves, at the same edge, or one edge after it.
+    # A restart made before the input of an even cycle clears at the clk_half edge two cycles on.
+    cycle = 4
+    for offset, slot in ((2, 0), (0, 1), (-2, 0), (0, 0)):
+        second = scenario.full_rate_line(cycle, 2)
+        scenario.place(second, line_start=1)
+        run_stop = second + SPACING
+        restart_cycle = run_stop + 2 * SPACING
+        first = restart_cycle + 2 + offset - bsync.LATENCY + slot
+        for t in range(first, first + 16):
+            scenario.place(t, valid=1)
+        scenario.at(run_stop, 1, bsync.CTRL, 0)
+        scenario.at(restart_cycle, 1, bsync.CTRL, 1)
+        cycle = read_at(scenario, restart_cycle + SPACING, COUNTERS) + SPACING
+    scenario.run()
+
+    scenario.read_registers()
+    return scenario
+
+
+SCENARIOS = {"workload": workload, "gaps": gaps, "corners": corners, "restart": restart,
+             "restart_near": restart_near, "restart_flight": restart_flight}
 
 
 def main():
diff --git a/model/test_model.py b/model/test_model.py
index 45a1b28..c1f73bb 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -477,6 +477,99 @@ def check_counters(model):
     assert status[13] == 0x100 and status[39] == 0x100
 
 
+# counters at a restart
+
+COUNTERS = ("LINE_COUNT", "BURST_COUNT", "OUT_LINE_COUNT")
+
+
+def read_counters(responses, model, cycle):
+    addresses = [getattr(model, name) for name in COUNTERS]
+    return [data for at, write, address, _, data in responses
+            if at == cycle and not write and address in addresses]
+
+
+def counter_reads(model, cycles):
+    return {t: [(0, getattr(model, name), 0) for name in COUNTERS] for t in cycles}
+
+
+def check_restart_counters(model):
+    device, _ = make_device(model, [(0, 2, 2), (2, 2, 1)], seq_len=2)
+    starts = [4, 21, 37, 53, 130]
+    samples = [t for start in starts for t in full_rate(start, 2)]
+    accesses = counter_reads(model, range(85, 175))
+    accesses[85].insert(0, (1, model.CTRL, 1))
+    accesses[90].insert(0, (1, model.CTRL, 0))
+    accesses[100].insert(0, (1, model.CTRL, 1))
+    responses = run(model, device, stream(175, starts, samples), accesses)
+    assert kinds(device, "restart") == [0, 100]
+    assert read_counters(responses, model, 99) == [4, 3, 4]
+    # the clk_core counters read 0 at once, OUT_LINE_COUNT from the clk_half edge 102 on
+    for t in range(100, 103):
+        assert read_counters(responses, model, t) == [0, 0, 4], t
+    for t in range(103, 133):
+        assert read_counters(responses, model, t) == [0, 0, 0], t
+    assert read_counters(responses, model, 133) == [1, 1, 0]
+    assert read_counters(responses, model, 152) == [1, 1, 0]
+    assert read_counters(responses, model, 153) == [1, 1, 1]
+    assert device.register(model.STATUS) & 0x3F == 0
+    assert device.error == 0
+
+
+def check_restart_same_cycle(model):
+    # the line start at 40 is counted at the end of cycle 41, in which the restart executes
+    entries = [(0, 2, 1)]
+    device, _ = make_device(model, entries)
+    accesses = counter_reads(model, range(42, 60))
+    accesses[41] = [(1, model.CTRL, 0)]
+    accesses[42].append((1, model.CTRL, 1))
+    responses = run(model, device, stream(60, [4, 40], full_rate(4, 2)), accesses)
+    assert kinds(device, "accept") == [4, 40]
+    assert read_counters(responses, model, 42)[:2] == [1, 1]
+    for t in range(43, 60):
+        assert read_counters(responses, model, t)[:2] == [0, 0], t
+
+    # the first sample of the line leaves at edge 26; a restart in cycle W clears at W+2 or W+3
+    for restart, expected in ((22, 1), (23, 1), (24, 0), (25, 0), (26, 0)):
+        device, _ = make_device(model, entries)
+        accesses = {10: [(1, model.CTRL, 0)], restart: [(1, model.CTRL, 1)]}
+        run(model, device, stream(60, [4], full_rate(4, 2)), accesses)
+        assert device.register(model.OUT_LINE_COUNT) == expected, restart
+        assert device.register(model.LINE_COUNT) == 0
+        assert sorted(outputs(device)) == full_rate(4, 2)
+
+
+def check_restart_in_flight(model):
+    entries = [(1, 2, 4)]
+    reference, _ = make_device(model, entries)
+    starts = [4, 20]
+    samples = full_rate(4, 2) + full_rate(20, 2)
+    run(model, reference, stream(80, starts, samples))
+    device, _ = make_device(model, entries)
+    run(model, device, stream(80, starts, samples), {30: [(1, model.CTRL, 0)], 36: [(1, model.CTRL, 1)]})
+    assert device.beats == reference.beats
+    assert device.register(model.LINE_COUNT) == 0
+    assert device.register(model.BURST_COUNT) == 0
+    assert device.register(model.OUT_LINE_COUNT) == 1
+    assert reference.register(model.OUT_LINE_COUNT) == 2
+
+
+def check_restart_after_reset(model):
+    entries = [(0, 2, 3)]
+    device, _ = make_device(model, entries)
+    run(model, device, stream(5, [4]))
+    device.reset()
+    assert device.ahb(0, model.CTRL) == (0, 0)
+    assert device.ahb(1, model.CTRL, 1) == (0, 0)
+    run(model, device, stream(60, [0], full_rate(0, 2)))
+    reference, _ = make_device(model, entries)
+    run(model, reference, stream(60, [0], full_rate(0, 2)))
+    assert kinds(device, "restart") == [0]
+    assert kinds(device, "accept") == kinds(reference, "accept") == [0]
+    assert kinds(device, "burst") == [0]
+    assert device.beats == reference.beats
+    assert [device.register(getattr(model, name)) for name in COUNTERS] == [1, 1, 1]
+
+
 # register map
 
 def check_decode_errors(model):
diff --git a/tests/cases/README.rst b/tests/cases/README.rst
index edb94ac..34a8fbf 100644
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -13,26 +13,49 @@ The generator is deterministic (default seed 20240, ``--seed`` to change it), an
 Scenarios
 ---------
 
-Each scenario has five files named ``NAME_KIND.hex``. All of them can be read
-with ``$readmemh``: one hexadecimal word per line, no comments, no address marks.
-
-==========  ====================================================================
-scenario    contents
-==========  ====================================================================
-workload    full-rate run over three bursts (entries 0 to 2, SEQ_LEN 3) on
-            subswaths 0, 1 and 2 with 200, 256 and 225 blocks per line and 4
-            lines per burst; a 3-cycle gap before the third burst moves its line
-            starts to the other clk_half phase; no error flag is set
-gaps        one entry of 2 blocks per line on subswath 2, 20 lines per burst and
-            SEQ_LEN 1, driven with random valid gaps over 24 line starts, so the
-            sequence wraps into a second burst; line starts come with 0 to 8
-            samples of the previous line still to come; no error flag is set
-corners     refused loads (entry word 0 out of range, SEQ_LEN 0 and 65, read-only
-            and unmapped addresses, misaligned address, HSIZE 1 and 3), orphan
-            samples, a line start inside a notice, line starts with 9 and with 8
-            samples left, a line start at T+8, a short line, and SEQ_LEN 2 wrapping
-            over three bursts; all three ERROR flags end up set
-==========  ====================================================================
+Each scenario has five files named ``NAME_KIND.hex``, and a sixth when it has
+accesses during the stream. All of them can be read with ``$readmemh``: one
+hexadecimal word per line, no comments, no address marks.
+
+==============  ==================================================================
+scenario        contents
+==============  ==================================================================
+workload        full-rate run over three bursts (entries 0 to 2, SEQ_LEN 3) on
+                subswaths 0, 1 and 2 with 200, 256 and 225 blocks per line and 4
+                lines per burst; a 3-cycle gap before the third burst moves its
+                line starts to the other clk_half phase; no error flag is set
+gaps            one entry of 2 blocks per line on subswath 2, 20 lines per burst
+                and SEQ_LEN 1, driven with random valid gaps over 24 line starts,
+                so the sequence wraps into a second burst; line starts come with 0
+                to 8 samples of the previous line still to come; no error flag is
+                set
+corners         refused loads (entry word 0 out of range, SEQ_LEN 0 and 65,
+                read-only and unmapped addresses, misaligned address, HSIZE 1 and
+                3), orphan samples, a line start inside a notice, line starts with
+                9 and with 8 samples left, a line start at T+8, a short line, and
+                SEQ_LEN 2 wrapping over three bursts; all three ERROR flags end up
+                set
+restart         two bursts with an orphan and an ignored line start, then RUN
+                written 1 while it is 1, RUN cleared, RUN written 0 while it is 0,
+                SEQ_LEN and ERROR written with bit 0 set and a refused write of
+                LINE_COUNT (the counters keep their counts through all of these),
+                a restart with the west port idle (the three counters read 0,
+                ERROR and STATUS keep their values), RUN cleared and ERROR
+                cleared, and a restart whose first cycle with RUN at 1 holds the
+                last of four line starts in consecutive cycles, which alone is
+                accepted
+restart_near    one-line bursts; the last line start lies in the last cycle with
+                RUN at 1 (RUN is cleared in its cycle, and a line start in the
+                next cycle is ignored), the restart follows as soon as the bus
+                allows, and the counters read 0 until that line's first sample
+                leaves east
+restart_flight  four restarts, each with the first sample of the earlier run's
+                last line held back so that the counter's clear lands one clk_half
+                edge after it leaves (counted, then cleared), at the same edge
+                (slot 0 and slot 1; not counted) or one edge before it (counted
+                after the clear); the samples of that line leave east across the
+                restart
+==============  ==================================================================
 
 ================  ===========================================================
 kind              contents
@@ -45,8 +68,12 @@ kind              contents
 ``NAME_east``     one word per beat of expected east outputs
 ``NAME_check``    AHB accesses made after the west stream, in order, with the
                   expected read data
+``NAME_timed``    AHB accesses made during the west stream, in order, each
+                  with the cycles in which the core may execute it
 ================  ===========================================================
 
+A sixth word in the sizes file gives the number of accesses during the stream.
+
 West inputs
 ~~~~~~~~~~~
 
@@ -109,6 +136,17 @@ accesses are made after the last west cycle, when the block is idle, so the
 counters, STATUS and run tables read back exactly. PARAMS is not read, because
 it depends on SEQ_DEPTH; every entry used lies below 16.
 
+An access during the stream is 26 hex digits (104 bits): the access above in
+bits [55:0], and three west cycle numbers, earliest [103:88], nominal [87:72]
+and latest [71:56]. The model executes it before the west input of the nominal
+cycle, that is in the core cycle before it, and the vectors stay the same for
+any cycle from the earliest to the latest, with the other accesses at theirs.
+The generator finds these bounds by moving each access up to 40 cycles either
+way, no further than its neighbours, and checks that all accesses at their
+earliest or all at their latest still give the same vectors. A bound of one
+cycle means that the access must meet an event exactly. The accesses are made
+one at a time, in order, as near the nominal cycle as the bus allows.
+
 Model mutants
 -------------
 
diff --git a/tests/cases/model_mutants.txt b/tests/cases/model_mutants.txt
index d73a428..a6c3d23 100644
--- a/tests/cases/model_mutants.txt
+++ b/tests/cases/model_mutants.txt
@@ -28,3 +28,10 @@ check_read_back	data &= 0xFFFF31FF	data &= 0xFFFF3FFF
 check_entry_validity	not 2 <= blocks <= 256	not 1 <= blocks <= 256
 check_w1c	self.error &= ~data & 7	self.error &= data & 7
 check_vectors_closed_form	data |= (sample["v"] << 32 | sample["h"]) << (64 * slot)	data |= (sample["h"] << 32 | sample["v"]) << (64 * slot)
+check_restart_counters	                self._clear_counters()	                pass
+check_restart_counters	self.counts.append((t + 2, begins_burst))	self.counts.append((t, begins_burst))
+check_restart_same_cycle	        self.counts = []\n        self.out_clear = t + 1 if	        self.out_clear = t + 1 if
+check_restart_same_cycle	if launch > t]	if launch >= t]
+check_restart_same_cycle	self.out_clear = t + 1 if (t + 1) % 2 == self.phase else t + 2	self.out_clear = t + 1 if t % 2 == self.phase else t + 2
+check_restart_in_flight	if launch > t]	if False]
+check_restart_after_reset	        self.run = 0\n        self.seq_len = 1	        self.run = 1\n        self.seq_len = 1
