#!/usr/bin/env python3
"""Fan-in cones of the changed registers, taken from the synthesized netlist for the layout patch."""

import argparse
import hashlib
import re
import subprocess
import sys
from pathlib import Path

CONTROL_PINS = {"CLK", "CLK_N", "GATE", "GATE_N", "RESET_B", "SET_B", "SCD", "SCE"}
STOP_PINS = {"CLK", "CLK_N", "GATE", "GATE_N"}


def lef_directions(paths):
    directions = {}
    macro = pin = None
    for path in paths:
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions.setdefault(macro, {})
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return directions


def name_of(token):
    token = token.strip()
    return token[1:].strip() if token.startswith("\\") else token


STATEMENT = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^()\s]*)\s*\)")


def read_netlist(path, top):
    """Cells and input bits of a flat structural netlist, read statement by statement."""
    text = Path(path).read_text()
    match = re.search(r"^module\s+" + re.escape(top) + r"\b.*?;(.*?)^endmodule", text, re.S | re.M)
    if not match:
        return {}, set()
    cells = {}
    inputs = set()
    for statement in match.group(1).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        keyword = statement.split()[0]
        if keyword == "input":
            body = statement[len("input"):].strip()
            if body.startswith("["):
                high, low = map(int, body[1:body.index("]")].split(":"))
                base = name_of(body[body.index("]") + 1:])
                for bit in range(min(high, low), max(high, low) + 1):
                    inputs.add(f"{base}[{bit}]")
            else:
                inputs.add(name_of(body))
            continue
        if keyword in ("output", "inout", "wire", "reg", "assign", "supply0", "supply1"):
            if keyword == "assign":
                sys.exit(f"patch cones: {path} holds an assign, which the cones do not follow: {statement}")
            continue
        found = STATEMENT.match(statement)
        if not found:
            sys.exit(f"patch cones: unread statement in {path}: {statement[:80]}")
        pins = {}
        for pin, net in CONNECTION.findall(found.group(3)):
            if net:
                pins[pin] = name_of(net)
        cells[name_of(found.group(2))] = {"master": found.group(1), "pins": pins}
    return cells, inputs


def liberty_functions(path):
    functions = {}
    texts = {}
    cell = pin = None
    for line in Path(path).read_text().splitlines():
        stripped = line.strip()
        match = re.match(r'cell\s*\(\s*"?([\w]+)"?\s*\)', stripped)
        if match:
            cell = match.group(1)
            functions.setdefault(cell, {})
            continue
        match = re.match(r'pin\s*\(\s*"?([\w]+)"?\s*\)', stripped)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r'function\s*:\s*"([^"]*)"', stripped)
        if match and cell and pin:
            texts.setdefault(cell, {})[pin] = match.group(1)
            text = match.group(1).replace("!", "~").replace("+", "|").replace("*", "&")
            functions[cell][pin] = compile(text, f"{cell}/{pin}", "eval")
    return functions, texts


# SIGNATURES
# Every net gets the values it takes on the same random patterns of the registers, ports and macro
# outputs, named alike in both netlists. Nets of two netlists with equal values are taken as the same
# logic, but only where both values are common enough that random patterns tell functions apart.
PATTERNS = 1024
ALL = (1 << PATTERNS) - 1


def leaf_value(key):
    return int.from_bytes(hashlib.shake_256(key.encode()).digest(PATTERNS // 8), "big")


def signatures(cells, inputs, directions, functions, is_stop):
    values = {}
    for net in inputs:
        values[net] = leaf_value(f"port {net}")
    pending = {}
    readers = {}
    for name, cell in cells.items():
        pins = directions[cell["master"]]
        outputs = [(pin, net) for pin, net in cell["pins"].items() if pins.get(pin) == "OUTPUT"]
        if is_stop(name):
            for pin, net in outputs:
                values[net] = leaf_value(f"cell {name}/{pin}")
            continue
        if cell["master"].endswith(("__conb_1",)):
            for pin, net in outputs:
                values[net] = ALL if pin == "HI" else 0
            continue
        needed = [net for pin, net in cell["pins"].items() if pins.get(pin) == "INPUT"]
        pending[name] = len(needed)
        for net in needed:
            readers.setdefault(net, []).append(name)
    ready = [name for name, count in pending.items() if count == 0]
    for net in list(values):
        for reader in readers.get(net, []):
            pending[reader] -= 1
            if pending[reader] == 0:
                ready.append(reader)
    while ready:
        name = ready.pop()
        cell = cells[name]
        pins = directions[cell["master"]]
        scope = {pin: values[net] for pin, net in cell["pins"].items() if pins.get(pin) == "INPUT"}
        for pin, net in cell["pins"].items():
            if pins.get(pin) != "OUTPUT":
                continue
            function = functions.get(cell["master"], {}).get(pin)
            if function is None:
                sys.exit(f"patch cones: no function for {cell['master']}/{pin}")
            values[net] = eval(function, {}, scope) & ALL
            for reader in readers.get(net, []):
                pending[reader] -= 1
                if pending[reader] == 0:
                    ready.append(reader)
    return values


def telling(value):
    ones = bin(value).count("1")
    return PATTERNS // 10 <= ones <= PATTERNS - PATTERNS // 10


# PROOF
# A reused net must equal its match for every value of the leaves, not only on the random patterns,
# since a change that shows only in a rare state leaves the patterns alike. Both cones go to an SMT
# solver, which must find no leaf values that tell them apart.
TOKEN = re.compile(r"\s*([A-Za-z_]\w*|[!~&|^()])")


def smt_expression(text, scope):
    tokens = TOKEN.findall(text.replace("+", "|").replace("*", "&"))
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token in ("!", "~"):
            return f"(not {primary()})"
        if token == "(":
            inner = either()
            take()
            return inner
        return scope[token]

    def both():
        terms = [primary()]
        while peek() == "&":
            take()
            terms.append(primary())
        return terms[0] if len(terms) == 1 else f"(and {' '.join(terms)})"

    def exclusive():
        terms = [both()]
        while peek() == "^":
            take()
            terms.append(both())
        return terms[0] if len(terms) == 1 else f"(xor {' '.join(terms)})"

    def either():
        terms = [exclusive()]
        while peek() == "|":
            take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else f"(or {' '.join(terms)})"

    return either()


class Prover:
    def __init__(self, netlists, directions, texts, stops, drivers):
        self.netlists = netlists
        self.directions = directions
        self.texts = texts
        self.stops = stops
        self.drivers = drivers

    def symbol(self, side, net):
        return "|" + side + ":" + net.replace("|", "_") + "|"

    def cone(self, side, net, lines, seen, leaves):
        stack = [net]
        while stack:
            current = stack.pop()
            if (side, current) in seen:
                continue
            seen.add((side, current))
            cells = self.netlists[side]
            if current not in self.drivers[side]:
                leaves.add(("port " + current, self.symbol(side, current)))
                continue
            name, pin = self.drivers[side][current]
            master = cells[name]["master"]
            if self.stops[side](name):
                leaves.add((f"cell {name}/{pin}", self.symbol(side, current)))
                continue
            if master.endswith("__conb_1"):
                lines.append(f"(define-fun {self.symbol(side, current)} () Bool {'true' if pin == 'HI' else 'false'})")
                continue
            scope = {}
            for input_pin, input_net in cells[name]["pins"].items():
                if self.directions[master].get(input_pin) == "INPUT":
                    scope[input_pin] = self.symbol(side, input_net)
                    stack.append(input_net)
            lines.append((side, current, smt_expression(self.texts[master][pin], scope)))
        return lines

    def equal(self, new_net, old_net, limit=3000):
        lines = []
        seen = set()
        leaves = set()
        self.cone("new", new_net, lines, seen, leaves)
        self.cone("old", old_net, lines, seen, leaves)
        if len(lines) > limit:
            return False
        text = []
        names = {}
        for key, symbol in sorted(leaves):
            names.setdefault(key, []).append(symbol)
        for key, symbols in names.items():
            text.append(f"(declare-const {symbols[0]} Bool)")
            for symbol in symbols[1:]:
                text.append(f"(define-fun {symbol} () Bool {symbols[0]})")
        text += [line for line in lines if isinstance(line, str)]
        text += [f"(declare-const {self.symbol(line[0], line[1])} Bool)" for line in lines if not isinstance(line, str)]
        text += [f"(assert (= {self.symbol(line[0], line[1])} {line[2]}))" for line in lines if not isinstance(line, str)]
        text.append(f"(assert (not (= {self.symbol('new', new_net)} {self.symbol('old', old_net)})))")
        text.append("(check-sat)")
        result = subprocess.run(["z3", "-in", "-T:60"], input="\n".join(text), capture_output=True, text=True)
        answer = result.stdout.strip()
        if answer not in ("sat", "unsat"):
            sys.exit(f"patch cones: the solver gave no answer for {new_net} against {old_net}: {answer} {result.stderr}")
        return answer == "unsat"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--registers", required=True, help="file with one changed register instance a line")
    parser.add_argument("--reference", help="the start's netlist, written from its layout, whose logic the cones may reuse")
    parser.add_argument("--liberty", help="cell functions, needed with --reference")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    directions = lef_directions(args.lef)
    cells, inputs = read_netlist(args.netlist, args.top)
    if not cells:
        sys.exit(f"patch cones: no cells of {args.top} in {args.netlist}")

    # DRIVERS
    driver = {}
    for name, cell in cells.items():
        pins = directions.get(cell["master"])
        if pins is None:
            sys.exit(f"patch cones: no LEF for {cell['master']} ({name})")
        for pin, net in cell["pins"].items():
            if pins.get(pin) == "OUTPUT":
                if net in driver:
                    sys.exit(f"patch cones: net {net} has two drivers")
                driver[net] = (name, pin)

    def stop_of(netlist):
        def is_stop(name):
            master = netlist[name]["master"]
            return not master.startswith("sky130_fd_sc_hd__") or bool(STOP_PINS & set(directions[master]))
        return is_stop

    is_stop = stop_of(cells)

    # REUSE
    # A net of the new netlist whose logic the start's netlist already has ends the cone there.
    reuse = {}
    new_values = {}
    prover = None
    if args.reference:
        if not args.liberty:
            sys.exit("patch cones: --reference needs --liberty")
        functions, texts = liberty_functions(args.liberty)
        reference, reference_inputs = read_netlist(args.reference, args.top)
        if not reference:
            sys.exit(f"patch cones: no cells of {args.top} in {args.reference}")
        reference_stop = stop_of(reference)
        old_values = signatures(reference, reference_inputs, directions, functions, reference_stop)
        new_values = signatures(cells, inputs, directions, functions, is_stop)
        reference_driver = {}
        for name, cell in reference.items():
            for pin, net in cell["pins"].items():
                if directions[cell["master"]].get(pin) == "OUTPUT":
                    reference_driver[net] = (name, pin)
        for net in sorted(reference_driver):
            name, pin = reference_driver[net]
            value = old_values.get(net)
            if value is not None and value not in (0, ALL) and not reference_stop(name):
                candidates = reuse.setdefault(value, [])
                if len(candidates) < 4:
                    candidates.append(net)
        prover = Prover({"new": cells, "old": reference}, directions, texts,
                        {"new": is_stop, "old": reference_stop}, {"new": driver, "old": reference_driver})
    proofs = {"proved": 0, "refuted": 0}

    def reused(net):
        for candidate in reuse.get(new_values.get(net), []):
            if prover.equal(net, candidate):
                proofs["proved"] += 1
                return candidate
            proofs["refuted"] += 1
        return None

    registers = [line.split("#")[0].strip() for line in Path(args.registers).read_text().splitlines()]
    registers = [name for name in registers if name]
    if not registers:
        sys.exit("patch cones: no changed registers listed")

    # CONES
    gates = []
    gate_set = set()
    seen = set()
    leaves = {}
    targets = []
    for register in registers:
        if register not in cells:
            sys.exit(f"patch cones: register {register} is not in the netlist")
        cell = cells[register]
        if not is_stop(register):
            sys.exit(f"patch cones: {register} is not a register")
        for pin, net in sorted(cell["pins"].items()):
            if directions[cell["master"]].get(pin) != "INPUT" or pin in CONTROL_PINS:
                continue
            targets.append((register, pin, net))
            stack = [net]
            while stack:
                current = stack.pop()
                if current in seen or current in leaves:
                    continue
                if current in inputs:
                    leaves[current] = ("port", current, "")
                    continue
                if current not in driver:
                    sys.exit(f"patch cones: net {current} has no driver")
                source, source_pin = driver[current]
                if not is_stop(source) and new_values.get(current) in reuse:
                    match = reused(current)
                    if match is not None:
                        leaves[current] = ("net", match, "")
                        continue
                if is_stop(source):
                    leaves[current] = ("cell", source, source_pin)
                    continue
                seen.add(current)
                if source in gate_set:
                    continue
                gate_set.add(source)
                gates.append(source)
                for gate_pin, gate_net in sorted(cells[source]["pins"].items()):
                    if directions[cells[source]["master"]].get(gate_pin) == "INPUT":
                        stack.append(gate_net)

    # TCL DATA
    # Every net inside the cones gets a new name, and every leaf names the cell pin or port that drives it,
    # whose net in the layout is found by the cell's name.
    net_names = {}
    for index, net in enumerate(sorted(seen)):
        net_names[net] = f"patch_net_{index}"

    def reference(net):
        if net in net_names:
            return f"new {net_names[net]}"
        kind, source, pin = leaves[net]
        return f"{kind} {{{source}}} {pin}" if kind == "cell" else f"{kind} {{{source}}} {{}}"

    lines = []
    lines.append("set patch_gates {")
    for index, name in enumerate(gates):
        cell = cells[name]
        master_pins = directions[cell["master"]]
        pins = " ".join(f"{{{pin} {reference(net)}}}" for pin, net in sorted(cell["pins"].items())
                        if master_pins.get(pin) != "OUTPUT" or net in net_names)
        lines.append(f"  {{patch_{index} {cell['master']} {{{name}}} {{{pins}}}}}")
    lines.append("}")
    lines.append("set patch_targets {")
    for register, pin, net in targets:
        lines.append(f"  {{{{{register}}} {pin} {reference(net)}}}")
    lines.append("}")
    Path(args.out).write_text("\n".join(lines) + "\n")
    reused_count = sum(1 for leaf in leaves.values() if leaf[0] == "net")
    print(f"patch cones: {len(registers)} registers, {len(targets)} data pins, {len(gates)} gates, "
          f"{len(net_names)} nets inside, {len(leaves)} leaves, {reused_count} of them nets of the start's logic "
          f"({proofs['proved']} matches proved, {proofs['refuted']} refuted)")


if __name__ == "__main__":
    main()
