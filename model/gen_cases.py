#!/usr/bin/env python3
import json
import sys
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


def run_reader(reader, valid, data, registers, events, cycles):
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
    return segments


# RECORD CLASSES

def frame_span(segment, frame):
    start = segment.grid_cycles[frame.start]
    end = segment.grid_cycles[frame.start + frame.length]
    return start, end


def record_classes(segments, events, reader, valid):
    # each window gives the class of the frames that overlap it and of those after it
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
            disruptive.append((cycle, cycle + ENABLE_TAIL, 0 if exact else 2, 0 if exact else 1))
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


# OUTPUT

def write_lines(path, lines):
    path.write_text("".join(line + "\n" for line in lines))


def generate(case_dir):
    case_dir = Path(case_dir)
    scenario = json.loads((case_dir / "scenario.json").read_text())
    cycles = int(scenario["adc_cycles"])
    seed = int(scenario.get("seed", 1))
    config = [(int(address), int(data)) for address, data in scenario.get("config", [])]
    events = scenario.get("events", [])
    readers = scenario.get("readers", [{}, {}])

    stimulus = []
    for index, reader in enumerate(readers[:2]):
        rng = np.random.default_rng([seed, index])
        stimulus.append(waveform.reader_signal(reader, cycles, rng))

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
        kind = EVENT_KIND[event["kind"]]
        event_lines.append(f"{int(event['cycle']) & 0xFFFFFFFF:08x}{kind:02x}"
                           f"{int(event.get('reader', 0)) & 0xFF:02x}{int(event.get('length', 0)) & 0xFFFF:04x}")
    write_lines(case_dir / "events.hex", event_lines)

    counts = {"records": [0, 0], "z": [0, 0], "frames": [0, 0]}
    for index in range(2):
        segments = []
        classes = []
        if index < len(stimulus):
            valid, data = stimulus[index]
            segments = run_reader(index, valid, data, RegisterState(config), events, cycles)
            classes = record_classes(segments, events, index, valid)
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

    meta = [cycles, counts["records"][0], counts["records"][1], len(config), counts["z"][0],
            counts["z"][1], counts["frames"][0], counts["frames"][1], len(events)]
    meta += [0] * (16 - len(meta))
    write_lines(case_dir / "meta.hex", [f"{value & 0xFFFFFFFF:08x}" for value in meta])
    return counts


def main(arguments):
    targets = [Path(argument) for argument in arguments]
    if not targets:
        targets = sorted(path.parent for path in CASES.glob("*/scenario.json"))
    if not targets:
        print("gen_cases: no scenario.json found", file=sys.stderr)
        return 1
    for target in targets:
        counts = generate(target)
        print(f"{target.name}: records {counts['records']}, equalized samples {counts['z']}, "
              f"frames {counts['frames']}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
