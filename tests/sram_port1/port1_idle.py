import argparse
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

MACROS = ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8"]
CORNERS = {"tt": (25, 1.80), "ss": (100, 1.60), "ff": (-40, 1.95)}
LIMIT = 0.1
STOP = 40e-9
# The replica bit line of an idle port is left to itself, so it is held low, then high.
RBL_STEP = 20e-9

# Storage nodes of the kit's DFF for a stored value of 1; an inverted entry holds the complement.
# Both latches are set, so either one may be the one that holds while the clock rests.
FLOP_CELL = "sky130_fd_bd_sram__openram_dff"
FLOP_NODES = {"a_11_624#": False, "a_n8_115#": True, "ON": False, "Q": True}


class CheckError(Exception):
    pass


# NETLIST
def read_subcircuits(path):
    subcircuits = {}
    current = None
    logical = []
    for raw in path.read_text().splitlines():
        if raw.startswith("+") and logical:
            logical[-1] += " " + raw[1:]
        else:
            logical.append(raw)
    for line in logical:
        words = line.split()
        if not words:
            continue
        keyword = words[0].lower()
        if keyword == ".subckt":
            current = {"name": words[1], "ports": [word for word in words[2:] if "=" not in word],
                       "lines": [line], "instances": []}
            subcircuits[words[1].lower()] = current
        elif current is not None:
            current["lines"].append(line)
            if keyword.startswith(".ends"):
                current = None
            elif keyword.startswith("x"):
                nodes = [word for word in words[1:] if "=" not in word]
                current["instances"].append({"name": words[0], "nodes": nodes[:-1], "cell": nodes[-1]})
    return subcircuits


def dependencies(subcircuits, name, found):
    if name.lower() in found:
        return
    found[name.lower()] = subcircuits[name.lower()]
    for instance in subcircuits[name.lower()]["instances"]:
        cell = instance["cell"].lower()
        if cell in subcircuits:
            dependencies(subcircuits, cell, found)
        elif not cell.startswith("sky130_fd_pr__"):
            raise CheckError(f"subcircuit {instance['cell']} used by {name} is not in the netlist")


def port_control(subcircuits, macro):
    top = subcircuits.get(macro.lower())
    if top is None:
        raise CheckError(f"no subcircuit {macro} in the netlist")
    users = [instance for instance in top["instances"] if {"clk1", "csb1"} <= set(instance["nodes"])]
    if len(users) != 1:
        raise CheckError(f"{len(users)} instances of {macro} connect to both clk1 and csb1, expected one")
    instance = users[0]
    control = subcircuits.get(instance["cell"].lower())
    if control is None:
        raise CheckError(f"port-1 control subcircuit {instance['cell']} is not defined in the netlist")
    if len(control["ports"]) != len(instance["nodes"]):
        raise CheckError(f"{instance['name']} has {len(instance['nodes'])} nodes, {control['name']} "
                         f"{len(control['ports'])} ports")
    ports = dict(zip(instance["nodes"], control["ports"]))
    for net in ("vccd1", "vssd1"):
        if net not in ports:
            raise CheckError(f"{instance['name']} does not connect to {net}")
    nets = {"clk": "clk1", "csb": "csb1", "vdd": "vccd1", "gnd": "vssd1"}
    for port in ("wl_en", "s_en", "p_en_bar", "rbl_bl"):
        if port not in control["ports"]:
            raise CheckError(f"{control['name']} has no port {port}")
        nets[port] = instance["nodes"][control["ports"].index(port)]
    return instance, control, nets, ports["csb1"]


def select_flop(subcircuits, control, csb_port):
    chain = []
    cell, node = control, csb_port
    while any(instance["cell"].lower() in subcircuits for instance in cell["instances"]):
        loads = [instance for instance in cell["instances"] if node in instance["nodes"]]
        if len(loads) != 1:
            raise CheckError(f"{node} in {cell['name']} drives {len(loads)} instances, expected the select flop alone")
        load = loads[0]
        child = subcircuits.get(load["cell"].lower())
        if child is None:
            raise CheckError(f"{node} in {cell['name']} reaches {load['cell']}, not a subcircuit of the netlist")
        chain.append((load, child))
        cell, node = child, child["ports"][load["nodes"].index(node)]
    if cell["name"] != FLOP_CELL:
        raise CheckError(f"the select register is {cell['name']}, not {FLOP_CELL}, whose storage nodes are known")
    if node != "D":
        raise CheckError(f"csb reaches pin {node} of {FLOP_CELL}, not D")
    nets = {net for instance in cell["instances"] for net in instance["nodes"]}
    missing = [node for node in FLOP_NODES if node not in nets]
    if missing:
        raise CheckError(f"{FLOP_CELL} has no node {', '.join(missing)}")
    return chain


def node_path(chain, node):
    # A port node exists only under the name of the net it connects to one level up.
    depth = len(chain)
    while depth > 0 and node in chain[depth - 1][1]["ports"]:
        instance, cell = chain[depth - 1]
        node = instance["nodes"][cell["ports"].index(node)]
        depth -= 1
    return ".".join(["x1"] + [instance["name"].lower() for instance, cell in chain[:depth]] + [node.lower()])


# RTL TIES
def rtl_ties(files):
    ties = {}
    for path in files:
        text = Path(path).read_text()
        for macro in MACROS:
            connection = re.search(rf"\b{macro}\s+\w+\s*\((.*?)\);", text, re.S)
            if connection:
                levels = {}
                for pin in ("clk1", "csb1"):
                    match = re.search(rf"\.{pin}\s*\(\s*1'b([01])\s*\)", connection.group(1))
                    if not match:
                        raise CheckError(f"{path}: {pin} of {macro} is not tied to a constant")
                    levels[pin] = "high" if match.group(1) == "1" else "low"
                ties[macro] = levels
    missing = [macro for macro in MACROS if macro not in ties]
    if missing:
        raise CheckError(f"no wrapper instantiates {', '.join(missing)}")
    return ties


# TESTBENCH
def write_bench(folder, macro, instance, nets, chain, levels, corner, stored):
    temperature, vdd = CORNERS[corner]
    volts = {"high": vdd, "low": 0.0}
    lines = [f"* {macro} port-1 control, clk1 {levels['clk1']}, csb1 {levels['csb1']}, "
             f"select register holds {stored}, {corner} {temperature} C {vdd} V",
             f".lib {os.environ['PDK_ROOT']}/sky130A/libs.tech/combined/sky130.lib.spice {corner}",
             ".include control.sp",
             f".temp {temperature}",
             f"Vvdd {nets['vdd']} 0 {vdd}",
             f"Vgnd {nets['gnd']} 0 0",
             f"Vclk {nets['clk']} 0 {volts[levels['clk1']]}",
             f"Vcsb {nets['csb']} 0 {volts[levels['csb1']]}",
             f"Vrbl {nets['rbl_bl']} 0 PWL(0 0 {RBL_STEP:g} 0 {RBL_STEP + 0.2e-9:g} {vdd})",
             f"x1 {' '.join(instance['nodes'])} {instance['cell']}"]
    for node, follows in FLOP_NODES.items():
        lines.append(f".ic v({node_path(chain, node)})={vdd if follows == bool(stored) else 0.0}")
    lines += [f".tran 0.05n {STOP:g}",
              f".meas tran cs FIND v(x1.cs) AT={STOP:g}",
              f".meas tran wl_en_max MAX v({nets['wl_en']}) FROM=0 TO={STOP:g}",
              f".meas tran s_en_max MAX v({nets['s_en']}) FROM=0 TO={STOP:g}",
              f".meas tran p_en_bar_low FIND v({nets['p_en_bar']}) AT={RBL_STEP - 1e-9:g}",
              f".meas tran p_en_bar_high FIND v({nets['p_en_bar']}) AT={STOP:g}",
              ".end"]
    name = f"{levels['clk1']}_{corner}_register{stored}"
    (folder / f"{name}.sp").write_text("\n".join(lines) + "\n")
    return name


# SIMULATION
MEASUREMENTS = ("cs", "wl_en_max", "s_en_max", "p_en_bar_low", "p_en_bar_high")


def simulate(ngspice, folder, name):
    log = folder / f"{name}.log"
    with open(log, "w") as output:
        try:
            run = subprocess.run([ngspice, "-b", f"{name}.sp"], cwd=folder, stdout=output,
                                 stderr=subprocess.STDOUT, timeout=600,
                                 env=dict(os.environ, OMP_NUM_THREADS="1"))
        except subprocess.TimeoutExpired:
            raise CheckError(f"{log}: ngspice did not finish in 600 s")
    text = log.read_text()
    # ngspice drops an initial condition on an unknown node with a warning and runs on.
    for message in ("IC on non-existent node", "Error", "error:", "failed"):
        if message in text:
            line = next(line for line in text.splitlines() if message in line)
            raise CheckError(f"{log}: {line.strip()}")
    if run.returncode != 0:
        raise CheckError(f"{log}: ngspice exit {run.returncode}")
    values = {}
    for key in MEASUREMENTS:
        match = re.search(rf"^{key}\s*=\s*([-+]?[0-9.]+(?:e[-+]?[0-9]+)?)\b", text, re.M | re.I)
        if match is None:
            raise CheckError(f"{log}: no measurement {key}")
        values[key] = float(match.group(1))
    return values


def main():
    parser = argparse.ArgumentParser(description="Port-1 enables of the SRAM macros with port 1 tied off, "
                                     "simulated from the kit's netlist for either state of the select register")
    levels = parser.add_mutually_exclusive_group(required=True)
    levels.add_argument("--rtl", nargs="+", help="wrappers whose clk1 and csb1 ties set the levels")
    levels.add_argument("--clock", choices=["high", "low"], help="clk1 level, with csb1 high")
    parser.add_argument("--corners", nargs="+", choices=list(CORNERS), default=list(CORNERS))
    parser.add_argument("--out", default="build/sram_port1")
    parser.add_argument("--ngspice", default="ngspice")
    parser.add_argument("--jobs", type=int, default=2)
    args = parser.parse_args()

    try:
        # INPUTS
        ngspice = shutil.which(args.ngspice)
        if ngspice is None:
            raise CheckError(f"{args.ngspice} not found")
        if not os.environ.get("PDK_ROOT"):
            raise CheckError("PDK_ROOT is not set")
        kit = Path(os.environ["PDK_ROOT"]) / "sky130A"
        models = kit / "libs.tech/combined/sky130.lib.spice"
        if not models.is_file():
            raise CheckError(f"no model library {models}")
        if args.rtl:
            ties = rtl_ties(args.rtl)
        else:
            ties = {macro: {"clk1": args.clock, "csb1": "high"} for macro in MACROS}

        # EXTRACTION
        runs = []
        for macro in MACROS:
            netlist = kit / f"libs.ref/sky130_sram_macros/spice/{macro}.spice"
            if not netlist.is_file():
                raise CheckError(f"no netlist {netlist}")
            subcircuits = read_subcircuits(netlist)
            instance, control, nets, csb = port_control(subcircuits, macro)
            chain = select_flop(subcircuits, control, csb)
            if "cs" not in {net for item in control["instances"] for net in item["nodes"]}:
                raise CheckError(f"{control['name']} has no net cs")
            needed = {}
            dependencies(subcircuits, control["name"], needed)
            folder = Path(args.out) / macro
            if folder.exists():
                shutil.rmtree(folder)
            folder.mkdir(parents=True)
            text = [f"* {control['name']} and the {len(needed) - 1} subcircuits below it, from {netlist}"]
            for subcircuit in needed.values():
                text += subcircuit["lines"] + [""]
            (folder / "control.sp").write_text("\n".join(text))
            register = ".".join(load["name"] for load, cell in chain)
            print(f"{macro}: {instance['name']} ({control['name']}) takes clk1 and csb1, "
                  f"select register {register} ({FLOP_CELL}), {len(needed)} subcircuits")
            for corner in args.corners:
                for stored in (0, 1):
                    name = write_bench(folder, macro, instance, nets, chain, ties[macro], corner, stored)
                    runs.append((macro, corner, stored, folder, name))

        # SIMULATION
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            results = list(pool.map(lambda run: simulate(ngspice, run[3], run[4]), runs))

        # FORCED STATE
        # The two register states must reach cs as opposite rails, or the initial condition did not hold.
        for macro in MACROS:
            for corner in args.corners:
                cs = sorted(values["cs"] for run, values in zip(runs, results) if run[:2] == (macro, corner))
                vdd = CORNERS[corner][1]
                if cs[0] > LIMIT * vdd or cs[1] < (1 - LIMIT) * vdd:
                    raise CheckError(f"{macro} {corner}: the two register states give cs {cs[0]:.2f} and "
                                     f"{cs[1]:.2f} V, not both rails")
    except CheckError as error:
        print(f"SRAM PORT1 ERROR: {error}")
        return 2

    # VERDICT
    failures = []
    for (macro, corner, stored, folder, name), values in zip(runs, results):
        temperature, vdd = CORNERS[corner]
        problems = [f"{port} reaches {values[port + '_max']:.2f} V" for port in ("wl_en", "s_en")
                    if values[port + "_max"] >= LIMIT * vdd]
        print(f"{macro} {corner} clk1 {ties[macro]['clk1']}, register {stored} (cs {values['cs']:.2f} V): "
              f"wl_en max {values['wl_en_max']:.3f} V, s_en max {values['s_en_max']:.3f} V, "
              f"p_en_bar {values['p_en_bar_low']:.2f}/{values['p_en_bar_high']:.2f} V (rbl_bl low/high)"
              f"{'  FAIL' if problems else ''}")
        failures += [f"{macro} {corner} clk1 {ties[macro]['clk1']}, register {stored}: {problem}"
                     for problem in problems]
    limit = f"below {LIMIT:g} VDD"
    if failures:
        for failure in failures:
            print(f"  {failure}")
        print(f"SRAM PORT1 FAIL: {len(failures)} enables not {limit}")
        return 1
    print(f"SRAM PORT1 PASS: wl_en and s_en stay {limit} for either register state, "
          f"{len(MACROS)} macros, corners {' '.join(args.corners)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
