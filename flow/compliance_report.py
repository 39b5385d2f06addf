import argparse
import re
import sys

RULE_NAMES = [
    "rule_clock_layers", "rule_clock_widths", "rule_clock_spacings", "rule_padded_masters",
    "rule_padding_sites", "rule_reserved_layer", "rule_reserved_every", "rule_track_pitch",
    "rule_track_offset", "rule_track_width", "rule_track_spacing",
]


class ReportError(Exception):
    pass


def read_rules(path):
    rules = {}
    with open(path) as rules_file:
        for line in rules_file:
            if not line.strip():
                continue
            match = re.fullmatch(r"set (\w+) (?:\{([^}]*)\}|(\S+))", line.strip())
            if not match:
                raise ReportError(f"{path}: unread line: {line.strip()}")
            value = match.group(2) if match.group(2) is not None else match.group(3)
            rules[match.group(1)] = value.split()
    missing = [name for name in RULE_NAMES if name not in rules]
    if missing:
        raise ReportError(f"{path}: no {', '.join(missing)}")
    return rules


def read_site(path, site):
    with open(path) as lef_file:
        text = lef_file.read()
    match = re.search(rf"^SITE {site}\s*\n.*?\bSIZE ([\d.]+) BY ([\d.]+) ;.*?^END {site}\b", text, re.S | re.M)
    if not match:
        raise ReportError(f"{path}: no size for site {site}")
    return match.group(1), match.group(2)


def read_counts(path, clock_layers):
    layers = re.escape("/".join(clock_layers))
    patterns = {
        "trunk": rf"trunk nets: (\d+), leaf nets: (\d+), pin-access shapes on met1/met2: (\d+), "
                 rf"low-layer runs not pin access: (\d+)",
        "off_layer": rf"trunk segments off {layers}: (\d+) \((\d+) of (\d+) trunk nets routed\)",
        "spacing": rf"trunk segments closer than twice minimum spacing: (\d+) of (\d+) trunk segments on {layers}",
        "padding": r"padding violations: (\d+) of (\d+) padded cells",
        "reserved": r"block shapes on reserved tracks: (\d+) \(signal (\d+), supply (\d+), pins (\d+)\) over (\d+) tracks",
        "inside_srams": r"supply shapes inside SRAM outlines, not counted: (\d+)",
        "verdict": r"RULES (PASS|FAIL)",
    }
    found = {}
    with open(path) as log:
        for line in log:
            for key, pattern in patterns.items():
                match = re.fullmatch(pattern, line.rstrip("\n"))
                if match:
                    if key in found:
                        raise ReportError(f"{path}: the {key} line stands twice")
                    found[key] = match.groups()
    missing = [patterns[key] for key in patterns if key not in found]
    if missing:
        raise ReportError(f"{path}: no line of the form " + "; no line of the form ".join(missing))
    return {key: [value if key == "verdict" else int(value) for value in values]
            for key, values in found.items()}


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def write_report(rules, site, counts, out_path, stage):
    layers = rules["rule_clock_layers"]
    widths = dict(zip(rules["rule_clock_widths"][::2], rules["rule_clock_widths"][1::2]))
    spacings = dict(zip(rules["rule_clock_spacings"][::2], rules["rule_clock_spacings"][1::2]))
    trunk_nets, leaf_nets, access_shapes, runs = counts["trunk"]
    off_layer, routed, trunk_total = counts["off_layer"]
    close, segments = counts["spacing"]
    padding_violations, padded_cells = counts["padding"]
    on_tracks, signal_hits, supply_hits, pin_hits, tracks = counts["reserved"]
    inside_srams, = counts["inside_srams"]
    verdict, = counts["verdict"]
    layer_text = " and ".join(layers)
    reserved = rules["rule_reserved_layer"][0]

    rule_rows = [
        ("clock trunk", f"trunk nets on {layer_text} only, "
         + ", ".join(f"{name} {widths[name]} um wide at {spacings[name]} um spacing" for name in layers)),
        ("padding", f"{rules['rule_padding_sites'][0]} site ({site[0]} um) each side of "
         f"{len(rules['rule_padded_masters'])} masters: scan flops and cells with five or more signal pins"),
        ("reserved tracks", f"one {reserved} track in {rules['rule_reserved_every'][0]} "
         f"(pitch {rules['rule_track_pitch'][0]} um, offset {rules['rule_track_offset'][0]} um, "
         f"width {rules['rule_track_width'][0]} um, spacing {rules['rule_track_spacing'][0]} um) "
         "free of block shapes"),
    ]
    count_rows = [
        ("trunk segments off " + "/".join(layers), off_layer, f"{routed} of {trunk_total} trunk nets routed"),
        ("trunk segments closer than twice minimum spacing", close, f"{segments} trunk segments on " + "/".join(layers)),
        ("padding violations", padding_violations, f"{padded_cells} padded cells"),
        ("block shapes on reserved tracks", on_tracks,
         f"{tracks} tracks, signal {signal_hits}, supply {supply_hits}, pins {pin_hits}"),
    ]
    met = verdict == "PASS" and not any(row[1] for row in count_rows)
    lines = [
        "Rule compliance",
        "===============",
        "",
        "The three manufacturability rules are derived from the installed kit at build time, and the",
        f"rule report counts their violations on the {stage} database. This report is written by",
        "``make views`` from that report's log and the derived rules.",
        "",
        "Rules as derived",
        "----------------",
        "",
        table(("rule", "derived values"), rule_rows),
        "",
        "Counts",
        "------",
        "",
        table(("count", "value", "out of"), count_rows),
        "",
        f"The rule report's verdict is RULES {verdict}, and the block "
        + ("meets all three rules." if met else "does not meet the rules."),
        "",
        "What the counts leave out",
        "-------------------------",
        "",
        f"* The trunk has {trunk_nets} nets, ahead of {leaf_nets} leaf nets, which are not trunk nets and are",
        "  routed freely. A trunk net reaches its cell pins through short stacks of met1 and met2. Its",
        "  met1 and met2 shapes with their via pads form runs, and a run that touches exactly one of the",
        "  net's pins, reaches it on the pin's own layer, holds exactly one via to met3 and lies within",
        f"  1.5 um each way is pin access, not trunk segments. There are {access_shapes} such shapes, and",
        f"  {runs} runs that are not pin access, whose wires are counted above.",
        "* The spacing count takes the trunk's wires and its via pads on the trunk layers.",
        "* Padding counts placed cells only. Fill cells are not neighbours, and macros are not padded.",
        f"* Over an SRAM the reserved tracks are taken by the macro's own metal, which is not counted. The",
        f"  {inside_srams} supply vias that lie wholly inside SRAM outlines, on the macros' own supply bars,",
        "  are counted apart and not as shapes on reserved tracks.",
        "",
    ]
    with open(out_path, "w") as out:
        out.write("\n".join(lines))
    return met


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True)
    parser.add_argument("--rules", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--site", default="unithd")
    parser.add_argument("--stage", default="routed")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        rules = read_rules(arguments.rules)
        site = read_site(arguments.lef, arguments.site)
        counts = read_counts(arguments.log, rules["rule_clock_layers"])
    except (OSError, ReportError) as error:
        print(f"rule compliance: FAIL, {error}")
        return 1
    met = write_report(rules, site, counts, arguments.out, arguments.stage)
    print(f"rule compliance: {arguments.out}, rules {'met' if met else 'not met'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
