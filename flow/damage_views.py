import re
import sys


def drop_pin(text, pin):
    damaged, count = re.subn(rf"\n  PIN {re.escape(pin)}\n.*?\n  END {re.escape(pin)}\n", "\n", text, flags=re.S)
    return damaged, count, f"pin {pin} removed"


def met4_strips(text):
    obstruction = re.search(r"\n    LAYER met4 ;\n((?:\s+RECT [^\n]*\n)+)", text)
    rects = [line for line in obstruction.group(1).splitlines() if line.strip()]
    height = max(float(line.split()[4]) for line in rects)
    strips = [line for line in rects if float(line.split()[2]) == 0.0 and float(line.split()[4]) == height]
    return obstruction, strips, height


def drop_strip(text):
    obstruction, strips, height = met4_strips(text)
    strip = strips[len(strips) // 2]
    return text.replace(strip + "\n", "", 1), 1, f"met4 obstruction strip removed: {strip.strip()}"


def block_track(text):
    obstruction, strips, height = met4_strips(text)
    left = strips[-2].split()
    right = strips[-1].split()
    rect = f"      RECT {left[3]} 0.000 {right[1]} {height / 2:.3f} ;"
    damaged = text.replace(strips[-1] + "\n", strips[-1] + "\n" + rect + "\n", 1)
    return damaged, 1, f"reserved track between x {left[3]} and {right[1]} um blocked: {rect.strip()}"


def drop_arcs(text, pin):
    start = text.find(f'pin("{pin}")')
    end = text.find("\n    pin(", start + 1)
    body = text[start:end]
    cut = re.sub(r"\n      timing\(\) \{.*?\n      \}(?=\n)", "", body, flags=re.S)
    return text[:start] + cut + text[end:], int(cut != body), f"every timing arc of pin {pin} removed"


def shift_latency(text, pin, shift):
    start = text.find(f'pin("{pin}")')
    end = text.find("\n    pin(", start + 1)
    body = text[start:end]
    group = re.search(r"timing_type : max_clock_tree_path;.*?\n      \}", body, re.S)

    def shifted(match):
        values = ",".join(f"{float(value) + shift:g}" for value in match.group(1).split(","))
        return f'values("{values}")'
    new_group = re.sub(r'values\("([^"]*)"\)', shifted, group.group(0))
    body = body.replace(group.group(0), new_group)
    return text[:start] + body + text[end:], int(new_group != group.group(0)), \
        f"max clock tree path of {pin} {shift * 1000:+.0f} ps"


def drop_line(text, start):
    lines = text.splitlines(keepends=True)
    kept = [line for line in lines if not line.startswith(start)]
    return "".join(kept), len(lines) - len(kept), f"line '{start}...' removed"


def add_line(text, line, before):
    index = text.find(before)
    return text[:index] + line + "\n" + text[index:], int(index >= 0), f"line '{line}' added"


CASES = {
    "lef-drop-pin": lambda text, *args: drop_pin(text, *args),
    "lef-drop-strip": lambda text: drop_strip(text),
    "lef-block-track": lambda text: block_track(text),
    "lib-drop-arcs": lambda text, *args: drop_arcs(text, *args),
    "lib-shift-latency": lambda text, pin, shift: shift_latency(text, pin, float(shift)),
    "log-drop-line": lambda text, *args: drop_line(text, *args),
    "log-add-line": lambda text, line, before: add_line(text, line, before),
}


def main():
    case, source, target, *args = sys.argv[1:]
    with open(source) as source_file:
        text = source_file.read()
    damaged, count, description = CASES[case](text, *args)
    if count == 0 or damaged == text:
        print(f"{case}: nothing to damage in {source}")
        return 1
    with open(target, "w") as target_file:
        target_file.write(damaged)
    print(f"bad case {case}: {description}, in {target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
