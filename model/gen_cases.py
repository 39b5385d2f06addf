#!/usr/bin/env python3
import json
import sys
from bisect import bisect_left
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

import ssc_model as model  # noqa: E402
import waveform  # noqa: E402

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"

EVENT_KIND = {
    "adc_reset": 1,
    "core_reset": 2,
    "reg_reset": 3,
    "disable": 4,
    "enable": 5,
    "freeze": 6,
    "unfreeze": 7,
}

# An event can hold the core clock (its "hold" entry, 0 when absent), which events.hex carries in the high
# nibble of the kind byte. The model ignores it. On an ADC reset it gives the number of core edges that see
# the reset level (1 or 2), and on a disable (1) it asks for the disable to land as the reader's last sample
# before its pause reaches the timing loop.
HOLD_LIMIT = {"adc_reset": 2, "disable": 1}

# Margins in ADC cycles around an event. A record is made some hundred cycles after its frame ends
# (reread and divisions), and a register write reaches the core some ten cycles after it is issued.
EVENT_MARGIN = 32
RECORD_LATENCY = 400
ADC_RESET_TAIL = 3
ENABLE_TAIL = 3
CORE_RESET_TAIL = 4

# An event is exact for a reader whose valid stays low this many ADC cycles on each side of it
# (after it, for a core reset). No sample is then in flight as it starts or taken early as it
# ends, so the records around it need no tolerance. The testbench checks the pause at the ports.
EVENT_QUIET = 8

# Valid low before and after an ADC reset that is placed at a frame start, before the gap is
# rounded up to whole grid samples. The testbench can start the reset up to two cycles late and
# end it up to three late, and it checks EVENT_QUIET cycles beyond that.
PLACED_LEAD = 12
PLACED_TAIL = 12
PLACEMENT_TRIES = 6


class CaseError(Exception):
    pass


# REGISTER STATE

class RegisterState:
    def __init__(self, config):
        self.config = config
        self.reset()

    def reset(self):
        self.enable = 0
        self.channel = [dict(model.CHANNEL_RESET), dict(model.CHANNEL_RESET)]
        self.taps = [model.reset_taps(), model.reset_taps()]
        for address, data in self.config:
            self.write(address, data)

    def write(self, address, data):
        if address == model.CONFIG:
            self.enable = data & 3
            return
        for reader, base in enumerate(model.CHANNEL_BASE):
            offset = address - base
            if 0 <= offset < 0x40:
                if offset >= model.EQ_TAP:
                    index = offset - model.EQ_TAP
                    if index < model.EQ_TAPS:
                        self.taps[reader][index] = model.signed(data, 16)
                elif offset in model.FIELD_WIDTH:
                    self.channel[reader][offset] = data & ((1 << model.FIELD_WIDTH[offset]) - 1)

    def new_channel(self, reader):
        return model.Channel(reader, self.channel[reader], self.taps[reader])


# EVENT WINDOWS

def quiet(valid, first, last):
    return not valid[max(0, first):max(0, last)].any()


def drop_windows(events, reader, cycles):
    """ADC-cycle windows [start, end) whose samples the channel of this reader never sees."""
    windows = []
    disabled_at = None
    for event in sorted(events, key=lambda item: item["cycle"]):
        kind = event["kind"]
        cycle = int(event["cycle"])
        length = int(event.get("length", 0))
        if kind == "adc_reset":
            windows.append((cycle, cycle + length + ADC_RESET_TAIL))
        elif kind == "core_reset":
            windows.append((cycle, cycle + length + CORE_RESET_TAIL))
        elif kind == "disable" and event.get("reader") == reader:
            disabled_at = cycle
        elif kind == "enable" and event.get("reader") == reader and disabled_at is not None:
            windows.append((disabled_at, cycle + ENABLE_TAIL))
            disabled_at = None
    if disabled_at is not None:
        windows.append((disabled_at, cycles))
    return windows


def core_restarts(events, valid):
    """Restart cycle after each core reset, and whether it is exact.

    The channels restart only once the testbench has rewritten the configuration. When a valid gap
    starts by the end of the reset and outlasts that rewrite, the channel restarts with the first
    sample after the gap, whatever the phase of the reset.
    """
    restarts = {}
    for event in events:
        if event["kind"] != "core_reset":
            continue
        end = int(event["cycle"]) + int(event.get("length", 0)) + CORE_RESET_TAIL
        if quiet(valid, end, end + EVENT_QUIET):
            following = np.flatnonzero(valid[end:])
            restarts[end + int(following[0]) if following.size else len(valid)] = True
        else:
            restarts[end] = False
    return restarts


def freeze_changes(events, reader):
    changes = {}
    for event in events:
        if event["kind"] in ("freeze", "unfreeze") and event.get("reader") == reader:
            changes[int(event["cycle"])] = event["kind"] == "freeze"
    return changes


# CHANNEL RUN

class Segment:
    def __init__(self, channel, first_cycle, exact=True):
        self.channel = channel
        self.first_cycle = first_cycle
        self.exact = exact
        self.grid_cycles = []
        self.taps = {}
        self.status_lock = False
        self.status_since = 0


def run_reader(reader, valid, data, registers, events, cycles, tap_cycles=()):
    windows = drop_windows(events, reader, cycles)
    dropped = np.zeros(cycles, dtype=bool)
    for start, end in windows:
        dropped[max(0, start):min(cycles, end)] = True
    restarts = core_restarts(events, valid)
    freezes = freeze_changes(events, reader)

    segments = []
    segment = None
    if registers.enable >> reader & 1:
        segment = Segment(registers.new_channel(reader), 0)
        segments.append(segment)
    gap = True
    for cycle in range(cycles):
        if cycle in restarts:
            registers.reset()
            segment = None
            if registers.enable >> reader & 1:
                segment = Segment(registers.new_channel(reader), cycle, restarts[cycle])
                segments.append(segment)
            gap = True
        if segment is None:
            continue
        if cycle in tap_cycles:
            segment.taps[cycle] = list(segment.channel.equalizer.taps)
        if cycle in freezes:
            control = segment.channel.registers[model.CH_CONTROL]
            control = control | 8 if freezes[cycle] else control & ~8
            segment.channel.registers[model.CH_CONTROL] = control
            registers.channel[reader][model.CH_CONTROL] = control
        if dropped[cycle]:
            gap = True
            continue
        if not valid[cycle]:
            continue
        sample = segment.channel.push(int(data[cycle]), gap)
        gap = False
        if sample is not None:
            segment.grid_cycles.append(cycle)
            if segment.channel.status_lock != segment.status_lock:
                segment.status_lock = segment.channel.status_lock
                segment.status_since = len(segment.grid_cycles)
    if segment is not None and not dropped[-1]:
        segment.channel.end_of_samples()
    return segments


# RECORD CLASSES

def frame_span(segment, frame):
    start = segment.grid_cycles[frame.start]
    end = segment.grid_cycles[frame.start + frame.length]
    return start, end


def record_classes(segments, events, reader, valid, in_traffic=False):
    # Each window gives the class of the frames that overlap it and of those after it. After a disable
    # in traffic the loop acquires again from a phase that the model does not know, so class 3 keeps
    # only the record type and the frame sequence number.
    disruptive = []
    for event in events:
        kind = event["kind"]
        cycle = int(event["cycle"])
        length = int(event.get("length", 0))
        if kind == "adc_reset":
            low, high = cycle, cycle + length + ADC_RESET_TAIL
            exact = quiet(valid, low - EVENT_QUIET, high + EVENT_QUIET)
            disruptive.append((low, high, 0 if exact else 2, 0 if exact else 1))
        elif kind == "core_reset":
            low, high = cycle - RECORD_LATENCY, cycle + length + CORE_RESET_TAIL
            exact = quiet(valid, high, high + EVENT_QUIET)
            disruptive.append((low, high, 2, 0 if exact else 1))
        elif kind in ("disable", "enable") and event.get("reader") == reader:
            exact = quiet(valid, cycle - EVENT_QUIET, cycle + ENABLE_TAIL + EVENT_QUIET)
            if exact:
                disruptive.append((cycle, cycle + ENABLE_TAIL, 0, 0))
            elif in_traffic:
                disruptive.append((cycle, cycle + ENABLE_TAIL, 3, 3))
            else:
                disruptive.append((cycle, cycle + ENABLE_TAIL, 2, 1))
    freezes = [int(event["cycle"]) for event in events
               if event["kind"] in ("freeze", "unfreeze") and event.get("reader") == reader]

    classes = []
    for segment in segments:
        channel = segment.channel
        for record, frame in zip(channel.records, channel.record_frames):
            start, end = frame_span(segment, frame)
            level = 0
            for low, high, overlap, after in disruptive:
                if start <= high + EVENT_MARGIN and end >= low - EVENT_MARGIN:
                    level = max(level, overlap)
                elif start > high + EVENT_MARGIN:
                    level = max(level, after)
            for cycle in freezes:
                if end - EVENT_MARGIN <= cycle <= end + RECORD_LATENCY:
                    level = 2
                if abs(start - cycle) <= EVENT_MARGIN:
                    level = 2
            if not segment.exact:
                level = max(level, 1)
            classes.append(level)
    return classes


# EVENTS AT A FRAME START

def whole_gap(cycles, readers):
    """Shortest valid gap of at least this many ADC cycles that spans whole grid samples of every reader."""
    for reader in readers:
        settings = waveform.reader_settings(reader)
        if settings["speed_ripple"] or settings["speed_changes"]:
            raise CaseError("an event placed at a frame start needs readers at a constant step")
    for length in range(cycles, cycles + 64):
        grid = [length / waveform.reader_settings(reader)["step"] for reader in readers]
        if all(abs(value - round(value)) < 1e-9 for value in grid):
            return length
    raise CaseError(f"no valid gap from {cycles} ADC cycles spans whole grid samples of every reader")


def place_events(scenario, stimulus, config, cycles):
    """Resolves each event given by frame_start to an ADC cycle, and pauses every reader around it.

    The ADC reset is placed so that the first grid sample of reader 0 with the gap flag is
    F[frame_start] + offset. Events are placed in frame order, each with the earlier ones in place,
    because a gap moves the grid index of everything after it.
    """
    events = [dict(event) for event in scenario.get("events", []) if "frame_start" not in event]
    placed = sorted((event for event in scenario.get("events", []) if "frame_start" in event),
                    key=lambda event: int(event["frame_start"]))
    if not placed:
        return events, []
    if any(event["kind"] == "core_reset" for event in events):
        raise CaseError("events placed at a frame start cannot share a case with a core reset")
    readers = scenario.get("readers", [{}, {}])[:2]
    notes = []
    for event in placed:
        if event["kind"] != "adc_reset":
            raise CaseError(f"only an adc_reset can be placed at a frame start, not {event['kind']}")
        frame = int(event["frame_start"])
        offset = int(event.get("offset", 0))
        length = int(event.get("length", 0))
        gap = whole_gap(PLACED_LEAD + length + ADC_RESET_TAIL + PLACED_TAIL, readers)
        step = waveform.reader_settings(readers[0])["step"]

        # first guess from the run without this event
        segment = placed_run(stimulus, config, events, cycles)
        frames = segment.channel.frames
        if len(frames) <= frame:
            raise CaseError(f"reader 0 has {len(frames)} frames, frame_start {frame} is beyond them")
        target = frames[frame].start + offset
        start = segment.grid_cycles[target]

        miss = None
        for _ in range(PLACEMENT_TRIES):
            resolved = {"kind": "adc_reset", "cycle": start + PLACED_LEAD, "length": length}
            valid = [paused(reader_valid, start, start + gap) for reader_valid, _ in stimulus]
            trial = [(valid[index], data) for index, (_, data) in enumerate(stimulus)]
            segment = placed_run(trial, config, events + [resolved], cycles)
            frames = segment.channel.frames
            if len(frames) <= frame:
                raise CaseError(f"reader 0 has {len(frames)} frames with the gap, frame_start {frame} is beyond them")
            flagged = bisect_left(segment.grid_cycles, start + gap)
            miss = flagged - (frames[frame].start + offset)
            if miss == 0:
                break
            start -= int(round(miss * step))
        else:
            raise CaseError(f"adc_reset at frame_start {frame} offset {offset}: the gap flag stays "
                            f"{miss} grid samples from F[{frame}] {offset:+d}")

        stimulus[:] = trial
        events.append(resolved)
        notes.append(f"adc_reset at F[{frame}] {offset:+d} on cycle {resolved['cycle']}, "
                     f"valid low {start} to {start + gap}")
    return events, notes


def event_hold(event):
    hold = int(event.get("hold", 0))
    if not 0 <= hold <= HOLD_LIMIT.get(event["kind"], 0):
        raise CaseError(f"{event['kind']} at cycle {event['cycle']} cannot hold the core clock for {hold}")
    return hold


def paused(valid, first, last):
    valid = valid.copy()
    valid[first:last] = False
    return valid


def placed_run(stimulus, config, events, cycles):
    valid, data = stimulus[0]
    segments = run_reader(0, valid, data, RegisterState(config), events, cycles)
    if len(segments) != 1:
        raise CaseError("reader 0 must run in one piece to place an event at a frame start")
    return segments[0]


# TAP SNAPSHOTS

def disable_cycles(events, reader):
    return {int(event["cycle"]) for event in events if event["kind"] == "disable" and event.get("reader") == reader}


def tap_snapshots(case):
    """Taps of the disabled reader at each disable, in event order, tap 0 in the low 16 bits."""
    lines = []
    for event in sorted(case.events, key=lambda item: item["cycle"]):
        if event["kind"] != "disable":
            continue
        reader = int(event.get("reader", 0))
        taps = None
        for segment in case.segments[reader]:
            taps = segment.taps.get(int(event["cycle"]), taps)
        if taps is None:
            raise CaseError(f"reader {reader} is not running at its disable on cycle {event['cycle']}")
        lines.append(tap_word(taps))
    return lines


def tap_word(taps):
    word = 0
    for index, tap in enumerate(taps):
        word |= (tap & 0xFFFF) << (16 * index)
    return f"{word:0{4 * len(taps)}x}"


def tap_travel(case, snapshots):
    start = RegisterState(case.config).taps[0]
    travel = 0
    for line in snapshots:
        word = int(line, 16)
        taps = [model.signed(word >> (16 * index) & 0xFFFF, 16) for index in range(len(start))]
        travel = max(travel, max(abs(tap - first) for tap, first in zip(taps, start)))
    return travel


def end_taps(case):
    """Taps of each reader at the end of the run, after its last sample."""
    lines = []
    for index in range(2):
        segments = case.segments[index]
        if not segments:
            raise CaseError(f"reader {index} has no run to read its taps at the end")
        lines.append(tap_word(segments[-1].channel.equalizer.taps))
    return lines


# LOCK BIT AT THE END

def end_lock(case, index):
    """Lock bit of STATUS and CH_STATUS at the end of the run, and for how many grid samples it has held.

    The count is 0 when the reader is stopped at the end, or when the end of the samples moves the bit.
    """
    segments = case.segments[index]
    if not segments:
        return 0, 0
    segment = segments[-1]
    dropped = any(start <= case.cycles - 1 < end for start, end in drop_windows(case.events, index, case.cycles))
    if dropped or segment.channel.status_lock != segment.status_lock:
        return int(segment.channel.status_lock), 0
    return int(segment.status_lock), len(segment.grid_cycles) - segment.status_since


# TRUE POSITION AND VELOCITY

def true_values(case, index):
    """Position and velocity that the pattern and the tape motion give each frame record (0 for LPOS).

    The position comes from the lateral offset d at the frame start, (480 + 2 d) / 960 with 16
    fractional bits. The velocity is the tape's mean speed over the frame's ADC cycles in grid samples
    per input sample, with 14 fractional bits.
    """
    reader = waveform.reader_settings(case.readers[index])
    tape = waveform.tape_position(reader, case.cycles)
    lateral = waveform.lateral_offset(reader, case.cycles)
    lines = []
    for segment in case.segments[index]:
        for record, frame in zip(segment.channel.records, segment.channel.record_frames):
            if record >> 62 != 1:
                lines.append("00000000")
                continue
            start, end = frame_span(segment, frame)
            position = int(round((480 + 2 * lateral[start]) * 65536 / 960))
            velocity = int(round((tape[end] - tape[start]) / (end - start) * 16384))
            lines.append(f"{min(position, 0xFFFF):04x}{min(velocity, 0xFFFF):04x}")
    return lines


# SPEED CHANGES

def speed_summary(reader, segment):
    """Velocity ratio over the case (16 fractional bits) and the first frame after the last ramp."""
    settings = waveform.reader_settings(reader)
    changes = settings["speed_changes"]
    if not changes or segment is None:
        return 0, 0
    last_cycle, last_step, last_ramp = max(changes, key=lambda change: change[0])
    ratio = int(round(settings["step"] / last_step * 65536))
    settled = last_cycle + last_ramp
    channel = segment.channel
    for frame in channel.frames:
        if segment.grid_cycles[frame.start] >= settled:
            return ratio, frame.seq
    return ratio, channel.boundary_count & 0xFFF


# CASE RUN

class Case:
    def __init__(self, case_dir):
        self.case_dir = Path(case_dir)
        self.scenario = json.loads((self.case_dir / "scenario.json").read_text())
        self.cycles = int(self.scenario["adc_cycles"])
        self.seed = int(self.scenario.get("seed", 1))
        self.config = [(int(address), int(data)) for address, data in self.scenario.get("config", [])]
        self.readers = self.scenario.get("readers", [{}, {}])[:2]

        self.stimulus = []
        for index, reader in enumerate(self.readers):
            rng = np.random.default_rng([self.seed, index])
            self.stimulus.append(waveform.reader_signal(reader, self.cycles, rng))
        self.events, self.notes = place_events(self.scenario, self.stimulus, self.config, self.cycles)

        self.segments = [[], []]
        self.classes = [[], []]
        for index, (valid, data) in enumerate(self.stimulus):
            self.segments[index] = run_reader(index, valid, data, RegisterState(self.config), self.events,
                                              self.cycles, disable_cycles(self.events, index))
            self.classes[index] = record_classes(self.segments[index], self.events, index, valid,
                                                 bool(self.scenario.get("disables_in_traffic")))

    def records(self, index):
        return [record for segment in self.segments[index] for record in segment.channel.records]


# OUTPUT

def write_lines(path, lines):
    path.write_text("".join(line + "\n" for line in lines))


def generate(case_dir):
    case = Case(case_dir)
    case_dir = case.case_dir
    cycles = case.cycles
    config = case.config
    events = case.events
    stimulus = case.stimulus

    stim_lines = []
    for cycle in range(cycles):
        word = 0
        for index, (valid, data) in enumerate(stimulus):
            word |= ((int(valid[cycle]) << 10) | (int(data[cycle]) & 0x3FF)) << (12 * index)
        stim_lines.append(f"{word:06x}")
    write_lines(case_dir / "stim.hex", stim_lines)

    write_lines(case_dir / "cfg.hex", [f"{address & 0xFFF:03x}{data & 0xFFFFFFFF:08x}"
                                       for address, data in config])

    event_lines = []
    for event in sorted(events, key=lambda item: item["cycle"]):
        kind = EVENT_KIND[event["kind"]] | event_hold(event) << 4
        event_lines.append(f"{int(event['cycle']) & 0xFFFFFFFF:08x}{kind:02x}"
                           f"{int(event.get('reader', 0)) & 0xFF:02x}{int(event.get('length', 0)) & 0xFFFF:04x}")
    write_lines(case_dir / "events.hex", event_lines)

    counts = {"records": [0, 0], "z": [0, 0], "frames": [0, 0]}
    speed = [(0, 0), (0, 0)]
    for index in range(2):
        segments = []
        classes = []
        if index < len(stimulus):
            segments = case.segments[index]
            classes = case.classes[index]
            speed[index] = speed_summary(case.readers[index], segments[-1] if segments else None)
        records = [record for segment in segments for record in segment.channel.records]
        last = segments[-1].channel if segments else None
        z_stream = last.z_stream if last else []
        frames = last.frames if last else []

        write_lines(case_dir / f"rec{index}.hex", [f"{record:016x}" for record in records])
        write_lines(case_dir / f"cls{index}.hex", [f"{level:x}" for level in classes])
        write_lines(case_dir / f"z{index}.hex", [f"{z & 0xFFFF:04x}" for z in z_stream])
        write_lines(case_dir / f"frames{index}.hex",
                    [f"{frame.seq & 0xFFF:04x}{frame.start & 0xFFFF:04x}{frame.length & 0xFFFF:04x}"
                     for frame in frames])
        counts["records"][index] = len(records)
        counts["z"][index] = len(z_stream)
        counts["frames"][index] = len(frames)

    # lock bit at the end, with the grid samples it has held
    lock_lines = []
    for index in range(2):
        lock, held = end_lock(case, index) if index < len(stimulus) else (0, 0)
        lock_lines.append(f"{lock:x}{min(held, 0xFFFFFFF):07x}")
    write_lines(case_dir / "lock.hex", lock_lines)

    # taps read back at each disable and at the end, and the true position and velocity of every record
    snapshots = []
    if case.scenario.get("read_taps"):
        snapshots = tap_snapshots(case)
        write_lines(case_dir / "taps.hex", snapshots + end_taps(case))
        case.notes.append(f"taps of reader 0 at its disables move by up to {tap_travel(case, snapshots)} "
                          f"from the set written at the start")
    truth = bool(case.scenario.get("truth"))
    if truth:
        for index in range(2):
            write_lines(case_dir / f"truth{index}.hex", true_values(case, index) if index < len(stimulus) else [])

    meta = [cycles, counts["records"][0], counts["records"][1], len(config), counts["z"][0],
            counts["z"][1], counts["frames"][0], counts["frames"][1], len(events),
            speed[0][0], speed[1][0], speed[0][1], speed[1][1], len(snapshots), int(truth),
            int(bool(case.scenario.get("disables_in_traffic")))]
    meta += [0] * (16 - len(meta))
    write_lines(case_dir / "meta.hex", [f"{value & 0xFFFFFFFF:08x}" for value in meta])
    counts["notes"] = case.notes
    return counts


def main(arguments):
    targets = [Path(argument) for argument in arguments]
    if not targets:
        targets = sorted(path.parent for path in CASES.glob("*/scenario.json"))
    if not targets:
        print("gen_cases: no scenario.json found", file=sys.stderr)
        return 1
    for target in targets:
        try:
            counts = generate(target)
        except CaseError as error:
            print(f"gen_cases: {target.name}: {error}", file=sys.stderr)
            return 1
        print(f"{target.name}: records {counts['records']}, equalized samples {counts['z']}, "
              f"frames {counts['frames']}")
        for note in counts["notes"]:
            print(f"  {note}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
