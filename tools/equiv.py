import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

top = os.environ["DESIGN_TOP"]
rtl_files = os.environ["RTL_FILES"].split()
netlist = Path(os.environ["EQUIV_NETLIST"]).resolve(strict=True)
stages = Path(os.environ["EQUIV_STAGES"]).resolve(strict=True)
threads = os.environ.get("THREADS", "4")
clocks = [clock["port"] for clock in json.load(open("design.json"))["clocks"]]

# WORKING FOLDER
# eqcheck refuses a path through a symbolic link and inputs in its working folder, so it runs in the
# real folder and every input is copied one level below it.
folder = Path(os.environ["EQUIV_DIR"]).resolve()
inputs = folder / "in"
shutil.rmtree(inputs, ignore_errors=True)
inputs.mkdir(parents=True)
for name in ("job.yaml", "report.json", "eqcheck.log"):
    (folder / name).unlink(missing_ok=True)

# LIBRARIES
kit = Path(os.environ["PDK_ROOT"]).resolve() / "sky130A" / "libs.ref"
sram_names = ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8"]
libraries = [kit / "sky130_fd_sc_hd" / "lib" / "sky130_fd_sc_hd__ss_100C_1v60.lib"]
libraries += [kit / "sky130_sram_macros" / "lib" / f"{name}_TT_1p8V_25C.lib" for name in sram_names]

# SCAN
# The netlist is compared in functional mode, with scan_en held low. The scan outputs are driven only
# once the chains are stitched, so they are taken off the reference and off a copy of the netlist.
scan_outputs = ["scan_out"]
constants = {"scan_en": 0}

# REFERENCE
reference = inputs / "ref.v"
findings = inputs / "findings.txt"
command = ["gatesyn", "ref", "--top", top, "-o", str(reference), "--findings", str(findings)]
for library in libraries:
    command += ["--lib", str(library)]
for port in scan_outputs:
    command += ["--remove-port", port]
subprocess.run(command + rtl_files, check=True)

for line in findings.read_text().splitlines():
    if line.split(" ", 1)[0] in ("x", "z", "undriven", "full_case", "parallel_case", "stop"):
        print(f"reference finding: {line}")

# NETLIST
text = netlist.read_text()
header, bracket, body = text.partition(");")
opening = header.index("(")
ports = [port.strip() for port in header[opening + 1:].split(",")]
missing = [port for port in scan_outputs if port not in ports]
if missing:
    sys.exit(f"{netlist}: no port {', '.join(missing)} to take off")
header = header[:opening + 1] + ",\n    ".join(port for port in ports if port not in scan_outputs)
for port in scan_outputs:
    body, count = re.subn(rf"^(\s*)output(\s+\[\d+:\d+\])?\s+{port};", rf"\1wire\2 {port};", body, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"{netlist}: no output declaration of {port}")
(inputs / "net.v").write_text(header + bracket + body)

shutil.copytree(stages, inputs / "stages")

# JOB
# golden_x keeps its default, so an x of the RTL (the findings above) is never taken for whatever value
# the netlist gives. Registers are free in mode replace. With several clocks control_rule is off, so
# glitches on clocks and resets are not looked for.
def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"

job = [
    "input_paths:",
    "  - ['in/ref.v', 'in/ref.v.boxes']",
    "  - ['in/net.v', 'in/ref.v.boxes']",
    f"verilog_design1_top: '{top}'",
    f"verilog_design2_top: '{top}'",
    f"liberty_files: {quoted(libraries)}",
    "mode: replace",
    "coarse_cells: true",
    f"clock: {quoted(clocks)}",
    "control_rule: off",
    "constants: {" + ", ".join(f"{name}: {value}" for name, value in constants.items()) + "}",
    "hints: ['in/stages']",
    "report_json: report.json",
    "log_file: eqcheck.log",
    f"threads: {threads}",
    "budget_wall_s: 240",
]
(folder / "job.yaml").write_text("\n".join(job) + "\n")

# PROOF
# Only exit 0 is a proof: 1 is a difference, 2 no answer, and 3 to 5 a refused or failed run.
try:
    result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=folder, timeout=300)
except subprocess.TimeoutExpired:
    sys.exit("equivalence: no answer within 300 s")
print(f"equivalence: exit {result.returncode}")
sys.exit(result.returncode)
