from collections import deque


# REGISTER MAP

CHANNEL_BASE = (0x040, 0x080)

CONFIG = 0x001

CH_CONTROL = 0x00
OFFSET = 0x01
GAIN = 0x02
DC_SHIFT = 0x03
STEP = 0x04
LOOP_GAIN = 0x05
SLICE_THR = 0x06
LOCK_THR = 0x07
EQ_LEVEL = 0x08
EQ_MU_SHIFT = 0x09
EQ_TAP = 0x10

EQ_TAPS = 6

CHANNEL_RESET = {
    CH_CONTROL: 0x6,
    OFFSET: 0,
    GAIN: 32,
    DC_SHIFT: 8,
    STEP: 0x4000_0000,
    LOOP_GAIN: 0x0811,
    SLICE_THR: 90,
    LOCK_THR: 192,
    EQ_LEVEL: 256,
    EQ_MU_SHIFT: 10,
}

FIELD_WIDTH = {
    CH_CONTROL: 4,
    OFFSET: 12,
    GAIN: 8,
    DC_SHIFT: 4,
    STEP: 32,
    LOOP_GAIN: 13,
    SLICE_THR: 11,
    LOCK_THR: 13,
    EQ_LEVEL: 15,
    EQ_MU_SHIFT: 5,
}


def reset_taps(count=EQ_TAPS):
    taps = [0] * count
    taps[(count - 1) // 2] = 4096
    return taps


# ARITHMETIC

def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return high if value > high else low if value < low else value


def clamp(value, low, high):
    return high if value > high else low if value < low else value


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def divide(dividend, divisor):
    """Sequential divider result: 36-bit dividend, 20-bit divisor, 16-bit saturating quotient."""
    dividend &= (1 << 36) - 1
    divisor &= (1 << 20) - 1
    if divisor == 0:
        return 0xFFFF
    return min(0xFFFF, dividend // divisor)


# INPUT CONDITIONING

class InputConditioner:
    def __init__(self):
        self.dc = 0

    def step(self, x, dc_mode, offset, gain, dc_shift):
        off = offset if dc_mode else self.dc >> 10
        v = sat(x - off, 10)
        g = sat((v * gain) >> 5, 12)
        if dc_shift:
            self.dc = sat(self.dc + (((x << 10) - self.dc) >> dc_shift), 22)
        return g


# TIMING LOOP

def farrow(x0, x1, x2, x3, mu):
    c3 = -x0 + 3 * x1 - 3 * x2 + x3
    c2 = 2 * x0 - 5 * x1 + 4 * x2 - x3
    c1 = x2 - x0
    c0 = 2 * x1
    h1 = ((c3 * mu) >> 10) + c2
    h2 = ((h1 * mu) >> 10) + c1
    h3 = ((h2 * mu) >> 10) + c0
    return sat(h3 >> 1, 12)


def slice_sample(y, threshold):
    if y >= threshold:
        return 1
    if y <= -threshold:
        return -1
    return 0


def phase_error(y_previous, s_previous, y, s):
    return y * s_previous - y_previous * s


class GridSample:
    __slots__ = ("y", "time", "gap", "lock", "input_index")

    def __init__(self, y, time, gap, lock, input_index):
        self.y = y
        self.time = time
        self.gap = gap
        self.lock = lock
        self.input_index = input_index


class TimingLoop:
    FILTER_DELAY = 4
    CLEAR_DELAY = 4

    def __init__(self):
        self.phase = 0
        self.integrator = 0
        self.kick = 0
        self.filter_history = deque([(0, 0)] * self.FILTER_DELAY, maxlen=self.FILTER_DELAY)
        self.window = [0, 0, 0, 0]
        self.input_index = 0
        self.gap_pending = False
        self.y_previous = 0
        self.s_previous = 0
        self.score = 0
        self.lock = False
        self.clear_countdown = 0

    def clear_lock(self):
        """Clears the lock score before the error of the fourth grid sample from now."""
        self.clear_countdown = self.CLEAR_DELAY

    def update_lock(self, error, lock_thr):
        if abs(error) < lock_thr:
            self.score = min(63, self.score + 1)
        else:
            self.score = max(0, self.score - 4)
        if self.score >= 48:
            self.lock = True
        elif self.score < 16:
            self.lock = False

    def step(self, g, gap, step, loop_enable, kp, ki, slice_thr, lock_thr):
        window = self.window
        window[0], window[1], window[2], window[3] = window[1], window[2], window[3], g
        n = self.input_index
        self.input_index = (n + 1) & 0xFFFF
        self.gap_pending = self.gap_pending or gap

        delayed_integrator, delayed_kick = self.filter_history[0]
        phase = self.phase
        emit = phase < (1 << 29)
        s_step = clamp(step + delayed_integrator, 1 << 29, (1 << 31) - 1)
        self.phase = clamp(phase - (1 << 29) + (s_step if emit else 0) + delayed_kick, 0, (1 << 32) - 1)

        sample = None
        if emit:
            mu = phase >> 19
            y = farrow(window[0], window[1], window[2], window[3], mu)
            s = slice_sample(y, slice_thr)
            error = phase_error(self.y_previous, self.s_previous, y, s)
            valid = s != 0 or self.s_previous != 0
            self.y_previous = y
            self.s_previous = s
            if self.clear_countdown:
                self.clear_countdown -= 1
                if not self.clear_countdown:
                    self.score = 0
                    self.lock = False
            if valid:
                self.update_lock(error, lock_thr)
            if valid and loop_enable:
                self.integrator = sat(self.integrator + (error << ki), 32)
                self.kick = clamp(error << kp, -(1 << 27), 1 << 27)
            else:
                self.kick = 0
            sample = GridSample(y, (n << 10) | mu, self.gap_pending, self.lock, n)
            self.gap_pending = False
        else:
            self.kick = 0
        if not loop_enable:
            self.integrator = 0
            self.kick = 0
        self.filter_history.append((self.integrator, self.kick))
        return sample


# EQUALIZER

class Equalizer:
    ADAPT_HOLD = 255
    HOLD_DELAY = 3

    def __init__(self, taps=None):
        self.taps = list(taps) if taps is not None else reset_taps()
        count = len(self.taps)
        self.y_history = deque([0] * (count + 4), maxlen=count + 4)
        self.error_history = deque([0] * 4, maxlen=4)
        self.previous_decision = 0
        # samples before the reset count as faults
        self.hold_history = deque([self.ADAPT_HOLD] * self.HOLD_DELAY, maxlen=self.HOLD_DELAY)

    def step(self, y, level, adapt_enable, mu_shift, gap, lock):
        taps = self.taps
        history = self.y_history
        history.appendleft(y)
        accumulator = 0
        for i, tap in enumerate(taps):
            accumulator += tap * history[i]
        z = sat(accumulator >> 12, 16)
        half = level >> 1
        decision = level if z > half else -level if z < -half else 0
        error = sat(decision - z, 16)

        fault = gap or not lock or (decision != 0 and self.previous_decision != 0)
        self.previous_decision = decision
        delayed_hold = self.hold_history[0]
        previous_hold = self.hold_history[-1]
        self.hold_history.append(self.ADAPT_HOLD if fault else max(previous_hold - 1, 0))

        if adapt_enable and delayed_hold == 0:
            old_error = self.error_history[0]
            rounding = (1 << (mu_shift - 1)) if mu_shift else 0
            for i in range(len(taps)):
                taps[i] = sat(taps[i] + ((old_error * history[4 + i] + rounding) >> mu_shift), 16)
        self.error_history.append(error)
        return z


# PR4 VITERBI DETECTOR

class Detector:
    METRIC_MAX = (1 << 20) - 1
    LATENCY = 15

    def __init__(self):
        self.metrics = [0, 0, 0, 0]
        self.survivors = [0, 0, 0, 0]

    def step(self, z, level):
        metrics = self.metrics
        survivors = self.survivors
        new_metrics = [0, 0, 0, 0]
        new_survivors = [0, 0, 0, 0]
        for bit in (0, 1):
            for previous in (0, 1):
                candidates = []
                for q in (0, 1):
                    if bit == 1 and (previous == 1 or q == 1):
                        value = self.METRIC_MAX
                    else:
                        value = metrics[2 * previous + q] + abs(z - level * (bit - q))
                    candidates.append(min(value, self.METRIC_MAX))
                chosen = 0 if candidates[0] <= candidates[1] else 1
                state = 2 * bit + previous
                new_metrics[state] = candidates[chosen]
                new_survivors[state] = ((survivors[2 * previous + chosen] << 1) & 0xFFFF) | bit
        lowest = min(new_metrics)
        self.metrics = [metric - lowest for metric in new_metrics]
        self.survivors = new_survivors
        best = self.metrics.index(0)
        return (new_survivors[best] >> 15) & 1


# LPOS WORDS

class LposAssembler:
    SYNC = 0xFE

    def __init__(self):
        self.register = 0
        self.collected = None

    def abort(self):
        self.register = 0
        self.collected = None

    def shift(self, bit):
        self.register = ((self.register << 1) | bit) & ((1 << 36) - 1)
        if self.collected is None:
            if self.register & 0xFF == self.SYNC:
                self.collected = 0
            return None
        self.collected += 1
        if self.collected == 28:
            self.collected = None
            return self.register
        return None


# FRAME REFINEMENT AND MEASUREMENT

def refine_fraction(before, centre, after):
    numerator = after - before
    denominator = before + centre + after
    if denominator <= 0:
        return 0
    fraction = min(128, divide(abs(numerator) << 8, denominator))
    return fraction if numerator >= 0 else -fraction


def ppm_bit(stripes):
    a, b = stripes[0], stripes[1]
    error = (a[1] - a[0]) + (a[3] - a[2]) + (b[1] - b[0]) + (b[3] - b[2]) - 80
    return 1 if error > 0 else 0


def position_value(times):
    a0, a2, b0, b2, c0, c2 = times
    nab = (b0 - a0) + (b2 - a2)
    nac = (c0 - a0) + (c2 - a2)
    if nab < 0 or nac <= 0:
        return 0
    return divide(nab << 16, nac)


def velocity_value(length, period):
    if period == 0:
        return 0
    return divide(length << 20, period)


def frame_record(channel, invalid, unrefined, ppm, seq, position, velocity):
    return ((0b01 << 62) | (channel << 61) | (invalid << 60) | (unrefined << 59)
            | (ppm << 57) | ((seq & 0xFFF) << 44) | (position << 16) | velocity)


def lpos_record(channel, seq, word):
    return (0b10 << 62) | (channel << 61) | ((seq & 0xFFF) << 44) | word


TIMING_STRIPES = ((0, 0), (0, 2), (1, 0), (1, 2), (2, 0), (2, 2))


class Frame:
    __slots__ = ("seq", "start", "length", "bad", "gap", "time", "stored", "buffer", "end_time",
                 "stripes", "bursts", "start_input", "end_input", "record_index", "measures")

    def __init__(self, seq, start, time, input_index):
        self.seq = seq
        self.start = start
        self.length = 0
        self.bad = False
        self.gap = False
        self.time = time
        self.stored = False
        self.buffer = None
        self.end_time = None
        self.stripes = []
        self.bursts = []
        self.start_input = input_index
        self.end_input = None
        self.record_index = None
        self.measures = None


# CHANNEL

class Channel:
    BURST_GAP = 40
    FRAME_LEAD = 64
    BUFFER_SAMPLES = 1024
    FRAME_SHORTEST = 955
    FRAME_LONGEST = 965
    SPACING_SHORTEST = 959
    SPACING_LONGEST = 961
    SLIPS_TO_UNLOCK = 3
    PASSES_TO_RELOCK = 2

    def __init__(self, channel_id, registers=None, taps=None):
        self.channel_id = channel_id
        self.registers = dict(CHANNEL_RESET)
        if registers:
            self.registers.update(registers)
        self.conditioner = InputConditioner()
        self.loop = TimingLoop()
        self.equalizer = Equalizer(taps)
        self.detector = Detector()
        self.lpos = LposAssembler()
        self.grid_index = 0
        self.previous_decision = 0

        self.burst_open = False
        self.burst_stripes = []
        self.burst_last = 0
        self.previous_burst_size = 0
        self.pending_bursts = []
        self.closed_bursts = deque()
        self.pending_starts = deque()
        self.boundary_count = 0
        self.frame = None
        self.slips = 0
        self.relock_wait = False
        self.relock_passes = 0
        self.first_stripe = True
        self.last_a0 = 0
        self.spacing_inside = None
        self.waiting = None

        self.buffers = [[None] * self.BUFFER_SAMPLES, [None] * self.BUFFER_SAMPLES]
        self.tags = [None, None]
        self.pair = None

        self.z_stream = []
        self.lock_stream = []
        self.frames = []
        self.records = []
        self.record_frames = []
        self.input_count = 0

    def write_register(self, offset, value):
        if offset >= EQ_TAP:
            index = offset - EQ_TAP
            if index < len(self.equalizer.taps):
                self.equalizer.taps[index] = signed(value, 16)
            return
        if offset in FIELD_WIDTH:
            self.registers[offset] = value & ((1 << FIELD_WIDTH[offset]) - 1)

    @property
    def status_lock(self):
        """Lock bit of STATUS and CH_STATUS."""
        return self.loop.lock and not self.relock_wait

    @property
    def freeze(self):
        return bool(self.registers[CH_CONTROL] & 8)

    def push(self, x, gap):
        registers = self.registers
        control = registers[CH_CONTROL]
        self.input_count += 1
        g = self.conditioner.step(x, control & 1, signed(registers[OFFSET], 12), registers[GAIN],
                                  registers[DC_SHIFT])
        loop_gain = registers[LOOP_GAIN]
        sample = self.loop.step(g, gap, registers[STEP], control & 2, loop_gain & 0x1F,
                                (loop_gain >> 8) & 0x1F, registers[SLICE_THR], registers[LOCK_THR])
        if sample is not None:
            self.grid(sample)
        return sample

    def grid(self, sample):
        registers = self.registers
        m = self.grid_index
        self.grid_index += 1
        level = registers[EQ_LEVEL]
        z = self.equalizer.step(sample.y, level, registers[CH_CONTROL] & 4, registers[EQ_MU_SHIFT], sample.gap,
                                sample.lock)
        self.z_stream.append(z)
        self.lock_stream.append(sample.lock)

        if self.pending_starts and self.pending_starts[0][0] == m:
            start, seq = self.pending_starts.popleft()
            self.start_frame(m, seq, sample)
        frame = self.frame
        if frame is not None:
            if frame.length < self.BUFFER_SAMPLES and frame.stored:
                self.store(frame, frame.length, z)
            frame.length += 1
            if sample.gap or not sample.lock:
                frame.bad = True
            if sample.gap:
                frame.gap = True

        decision = self.detector.step(z, level)
        self.burst_timing(m - Detector.LATENCY, decision)

    # frame buffer

    def store(self, frame, local, z):
        if local & 1 == 0:
            self.pair = z
            return
        buffer = self.buffers[frame.buffer]
        buffer[local - 1] = self.pair
        buffer[local] = z

    def start_frame(self, m, seq, sample):
        previous = self.frame
        frame = Frame(seq, m, sample.time, sample.input_index)
        if not self.freeze:
            frame.stored = True
            frame.buffer = seq & 1
            self.tags[frame.buffer] = seq
        self.frame = frame
        if previous is not None:
            previous.end_time = sample.time
            previous.end_input = sample.input_index
            # The period ends at this sample's time stamp, which a gap before it makes short.
            if sample.gap:
                previous.bad = True
                previous.gap = True
            self.finish_frame(previous)

    # burst timing

    def burst_timing(self, p, decision):
        stripe = decision == 1 and self.previous_decision == 0
        self.previous_decision = decision
        if stripe:
            if self.first_stripe:
                self.first_stripe = False
                self.first_stripe_found(p)
            if not self.burst_open:
                self.burst_open = True
                self.burst_stripes = []
            self.burst_stripes.append(p)
            self.burst_last = p
            return
        if self.burst_open and p - self.burst_last == self.BURST_GAP:
            self.burst_open = False
            size = len(self.burst_stripes)
            self.pending_bursts.append(self.burst_stripes)
            boundary = size == 4 and self.previous_burst_size == 4
            self.previous_burst_size = size
            if boundary:
                self.boundary(p)

    def first_stripe_found(self, p):
        spacing = (p - self.last_a0) & 0xFFFF
        self.last_a0 = p
        self.spacing_inside = self.SPACING_SHORTEST <= spacing <= self.SPACING_LONGEST
        if self.waiting is not None:
            frame, self.waiting = self.waiting, None
            self.make_records(frame, self.spacing_inside)

    def boundary(self, j_b):
        self.first_stripe = True
        self.spacing_inside = None
        if self.boundary_count > 0:
            self.closed_bursts.append(self.pending_bursts)
        self.pending_bursts = []
        self.pending_starts.append((j_b + self.FRAME_LEAD, self.boundary_count & 0xFFF))
        self.boundary_count += 1

    def finish_frame(self, frame):
        frame.bursts = self.closed_bursts.popleft()
        self.frames.append(frame)
        channel = self.channel_id
        sizes = [len(burst) for burst in frame.bursts]
        outside = not self.FRAME_SHORTEST <= frame.length <= self.FRAME_LONGEST
        self.slips = self.slips + 1 if outside and not frame.gap else 0
        if self.slips == self.SLIPS_TO_UNLOCK:
            self.slips = 0
            self.loop.clear_lock()
            self.relock_wait = True
            self.relock_passes = 0
        elif self.relock_wait:
            passed = not outside and not frame.gap
            self.relock_passes = self.relock_passes + 1 if passed else 0
            if self.relock_passes == self.PASSES_TO_RELOCK:
                self.relock_wait = False
        invalid = frame.bad or sizes != [5, 5, 4, 4] or outside
        if invalid:
            self.make_records(frame, False)
            return
        times, refined = self.stripe_times(frame)
        period = ((frame.end_time - frame.time) & ((1 << 26) - 1)) >> 4
        frame.measures = (ppm_bit(frame.bursts), refined, position_value(times),
                          velocity_value(frame.length, period))
        if self.spacing_inside is not None:
            self.make_records(frame, self.spacing_inside)
        else:
            self.waiting = frame

    def end_of_samples(self):
        """The samples stop for good. A record that waits for the next frame's first stripe times out invalid."""
        if self.waiting is not None:
            frame, self.waiting = self.waiting, None
            self.make_records(frame, False)

    def make_records(self, frame, valid):
        """Frame and LPOS records of a closed frame, once the first stripe of the next frame gives its spacing."""
        channel = self.channel_id
        records = []
        if not valid:
            self.lpos.abort()
            records.append(frame_record(channel, 1, 1, 0, frame.seq, 0, 0))
        else:
            ppm, refined, position, velocity = frame.measures
            records.append(frame_record(channel, 0, 0 if refined else 1, ppm, frame.seq, position,
                                        velocity))
            word = self.lpos.shift(ppm)
            if word is not None:
                records.append(lpos_record(channel, frame.seq, word))
        frame.record_index = len(self.records)
        for record in records:
            self.records.append(record)
            self.record_frames.append(frame)

    def stripe_times(self, frame):
        locals_ = [frame.bursts[burst][stripe] - frame.start for burst, stripe in TIMING_STRIPES]
        refined = (not self.freeze and frame.stored and self.tags[frame.buffer] == frame.seq
                   and all(1 <= j and j + 1 < self.BUFFER_SAMPLES for j in locals_))
        times = []
        for j in locals_:
            fraction = 0
            if refined:
                buffer = self.buffers[frame.buffer]
                fraction = refine_fraction(buffer[j - 1], buffer[j], buffer[j + 1])
            times.append((j << 8) + fraction)
        return times, refined
