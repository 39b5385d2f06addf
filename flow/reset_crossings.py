#!/usr/bin/env python3
import argparse
import fnmatch
import json
import os
import re
import shutil
import subprocess
import sys
import tempfile
import tomllib
from collections import Counter, defaultdict

FLOPS = {"$dff", "$dffe", "$adff", "$adffe", "$sdff", "$sdffe", "$sdffce", "$dffsr",
         "$dffsre", "$aldff", "$aldffe", "$dlatch", "$adlatch", "$dlatchsr", "$sr"}
ASYNC_PINS = {"ARST", "SET", "CLR", "ALOAD", "AD"}
CLOCK_PINS = {"CLK", "EN"}
IGNORED = {"$check", "$print", "$assert", "$assume", "$cover", "$scopeinfo"}
REFUSED = {"$mem", "$mem_v2", "$memrd", "$memrd_v2", "$memwr", "$memwr_v2", "$meminit",
           "$meminit_v2", "$fsm", "$ff", "$anyseq", "$anyconst", "$tribuf"}


def fail(message):
    print(f"reset_crossings: {message}", file=sys.stderr)
    sys.exit(2)


def elaborate(sources, libraries, top, workdir):
    if not shutil.which("yosys"):
        fail("yosys not found, so the RTL cannot be elaborated")
    netlist = os.path.join(workdir, "flat.json")
    script = []
    if libraries:
        script.append("read_verilog -sv -lib " + " ".join(libraries))
    script += ["read_slang " + " ".join(sources) + f" --top {top}",
               f"hierarchy -top {top}", "proc", "flatten", "opt_clean", "memory_map",
               "opt_clean", f"write_json {netlist}"]
    run = subprocess.run(["yosys", "-q", "-p", "; ".join(script)],
                         capture_output=True, text=True)
    if run.returncode != 0:
        fail("elaboration failed\n" + run.stdout[-3000:] + run.stderr[-3000:])
    return netlist


def flop_name(cell_name, cell, bit_names):
    match = re.match(r"^\$driver\$(.*)$", cell_name) or re.match(r"^\$memory\\(.*)\$\d+$", cell_name)
    if match:
        return match.group(1)
    for bit in cell["connections"].get("Q", []):
        if bit in bit_names:
            return bit_names[bit]
    return cell_name.lstrip("\\")


def main():
    parser = argparse.ArgumentParser(
        description="List flop-to-flop paths from a flop with an asynchronous reset to a flop "
                    "outside that reset.")
    parser.add_argument("sources", nargs="+", help="RTL files, or one flat JSON netlist")
    parser.add_argument("--top", default="durian_ssc")
    parser.add_argument("--lib", action="append", default=[], help="cell models read as black boxes")
    parser.add_argument("--reset", action="append", default=[], help="reset port (repeatable)")
    parser.add_argument("--static", action="append", default=[],
                        help="input held constant in operation (default test_mode, scan_en)")
    parser.add_argument("--crossings", action="append", default=[],
                        help="file with [[crossing]] entries; the first stage sampling a source of a "
                             "synchroniser entry is excused")
    parser.add_argument("--allow", action="append", default=[],
                        help="sink pattern, the first stage of a declared synchronizer")
    parser.add_argument("--keep", help="folder for the flat netlist")
    args = parser.parse_args()

    resets = args.reset or ["rst_core_n", "rst_adc_n", "rst_reg_n"]
    static = args.static or ["test_mode", "scan_en"]
    allowed = list(args.allow)
    declared = set()
    for path in args.crossings:
        with open(path, "rb") as handle:
            entries = tomllib.load(handle).get("crossing")
        if not entries:
            fail(f"no [[crossing]] entries in {path}")
        for entry in entries:
            if entry.get("scheme") == "synchroniser":
                declared.update(entry["from"])

    # NETLIST
    if len(args.sources) == 1 and args.sources[0].endswith(".json"):
        netlist = args.sources[0]
    else:
        for path in args.sources + args.lib:
            if not os.path.isfile(path):
                fail(f"cannot read {path}")
        if args.keep:
            os.makedirs(args.keep, exist_ok=True)
            netlist = elaborate(args.sources, args.lib, args.top, args.keep)
        else:
            scratch = tempfile.TemporaryDirectory(prefix="reset_crossings.")
            netlist = elaborate(args.sources, args.lib, args.top, scratch.name)
    with open(netlist) as handle:
        design = json.load(handle)
    if args.top not in design.get("modules", {}):
        fail(f"top module {args.top} not in {netlist}")
    module = design["modules"][args.top]
    cells = module["cells"]
    for name in resets:
        if name not in module["ports"] or module["ports"][name]["direction"] != "input":
            fail(f"reset {name} is not an input port of {args.top}")

    port_of_bit = {}
    for name, port in module["ports"].items():
        if port["direction"] in ("input", "inout"):
            for bit in port["bits"]:
                port_of_bit[bit] = name
    bit_names = {}
    for name, net in sorted(module["netnames"].items(), key=lambda item: len(item[0])):
        if net.get("hide_name"):
            continue
        for index, bit in enumerate(net["bits"]):
            bit_names.setdefault(bit, name if len(net["bits"]) == 1 else f"{name}[{index}]")

    # CELLS
    # A black box (macro, clock-gate latch) is a storage element that samples all its inputs.
    driver = {}
    storage = {}
    for name, cell in cells.items():
        kind = cell["type"]
        if kind in REFUSED:
            fail(f"cell {name} of type {kind} is not handled")
        if kind in IGNORED:
            continue
        if not kind.startswith("$") and "blackbox" not in design["modules"].get(kind, {}).get("attributes", {}):
            fail(f"cell {name} of type {kind} is neither a known cell nor a black box read with --lib")
        directions = cell.get("port_directions")
        if directions is None or set(directions) != set(cell["connections"]):
            fail(f"cell {name} of type {kind} has no port directions")
        if kind in FLOPS or not kind.startswith("$"):
            storage[name] = cell
        for pin, direction in directions.items():
            if direction == "output":
                for bit in cell["connections"][pin]:
                    if isinstance(bit, int):
                        driver[bit] = name

    def inputs(name, pins):
        cell = cells[name]
        for pin, direction in cell["port_directions"].items():
            if direction == "input" and pins(pin):
                yield from (bit for bit in cell["connections"][pin] if isinstance(bit, int))

    def is_async(name, pin):
        return cells[name]["type"] in FLOPS and pin in ASYNC_PINS

    def is_sampled(name, pin):
        kind = cells[name]["type"]
        return not kind.startswith("$") or (pin not in ASYNC_PINS and pin not in CLOCK_PINS)

    # RESET OF EACH FLOP
    # Follow each asynchronous pin back through logic and through the reset synchronizers'
    # own asynchronous pins to the reset ports.
    reset_cache = {}

    def ports_behind(bit, seen):
        if bit in port_of_bit:
            return {port_of_bit[bit]}
        name = driver.get(bit)
        if name is None or name in seen:
            return set()
        seen.add(name)
        if name in storage:
            pins = lambda pin: is_async(name, pin)
        else:
            pins = lambda pin: True
        found = set()
        for source in inputs(name, pins):
            found |= ports_behind(source, seen)
        return found

    def reset_of(name):
        if name not in reset_cache:
            named = set()
            for bit in inputs(name, lambda pin: is_async(name, pin)):
                found = ports_behind(bit, set())
                if not found & set(resets):
                    fail(f"asynchronous control of {flop_name(name, cells[name], bit_names)} reaches no "
                         f"reset port ({', '.join(sorted(found)) or 'no port'})")
                named |= found & set(resets)
            reset_cache[name] = frozenset(named)
        return reset_cache[name]

    # SOURCES OF EACH SINK
    sys.setrecursionlimit(100000)
    source_cache = {}

    def flops_behind(bit):
        if bit in source_cache:
            return source_cache[bit]
        source_cache[bit] = frozenset()
        name = driver.get(bit)
        if name is None:
            found = frozenset()
        elif name in storage:
            found = frozenset([name])
        else:
            found = frozenset().union(*[flops_behind(source) for source in inputs(name, lambda pin: True)])
        source_cache[bit] = found
        return found

    # SYNCHRONOUS CLEARS
    # A flop without an asynchronous reset whose value derives from reset R alone is a stage of
    # a synchronized copy of R, and a flop that samples such a stage is cleared by R.
    derived_cache = {}

    def derived(bit):
        if bit in ("0", "1", "x", "z"):
            return frozenset()
        if bit in port_of_bit:
            name = port_of_bit[bit]
            return frozenset([name]) if name in resets else frozenset() if name in static else None
        if bit in derived_cache:
            return derived_cache[bit]
        derived_cache[bit] = frozenset()
        name = driver.get(bit)
        found = frozenset()
        if name is None or not cells[name]["type"].startswith("$"):
            found = None
        else:
            pins = (lambda pin: pin not in CLOCK_PINS) if name in storage else (lambda pin: True)
            for source in inputs(name, pins):
                more = derived(source)
                if more is None:
                    found = None
                    break
                found |= more
        derived_cache[bit] = found
        return found

    def is_flop(name):
        return cells[name]["type"] in FLOPS

    level = {}
    for name in storage:
        if is_flop(name) and not reset_of(name):
            found = derived(cells[name]["connections"]["Q"][0])
            if found is not None and len(found) == 1:
                level[name] = next(iter(found))

    sources = {}
    readers = defaultdict(set)
    for sink in storage:
        sources[sink] = set()
        for bit in inputs(sink, lambda pin: is_sampled(sink, pin)):
            sources[sink] |= flops_behind(bit)
        for bit in inputs(sink, lambda pin: not is_async(sink, pin)):
            for source in flops_behind(bit):
                readers[source].add(sink)
    for name, port in module["ports"].items():
        if port["direction"] == "output":
            for bit in port["bits"]:
                if isinstance(bit, int):
                    for source in flops_behind(bit):
                        readers[source].add(None)

    # MEMBERSHIP
    # A storage element with neither reset holds nothing that outlives a reset R when every
    # reader is in R, so it takes the resets common to its readers.
    member = {}
    inherited = []
    for name in storage:
        own = set(reset_of(name)) if is_flop(name) else set()
        own |= {level[source] for source in sources[name] if source in level}
        member[name] = frozenset(own)
        if not own:
            inherited.append(name)
            member[name] = frozenset(resets)
    changed = True
    while changed:
        changed = False
        for name in inherited:
            common = set(resets)
            for reader in readers[name]:
                common &= member[reader] if reader else set()
            if common != member[name]:
                member[name] = frozenset(common)
                changed = True

    # COUNTS
    counts = Counter()
    for name in storage:
        kind = cells[name]["type"]
        if not kind.startswith("$"):
            group = f"black box {kind}"
        elif reset_of(name):
            group = "asynchronous " + " ".join(sorted(reset_of(name)))
        elif name in inherited:
            group = "no reset, taken from readers " + (" ".join(sorted(member[name])) or "(none)")
        else:
            group = "synchronous " + " ".join(sorted(member[name]))
        counts[group] += 1
    print(f"read {netlist}: top {args.top}, {len(cells)} cells, {len(storage)} storage cells")
    for group, number in sorted(counts.items()):
        print(f"  {number:5d}  {group}")

    # CROSSINGS
    crossings = defaultdict(set)
    excused = set()
    used = set()
    for sink in storage:
        sink_name = flop_name(sink, cells[sink], bit_names)
        for source in sources[sink]:
            source_name = flop_name(source, cells[source], bit_names)
            for reset in reset_of(source) - member[sink]:
                patterns = [pattern for pattern in allowed if fnmatch.fnmatchcase(sink_name, pattern)]
                if source_name in declared and sink_name.endswith(".first_stage"):
                    patterns.append(source_name)
                if patterns:
                    used.update(patterns)
                    excused.add(f"{source_name} -> {sink_name}")
                else:
                    shown = re.sub(r"\[\d+\]$", "[*]", sink_name)
                    crossings[(reset, source_name)].add(
                        f"{shown} ({' '.join(sorted(member[sink])) or 'no reset'})")
    print(f"excused synchronizer first stages: {len(excused)}")
    for line in sorted(excused):
        print(f"  {line}")
    for pattern in allowed:
        if pattern not in used:
            print(f"warning: allow pattern {pattern} matched no crossing")
    print(f"crossings: {len(crossings)} sources")
    for (reset, source), sinks in sorted(crossings.items()):
        print(f"  {source} ({reset}) ->")
        for sink in sorted(sinks):
            print(f"      {sink}")
    return 1 if crossings else 0


if __name__ == "__main__":
    sys.exit(main())
