"""Cycle-accurate reference model of the bcdr block at its ports."""

from coefficients import coefficient_table

S27 = 1 << 27
T_NOM = 137544691
F_MIN = -(1 << 20)
F_MAX = (1 << 20) - 1
C_MAX = (1 << 24) - 1
OFFSET_CLAMP = T_NOM // 2
FRAME_SYMBOLS = 1555200
P_SHIFT = 3
I_SHIFT = 8
MIN_LEAD = 192
MIN_GUARD = 128
MIN_LENGTH = 64
GUARD_FLOOR = -(1 << 23)
WINDOW_CYCLES = 64
PREAMBLE_LENGTHS = (32, 64, 128, 256)
LEVELS = (-3, -1, 1, 3)
HALF_RESIDUE = 9083

CLK_EDGE0 = 941
CLK_STEP = 1882
RING_EDGE0 = 10000
RING_STEP = 20000

NONE, PENDING, RUNNING = 0, 1, 2

REGISTER_RESET = {
    0x00: 0, 0x01: 1, 0x02: 128, 0x03: 16, 0x04: 32, 0x05: 2, 0x06: 512, 0x07: 0xFFFF,
    0x10: 0, 0x11: 0, 0x12: 0, 0x13: 0, 0x14: 0, 0x17: 0, 0x20: 0, 0x21: 0, 0x24: 0,
}
REGISTER_WIDTH = {
    0x00: 32, 0x01: 1, 0x02: 8, 0x03: 8, 0x04: 8, 0x05: 8, 0x06: 16, 0x07: 16,
    0x10: 16, 0x11: 16, 0x12: 16, 0x13: 16, 0x14: 16, 0x17: 8, 0x20: 8, 0x21: 32, 0x24: 8,
}
COUNTERS = (0x10, 0x11, 0x12, 0x13, 0x14)
READ_ONLY = (0x08, 0x15, 0x16, 0x25, 0x26, 0x27)
DESC_DROPPED, DESC_FRAME_ERRORS, FRAME_PULSE_ERRORS, REPORT_DROPPED, LANE_SHIFT_ERRORS = COUNTERS


def preamble_levels():
    state = 0x7F
    levels = []
    for _ in range(256):
        bit = ((state >> 6) ^ (state >> 5)) & 1
        levels.append(3 if bit else -3)
        state = ((state << 1) | bit) & 0x7F
    return levels


PREAMBLE = preamble_levels()


def nominal_count(q):
    return 12 if q < 7541 else 11


def next_residue(q):
    return q + 3084 if q < 7541 else q - 7541


def grid_phase(q):
    return (q << 20) // 81


def round_half_even_32(value):
    quotient = value >> 5
    remainder = value & 31
    if remainder > 16 or (remainder == 16 and quotient & 1):
        quotient += 1
    if quotient > 127:
        return 127
    if quotient < -128:
        return -128
    return quotient


def saturate(value, low, high):
    return low if value < low else high if value > high else value


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def clamp_word(word):
    offset = saturate(signed(word >> 36, 28), -OFFSET_CLAMP, OFFSET_CLAMP)
    frequency = saturate(signed(word >> 12, 24), F_MIN, F_MAX)
    return offset, frequency


def state_word(offset, frequency):
    return ((offset & 0xFFFFFFF) << 36) | ((frequency & 0xFFFFFF) << 12)


class ModelError(AssertionError):
    pass


class Burst:
    __slots__ = ("onu", "start", "length", "ptype", "plen", "offset", "frequency", "source", "changed",
                 "joined", "next_index")

    def __init__(self, onu, start, length, ptype):
        self.onu = onu
        self.start = start
        self.length = length
        self.ptype = ptype
        self.plen = PREAMBLE_LENGTHS[ptype]
        self.offset = 0
        self.frequency = 0
        self.source = 1
        self.changed = False
        self.joined = False
        self.next_index = 0


class Slot:
    __slots__ = ("kind", "present", "descriptor", "data", "frames", "burst", "words", "override", "onu")

    def __init__(self, kind, present):
        self.kind = kind
        self.present = present
        self.descriptor = 0
        self.data = None
        self.frames = 0
        self.burst = None
        self.words = None
        self.override = None
        self.onu = 0


class Access:
    __slots__ = ("address", "write", "data", "first", "present", "complete", "result", "status", "sram")

    def __init__(self, address, write, data, first):
        self.address = address
        self.write = write
        self.data = data
        self.first = first
        self.present = None
        self.complete = None
        self.result = 0
        self.status = 0
        self.sram = None


class Core:
    """Core clock domain of the block."""

    def __init__(self, taps=4, sram_seed=None):
        self.taps = taps
        self.before = taps // 2 - 1
        self.table = [tuple(row) for row in coefficient_table(taps)]
        self.loop_state = [0] * 256
        self.baseline = [0] * 256
        self.banks = [[0] * 256, [0] * 256]
        if sram_seed is not None:
            import random
            generator = random.Random(sram_seed)
            for memory in (self.loop_state, self.baseline, self.banks[0], self.banks[1]):
                for index in range(256):
                    memory[index] = generator.getrandbits(64)
        self.first_stage = 0
        self.second_stage = 0
        self.request_sync = [0, 0]
        self.ring_reset_sync = [0, 0]
        self.adc = [0] * 12
        self.adc_d1 = [0] * 12
        self.adc_d2 = [0] * 12
        self.decision = 0
        self.decision_valid = 0
        self.cycle = 0
        self.trace = None
        self.events = None
        # lock counter of every report shown on rpt_data, with the cycle that shows it
        self.report_lock_counts = []
        # the response for the ring keeps its value through a core reset
        self.hold_status = 0
        self.hold_data = 0
        self.reset_state()
        self.outputs = self.port_values()

    def reset_state(self):
        self.map_valid_q = 0
        self.map_descriptor_q = 0
        self.rpt_ready_q = 0
        self.frame_pulse_q = 0
        self.map_ready = 0
        self.map_ready_prev = 0

        self.residue = 0
        self.m0 = 0
        self.half = 0
        self.predicted = -1
        self.last_start = -10
        self.framed = 0
        self.frame_valid = 0
        self.predicted_start = False
        self.agree_seen = False

        self.fill = 0
        self.write_count = 0
        self.read_ahead = 0
        self.active_count = 0
        self.read_pointer = 0
        self.slot = None
        self.staging = None
        self.staging_full = None
        self.guard = GUARD_FLOOR
        self.bank_write = None
        self.state_valid = [0] * 256

        self.acc = 0
        self.correction = 0
        self.period = T_NOM
        self.frequency = 0
        self.lane_shift = 0
        self.owner = NONE
        self.burst = None
        self.preload = None
        self.tag = 0
        self.loop_open = 0
        self.energy = 0
        self.lock_count = 0
        self.end_record = None
        self.last_end = None
        self.ended_since_preload = False
        self.writeback = None
        self.report_built = None

        self.pipe = [None] * 9
        self.previous_last = None
        self.error_stage = [None, None]
        self.products = None

        self.fifo = []
        self.rpt_valid = 0
        self.rpt_valid_prev = 0
        self.rpt_data = 0

        self.registers = dict(REGISTER_RESET)
        self.access_count = 0
        self.handover_last = 0
        self.request_seen = self.request_sync[1]
        self.acknowledge = 0
        self.wait_count = 0
        self.access = None

        self.eq_symbol = 0
        self.eq_valid = 0
        self.eq_start = 0
        self.eq_end = 0

    def in_reset(self):
        return not self.second_stage

    def port_values(self):
        gate = 0 if self.in_reset() else 1
        return (self.eq_symbol, self.eq_valid * gate, self.eq_start * gate, self.eq_end * gate,
                self.map_ready * gate, (self.rpt_valid * gate, self.rpt_data))

    def frame_status(self):
        return self.framed | (self.frame_valid << 1) | (self.half << 2)

    def interpolate(self, info):
        lo, hi, acc, period = info[0], info[1], info[7], info[8]
        before = self.before
        window = self.adc_d2[12 - before:] + self.adc_d1 + self.adc[:self.taps - before]
        table = self.table
        taps = range(self.taps)
        symbols = [0] * 12
        for lane in range(lo, hi + 1):
            position = acc + lane * period
            base = position >> 27
            row = table[(position >> 21) & 63]
            total = 0
            for k in taps:
                total += window[base + k] * row[k]
            symbols[lane] = round_half_even_32(total)
        info[9] = symbols

    def edge(self, inputs, ring):
        """Rising edge that ends cycle self.cycle; inputs are the values applied in that cycle."""
        n = self.cycle
        adc_value, decision, decision_valid, descriptor, map_valid, rpt_ready, pulse, rst_n = inputs
        new_request_sync = [ring.request, self.request_sync[0]]
        new_ring_reset_sync = [ring.second_stage, self.ring_reset_sync[0]]
        if self.in_reset():
            self.reset_state()
        else:
            self.step(n, ring)
            self.map_valid_q = map_valid
            self.map_descriptor_q = descriptor
            self.rpt_ready_q = rpt_ready
            self.frame_pulse_q = pulse
        self.first_stage, self.second_stage = rst_n, self.first_stage
        self.request_sync, self.ring_reset_sync = new_request_sync, new_ring_reset_sync
        self.adc_d2, self.adc_d1, self.adc = self.adc_d1, self.adc, adc_value
        self.decision = decision
        self.decision_valid = decision_valid
        self.cycle = n + 1
        self.outputs = self.port_values()

    def step(self, n, ring):
        registers = self.registers
        increments = {}

        def count(address, amount=1):
            increments[address] = increments.get(address, 0) + amount

        # burst timer
        q = self.residue
        m0 = self.m0
        grid = grid_phase(q)
        nominal = nominal_count(q)

        # nco
        period = self.period
        s11 = self.acc + self.correction + 11 * period - 12 * S27
        nco_count = 12 if s11 < 0 else 11
        acc_next = s11 + period if s11 < 0 else s11
        if not 0 <= acc_next < period:
            raise ModelError(f"accumulator {acc_next} outside [0, {period}) at cycle {n + 1}")
        nco_base = m0 - self.lane_shift

        # symbols of the nco's burst in cycle n
        burst = self.burst
        owner = self.owner
        owner_next = owner
        lane_shift_next = self.lane_shift
        info = None
        end_now = False
        if owner == PENDING:
            if burst.start < nco_base + nco_count:
                owner_next = RUNNING
                lo = burst.start - nco_base if burst.start >= nco_base else 0
                start_now = 1
                if self.events is not None:
                    self.events.append(("start", n, burst.onu, lo, self.lane_shift, burst.start - m0))
            else:
                update = self.lane_shift + nominal - nco_count
                if -1 <= self.lane_shift <= 1 and not -1 <= update <= 1:
                    count(LANE_SHIFT_ERRORS)
                lane_shift_next = saturate(update, -2, 2)
        elif owner == RUNNING:
            lo = 0
            start_now = 0
        if owner_next == RUNNING:
            first = burst.next_index
            hi = min(nco_count - 1, lo + burst.length - first - 1)
            burst.next_index = first + hi - lo + 1
            end_now = burst.next_index == burst.length
            info = [lo, hi, first, self.tag, burst.plen, start_now, 1 if end_now else 0,
                    self.acc, period, None, nco_count]
            if end_now:
                owner_next = NONE

        # interpolator: the window of cycle n-1 is complete
        if self.pipe[0] is not None:
            self.interpolate(self.pipe[0])

        # timing detector on cycle n-9
        late = self.pipe[8]
        detected = None
        last_next = None
        if late is not None:
            lo9, hi9, first9, tag9, plen9 = late[0], late[1], late[2], late[3], late[4]
            symbols = late[9]
            decisions = self.decision
            valid_bits = self.decision_valid
            total = 0
            squares = 0
            kept = 0
            prior = None
            if lo9 == 0:
                previous = self.previous_last
                if previous is not None and previous[0] == tag9:
                    prior = previous
            for lane in range(lo9, hi9 + 1):
                index = first9 + lane - lo9
                if index < plen9:
                    reference = PREAMBLE[index]
                elif (valid_bits >> lane) & 1:
                    reference = LEVELS[(decisions >> (2 * lane)) & 3]
                else:
                    reference = None
                value = symbols[lane]
                if prior is not None and reference is not None and prior[2] is not None:
                    term = value * prior[2] - prior[1] * reference
                    total += term
                    squares += term * term
                    kept += 1
                prior = (tag9, value, reference)
            if hi9 == late[10] - 1:
                last_next = prior
            detected = (total, squares, kept > 0, first9 < plen9, tag9)

        # gain products for cycle n-11
        products_next = None
        stage = self.error_stage[1]
        if stage is not None:
            if stage[3]:
                kp, ki = registers[0x02], registers[0x03]
            else:
                kp, ki = registers[0x04], registers[0x05]
            products_next = (kp * stage[0], ki * stage[0], stage[1], stage[2], stage[3], stage[4], stage[0])

        # loop filter update at edge n+1
        live = self.preload
        join_now = False
        if owner != NONE and not burst.joined:
            q1 = next_residue(q)
            if burst.start - m0 < nominal + nominal_count(q1) + nominal_count(next_residue(q1)):
                join_now = True
        correction_next = 0
        frequency_next = self.frequency
        energy_next = self.energy
        lock_next = self.lock_count
        products = self.products
        if live is not None:
            energy_next = 0
            lock_next = 0
        elif join_now:
            frequency_next = burst.frequency
        elif self.loop_open and products is not None and products[3] and products[5] == self.tag:
            correction_next = saturate(products[0] << P_SHIFT, -C_MAX, C_MAX)
            frequency_next = saturate(self.frequency + (products[1] >> I_SHIFT), F_MIN, F_MAX)
            energy_next = self.energy + products[2]
            if not products[4]:
                if abs(products[6]) <= registers[0x06]:
                    lock_next = min(self.lock_count + 1, 63)
                else:
                    lock_next = 0
        if live is not None:
            period_next = T_NOM
        elif join_now:
            period_next = T_NOM + burst.frequency
        elif owner != NONE and not burst.joined:
            period_next = T_NOM
        else:
            period_next = T_NOM + self.frequency
        loop_open_next = self.loop_open
        if end_now:
            loop_open_next = 0
        if join_now:
            burst.joined = True

        # ending state, write-back word and report of a burst that ends in cycle n
        end_record_next = self.end_record
        writeback_next = None
        report_next = None
        last_end_next = self.last_end
        ended_next = self.ended_since_preload
        if end_now:
            t_end = T_NOM + self.frequency
            difference = self.acc - grid
            if 2 * difference > t_end:
                difference -= t_end
            elif 2 * difference <= -t_end:
                difference += t_end
            end_record_next = [burst.onu, difference, self.frequency, burst.changed]
            writeback_next = [burst.onu, state_word(difference, self.frequency), burst.changed]
            energy_field = min(self.energy >> 12, 0xFFFF)
            lock = 1 if self.lock_count >= 16 else 0
            report_word = ((burst.onu << 56) | (((difference >> 8) & 0xFFFFF) << 36)
                           | (((self.frequency >> 8) & 0xFFFF) << 20) | (energy_field << 4)
                           | (lock << 3) | (burst.ptype << 1) | burst.source)
            report_next = (report_word, self.lock_count)
            last_end_next = n
            ended_next = True
            if self.events is not None:
                self.events.append(("end", n, burst.onu))

        # write-back presented in cycle n
        state_valid_set = None
        writeback = self.writeback
        if writeback is not None:
            self.loop_state[writeback[0]] = writeback[1]
            if not writeback[2]:
                state_valid_set = writeback[0]

        # frame pulse and frame start at edge n+1
        pulse = self.frame_pulse_q
        candidate = n + 1
        kind = None
        frame_valid_next = self.frame_valid
        agree_next = self.agree_seen
        if self.framed and self.predicted_start and n == self.last_start and not self.agree_seen and not pulse:
            count(FRAME_PULSE_ERRORS)
        if pulse:
            if not self.framed:
                kind = "aligned"
            elif candidate == self.predicted:
                frame_valid_next = 1
            elif candidate == self.last_start + 1:
                kind = "retime"
                count(FRAME_PULSE_ERRORS)
                frame_valid_next = 0
            elif candidate == self.predicted - 1:
                count(FRAME_PULSE_ERRORS)
                if self.half:
                    kind = "half"
                else:
                    kind = "aligned"
                    frame_valid_next = 0
            else:
                count(FRAME_PULSE_ERRORS)
                kind = "aligned"
                frame_valid_next = 0
        residue_next = next_residue(q)
        m0_next = m0 + nominal
        half_next = self.half
        predicted_next = self.predicted
        last_start_next = self.last_start
        predicted_start_next = self.predicted_start
        swap = False
        if kind is None and self.framed and candidate == self.predicted:
            m0_next -= FRAME_SYMBOLS
            if m0_next not in (0, -5):
                raise ModelError(f"predicted frame start with m0 = {m0_next} at cycle {candidate}")
            half_next = 1 - self.half
            swap = True
            predicted_start_next = True
            agree_next = bool(pulse)
        elif kind is not None:
            if kind == "half":
                half_next, residue_next, m0_next = 1, HALF_RESIDUE, -5
            else:
                half_next, residue_next, m0_next = 0, 0, 0
            swap = kind != "retime"
            predicted_start_next = False
            agree_next = False
        if swap or kind == "retime":
            last_start_next = candidate
            predicted_next = candidate + 132812 + half_next
        framed_next = 1 if (self.framed or kind is not None) else 0

        # map write checked in cycle n
        bank_write_next = None
        write_kept = 0
        if self.map_valid_q and self.map_ready_prev:
            descriptor = self.map_descriptor_q
            if ((descriptor >> 11) & 3) != ((registers[0x07] + 1) & 3):
                count(DESC_FRAME_ERRORS)
            else:
                write_kept = 1
                bank_write_next = (self.fill, self.write_count, descriptor)
        write_after = self.write_count + write_kept

        # bank write presented in cycle n
        if self.bank_write is not None:
            bank, address, descriptor = self.bank_write
            self.banks[bank][address] = descriptor

        # grant slot: bank read, release check, prefetch, choice
        slot = self.slot
        slot_next = slot
        guard_next = self.guard
        staging_next = self.staging
        staging_full_next = self.staging_full
        prefetch_next_cycle = None
        if slot is not None:
            if slot.kind == "read":
                if slot.present == n:
                    slot.data = self.banks[slot.onu][slot.descriptor]
                elif slot.present + 2 == n:
                    descriptor = slot.data
                    start = (descriptor >> 35) & 0x1FFFFF
                    length = (descriptor >> 15) & 0xFFFFF
                    position = start + FRAME_SYMBOLS * slot.frames
                    if start >= FRAME_SYMBOLS or length < MIN_LENGTH or position < m0 + MIN_LEAD \
                            or position < self.guard + MIN_GUARD:
                        count(DESC_DROPPED)
                        slot_next = None
                        if self.events is not None:
                            self.events.append(("drop", n, descriptor >> 56, start))
                    else:
                        guard_next = position + length
                        slot_next = Slot("prefetch", n + 2 if writeback_next is not None else n + 1)
                        slot_next.burst = Burst(descriptor >> 56, position, length, (descriptor >> 13) & 3)
                        slot_next.onu = descriptor >> 56
                        if self.events is not None:
                            self.events.append(("keep", n, slot_next.onu, position))
                        if slot_next.present == n + 1:
                            prefetch_next_cycle = slot_next.onu
            elif slot.kind == "prefetch":
                if slot.present == n:
                    slot.words = (self.loop_state[slot.onu], self.baseline[slot.onu])
                    if self.events is not None:
                        self.events.append(("prefetch", n, slot.onu))
                elif slot.present == n + 1:
                    prefetch_next_cycle = slot.onu
                elif slot.present + 2 == n:
                    if slot.override is not None:
                        word, source = slot.override, 1
                    elif self.state_valid[slot.onu]:
                        word, source = slot.words[0], 0
                    else:
                        word, source = slot.words[1], 1
                    staged = slot.burst
                    staged.offset, staged.frequency = clamp_word(word)
                    staged.source = source
                    staging_next = staged
                    staging_full_next = n + 1
                    if self.events is not None:
                        self.events.append(("staged", n + 1, staged.onu, source))
                    slot_next = None

        # preload compute in cycle n, live at n+2
        preload_next = None
        staging = self.staging
        if staging is not None and owner == NONE and live is None and \
                (self.last_end is None or n >= self.last_end + 2):
            record = self.end_record
            if record is not None and record[0] == staging.onu and not record[3]:
                staging.offset, staging.frequency, staging.source = record[1], record[2], 0
            q1 = next_residue(q)
            value = grid_phase(next_residue(q1)) + staging.offset
            if value < 0:
                value, shift = value + T_NOM, -1
            elif value >= T_NOM:
                value, shift = value - T_NOM, 1
            else:
                shift = 0
            handover = None
            if self.ended_since_preload:
                handover = n + 2 - max(self.last_end, self.staging_full)
            preload_next = (value, shift, staging, handover)
            if self.events is not None:
                self.events.append(("preload", n, staging.onu, value, shift, staging.start))
            staging_next = None
            staging_full_next = None
        burst_next = burst if owner_next != NONE else None
        tag_next = self.tag
        handover_update = None
        if live is not None:
            acc_next = live[0]
            lane_shift_next = live[1]
            owner_next = PENDING
            burst_next = live[2]
            tag_next = self.tag ^ 1
            loop_open_next = 1
            correction_next = 0
            handover_update = live[3]
        if preload_next is not None:
            ended_next = False

        # read decision in cycle n
        read_pointer_next = self.read_pointer
        read_ahead_next = self.read_ahead
        if slot_next is None and staging_next is None and slot is None and self.staging is None \
                and self.frame_valid and registers[0x01] & 1:
            target = None
            if self.read_pointer < self.active_count:
                target = (1 - self.fill, self.read_pointer, 0)
            elif 1 <= self.predicted - n <= WINDOW_CYCLES and self.read_ahead < self.write_count:
                target = (self.fill, self.read_ahead, 1)
            if target is not None and not (bank_write_next is not None and bank_write_next[0] == target[0]):
                slot_next = Slot("read", n + 1)
                slot_next.onu = target[0]
                slot_next.descriptor = target[1]
                slot_next.frames = target[2]
                if target[2]:
                    read_ahead_next += 1
                else:
                    read_pointer_next += 1

        # report fifo
        fifo = self.fifo
        popped = 1 if (self.rpt_valid_prev and self.rpt_ready_q) else 0
        remaining = len(fifo) - popped
        if not self.rpt_valid and remaining > 0:
            rpt_valid_next = 1
            rpt_data_next, lock_count = fifo[popped]
            self.report_lock_counts.append((n + 1, lock_count))
        else:
            rpt_valid_next = 0
            rpt_data_next = 0
        push = self.report_built
        fifo_next = fifo[popped:]
        if push is not None:
            if remaining >= 4:
                count(REPORT_DROPPED)
            else:
                fifo_next.append(push)

        # register ring access in the core
        writes = {}
        ring_reset_seen = not self.ring_reset_sync[1]
        request_sync = self.request_sync[1]
        request_seen_next = self.request_seen
        wait_next = 0
        access = self.access
        access_next = access
        acknowledge_next = self.acknowledge
        hold_status_next = self.hold_status
        hold_data_next = self.hold_data
        access_count_next = self.access_count
        baseline_commit = None
        if ring_reset_seen:
            request_seen_next = request_sync
        elif access is None and request_sync != self.request_seen:
            if self.wait_count < 2:
                wait_next = self.wait_count + 1
            else:
                request_seen_next = request_sync
                access_next = Access(ring.hold_address, ring.hold_write, ring.hold_data, n + 1)
                if self.events is not None:
                    self.events.append(("access", n + 1, ring.hold_address, ring.hold_write))
        completed = False
        if access is not None:
            address = access.address
            if access.first == n:
                if address in (0x21, 0x22, 0x25, 0x26) and not (address == 0x21 and access.write):
                    access.sram = "state" if address in (0x25, 0x26) else "baseline"
                    if access.sram == "state" and access.write:
                        access.sram = None
                if access.sram is None:
                    access.result, access.status = self.register_access(access, writes)
                    completed = True
            if access.sram is not None and not completed:
                if access.present is None and n >= access.first:
                    busy = prefetch_next_cycle is not None
                    if access.sram == "state" and writeback_next is not None:
                        busy = True
                    if not busy:
                        access.present = n + 1
                elif access.present == n:
                    if access.sram == "state":
                        word = self.loop_state[registers[0x24]]
                        access.result = word >> 32 if address == 0x26 else word & 0xFFFFFFFF
                        access.complete = n + 2
                    elif access.write:
                        index = registers[0x20]
                        if self.events is not None:
                            self.events.append(("commit", n, index))
                        word = ((access.data & 0xFFFFFFFF) << 32) | registers[0x21]
                        self.baseline[index] = word
                        baseline_commit = (index, word)
                        access.result = access.data
                        completed = True
                    else:
                        word = self.baseline[registers[0x20]]
                        access.result = word >> 32 if address == 0x22 else word & 0xFFFFFFFF
                        access.complete = n + 2
                elif access.complete == n + 1:
                    completed = True
            if completed:
                acknowledge_next = self.acknowledge ^ 1
                hold_status_next = access.status
                hold_data_next = access.result
                access_count_next = (self.access_count + 1) & 0xFFFFFFFF
                access_next = None

        # baseline commit takes effect at edge n+1
        state_valid = self.state_valid
        if state_valid_set is not None and not (baseline_commit is not None and baseline_commit[0] == state_valid_set):
            state_valid[state_valid_set] = 1
        if baseline_commit is not None:
            onu, word = baseline_commit
            state_valid[onu] = 0
            if staging_next is not None and staging_next.onu == onu:
                staging_next.offset, staging_next.frequency = clamp_word(word)
                staging_next.source = 1
            if slot_next is not None and slot_next.kind == "prefetch" and slot_next.onu == onu \
                    and slot_next.present + 2 >= n:
                slot_next.override = word
            if burst_next is not None and burst_next.onu == onu:
                burst_next.changed = True
            if preload_next is not None and preload_next[2].onu == onu:
                preload_next[2].changed = True
            if end_record_next is not None and end_record_next[0] == onu:
                end_record_next = end_record_next[:3] + [True]
            if writeback_next is not None and writeback_next[0] == onu:
                writeback_next[2] = True

        # frame start moves positions and swaps the banks
        if swap:
            count(DESC_DROPPED, self.active_count - read_pointer_next)
            active_count_next = write_after
            read_pointer_next = read_ahead_next
            fill_next = 1 - self.fill
            write_count_next = 0
            read_ahead_next = 0
            if slot_next is not None and slot_next.kind == "read":
                slot_next.frames -= 1
            held = []
            for item in (slot_next.burst if slot_next is not None else None, staging_next,
                         preload_next[2] if preload_next is not None else None, burst_next):
                if item is not None and all(item is not other for other in held):
                    held.append(item)
            for item in held:
                item.start -= FRAME_SYMBOLS
            guard_next = max(guard_next - FRAME_SYMBOLS, GUARD_FLOOR)
        else:
            active_count_next = self.active_count
            fill_next = self.fill
            write_count_next = write_after

        # map_ready for cycle n+1
        map_ready_next = 1 if (self.framed and self.predicted - (n + 1) > WINDOW_CYCLES
                               and write_after + self.map_ready < 256) else 0

        # port registers for cycle n+1 from cycle n-4
        source = self.pipe[3]
        if source is not None:
            symbols = source[9]
            word = 0
            mask = 0
            for lane in range(source[0], source[1] + 1):
                word |= (symbols[lane] & 0xFF) << (8 * lane)
                mask |= 1 << lane
            self.eq_symbol, self.eq_valid, self.eq_start, self.eq_end = word, mask, source[5], source[6]
        else:
            self.eq_symbol, self.eq_valid, self.eq_start, self.eq_end = 0, 0, 0, 0

        # registers with ring writes and core updates
        frame_number = writes.get(0x07, registers[0x07])
        if swap:
            frame_number += 1
        registers[0x07] = frame_number & 0xFFFF
        for address in COUNTERS:
            value = writes.get(address, registers[address]) + increments.get(address, 0)
            registers[address] = min(value, 0xFFFF)
        maximum = writes.get(0x17, registers[0x17])
        if handover_update is not None:
            handover_update = min(handover_update, 255)
            self.handover_last = handover_update
            maximum = max(maximum, handover_update)
        registers[0x17] = maximum
        for address, value in writes.items():
            if address not in COUNTERS and address not in (0x07, 0x17):
                registers[address] = value

        # commit
        self.residue = residue_next
        self.m0 = m0_next
        self.half = half_next
        self.predicted = predicted_next
        self.last_start = last_start_next
        self.predicted_start = predicted_start_next
        self.agree_seen = agree_next
        self.framed = framed_next
        self.frame_valid = frame_valid_next

        self.acc = acc_next
        self.correction = correction_next
        self.period = period_next
        self.frequency = frequency_next
        self.lane_shift = lane_shift_next
        self.owner = owner_next
        self.burst = burst_next
        self.preload = preload_next
        self.tag = tag_next
        self.loop_open = loop_open_next
        self.energy = energy_next
        self.lock_count = lock_next
        self.end_record = end_record_next
        self.last_end = last_end_next
        self.ended_since_preload = ended_next
        self.writeback = writeback_next
        self.report_built = report_next

        self.pipe = [info] + self.pipe[:-1]
        self.previous_last = last_next
        self.error_stage = [detected, self.error_stage[0]]
        self.products = products_next

        self.fill = fill_next
        self.write_count = write_count_next
        self.read_ahead = read_ahead_next
        self.active_count = active_count_next
        self.read_pointer = read_pointer_next
        self.slot = slot_next
        self.staging = staging_next
        self.staging_full = staging_full_next
        self.guard = guard_next
        self.bank_write = bank_write_next
        self.map_ready_prev = self.map_ready
        self.map_ready = map_ready_next

        self.fifo = fifo_next
        self.rpt_valid_prev = self.rpt_valid
        self.rpt_valid = rpt_valid_next
        self.rpt_data = rpt_data_next

        self.request_seen = request_seen_next
        self.wait_count = wait_next
        self.access = access_next
        self.acknowledge = acknowledge_next
        self.hold_status = hold_status_next
        self.hold_data = hold_data_next
        self.access_count = access_count_next

        if self.trace is not None:
            self.trace(self, n)

    def register_access(self, access, writes):
        address = access.address
        registers = self.registers
        if access.write:
            if address in REGISTER_WIDTH:
                writes[address] = access.data & ((1 << REGISTER_WIDTH[address]) - 1)
                return access.data, 0
            if address in READ_ONLY or address == 0x22:
                return access.data, 0
            return 0, 2
        if address in REGISTER_WIDTH:
            return registers[address], 0
        if address == 0x08:
            return self.frame_status(), 0
        if address == 0x15:
            return self.access_count, 0
        if address == 0x16:
            return self.handover_last, 0
        if address == 0x27:
            return self.state_valid[registers[0x24]], 0
        return 0, 2


class Ring:
    """Ring clock domain: the ring node and its side of the handshake."""

    def __init__(self):
        self.first_stage = 0
        self.second_stage = 0
        self.acknowledge_sync = [0, 0]
        self.core_reset_sync = [0, 0]
        self.cycle = 0
        self.reset_state()
        self.outputs = (0, 0)

    def reset_state(self):
        self.in_valid = 0
        self.in_data = 0
        self.node_id = 0
        self.header_pending = False
        self.header = 0
        self.forwarding = False
        self.out_valid = 0
        self.out_data = 0
        self.waiting = False
        self.request = 0
        self.acknowledge_seen = self.acknowledge_sync[1]
        self.wait_count = 0
        self.hold_header = 0
        self.hold_address = 0
        self.hold_write = 0
        self.hold_data = 0
        self.queue = []

    def in_reset(self):
        return not self.second_stage

    def edge(self, inputs, core):
        m = self.cycle
        in_valid, in_data, node_id, rst_n = inputs
        new_acknowledge_sync = [core.acknowledge, self.acknowledge_sync[0]]
        new_core_reset_sync = [core.second_stage, self.core_reset_sync[0]]
        if self.in_reset():
            self.reset_state()
        else:
            self.step(core)
            self.in_valid = in_valid
            self.in_data = in_data
            self.node_id = node_id
        self.first_stage, self.second_stage = rst_n, self.first_stage
        self.acknowledge_sync = new_acknowledge_sync
        self.core_reset_sync = new_core_reset_sync
        self.cycle = m + 1
        gate = 0 if self.in_reset() else 1
        self.outputs = (self.out_valid * gate, self.out_data)

    def step(self, core):
        core_reset_seen = not self.core_reset_sync[1]
        acknowledge = self.acknowledge_sync[1]
        queue = self.queue
        forward = None
        header_pending_next = False
        request_next = self.request
        waiting_next = self.waiting
        acknowledge_seen_next = self.acknowledge_seen
        wait_next = 0

        # response to an outstanding request
        if self.waiting:
            if core_reset_seen:
                queue += [self.hold_header | (1 << 27) | (1 << 25), 0]
                acknowledge_seen_next = acknowledge
                waiting_next = False
            elif acknowledge != self.acknowledge_seen:
                if self.wait_count < 2:
                    wait_next = self.wait_count + 1
                else:
                    acknowledge_seen_next = acknowledge
                    queue += [self.hold_header | (1 << 27) | (core.hold_status << 25), core.hold_data]
                    waiting_next = False
        else:
            acknowledge_seen_next = acknowledge

        # packets from the input register
        if self.header_pending:
            if self.in_valid:
                if self.forwarding:
                    forward = self.in_data
                elif self.waiting:
                    pass
                elif core_reset_seen:
                    queue += [self.header | (1 << 27) | (1 << 25), 0]
                else:
                    self.hold_header = self.header
                    self.hold_address = self.header & 0xFFFF
                    self.hold_write = (self.header >> 28) & 1
                    self.hold_data = self.in_data
                    request_next = self.request ^ 1
                    waiting_next = True
                    acknowledge_seen_next = acknowledge
        elif self.in_valid:
            header = self.in_data
            self.header = header
            header_pending_next = True
            self.forwarding = (header >> 29) != self.node_id or (header >> 27) & 1
            if self.forwarding:
                forward = header

        if forward is not None:
            self.out_valid, self.out_data = 1, forward
        elif queue:
            self.out_valid, self.out_data = 1, queue.pop(0)
        else:
            self.out_valid, self.out_data = 0, 0
        self.header_pending = header_pending_next
        self.request = request_next
        self.waiting = waiting_next
        self.acknowledge_seen = acknowledge_seen_next
        self.wait_count = wait_next


class Model:
    """Both clock domains of the block on one timeline."""

    def __init__(self, taps=4, sram_seed=None):
        self.core = Core(taps, sram_seed)
        self.ring = Ring()

    def run(self, core_cycles, bench):
        """Advance until core cycle core_cycles. bench supplies inputs and observes outputs.

        bench.core_inputs(n) gives the inputs applied in core cycle n, and bench.core_outputs(n, outputs)
        receives the outputs of core cycle n. bench.ring_inputs(m) and bench.ring_outputs(m, outputs) do
        the same for ring cycles.
        """
        core = self.core
        ring = self.ring
        bench.core_outputs(0, core.outputs)
        bench.ring_outputs(0, ring.outputs)
        core_inputs = bench.core_inputs(0)
        ring_inputs = bench.ring_inputs(0)
        core_edge = 1
        ring_edge = 1
        core_time = CLK_EDGE0 + CLK_STEP
        ring_time = RING_EDGE0 + RING_STEP
        while core_edge < core_cycles:
            if core_time < ring_time:
                core.edge(core_inputs, ring)
                bench.core_outputs(core_edge, core.outputs)
                core_inputs = bench.core_inputs(core_edge)
                core_edge += 1
                core_time += CLK_STEP
            else:
                ring.edge(ring_inputs, core)
                bench.ring_outputs(ring_edge, ring.outputs)
                ring_inputs = bench.ring_inputs(ring_edge)
                ring_edge += 1
                ring_time += RING_STEP
        return ring_edge
