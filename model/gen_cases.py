"""Writes the bench cases in tests/cases from the reference model."""

import argparse
import filecmp
import os
import sys
import tempfile
import time

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from bcdr_model import FRAME_SYMBOLS, PREAMBLE, PREAMBLE_LENGTHS, S27, T_NOM, Model  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")
NODE_ID = 1
SYMBOL_SAMPLES = 10625 / 10368
FRAME_CYCLES = 132812
AMPLITUDE = 7.0
NOISE = 0.4
PULSE_SPAN = 6
SLICE_OUTER = 56
DECISION_DELAY = 3

ADDRESS = {
    "SCRATCH": 0x00, "CONTROL": 0x01, "KP_ACQ": 0x02, "KI_ACQ": 0x03, "KP_TRK": 0x04, "KI_TRK": 0x05,
    "LOCK_THRESHOLD": 0x06, "FRAME_NUMBER": 0x07, "FRAME_STATUS": 0x08, "DESC_DROPPED": 0x10,
    "DESC_FRAME_ERRORS": 0x11, "FRAME_PULSE_ERRORS": 0x12, "REPORT_DROPPED": 0x13,
    "LANE_SHIFT_ERRORS": 0x14, "ACCESS_COUNT": 0x15, "HANDOVER_LAST": 0x16, "HANDOVER_MAX": 0x17,
    "BASELINE_INDEX": 0x20, "BASELINE_LOW": 0x21, "BASELINE_HIGH": 0x22, "STATE_INDEX": 0x24,
    "STATE_LOW": 0x25, "STATE_HIGH": 0x26, "STATE_VALID": 0x27,
}


def raised_cosine(t, rolloff=0.5):
    t = np.asarray(t, dtype=float)
    denominator = 1.0 - (2.0 * rolloff * t) ** 2
    singular = np.abs(denominator) < 1e-9
    safe = np.where(singular, 1.0, denominator)
    value = np.sinc(t) * np.cos(np.pi * rolloff * t) / safe
    return np.where(singular, np.pi / 4 * np.sinc(1 / (2 * rolloff)), value)


def descriptor(onu, start, length, ptype, frame):
    return (onu << 56) | (start << 35) | (length << 15) | (ptype << 13) | ((frame & 3) << 11)


def level_code(y):
    if y < -SLICE_OUTER:
        return 0
    if y < 0:
        return 1
    if y < SLICE_OUTER:
        return 2
    return 3


class Onu:
    def __init__(self, onu, phase, ppm):
        self.onu = onu
        self.phase = phase
        self.ppm = ppm

    def baseline_word(self, phase=None, frequency=0):
        offset = int(round((self.phase if phase is None else phase) * S27))
        return ((offset & 0xFFFFFFF) << 36) | ((frequency & 0xFFFFFF) << 12)


class Scenario:
    """Stimulus plan of one case, played by the bench model against the reference model."""

    def __init__(self, name, cycles, seed):
        self.name = name
        self.cycles = cycles
        self.random = np.random.default_rng(seed)
        self.analog = None
        self.resets = [(0, 0), (70, 1)]
        self.ring_resets = [(0, 0), (10, 1)]
        self.pulses = []
        self.descriptors = []
        self.ready = [(0, 1)]
        self.requests = []
        self.loose_words = []
        self.frame_origin = None
        self.sram_seed = None
        self.notes = []
        self.marks = {}

    # physical layer
    def transmit(self, onu, frame, start, length, ptype, payload_seed=None):
        """Adds the ONU's burst to the converter samples; frame counts from frame 0."""
        generator = np.random.default_rng(payload_seed if payload_seed is not None else self.random.integers(1 << 30))
        levels = np.array(PREAMBLE[:min(length, PREAMBLE_LENGTHS[ptype])] +
                          list(generator.choice([-3, -1, 1, 3], max(0, length - PREAMBLE_LENGTHS[ptype]))),
                          dtype=float)
        period = SYMBOL_SAMPLES * (1 + onu.ppm * 1e-6)
        first = 12 * self.frame_origin + (frame * FRAME_SYMBOLS + start) * SYMBOL_SAMPLES + onu.phase
        times = first + np.arange(length) * period
        low = int(np.floor(times[0] - PULSE_SPAN * period))
        high = int(np.ceil(times[-1] + PULSE_SPAN * period)) + 1
        if self.analog is None:
            self.analog = {}
        positions = np.arange(low, high)
        signal = np.zeros(len(positions))
        chunk = 4096
        for begin in range(0, len(positions), chunk):
            sample_times = positions[begin:begin + chunk].astype(float)
            nearest = np.round((sample_times - first) / period).astype(np.int64)
            acc = np.zeros(len(sample_times))
            for delta in range(-PULSE_SPAN - 1, PULSE_SPAN + 2):
                index = nearest + delta
                valid = (index >= 0) & (index < length)
                clipped = np.clip(index, 0, length - 1)
                contribution = levels[clipped] * raised_cosine((sample_times - first - clipped * period) / period)
                acc += np.where(valid, contribution, 0.0)
            signal[begin:begin + chunk] = acc
        signal = signal * AMPLITUDE + self.random.normal(0.0, NOISE, len(signal))
        quantized = np.clip(np.round(signal), -32, 31).astype(np.int64)
        for position, value in zip(positions, quantized):
            self.analog[position] = self.analog.get(position, 0) + value

    def finish_samples(self):
        self.samples = np.zeros((self.cycles + 2, 12), dtype=np.int64)
        if self.analog:
            for position, value in self.analog.items():
                cycle, lane = divmod(position, 12)
                if 0 <= cycle < len(self.samples):
                    self.samples[cycle, lane] = max(-32, min(31, value))

    # bench actions
    def pulse(self, cycle):
        self.pulses.append(cycle)

    def map(self, cycle, onu, start, length, ptype, frame):
        self.descriptors.append((cycle, descriptor(onu, start, length, ptype, frame)))

    def write(self, cycle, name, value):
        address = ADDRESS[name] if isinstance(name, str) else name
        self.requests.append((cycle, (NODE_ID << 29) | (1 << 28) | address, value & 0xFFFFFFFF))

    def read(self, cycle, name):
        address = ADDRESS[name] if isinstance(name, str) else name
        self.requests.append((cycle, (NODE_ID << 29) | address, 0))

    def ring_word(self, cycle, word):
        """A single word on ring_in in exactly this ring cycle, with no response expected."""
        self.loose_words.append((cycle, word))

    def baseline(self, cycle, onu, word):
        self.write(cycle, "BASELINE_INDEX", onu)
        self.write(cycle, "BASELINE_LOW", word & 0xFFFFFFFF)
        self.write(cycle, "BASELINE_HIGH", word >> 32)


class Bench:
    """Bench conventions: MAC queue, equalizer stand-in, report consumer and ring master."""

    def __init__(self, scenario):
        self.scenario = scenario
        cycles = scenario.cycles
        self.rst = self.timeline(scenario.resets, cycles)
        self.ready = self.timeline(scenario.ready, cycles)
        self.pulse = np.zeros(cycles + 1, dtype=np.int64)
        for cycle in scenario.pulses:
            self.pulse[cycle] = 1
        self.arrivals = sorted(scenario.descriptors, key=lambda item: item[0])
        self.arrival_index = 0
        self.queue = []
        self.map_valid = 0
        self.map_data = 0
        self.decisions = {}
        self.outputs = {}
        self.previous_outputs = None
        self.expect = []
        self.stimulus = []
        self.last_stimulus = {}
        self.samples = scenario.samples
        self.ring_rst = dict(scenario.ring_resets)
        self.ring_rst_value = 0
        self.ring_high_since = 0
        self.ignoring = False
        self.requests = sorted(scenario.requests, key=lambda item: item[0])
        self.request_index = 0
        self.ring_words = []
        self.loose_words = dict(scenario.loose_words)
        self.outstanding = None
        self.next_allowed = 0
        self.ring_records = []
        self.response_words = []
        self.last_core_reset = -10 ** 9
        self.current_core_cycle = 0
        self.symbols = 0
        self.burst_cycles = 0

    @staticmethod
    def timeline(changes, cycles):
        values = np.zeros(cycles + 1, dtype=np.int64)
        for cycle, value in sorted(changes):
            values[cycle:] = value
        return values

    def record(self, cycle, kind, value):
        if self.last_stimulus.get(kind) != value:
            self.last_stimulus[kind] = value
            self.stimulus.append((cycle, kind, value))

    def core_inputs(self, n):
        rst_n = int(self.rst[n])
        if rst_n == 0:
            self.last_core_reset = n
        self.record(n, 0x06, rst_n)
        row = self.samples[n + 1]
        adc = [int(value) for value in row]
        packed = 0
        for lane, value in enumerate(adc):
            packed |= (value & 0x3F) << (6 * lane)
        self.record(n, 0x01, packed)

        decision, decision_valid = self.decisions.pop(n, (0, 0))
        self.record(n, 0x02, (decision_valid << 24) | decision)

        while self.arrival_index < len(self.arrivals) and self.arrivals[self.arrival_index][0] <= n:
            cycle, value = self.arrivals[self.arrival_index]
            self.stimulus.append((cycle, 0x03, value))
            self.queue.append(value)
            self.arrival_index += 1
        valid = 1 if self.queue else 0
        data = self.queue[0] if self.queue else 0

        ready = int(self.ready[n])
        self.record(n, 0x04, ready)
        pulse = int(self.pulse[n])
        if pulse:
            self.stimulus.append((n, 0x05, 0))
        self.map_valid, self.map_data = valid, data
        self.current_core_cycle = n
        return (adc, decision, decision_valid, data, valid, ready, pulse, rst_n)

    def core_outputs(self, n, outputs):
        symbol, valid, start, end, map_ready, report = outputs
        if n > 0 and self.map_valid and self.previous_outputs is not None and self.previous_outputs[4]:
            self.queue.pop(0)
        if self.previous_outputs is None or symbol != self.previous_outputs[0]:
            self.expect.append((n, 0x11, symbol))
        flags = (end << 13) | (start << 12) | valid
        if self.previous_outputs is None or flags != self.previous_flags:
            self.expect.append((n, 0x12, flags))
        if self.previous_outputs is None or map_ready != self.previous_outputs[4]:
            self.expect.append((n, 0x13, map_ready))
        packed = (report[0] << 64) | report[1]
        if self.previous_outputs is None or packed != self.previous_report:
            self.expect.append((n, 0x14, packed))
        self.previous_outputs = outputs
        self.previous_flags = flags
        self.previous_report = packed
        if valid:
            self.symbols += bin(valid).count("1")
            self.burst_cycles += 1
            code = 0
            for lane in range(12):
                if (valid >> lane) & 1:
                    y = (symbol >> (8 * lane)) & 0xFF
                    y = y - 256 if y > 127 else y
                    code |= level_code(y) << (2 * lane)
            self.decisions[n + DECISION_DELAY] = (code, valid)

    def ring_inputs(self, m):
        if m in self.ring_rst:
            if self.ring_rst[m] and not self.ring_rst_value:
                self.ring_high_since = m
            self.ring_rst_value = self.ring_rst[m]
            self.ring_records.append((m, 0x22, self.ring_rst_value))
            if self.ring_rst_value == 0 and self.outstanding is not None:
                self.ring_records[self.outstanding[0]].append(None)
                self.outstanding = None
                self.ring_words = []
                self.response_words = []
                self.ignoring = True
        ring_ready = self.ring_rst_value and m >= self.ring_high_since + 2
        if ring_ready and not self.ring_words and self.outstanding is None and self.request_index < len(self.requests):
            cycle, header, data = self.requests[self.request_index]
            if m >= max(cycle, self.next_allowed):
                self.request_index += 1
                self.ignoring = False
                self.outstanding = [len(self.ring_records), header, data, self.core_reset_near()]
                self.ring_records.append([cycle, 0x21, (header << 64) | (data << 32)])
                self.ring_words = [header, data]
        if m in self.loose_words:
            if self.ring_words:
                raise RuntimeError(f"{self.scenario.name}: ring word at ring cycle {m} meets a request")
            word = self.loose_words.pop(m)
            self.ring_records.append((m, 0x25, word << 64))
            return (1, word, NODE_ID, self.ring_rst_value)
        if self.ring_words:
            word = self.ring_words.pop(0)
            return (1, word, NODE_ID, self.ring_rst_value)
        return (0, 0, NODE_ID, self.ring_rst_value)

    def core_reset_near(self):
        return self.current_core_cycle - self.last_core_reset < 100

    def ring_outputs(self, m, outputs):
        valid, data = outputs
        if not valid or self.ignoring:
            return
        self.response_words.append(data)
        if len(self.response_words) == 2:
            header, value = self.response_words
            self.response_words = []
            if self.outstanding is None:
                raise RuntimeError(f"{self.scenario.name}: response without request at ring cycle {m}")
            index, request_header, request_data, near = self.outstanding
            if header & ~(3 << 25) != request_header | (1 << 27):
                raise RuntimeError(f"{self.scenario.name}: response header {header:08x} for {request_header:08x}")
            status = (header >> 25) & 3
            entry = self.ring_records[index]
            if status == 1:
                entry[1] = 0x24 if not near else 0x23
                if near and (request_header >> 28) & 1:
                    entry[2] |= request_data
            elif status == 0:
                entry[1] = 0x23 if near or self.core_reset_near() else 0x21
                entry[2] |= value
            else:
                raise RuntimeError(f"{self.scenario.name}: status {status} at ring cycle {m}")
            entry.append((m, status, value))
            self.outstanding = None
            self.next_allowed = m + 1


def write_records(path, records, end, keep_order=False):
    # ring requests of one cycle stay in issue order, since the bench sends them in file order
    key = (lambda item: item[0]) if keep_order else (lambda item: (item[0], item[1]))
    with open(path, "w") as handle:
        for cycle, kind, value in sorted(records, key=key):
            handle.write(f"{cycle:06x}{kind:02x}{value & ((1 << 96) - 1):024x}\n")
        handle.write(f"{end:06x}ff{0:024x}\n")


def play(scenario, folder, log):
    if scenario.requests:
        last = max(cycle for cycle, _, _ in scenario.requests)
        tail = sum(1 for cycle, _, _ in scenario.requests if cycle >= last - 200)
        scenario.cycles = max(scenario.cycles, ring_to_core(last + 12 * tail + 20))
    scenario.finish_samples()
    bench = Bench(scenario)
    model = Model(sram_seed=scenario.sram_seed)
    begin = time.time()
    ring_cycles = model.run(scenario.cycles, bench)
    os.makedirs(folder, exist_ok=True)
    write_records(os.path.join(folder, "stimulus.hex"), bench.stimulus, scenario.cycles)
    write_records(os.path.join(folder, "expect.hex"), bench.expect, scenario.cycles)
    ring = [(entry[0], entry[1], entry[2]) for entry in bench.ring_records]
    write_records(os.path.join(folder, "ring.hex"), ring, ring_cycles, keep_order=True)
    with open(os.path.join(folder, "reports.txt"), "w") as handle:
        for cycle, lock_count in model.core.report_lock_counts:
            handle.write(f"{cycle} {lock_count}\n")
    if bench.request_index != len(bench.requests) or bench.outstanding is not None:
        raise RuntimeError(f"{scenario.name}: ring requests left without a response")
    if bench.loose_words:
        raise RuntimeError(f"{scenario.name}: ring words left unsent")
    figure = 1000 * bench.symbols // bench.burst_cycles if bench.burst_cycles else 0
    log.append((scenario.name, scenario.cycles, time.time() - begin, figure, bench, model))
    return bench, model


N0 = 300
C0 = N0 + 2
C1 = C0 + FRAME_CYCLES
C2 = C1 + FRAME_CYCLES + 1


def ring_cycle(core_cycle):
    return int(((core_cycle + 0.5) * 0.941 - 5.0) / 10.0)


def access_cycle(ring_request):
    """Core cycle in which a request applied in ring cycle ring_request is latched, ring and core idle."""
    toggle = 10000 + 20000 * (ring_request + 3)
    edge = (toggle - 941) // 1882 + 1
    return edge + 4


def setup(sc, onus, gains=(160, 32, 64, 8), pulses=True, threshold=None):
    sc.frame_origin = C0
    if pulses:
        sc.pulse(N0)
        sc.pulse(N0 + FRAME_CYCLES)
    names = ("KP_ACQ", "KI_ACQ", "KP_TRK", "KI_TRK")
    for name, value in zip(names, gains):
        sc.write(20, name, value)
    if threshold is not None:
        sc.write(20, "LOCK_THRESHOLD", threshold)
    # onu 0 is the window's index after a core reset, so its words must be defined
    sc.baseline(20, 0, 0x0000100000001000)
    for onu in onus:
        frequency = int(round(onu.ppm * 1e-6 * T_NOM))
        sc.baseline(20, onu.onu, onu.baseline_word(frequency=frequency))


def onu_set(sc, ids, phase=0.45, ppm=100):
    return [Onu(onu, float(sc.random.uniform(-phase, phase)), float(sc.random.uniform(-ppm, ppm))) for onu in ids]


def schedule(sc, bursts, frame, map_cycle):
    """bursts: (onu, start, length, ptype); descriptors for the frame and the transmitted signal."""
    for onu, start, length, ptype in bursts:
        sc.map(map_cycle, onu.onu, start, length, ptype, frame)
        if start < FRAME_SYMBOLS and length >= 64:
            sc.transmit(onu, frame, start, length, ptype)


def symbols_to_cycle(frame, start):
    base = C0 if frame == 0 else C1 if frame == 1 else C2
    offset = 0 if frame != 1 else 0.5
    return int(base + offset + start * SYMBOL_SAMPLES / 12)


def case_workload():
    sc = Scenario("workload", C1 + 41000, 101)
    onus = onu_set(sc, [2, 5, 9, 17, 33, 200], ppm=10)
    setup(sc, onus)
    bursts = []
    start = 400
    while start < 460000:
        onu = onus[int(sc.random.integers(len(onus)))]
        length = int(sc.random.integers(15000, 30000))
        bursts.append((onu, start, length, int(sc.random.integers(4))))
        start += length + int(sc.random.integers(128, 257))
    schedule(sc, bursts, 1, 400)
    last = symbols_to_cycle(1, start) + 30
    for name in ("HANDOVER_MAX", "DESC_DROPPED", "REPORT_DROPPED", "LANE_SHIFT_ERRORS"):
        sc.read(ring_cycle(last), name)
    sc.cycles = last + 800
    return sc


def case_back_to_back():
    sc = Scenario("back_to_back", C1 + 3000, 102)
    onus = [Onu(4, 0.31, 80), Onu(11, -0.42, -90), Onu(12, 0.05, 30), Onu(90, -0.12, -45)]
    setup(sc, onus)
    pattern = [0, 0, 1, 1, 2, 0, 3, 3, 3, 1, 2, 2, 0, 1, 0, 3, 2, 1, 1, 0]
    lengths = [64, 100, 64, 300, 64, 64, 150, 64, 64, 500, 64, 90, 64, 64, 200, 64, 64, 64, 120, 64]
    bursts = []
    start = 400
    for index in range(40):
        onu = onus[pattern[index % 20]]
        length = lengths[(index * 7) % 20]
        bursts.append((onu, start, length, index % 4 if length >= 256 else index % 2))
        start += length + 128
    schedule(sc, bursts, 1, 400)
    last = symbols_to_cycle(1, start) + 30
    ring = ring_cycle(last)
    sc.read(ring, "HANDOVER_MAX")
    sc.read(ring, "HANDOVER_LAST")
    sc.write(ring, "STATE_INDEX", 11)
    sc.read(ring, "STATE_VALID")
    sc.read(ring, "STATE_LOW")
    sc.read(ring, "STATE_HIGH")
    sc.read(ring, "ACCESS_COUNT")
    return sc


def case_gaps():
    sc = Scenario("gaps_and_short_bursts", C2 + 2500, 103)
    onus = onu_set(sc, [1, 6, 7, 8])
    sc.frame_origin = C0
    sc.pulse(N0)
    sc.pulse(N0 + FRAME_CYCLES)
    setup(sc, onus, pulses=False)
    bursts = []
    start = 400
    for index in range(12):
        bursts.append((onus[index % 4], start, 64, 0))
        start += 64 + 128
    for gap in (1170, 23400, 117000):
        bursts.append((onus[1], start, 64, 0))
        start += 64 + gap
    bursts.append((onus[2], start, 63, 0))
    bursts.append((onus[3], start + 100, 64, 0))
    start += 400
    bursts.append((onus[0], start, 256, 1))
    bursts.append((onus[1], start + 200, 64, 0))
    end_start = FRAME_SYMBOLS - 700
    bursts.append((onus[2], end_start, 600, 2))
    bursts.append((onus[3], FRAME_SYMBOLS + 5, 64, 0))
    schedule(sc, bursts, 1, 400)
    frame2 = [(onus[0], 50, 300, 1), (onus[1], 478, 64, 0), (onus[2], 670, 64, 0), (onus[3], 900, 2000, 3)]
    schedule(sc, frame2, 2, C1 + 100)
    ring = ring_cycle(C2 + 2300)
    for name in ("DESC_DROPPED", "FRAME_PULSE_ERRORS", "FRAME_STATUS", "FRAME_NUMBER", "HANDOVER_MAX"):
        sc.read(ring, name)
    return sc


def probe(scenario_builder, cycles=None, **options):
    """Runs a scenario once and returns the model's events, for cases that aim at exact cycles."""
    sc = scenario_builder(**options)
    sc.finish_samples()
    bench = Bench(sc)
    model = Model()
    model.core.events = []
    model.run(cycles or sc.cycles, bench)
    return model.core.events, bench


def lane_shift_plan(targets=None):
    sc = Scenario("lane_shift_wrap", C1 + 9000, 104)
    ids = list(range(40, 64))
    phases = targets or {}
    onus = [Onu(onu, phases.get(onu, 0.0), 0.0) for onu in ids]
    setup(sc, onus, gains=(128, 16, 48, 4))
    bursts = []
    start = 400
    for index, onu in enumerate(onus):
        length = 96 if index % 3 else 200
        bursts.append((onu, start, length, 0))
        gap = 128 + 37 * (index % 5)
        if index in (7, 15):
            gap = 30000
        start += length + gap
    schedule(sc, bursts, 1, 400)
    ring = ring_cycle(C1 + 8800)
    sc.read(ring, "LANE_SHIFT_ERRORS")
    sc.read(ring, "HANDOVER_MAX")
    return sc


def case_lane_shift():
    targets = {}
    margins = [-4000000, 4000000, -20000, 20000, -600, 600]
    for _ in range(4):
        events, _ = probe(lane_shift_plan, targets=targets)
        preloads = {event[2]: event for event in events if event[0] == "preload"}
        changed = False
        for position, onu in enumerate(range(40, 64)):
            value = preloads[onu][3] + T_NOM * preloads[onu][4]
            grid = value - int(round(targets.get(onu, 0.0) * S27))
            margin = 3000 if onu in (47, 55) else margins[position % len(margins)]
            wanted = margin if grid < T_NOM // 2 else T_NOM + margin
            offset = max(-(T_NOM // 2), min(T_NOM // 2, wanted - grid))
            if targets.get(onu) != offset / S27:
                changed = True
            targets[onu] = offset / S27
        if not changed:
            break
    return lane_shift_plan(targets)


def case_frame_parity():
    sc = Scenario("frame_parity", C2 + 2600, 105)
    onus = onu_set(sc, [20, 21, 22])
    setup(sc, onus)
    early = C2 - 1
    sc.pulse(early - 2)
    frame1 = [(onus[0], 400, 500, 1), (onus[1], 1100, 64, 0),
              (onus[2], FRAME_SYMBOLS - 1400, 900, 2), (onus[0], FRAME_SYMBOLS - 350, 600, 0)]
    schedule(sc, frame1, 1, 400)
    frame2 = [(onus[1], 400, 300, 1), (onus[2], 1000, 64, 0), (onus[0], 1300, 2000, 3)]
    for onu, start, length, ptype in frame2:
        sc.map(C1 + 100, onu.onu, start, length, ptype, 2)
        # the early pulse puts frame 2's symbol 0 half a cycle before the prediction
        saved = sc.frame_origin
        sc.frame_origin = (12 * early + 6 - 2 * FRAME_SYMBOLS * SYMBOL_SAMPLES) / 12
        sc.transmit(onu, 2, start, length, ptype)
        sc.frame_origin = saved
    ring = ring_cycle(C2 + 2400)
    for name in ("FRAME_PULSE_ERRORS", "FRAME_STATUS", "FRAME_NUMBER", "DESC_DROPPED"):
        sc.read(ring, name)
    return sc


def aim(target_cycle):
    """Latest ring cycle whose request is latched in the core no later than target_cycle."""
    ring = max(0, ring_cycle(target_cycle) - 4)
    while access_cycle(ring + 1) <= target_cycle:
        ring += 1
    return ring


def frame_errors_plan(realign=None, phase=0.2):
    number_ring = 25
    first = access_cycle(number_ring) - 1
    pulse_ring = 120
    far = access_cycle(pulse_ring) - 1
    sc = Scenario("frame_pulse_errors", far + 3 * FRAME_CYCLES + 1500, 106)
    sc.frame_origin = first + 2
    sc.pulse(first)
    sc.pulse(far)
    early = far + FRAME_CYCLES - 1
    sc.pulse(early)
    late = early + FRAME_CYCLES + 1
    sc.pulse(late)
    sc.write(number_ring, "FRAME_NUMBER", 0x20)
    sc.write(pulse_ring, "FRAME_PULSE_ERRORS", 0x100)
    for index in range(6):
        sc.map(first + 100 + index, 30 + index, 500 + 200 * index, 100, 0, 0x21)
    sc.map(first + 110, 40, 900, 100, 0, 2)
    sc.map(far + 200, 41, 500, 100, 0, 0x23)
    sc.map(far + 201, 42, 700, 100, 0, 0x22)
    sc.map(early + 300, 43, 500, 100, 0, 0x24)
    for index in range(300):
        sc.map(early + 400 + index, 44, 1000 + 200 * index, 64, 0, 0x24)
    ring = ring_cycle(late + 500)
    for name in ("FRAME_PULSE_ERRORS", "FRAME_STATUS", "FRAME_NUMBER", "DESC_DROPPED", "DESC_FRAME_ERRORS"):
        sc.read(ring, name)

    # burst kept just before a realignment
    # a pulse in its keep cycle moves its start into the past, so it opens in
    # lane 0 of its first live cycle, two cycles after the preload
    agree = late + FRAME_CYCLES
    sc.pulse(agree)
    onu = Onu(45, phase, 30)
    sc.baseline(ring_cycle(late + 600), onu.onu, onu.baseline_word(frequency=int(round(onu.ppm * 1e-6 * T_NOM))))
    sc.map(late + 700, onu.onu, 5000, 200, 0, 0x25)
    if realign is not None:
        sc.pulse(realign)
        frame, start = divmod(int((realign - 40 - sc.frame_origin) * 12 / SYMBOL_SAMPLES), FRAME_SYMBOLS)
        sc.transmit(onu, frame, start, 900, 0)
        sc.read(ring_cycle(realign + 300), "FRAME_PULSE_ERRORS")
    return sc


def case_frame_errors():
    events, _ = probe(frame_errors_plan)
    keep = next(event[1] for event in events if event[0] == "keep")

    # preload of the kept burst just above the 11/12 boundary
    # the count of its first cycle is then predicted from the preload phase
    # alone, and it decides lane 11 of that cycle
    events, _ = probe(frame_errors_plan, realign=keep)
    preload = next(event for event in events if event[0] == "preload" and event[2] == 45)
    grid = preload[3] + T_NOM * preload[4] - int(round(0.2 * S27))
    wanted = 12 * S27 - 11 * T_NOM + 625
    offset = min((wanted + turn * T_NOM - grid for turn in (-1, 0, 1)), key=abs)
    return frame_errors_plan(keep, offset / S27)


def case_acquisition():
    sc = Scenario("acquisition", C1 + 19000, 107)
    onus = [Onu(70 + index, phase, ppm) for index, (phase, ppm) in
            enumerate([(0.45, 95), (-0.48, -100), (0.40, -60), (-0.30, 80), (0.20, 100), (-0.45, -90)])]
    sc.frame_origin = C0
    sc.pulse(N0)
    sc.pulse(N0 + FRAME_CYCLES)
    settings = [(255, 255, 255, 255), (255, 0, 255, 0), (1, 1, 1, 1), (255, 255, 21, 21), (64, 64, 16, 2),
                (255, 128, 128, 64)]
    start = 400
    for index, (onu, gains) in enumerate(zip(onus, settings)):
        wrong = onu.phase - 0.42 if onu.phase > 0 else onu.phase + 0.42
        sc.baseline(20, onu.onu, onu.baseline_word(phase=wrong))
        length = 24000
        sc.map(400, onu.onu, start, length, 3, 1)
        sc.transmit(onu, 1, start, length, 3)
        ring = ring_cycle(symbols_to_cycle(1, start) - 150) if index else 20
        for name, value in zip(("KP_ACQ", "KI_ACQ", "KP_TRK", "KI_TRK"), gains):
            sc.write(ring, name, value)
        start += length + 8000
    ring = ring_cycle(C1 + 18800)
    for name in ("LANE_SHIFT_ERRORS", "REPORT_DROPPED"):
        sc.read(ring, name)
    return sc


def traffic(sc, onus, frame, first_start, count, low, high, guard_low=128, guard_high=400):
    bursts = []
    start = first_start
    for _ in range(count):
        onu = onus[int(sc.random.integers(len(onus)))]
        length = int(sc.random.integers(low, high))
        bursts.append((onu, start, length, int(sc.random.integers(4)) if length >= 256 else 0))
        start += length + int(sc.random.integers(guard_low, guard_high))
    return bursts, start


def core_reset_plan(start_strobe=None, end_strobe=None):
    sc = Scenario("core_reset", C1 + 26000, 108)
    onus = onu_set(sc, [100, 101, 102])
    setup(sc, onus)
    bursts, _ = traffic(sc, onus, 1, 400, 3, 600, 700)
    bursts.append((onus[0], bursts[-1][1] + 800, 20000, 2))
    schedule(sc, bursts, 1, 400)
    sc.marks["long"] = (onus[0].onu, symbols_to_cycle(1, bursts[-1][1]) - 20)
    sc.ready = [(0, 0)]
    # the first reset is asserted in the cycle that shows eq_burst_start of the long burst
    trial_start = symbols_to_cycle(1, bursts[-1][1]) + 1100
    reset_at = start_strobe - 2 if start_strobe is not None else trial_start - 900
    for index in range(200):
        sc.map(reset_at - 60 + index // 4, 110, 1000 + 300 * index, 100, 0, 2)
    sc.ready.append((reset_at + 2, 1))
    sc.ready.append((reset_at + 600, 0))
    sc.resets += [(reset_at, 0), (reset_at + 64, 1)]
    sc.read(ring_cycle(reset_at) - 2, "SCRATCH")
    ring = ring_cycle(trial_start)
    sc.baseline(20, 0, 0x0123456789ABC000)
    trials = 80
    for index in range(trials):
        write = index % 2 == 0
        request = ring + 60 * index
        core_at = access_cycle(request) - 70 + 4 * (index // 2)
        sc.resets += [(core_at, 0), (core_at + 64, 1)]
        if index % 4 < 2:
            if write:
                sc.write(request, "SCRATCH", 0x1000 + index)
            else:
                sc.read(request, "SCRATCH")
        else:
            sc.write(request - 3, "BASELINE_LOW", 0x5000 + index)
            if write:
                sc.write(request, "BASELINE_HIGH", 0x7000 + index)
            else:
                sc.read(request, "BASELINE_HIGH")
        release = ring_cycle(core_at + 64 + 2)
        sc.read(release, "ACCESS_COUNT")
        sc.read(release + 1, "SCRATCH")
    aligned = ring_to_core(ring + 60 * trials + 20)
    sc.pulse(aligned)
    ring_end = ring + 60 * trials + 60
    for name in ("FRAME_STATUS", "DESC_FRAME_ERRORS", "REPORT_DROPPED", "ACCESS_COUNT"):
        sc.read(ring_end, name)

    # a burst in the next frame, and a reset asserted in the cycle that shows its eq_burst_end
    sc.pulse(aligned + FRAME_CYCLES)
    sc.map(aligned + 400, onus[1].onu, 1000, 200, 1, 1)
    saved = sc.frame_origin
    sc.frame_origin = aligned + 2
    sc.transmit(onus[1], 1, 1000, 200, 1)
    sc.frame_origin = saved
    sc.marks["last"] = (onus[1].onu, aligned + FRAME_CYCLES)
    if end_strobe is None:
        sc.cycles = aligned + FRAME_CYCLES + 1000
    else:
        sc.resets += [(end_strobe - 2, 0), (end_strobe + 62, 1)]
        ring_last = ring_cycle(end_strobe + 200)
        for name in ("FRAME_STATUS", "ACCESS_COUNT"):
            sc.read(ring_last, name)
        sc.cycles = ring_to_core(ring_last + 40)
    return sc


def case_core_reset():
    events, _ = probe(core_reset_plan)
    sc = core_reset_plan()
    onu, before = sc.marks["long"]
    first = next(event[1] for event in events if event[0] == "start" and event[2] == onu and event[1] > before)
    onu, after = sc.marks["last"]
    last = next(event[1] for event in events if event[0] == "end" and event[2] == onu and event[1] > after)
    # the strobes reach the port five cycles after their sample cycle
    return core_reset_plan(first + 5, last + 5)


def ring_to_core(ring):
    return int((5.0 + 10.0 * ring) / 0.941)


def case_ring_reset():
    sc = Scenario("ring_reset", C1 + 16000, 109)
    onus = onu_set(sc, [120, 121])
    setup(sc, onus)
    bursts, _ = traffic(sc, onus, 1, 400, 6, 20000, 24000)
    schedule(sc, bursts, 1, 400)
    ring = ring_cycle(C1 + 1500)
    changes = list(sc.ring_resets)
    for index in range(34):
        write = index % 2 == 0
        request = ring + 60 * index
        offset = index // 2 + 1
        if write:
            sc.write(request, "SCRATCH", 0x2000 + index)
        else:
            sc.read(request, "SCRATCH")
        changes += [(request + offset, 0), (request + offset + 8, 1)]
        # a word in the last cycle of the reset reaches the input register
        # as the reset ends and must not be taken
        destination = 2 if index % 2 else NODE_ID
        sc.ring_word(request + offset + 9, (destination << 29) | ADDRESS["SCRATCH"])
        sc.read(request + offset + 10, "ACCESS_COUNT")
        sc.read(request + offset + 11, "SCRATCH")
    sc.ring_resets = changes
    end = ring + 60 * 34 + 20
    for name in ("ACCESS_COUNT", "HANDOVER_MAX", "REPORT_DROPPED"):
        sc.read(end, name)
    return sc


def case_both_resets():
    sc = Scenario("both_resets", C1 + 9000, 110)
    onus = onu_set(sc, [130, 131, 132, 133])
    setup(sc, onus)
    bursts, _ = traffic(sc, onus, 1, 400, 30, 64, 1500)
    schedule(sc, bursts, 1, 400)
    sc.ready = [(0, 1), (C1 + 300, 0), (C1 + 2000, 1)]
    for index in range(100):
        sc.map(C1 + 50 + 3 * index, 134, 2000 + 200 * index, 64, 0, 2)
    point = C1 + 1000 + int(sc.random.integers(0, 1500))
    ring_point = ring_cycle(point) + int(sc.random.integers(-5, 6))
    sc.resets += [(point, 0), (point + 64, 1)]
    sc.ring_resets += [(ring_point, 0), (ring_point + 8, 1)]
    ring = ring_cycle(C1 + 400)
    sc.write(ring, "BASELINE_INDEX", onus[1].onu)
    for index in range(30):
        sc.write(ring + 3 * index, "SCRATCH", 0x3000 + index)
        sc.read(ring + 3 * index, "BASELINE_LOW")
    after = ring_point + 10
    sc.read(after, "ACCESS_COUNT")
    sc.write(after, "STATE_INDEX", onus[0].onu)
    sc.read(after, "STATE_VALID")
    sc.read(after, "FRAME_STATUS")
    sc.pulse(point + 400)
    for index in range(5):
        sc.map(point + 500 + index, 135, 3000 + 200 * index, 64, 0, 1)
    sc.read(ring_cycle(point + 700), "FRAME_STATUS")
    second = C1 + 6000
    sc.resets += [(second, 0), (second + 64, 1)]
    sc.ring_resets += [(ring_cycle(second) + 3, 0), (ring_cycle(second) + 11, 1)]
    sc.read(ring_cycle(second) + 13, "ACCESS_COUNT")
    sc.read(ring_cycle(second) + 13, "FRAME_STATUS")
    return sc


def arbitration_plan(extra=(), last_length=1300):
    sc = Scenario("arbitration", C2 + 5200, 111)
    onus = onu_set(sc, list(range(140, 152)))
    setup(sc, onus)
    # onu 172 differs from onus[0] in address bit 5 only, 72 and 200 in bit 7;
    # 173 and 174 have baseline words beyond the offset and frequency limits
    alias = Onu(onus[0].onu | 32, -0.3, 40)
    below = Onu(72, 0.2, -30)
    high = Onu(173, 0.3, 50)
    low = Onu(174, -0.3, -50)
    for onu in (alias, below):
        sc.baseline(20, onu.onu, onu.baseline_word(frequency=int(round(onu.ppm * 1e-6 * T_NOM))))
    sc.baseline(20, high.onu, high.baseline_word(phase=0.87, frequency=0x123456))
    sc.baseline(20, low.onu, low.baseline_word(phase=-0.87, frequency=-0x123456))
    bursts = []
    start = 400
    for index in range(150):
        onu = onus[(index * 5) % 12 if index % 4 else (index * 5 - 5) % 12]
        length = 64 if index % 3 else 160
        bursts.append((onu, start, length, 0 if length < 128 else 1))
        start += length + 128
    dense_end = start
    special = [(onus[0], start + 2000, 6000, 3), (onus[1], start + 8200, 6000, 2), (onus[1], start + 14328, 3000, 1),
               (onus[2], start + 40000, 3000, 0), (onus[3], start + 43200, 8000, 0), (onus[2], start + 51328, 2000, 0),
               (onus[4], start + 53500, 4000, 1)]
    bursts += special
    schedule(sc, bursts, 1, 400)
    late = special[-1][1] + 4200
    sc.map(500, 150, FRAME_SYMBOLS + 77, 100, 0, 1)
    sc.map(500, 150, late, 63, 0, 1)
    sc.map(500, 150, late + 100, 100, 0, 1)
    sc.map(500, 151, late + 150, 100, 0, 1)
    sc.map(500, 150, late + 40000, 100, 0, 2)
    sc.map(501, 151, 200, 100, 0, 1)
    stored = late + 48000
    limits = [(below, stored - 1500, 300, 1), (onus[6], stored, 300, 1), (onus[0], stored + 1000, 9000, 2),
              (alias, stored + 10500, 300, 1), (onus[6], stored + 11500, 300, 1), (onus[0], stored + 12500, 300, 1),
              (below, stored + 13500, 300, 1), (high, stored + 14500, 64, 0), (low, stored + 15000, 64, 0),
              (onus[7], FRAME_SYMBOLS - 2000, last_length, 2)]
    schedule(sc, limits, 1, 502)
    sc.marks["stored"] = symbols_to_cycle(1, stored)
    sc.marks["last_onu"] = onus[7].onu
    ring = ring_cycle(symbols_to_cycle(1, stored + 15064) + 100)
    for onu in (high, low):
        sc.write(ring, "STATE_INDEX", onu.onu)
        sc.read(ring, "STATE_LOW")
        sc.read(ring, "STATE_HIGH")
        sc.read(ring, "STATE_VALID")
    sc.ready = [(0, 0), (symbols_to_cycle(1, dense_end) + 200, 1), (symbols_to_cycle(1, dense_end) + 260, 0)]
    for index in range(60):
        sc.ready.append((symbols_to_cycle(1, dense_end) + 300 + 3 * index, index % 2))
    sc.ready.append((symbols_to_cycle(1, dense_end) + 600, 1))
    frame2 = []
    position = 300
    for index in range(257):
        frame2.append((onus[index % 12], position, 64, 0))
        position += 192
    schedule(sc, frame2, 2, symbols_to_cycle(1, late + 44000))
    for cycle, kind, name, value in extra:
        if kind == "write":
            sc.write(cycle, name, value)
        elif kind == "read":
            sc.read(cycle, name)
        elif kind == "map":
            sc.map(cycle, *value)
    ring = ring_cycle(C2 + 5000)
    for name in ("DESC_DROPPED", "DESC_FRAME_ERRORS", "REPORT_DROPPED", "HANDOVER_MAX", "ACCESS_COUNT"):
        sc.read(ring, name)
    return sc, onus, special, dense_end


def case_arbitration():
    sc, onus, special, dense_end = arbitration_plan()
    events, _ = probe(lambda: sc)
    extra = []

    # baseline writes that meet the same onu staged, pending and running
    def commit_at(cycle, onu, word):
        ring = aim(cycle)
        extra.append((ring - 20, "write", "BASELINE_INDEX", onu))
        extra.append((ring - 10, "write", "BASELINE_LOW", word & 0xFFFFFFFF))
        extra.append((ring, "write", "BASELINE_HIGH", word >> 32))

    starts = [event for event in events if event[0] == "start"]
    staged = [event for event in events if event[0] == "staged"]
    preloads = [event for event in events if event[0] == "preload"]
    ends = [event for event in events if event[0] == "end"]

    def first_after(items, onu, cycle):
        return next(item for item in items if item[2] == onu and item[1] > cycle)

    boundary = symbols_to_cycle(1, dense_end)
    running = first_after(starts, onus[0].onu, boundary)
    commit_at(running[1] + 150, onus[0].onu, onus[0].baseline_word(phase=onus[0].phase + 0.1))
    stage = first_after(staged, onus[1].onu, running[1])
    commit_at(stage[1] + 60, onus[1].onu, onus[1].baseline_word(phase=onus[1].phase - 0.1))
    pending = first_after(preloads, onus[2].onu, stage[1])
    commit_at(pending[1] + 1000, onus[2].onu, onus[2].baseline_word(phase=onus[2].phase + 0.05))
    forward = first_after(starts, onus[1].onu, stage[1])
    commit_at(forward[1] + 250, onus[1].onu, onus[1].baseline_word(phase=onus[1].phase + 0.02))

    # baseline writes to onus[6], which has a stored state, and to onu 200, whose
    # twin 72 has one, while neither is staged or running
    long_burst = first_after(starts, onus[0].onu, sc.marks["stored"])
    commit_at(long_burst[1] + 150, onus[6].onu, onus[6].baseline_word(phase=onus[6].phase - 0.2))
    commit_at(long_burst[1] + 600, 200, Onu(200, 0.1, 0).baseline_word())

    # the last burst of frame 1 ends in the cycle in which the read-ahead of
    # frame 2 is checked, so its prefetch waits for the write-back
    def retune(events, length):
        last_onu = sc.marks["last_onu"]
        end = [event[1] for event in events if event[0] == "end" and event[2] == last_onu and event[1] < C2][-1]
        keep = next(event[1] for event in events if event[0] == "keep" and event[1] > C2 - 200)
        return keep - end, length + int(round((keep - end) * 11.71))

    _, last_length = retune(events, 1300)
    sc, onus, special, dense_end = arbitration_plan(extra, last_length)
    events, _ = probe(lambda: sc)
    miss, last_length = retune(events, last_length)

    # ring window reads that meet a write-back or a prefetch, while the dense traffic runs
    ended = [event for event in events if event[0] == "end" and event[1] < boundary]
    ends = [event[1] for event in ended]
    prefetches = [event[1] for event in events if event[0] == "prefetch" and event[1] < boundary]
    first_end = ends[0]
    # the loop-state window reads only a word that a write-back has already written
    extra.append((ring_cycle(first_end) + 2, "write", "STATE_INDEX", ended[0][2]))
    extra.append((ring_cycle(first_end) + 2, "write", "BASELINE_INDEX", 141))
    busy = ring_cycle(first_end) + 30
    for end in ends:
        ring = aim(end)
        if ring > busy and access_cycle(ring) == end:
            extra.append((ring, "read", "STATE_LOW", 0))
            busy = ring + 12
    for present in prefetches:
        ring = aim(present - 1)
        if ring > busy and access_cycle(ring) == present - 1:
            extra.append((ring, "read", "BASELINE_HIGH", 0))
            busy = ring + 12

    # ring write of a counter in the cycle of its increment
    quiet = C1 + 10500
    ring = ring_cycle(quiet)
    extra.append((ring, "write", "DESC_FRAME_ERRORS", 0x40))
    extra.append((0, "map", None, (152, 5000, 100, 0, 3)))
    for _ in range(4):
        sc, onus, special, dense_end = arbitration_plan(extra, last_length)
        if not miss:
            break
        events, _ = probe(lambda: sc, cycles=C2)
        miss, last_length = retune(events, last_length)
    if miss:
        raise RuntimeError(f"arbitration: the last burst of frame 1 ends {miss} cycles off the read-ahead check")
    check = access_cycle(ring)
    sc.descriptors[-1] = (check - 1, sc.descriptors[-1][1])
    sc.notes.append(f"counter write meets a frame error in cycle {check}")
    return sc


# lock counter at the end of each burst, its length (None where the probe
# runs set it) and when LOCK_THRESHOLD is 0: never, over the whole burst, or
# from this many cycles after its start until the next ring write lands
LOCK_BURSTS = [(0, 64, None), (0, 600, "whole"), (15, None, None), (16, None, None), (17, None, None),
               (40, None, None), (62, None, None), (63, 1400, None), (5, None, 110), (30, None, 10)]
LOCK_SLOT = 4000
LOCK_OPEN = 0xFFFF


def lock_plan(lengths):
    sc = Scenario("lock_qualification", C1, 112)
    onus = onu_set(sc, list(range(160, 160 + len(lengths))), ppm=20)
    setup(sc, onus, threshold=LOCK_OPEN)
    bursts = []
    for index, (onu, length, (_, _, window)) in enumerate(zip(onus, lengths, LOCK_BURSTS)):
        start = 400 + LOCK_SLOT * index
        bursts.append((onu, start, length, 0))
        first = symbols_to_cycle(1, start)
        if window == "whole":
            sc.write(ring_cycle(first) - 20, "LOCK_THRESHOLD", 0)
            sc.write(ring_cycle(symbols_to_cycle(1, start + length)) + 10, "LOCK_THRESHOLD", LOCK_OPEN)
        elif window is not None:
            ring = ring_cycle(first + window)
            sc.write(ring, "LOCK_THRESHOLD", 0)
            sc.write(ring + 1, "LOCK_THRESHOLD", LOCK_OPEN)
    schedule(sc, bursts, 1, 400)
    last = symbols_to_cycle(1, 400 + LOCK_SLOT * len(lengths))
    for name in ("LOCK_THRESHOLD", "REPORT_DROPPED"):
        sc.read(ring_cycle(last), name)
    sc.cycles = last + 300
    return sc


def lock_end_values(lengths):
    sc = lock_plan(lengths)
    sc.finish_samples()
    model = Model()
    model.run(sc.cycles, Bench(sc))
    return [lock_count for _, lock_count in model.core.report_lock_counts]


def case_lock_qualification():
    targets = [target for target, _, _ in LOCK_BURSTS]
    symbols_per_cycle = 12 / SYMBOL_SAMPLES

    # first lengths: a 32-symbol preamble, one counter step a cycle but in the
    # last 13 cycles, and about 130 cycles at threshold 0 where there is a stretch
    lengths = []
    for target, length, window in LOCK_BURSTS:
        cycles = target + 13 + (window + 130 if isinstance(window, int) else 0)
        lengths.append(length or 32 + round(cycles * symbols_per_cycle))

    # Near the target a length step of half a cycle moves the burst's last
    # cycle by at most one, so the end value never steps over the target.
    for _ in range(12):
        ends = lock_end_values(lengths)
        if len(ends) != len(targets):
            raise RuntimeError(f"lock_qualification: {len(ends)} reports for {len(targets)} bursts")
        misses = [target - end for target, end in zip(targets, ends)]
        if not any(misses):
            return lock_plan(lengths)
        for index, miss in enumerate(misses):
            if miss and LOCK_BURSTS[index][1] is not None:
                raise RuntimeError(f"lock_qualification: burst {index} ends at {ends[index]}, not {targets[index]}")
            if miss:
                lengths[index] += round(miss * symbols_per_cycle) if abs(miss) > 1 else 6 * miss
    raise RuntimeError(f"lock_qualification: lock counter ends {ends}, not {targets}")


BUILDERS = [case_workload, case_back_to_back, case_gaps, case_lane_shift, case_frame_parity, case_frame_errors,
            case_acquisition, case_core_reset, case_ring_reset, case_both_resets, case_arbitration,
            case_lock_qualification]


def generate(target, names=None, verbose=True):
    log = []
    begin = time.time()
    for builder in BUILDERS:
        sc = builder()
        if names and sc.name not in names:
            continue
        bench, model = play(sc, os.path.join(target, sc.name), log)
        name, cycles, seconds, figure, _, _ = log[-1]
        if verbose:
            extra = ""
            if name == "workload":
                extra = f" symbols_per_kcycle {figure}"
            if name == "back_to_back":
                extra = f" turnaround_cycles {model.core.registers[0x17]}"
            if name == "lock_qualification":
                extra = " lock counter ends " + " ".join(str(count) for _, count in model.core.report_lock_counts)
            print(f"{name:24s} {cycles:7d} cycles {seconds:6.1f} s{extra}", flush=True)
    if verbose:
        print(f"total {time.time() - begin:.1f} s")
    return log


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--check", action="store_true", help="regenerate into a temporary folder and compare")
    parser.add_argument("--case", action="append", help="only this case (repeatable)")
    arguments = parser.parse_args()
    if arguments.check:
        with tempfile.TemporaryDirectory() as folder:
            generate(folder, arguments.case)
            different = []
            for name in sorted(os.listdir(folder)):
                for file in ("stimulus.hex", "expect.hex", "ring.hex"):
                    committed = os.path.join(CASES, name, file)
                    fresh = os.path.join(folder, name, file)
                    if not os.path.exists(committed) or not filecmp.cmp(committed, fresh, shallow=False):
                        different.append(os.path.join(name, file))
            if different:
                print("differs from the committed cases: " + ", ".join(different))
                return 1
            print("cases match the model")
            return 0
    generate(CASES, arguments.case)
    return 0


if __name__ == "__main__":
    sys.exit(main())
