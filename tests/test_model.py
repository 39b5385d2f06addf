import sys
from functools import lru_cache
from pathlib import Path

import numpy as np
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))

import gen_cases  # noqa: E402
import ssc_model as model  # noqa: E402
import waveform  # noqa: E402

CASES = Path(__file__).resolve().parent / "cases"


def test_farrow_midpoint():
    assert model.farrow(10, 20, 40, 30, 512) == 31


def test_farrow_rounds_toward_minus_infinity():
    assert model.farrow(0, 100, -100, 0, 256) == 64


def test_conditioner_gain_and_dc_tracker():
    conditioner = model.InputConditioner()
    assert conditioner.step(100, 0, 0, 48, 8) == 150
    assert conditioner.dc == 400
    assert conditioner.step(-7, 0, 0, 48, 8) == -11
    assert conditioner.dc == 370


def test_conditioner_saturates():
    conditioner = model.InputConditioner()
    assert conditioner.step(500, 1, -100, 255, 0) == 2047
    assert conditioner.dc == 0


def test_viterbi_first_step():
    detector = model.Detector()
    assert detector.step(256, 256) == 0
    assert detector.metrics == [256, 256, 0, (1 << 20) - 1]
    assert detector.survivors == [0, 0, 1, 1]


def test_ppm_decision():
    late = [[0, 23, 40, 63, 80], [250, 273, 290, 313, 330]]
    early = [[0, 17, 40, 57, 80], [250, 267, 290, 307, 330]]
    even = [[0, 20, 40, 60, 80], [250, 270, 290, 310, 330]]
    assert model.ppm_bit(late) == 1
    assert model.ppm_bit(early) == 0
    assert model.ppm_bit(even) == 0


def lpos_bits(word, count=36):
    return [(word >> (count - 1 - i)) & 1 for i in range(count)]


def test_lpos_word_assembly():
    assembler = model.LposAssembler()
    words = [assembler.shift(bit) for bit in [0, 1, 1] + lpos_bits(0xFE1234567)]
    assert words[:-1] == [None] * 38
    assert words[-1] == 0xFE1234567


def test_lpos_abort_clears_word():
    assembler = model.LposAssembler()
    bits = lpos_bits(0xFE1234567)
    for bit in bits[:20]:
        assembler.shift(bit)
    assembler.abort()
    assert [assembler.shift(bit) for bit in bits[20:]] == [None] * 16


def test_divider_saturation():
    assert model.divide((1 << 36) - 1, 1) == 0xFFFF
    assert model.divide(1006632960, 122880) == 8192
    assert model.position_value([0, 0, 1000, 1000, 1000, 1000]) == 0xFFFF
    assert model.refine_fraction(0, 10, 100) == 128
    assert model.refine_fraction(100, 10, 0) == -128
    assert model.refine_fraction(20, 100, 40) == 32


# EQUALIZER ADAPTATION HOLD
# The centre tap delays a sample by two, and an update uses the error of four samples earlier, so a lone
# stripe sample moves the centre tap six samples after it enters.

def equalizer_run(samples):
    """Runs (y, gap, lock) samples through a reset equalizer at level 256 and a shift of 4."""
    equalizer = model.Equalizer()
    for y, gap, lock in samples:
        equalizer.step(y, 256, True, 4, gap, lock)
    return equalizer.taps


def zeros(count):
    return [(0, False, True)] * count


LONE = [(300, False, True)] + zeros(6)
MOVED = [0, 0, 4096 + ((-44 * 300 + 8) >> 4), 0, 0, 0]


def test_lone_stripe_sample_adapts():
    assert equalizer_run(zeros(251) + LONE) == MOVED


def test_reset_holds_adaptation():
    assert equalizer_run(zeros(250) + LONE) == model.reset_taps()


# A gap or a clear lock is a fault at its own sample, and a pair of stripe samples at the second
# decision, two samples after it enters.
@pytest.mark.parametrize("fault, held", [
    ([(0, True, True)], 250),
    ([(0, False, False)], 250),
    ([(300, False, True), (300, False, True)], 252),
])
def test_fault_holds_adaptation_for_255_samples(fault, held):
    start = zeros(300)
    assert equalizer_run(start + fault + zeros(held) + LONE) == model.reset_taps()
    assert equalizer_run(start + fault + zeros(held + 1) + LONE) == MOVED


# CASE HELPERS

class FlaggedChannel(model.Channel):
    """Channel that notes the grid index of every sample carrying the gap flag."""

    def __init__(self, *arguments, **keywords):
        super().__init__(*arguments, **keywords)
        self.gap_flags = []

    def grid(self, sample):
        if sample.gap:
            self.gap_flags.append(self.grid_index)
        super().grid(sample)


@lru_cache(maxsize=None)
def run_case(case_dir):
    with pytest.MonkeyPatch.context() as patch:
        patch.setattr(gen_cases.model, "Channel", FlaggedChannel)
        return gen_cases.Case(case_dir)


def frame_fields(record):
    return {
        "frame": record >> 62 == 1,
        "seq": (record >> 44) & 0xFFF,
        "invalid": bool(record >> 60 & 1),
        "position": (record >> 16) & 0xFFFF,
        "velocity": record & 0xFFFF,
    }


def frame_records(case, reader):
    fields = [frame_fields(record) for record in case.records(reader)]
    return {entry["seq"]: entry for entry in fields if entry["frame"]}


def frame_cycles(case, reader):
    segment = case.segments[reader][-1]
    for frame in segment.channel.frames:
        yield frame, segment.grid_cycles[frame.start], segment.grid_cycles[frame.start + frame.length]


# SPEED CHANGE

def check_speed_change(case):
    """Velocity follows the step ratio, the grid stays spatial, and position holds in the steady parts."""
    tolerance = case.scenario["tolerance"]["position"]
    for reader, settings in enumerate(case.readers):
        settings = waveform.reader_settings(settings)
        (ramp_start, final_step, ramp), = settings["speed_changes"]
        records = frame_records(case, reader)
        valid = [records[seq] for seq in sorted(records) if not records[seq]["invalid"]]
        assert len(valid) >= 6
        first = sum(entry["velocity"] for entry in valid[:3]) / 3
        last = sum(entry["velocity"] for entry in valid[-3:]) / 3
        assert last / first == pytest.approx(settings["step"] / final_step, rel=0.005)

        expected = (240 + settings["lateral"]) / 480 * 65536
        ratio, first_settled = gen_cases.speed_summary(case.readers[reader], case.segments[reader][-1])
        assert ratio == round(settings["step"] / final_step * 65536)
        settled = 0
        # The last frame closes without a next first stripe, so its record times out invalid.
        for frame, start, end in list(frame_cycles(case, reader))[:-1]:
            record = records[frame.seq]
            assert not record["invalid"], f"reader {reader} frame {frame.seq} invalid"
            if start >= ramp_start + ramp:
                assert frame.length == waveform.FRAME
                assert frame.seq >= first_settled
                settled += 1
            if end <= ramp_start or start >= ramp_start + ramp:
                assert abs(record["position"] - expected) <= tolerance, f"reader {reader} frame {frame.seq}"
        assert settled >= 3


def test_speed_change():
    check_speed_change(run_case(CASES / "speed_change"))


def test_unfollowed_ramp_gives_no_wrong_valid_frame():
    """A ramp from step 2.0 to 2.2 that the loop does not follow slips grid samples in every frame. Such
    frames are invalid, every valid frame keeps its position, and every third slipped frame in a row clears
    the lock."""
    reader = {"step": 2.0, "lateral": 6.0, "start": 100, "lpos_start": 31, "speed_changes": [[9000, 2.2, 30000]]}
    cycles = 60000
    valid, data = waveform.reader_signal(reader, cycles, np.random.default_rng([11, 0]))
    channel = model.Channel(0, {model.LOOP_GAIN: 0x0B11})
    clears = []
    clear_lock = channel.loop.clear_lock
    channel.loop.clear_lock = lambda: clears.append(len(channel.frames)) or clear_lock()
    gap = True
    for cycle in range(cycles):
        if valid[cycle]:
            channel.push(int(data[cycle]), gap)
            gap = False

    expected = (240 + reader["lateral"]) / 480 * 65536
    fields = [frame_fields(record) for record in channel.records]
    frames = [entry for entry in fields if entry["frame"]]
    lengths = [frame.length for frame in channel.frames]
    assert max(lengths) > 1040
    assert sum(entry["invalid"] for entry in frames) >= 20
    for entry, length in zip(frames, lengths):
        if not entry["invalid"]:
            assert abs(entry["position"] - expected) <= 64, f"frame {entry['seq']} of {length} samples"
            assert abs(length - waveform.FRAME) <= 2
    assert len(clears) >= 5


def test_speed_profile_ramps_and_holds():
    reader = waveform.reader_settings({"step": 2.0, "speed_changes": [[100, 2.2, 200]]})
    step = waveform.step_profile(reader, np.array([0.0, 100.0, 200.0, 300.0, 400.0]))
    assert list(step) == pytest.approx([2.0, 2.0, 2.1, 2.2, 2.2])


# ADC RESET AT A FRAME BOUNDARY

def check_adc_boundary(case):
    """The gap flag lands on F[k] + offset, and the frames on either side are valid as the rule says.

    Samples lost just before F[k] move that frame start along the tape, so frame k then spans fewer grid
    samples and is also invalid when its length leaves the window.
    """
    placed = [event for event in case.scenario["events"] if "frame_start" in event]
    resets = sorted(event["cycle"] for event in case.events if event["kind"] == "adc_reset")
    assert len(placed) == len(resets)
    channel = case.segments[0][-1].channel
    records = frame_records(case, 0)
    for event, cycle in zip(sorted(placed, key=lambda item: item["frame_start"]), resets):
        k = event["frame_start"]
        offset = event["offset"]
        flagged = min(index for index in channel.gap_flags if case.segments[0][-1].grid_cycles[index] > cycle)
        assert flagged == channel.frames[k].start + offset

        # A gap before the first stripe of frame k shortens the spacing of frame k-1 as well.
        invalid = {-1: {k - 1}, 0: {k - 1, k}, 1: {k - 1, k}}[offset]
        invalid |= {frame.seq for frame in channel.frames[k - 2:k + 2]
                    if not model.Channel.FRAME_SHORTEST <= frame.length <= model.Channel.FRAME_LONGEST}
        for seq in range(k - 2, k + 2):
            assert records[seq]["invalid"] == (seq in invalid), f"frame {seq} around F[{k}] {offset:+d}"


def test_adc_boundary():
    check_adc_boundary(run_case(CASES / "adc_boundary"))


def test_frames_with_gaps_do_not_clear_the_lock():
    """Three frames in a row that hold ADC resets are outside the window, but a gap explains their length,
    so the lock stays and the frame after them is valid."""
    case = run_case(CASES / "adc_reset")
    channel = case.segments[0][-1].channel
    gapped = [frame.gap and not model.Channel.FRAME_SHORTEST <= frame.length <= model.Channel.FRAME_LONGEST
              for frame in channel.frames]
    assert any(all(gapped[index:index + 3]) for index in range(len(gapped) - 2))
    assert not frame_records(case, 0)[channel.frames[-1].seq]["invalid"]


# EVENTS WITH THE CORE CLOCK HELD

def test_hold_only_on_events_that_take_it():
    assert gen_cases.event_hold({"kind": "adc_reset", "cycle": 10, "hold": 2}) == 2
    assert gen_cases.event_hold({"kind": "freeze", "cycle": 10}) == 0
    with pytest.raises(gen_cases.CaseError):
        gen_cases.event_hold({"kind": "adc_reset", "cycle": 10, "hold": 3})
    with pytest.raises(gen_cases.CaseError):
        gen_cases.event_hold({"kind": "enable", "cycle": 10, "hold": 1})


def test_in_step_disable_before_the_last_frame_start():
    """The sample of the held disable makes a grid sample after the boundary that fixes the next frame start
    is known and before that start, and that frame is the last one with a record, whose buffer the testbench
    reads at the end. A step lost at the disable then moves every stored sample of that frame by one."""
    decision_delay = 2  # burst_timing takes each decision two indices late
    case = run_case(CASES / "disable")
    event, = [event for event in case.events if event["kind"] == "disable" and event.get("hold")]
    reader = event["reader"]
    valid, _ = case.stimulus[reader]
    last = int(np.flatnonzero(valid[:event["cycle"] - gen_cases.EVENT_QUIET + 1])[-1])
    segment = case.segments[reader][-1]
    m = segment.grid_cycles.index(last)
    frames = segment.channel.frames
    following = next(frame for frame in frames if frame.start > m)
    assert following is frames[-1]
    known = following.start - model.Channel.FRAME_LEAD + model.Detector.LATENCY + decision_delay
    assert known <= m < following.start


def test_lock_bit_stays_clear_while_frames_slip():
    """After the slip check clears the lock, the lock bit reads 0 at every frame end until two frames in a
    row pass the check, however soon the loop's score recovers."""
    reader = {"step": 2.0, "lateral": 6.0, "start": 100, "lpos_start": 31, "speed_changes": [[9000, 2.2, 30000]]}
    cycles = 60000
    valid, data = waveform.reader_signal(reader, cycles, np.random.default_rng([11, 0]))
    channel = model.Channel(0, {model.LOOP_GAIN: 0x0B11})
    readings = []
    finish_frame = channel.finish_frame

    def finish_and_read(frame):
        finish_frame(frame)
        passed = model.Channel.FRAME_SHORTEST <= frame.length <= model.Channel.FRAME_LONGEST and not frame.gap
        readings.append((passed, getattr(channel, "status_lock", channel.loop.lock)))

    channel.finish_frame = finish_and_read
    gap = True
    for cycle in range(cycles):
        if valid[cycle]:
            channel.push(int(data[cycle]), gap)
            gap = False

    cleared = False
    passes = 0
    checked = 0
    for index, (passed, lock) in enumerate(readings):
        if index >= 2 and not any(passed for passed, _ in readings[index - 2:index + 1]):
            cleared = True
            passes = 0
        elif cleared:
            passes = passes + 1 if passed else 0
            if passes >= 2:
                cleared = False
        if cleared:
            assert not lock, f"lock bit set at the end of frame {index} while frames slip"
            checked += 1
    assert checked >= 20


def run_reader(reader, cycles, seed):
    valid, data = waveform.reader_signal(reader, cycles, np.random.default_rng([seed, 0]))
    channel = model.Channel(0)
    gap = True
    for cycle in range(cycles):
        if valid[cycle]:
            channel.push(int(data[cycle]), gap)
            gap = False
    return [entry for entry in map(frame_fields, channel.records) if entry["frame"]]


def test_phase_jump_between_bursts_invalidates_its_frame():
    """A jump of 2.5 grid samples between bursts A and B of one frame moves its position by about 165. The
    frame's length stays inside the old window, but its first-stripe spacing does not."""
    reader = {"step": 2.0, "lateral": 6.0, "start": 100, "lpos_start": 31, "phase_jumps": [[15400, 2.5]]}
    frames = run_reader(reader, 40000, 13)
    expected = (240 + reader["lateral"]) / 480 * 65536
    assert len(frames) >= 15
    for entry in frames:
        if not entry["invalid"]:
            assert abs(entry["position"] - expected) <= 68, f"frame {entry['seq']}"
    assert sum(entry["invalid"] for entry in frames) >= 1


def test_lateral_motion_alone_leaves_frames_valid():
    """A lateral offset of +/-40 grid samples at the ripple period moves the D bursts by up to 3.2 grid
    samples a frame, but not the first stripes, so every frame after acquisition is valid."""
    reader = {"step": 2.0, "lateral_ripple": 40.0, "start": 100, "lpos_start": 31}
    frames = run_reader(reader, 90000, 21)
    assert len(frames) >= 40
    assert not any(entry["invalid"] for entry in frames[1:])


def run_frames(reader, cycles, seed):
    """Frames of a reader's run with the frame record of each, the STEP register at the reader's step."""
    valid, data = waveform.reader_signal(reader, cycles, np.random.default_rng([seed, 0]))
    channel = model.Channel(0, {model.STEP: round(reader["step"] * (1 << 29))})
    gap = True
    for cycle in range(cycles):
        if valid[cycle]:
            channel.push(int(data[cycle]), gap)
            gap = False
    records = {entry["seq"]: entry for entry in map(frame_fields, channel.records) if entry["frame"]}
    return [(frame, records.get(frame.seq)) for frame in channel.frames]


def test_burst_replay_closes_a_short_invalid_frame():
    """A D burst replayed with its stripes 10 grid samples apart is a burst of four after a burst of
    four, so it closes a frame of about 70 grid samples. That frame and the one before it, whose first
    stripe spacing the replay cuts, are invalid; the frame after it is valid again."""
    reader = {"step": 1.25, "lateral": 4.0, "start": 100, "lpos_start": 31, "burst_replays": [[4, 10]]}
    frames = run_frames(reader, 12000, 5)
    short = [index for index, (frame, _) in enumerate(frames) if frame.length < 200]
    assert len(short) == 1
    index = short[0]
    assert [len(burst) for burst in frames[index][0].bursts] == [4]
    assert frames[index][1]["invalid"] and frames[index - 1][1]["invalid"]
    assert not frames[index + 1][1]["invalid"]
    assert frames[index + 1][0].length == pytest.approx(960, abs=1)


def test_late_d_bursts_put_frame_starts_after_the_first_stripe():
    """Late D bursts of 78 - d grid samples move every frame start to two or three samples after the A0
    stripe that follows it, and leave the frames valid with their length and position, which the unrefined
    stripe indices round by up to two grid samples. Only the frame whose end moves first and the last
    frame, which ends on the first frame start not moved, are invalid."""
    lateral = 4.0
    reader = {"step": 1.25, "lateral": lateral, "start": 100, "lpos_start": 31,
              "late_d_bursts": [[3, 12, 78 - lateral]]}
    frames = run_frames(reader, 17000, 5)
    expected = (240 + lateral) / 480 * 65536
    moved = [(frame, record) for frame, record in frames if frame.bursts and frame.bursts[0][0] - frame.start in (-3, -2)]
    assert len(moved) >= 9
    for frame, record in moved[:-1]:
        assert not record["invalid"], f"frame {frame.seq}"
        assert frame.length == pytest.approx(960, abs=1)
        assert abs(record["position"] - expected) <= 2 * 68
    assert sum(record["invalid"] for _, record in frames if record) == 2
