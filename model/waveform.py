import numpy as np

FRAME = 960
BURSTS = ((0, 5, False), (240, 5, True), (480, 4, False), (720, 4, True))
PPM_SHIFT = 3
PW50 = 1.5
PULSE_REACH = 16
BURST_END = 40
REPLAY_GAP = 2
REPLAY_LEAD = 2
REPLAY_AFTER = 2
SPEED_RIPPLE_PERIOD = 120000
LATERAL_RIPPLE_PERIOD = 150000
ADC_MAX = 511
ADC_MIN = -512

READER_DEFAULTS = {
    "step": 2.0,
    "speed_ripple": 0.0,
    "lateral": 0.0,
    "lateral_ripple": 0.0,
    "amplitude": 300.0,
    "dc_offset": 0.0,
    "noise": 2.0,
    "start": 0.0,
    "lpos_start": 0,
    "lpos_bit": 0,
    "dropouts": [],
    "phase_jumps": [],
    "valid_gaps": [],
    "speed_changes": [],
    "burst_replays": [],
    "late_d_bursts": [],
}


# LPOS WORDS

def lpos_word(value):
    symbols = []
    for _ in range(7):
        symbols.append(value % 15)
        value //= 15
    word = 0xFE
    for symbol in reversed(symbols):
        word = (word << 4) | symbol
    return word


def ppm_bits(reader, frames):
    bits = []
    for frame in range(frames):
        index = reader["lpos_bit"] + frame
        word = lpos_word(reader["lpos_start"] + index // 36)
        bits.append((word >> (35 - index % 36)) & 1)
    return bits


# READBACK PULSE

def transition(u):
    return 1.0 / (1.0 + (2.0 * u / PW50) ** 2)


def dibit(u):
    return transition(u - 0.5) - transition(u - 1.5)


def _pulse_peak():
    u = np.linspace(-1.0, 2.0, 30001)
    return dibit(u).max()


PULSE_PEAK = _pulse_peak()


# TAPE MOTION

def reader_settings(reader):
    settings = dict(READER_DEFAULTS)
    settings.update(reader)
    return settings


def step_profile(reader, c):
    """Step (ADC samples per grid sample) at each ADC cycle, with every speed change ramped in."""
    if not reader["speed_changes"]:
        return reader["step"]
    step = np.full(len(c), float(reader["step"]))
    current = float(reader["step"])
    settled = None
    for cycle, target, ramp in sorted(reader["speed_changes"], key=lambda change: change[0]):
        if settled is not None and cycle < settled:
            raise ValueError(f"speed change at cycle {cycle} starts before the previous ramp has ended")
        fraction = np.clip((c - cycle) / max(float(ramp), 1.0), 0.0, 1.0)
        step = np.where(c >= cycle, current + (float(target) - current) * fraction, step)
        current = float(target)
        settled = cycle + ramp
    return step


def tape_position(reader, cycles):
    """Pattern position in grid samples seen by the reader at each ADC cycle."""
    c = np.arange(cycles, dtype=np.float64)
    ripple = 1.0 + reader["speed_ripple"] * np.sin(2 * np.pi * c / SPEED_RIPPLE_PERIOD)
    speed = ripple / step_profile(reader, c)
    position = reader["start"] + np.concatenate(([0.0], np.cumsum(speed[:-1])))
    for cycle, jump in reader["phase_jumps"]:
        position[int(cycle):] += jump
    first = 0
    for at, jump in pattern_jumps(reader):
        reached = np.flatnonzero(position[first:] >= at)
        if not reached.size:
            raise ValueError(f"the tape never reaches position {at} for a jump of {jump}")
        first += int(reached[0])
        position[first:] += jump
    return position


def pattern_jumps(reader):
    """Whole-number jumps of the tape, in the order it meets them, as (position reached, jump).

    A late D burst [first, last, delay] jumps back by delay grid samples in the gap before the D burst
    of each of these frames, and forward by as much once the burst has ended, so the A stripes of the
    next frame keep their places. The frame start, 104 samples after the last D stripe, then moves by
    delay towards the next frame's A0, 76 - d samples away without it, and 78 - d puts it two or three
    samples (with the rounding of the stripe indices) after that stripe.

    A burst replay [frame, spacing] jumps back to just before the first D stripe of that frame as soon
    as the burst has ended, and plays its four stripes again with spacing grid samples between them, by
    a jump forward after each stripe. The replayed burst is a burst of four right after a burst of four,
    so it marks a frame boundary, and the frame that it closes is about 100 grid samples long.

    Every jump is a whole number of grid samples, so the grid keeps its phase.
    """
    moves = []
    origin, count, _ = BURSTS[3]
    d = reader["lateral"]
    if (reader["late_d_bursts"] or reader["burst_replays"]) and reader["lateral_ripple"]:
        raise ValueError("late D bursts and burst replays need a constant lateral offset")
    for first_frame, last_frame, delay in reader["late_d_bursts"]:
        if delay != int(delay) or not 0 < delay < 120 - d:
            raise ValueError(f"late D bursts of frames {first_frame} to {last_frame}: delay {delay} is not "
                             f"a whole number from 1 to {119 - d:g}")
        for frame in range(first_frame, last_frame + 1):
            stripes = [frame * FRAME + origin + 20 * i + d for i in range(count)]
            moves.append((frame, 0, stripes[0] - 2 * PULSE_REACH, -int(delay)))
            moves.append((frame, 1, stripes[-1] + BURST_END + 1, int(delay)))
    for frame, spacing in reader["burst_replays"]:
        if not 3 <= spacing <= 20:
            raise ValueError(f"burst replay of frame {frame}: spacing {spacing} outside 3 to 20")
        stripes = [frame * FRAME + origin + 20 * i + d for i in range(count)]
        at = stripes[-1] + BURST_END + REPLAY_GAP - 1
        moves.append((frame, 2, at, round(stripes[0] - REPLAY_LEAD - at)))
        if spacing != 20:
            for i in range(count - 1):
                moves.append((frame, 3 + i, stripes[i] + REPLAY_AFTER, 20 - spacing))
    frames = {}
    for frame, kind, _, _ in moves:
        frames.setdefault(frame, set()).add(kind > 1)
    if any(len(kinds) > 1 for kinds in frames.values()):
        raise ValueError("a frame can have a late D burst or a burst replay, not both")
    return [(at, jump) for _, _, at, jump in sorted(moves)]


def lateral_offset(reader, cycles):
    c = np.arange(cycles, dtype=np.float64)
    ripple = reader["lateral_ripple"] * np.sin(2 * np.pi * c / LATERAL_RIPPLE_PERIOD)
    return reader["lateral"] + ripple


def stripe_positions(reader, frames):
    """Stripe positions of every frame, with the flag that marks the ones moved by d."""
    bits = ppm_bits(reader, frames)
    positions = []
    lateral = []
    for frame in range(-1, frames):
        bit = bits[frame] if frame >= 0 else 0
        for origin, count, shifted in BURSTS:
            for i in range(count):
                position = frame * FRAME + origin + 20 * i
                if origin < 480 and i in (1, 3):
                    position += PPM_SHIFT if bit else -PPM_SHIFT
                positions.append(position)
                lateral.append(shifted)
    return np.array(positions, dtype=np.float64), np.array(lateral)


# READER SIGNAL

def reader_signal(reader, cycles, rng):
    """Returns (valid, data) for one reader: 10-bit ADC codes at one sample per ADC cycle."""
    reader = reader_settings(reader)
    position = tape_position(reader, cycles)
    offset = lateral_offset(reader, cycles)
    frames = int(max(position.max(), 0) // FRAME) + 2
    stripes, moved = stripe_positions(reader, frames)

    signal = np.zeros(cycles)
    order = np.argsort(position, kind="stable")
    ordered = position[order]
    for stripe, shifted in zip(stripes, moved):
        low = np.searchsorted(ordered, stripe - PULSE_REACH - 40, side="left")
        high = np.searchsorted(ordered, stripe + PULSE_REACH + 40, side="right")
        if low == high:
            continue
        index = order[low:high]
        u = position[index] - stripe
        if shifted:
            u = u - offset[index]
        near = np.abs(u) < PULSE_REACH
        signal[index[near]] += dibit(u[near])
    signal *= reader["amplitude"] / PULSE_PEAK

    for cycle, length in reader["dropouts"]:
        signal[int(cycle):int(cycle) + int(length)] = 0.0
    signal += reader["dc_offset"] + rng.normal(0.0, reader["noise"], cycles)
    data = np.clip(np.round(signal), ADC_MIN, ADC_MAX).astype(np.int64)

    valid = np.ones(cycles, dtype=bool)
    for cycle, length in reader["valid_gaps"]:
        valid[int(cycle):int(cycle) + int(length)] = False
    return valid, data


def true_ppm_words(reader, frames):
    reader = reader_settings(reader)
    first = reader["lpos_start"]
    last = first + (reader["lpos_bit"] + frames) // 36 + 1
    return {lpos_word(value): value for value in range(first, last + 1)}
