#!/usr/bin/env python3
"""Compares the routed wires of two DEFs net by net, the clock trunk apart."""

import argparse
import sys
from pathlib import Path


def read_nets(path):
    nets = {}
    inside = False
    entry = []
    for line in Path(path).read_text().splitlines():
        stripped = line.strip()
        if not inside:
            if stripped.startswith("NETS "):
                inside = True
            continue
        if stripped.startswith("END NETS"):
            break
        if not entry and not stripped.startswith("- "):
            continue
        entry.append(stripped)
        if stripped.endswith(";"):
            text = " ".join(entry)
            entry = []
            name = text[2:].split()[0]
            head, _, routing = text.partition("+ ROUTED")
            nets[name] = {
                "trunk": "+ NONDEFAULTRULE clock_trunk" in text,
                "pins": head.split("+")[0],
                "routing": routing,
            }
    if entry:
        sys.exit(f"wire compare: {path} ends inside a net")
    if not nets:
        sys.exit(f"wire compare: no NETS section in {path}")
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--rerouted", required=True, help="patch listing with 'rerouted NET' lines")
    parser.add_argument("--shift-trunk", help="write a copy of the patched DEF with one trunk wire moved, and stop")
    args = parser.parse_args()

    if args.shift_trunk:
        lines = Path(args.patched).read_text().splitlines(keepends=True)
        inside = trunk = False
        for index, line in enumerate(lines):
            if line.startswith("NETS "):
                inside = True
            elif inside and line.lstrip().startswith("- "):
                trunk = False
            if inside and "+ NONDEFAULTRULE clock_trunk" in line:
                trunk = True
            if inside and trunk and "+ ROUTED met" in line:
                words = line.split()
                at = words.index("(") + 1
                words[at] = str(int(words[at]) + 460)
                lines[index] = "      " + " ".join(words) + "\n"
                Path(args.shift_trunk).write_text("".join(lines))
                print(f"wire compare: trunk wire moved in {args.shift_trunk}")
                return 0
        sys.exit("wire compare: no trunk wire found to move")

    start = read_nets(args.start)
    patched = read_nets(args.patched)
    allowed = set()
    for line in Path(args.rerouted).read_text().splitlines():
        words = line.split()
        if len(words) == 2 and words[0] == "rerouted":
            allowed.add(words[1])
    if not allowed:
        sys.exit(f"wire compare: no rerouted nets listed in {args.rerouted}")

    trunk = [name for name, net in start.items() if net["trunk"]]
    trunk_changed = [name for name in trunk if name not in patched or patched[name]["routing"] != start[name]["routing"]
                     or patched[name]["pins"] != start[name]["pins"]]
    trunk_new = [name for name, net in patched.items() if net["trunk"] and name not in start]
    common = [name for name in start if name in patched and not start[name]["trunk"]]
    changed = [name for name in common if patched[name]["routing"] != start[name]["routing"]]
    unlisted = [name for name in changed if name not in allowed]
    removed = [name for name in start if name not in patched]
    added = [name for name in patched if name not in start]

    print(f"trunk nets: {len(trunk)} in the start, {len(trunk_changed)} changed, {len(trunk_new)} new")
    for name in trunk_changed + trunk_new:
        print(f"  trunk net changed: {name}")
    print(f"other nets: {len(common)} in both, {len(changed)} with new wires, {len(unlisted)} of them not rerouted "
          f"by the patch; {len(removed)} removed, {len(added)} added")
    for name in unlisted:
        print(f"  wires changed outside the patch: {name}")
    if trunk_changed or trunk_new or unlisted:
        print("WIRES FAIL")
        return 1
    print("WIRES PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
