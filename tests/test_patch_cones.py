import os
import re
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A/libs.ref/sky130_fd_sc_hd"
LEF = KIT / "lef/sky130_fd_sc_hd.lef"
LIBERTY = KIT / "lib/sky130_fd_sc_hd__tt_025C_1v80.lib"

pytestmark = pytest.mark.skipif(not LEF.exists(), reason="no sky130_fd_sc_hd views in PDK_ROOT")


def flop(name, d, q):
    return f"  sky130_fd_sc_hd__dfxtp_1 {name} (\n    .CLK(clk),\n    .D({d}),\n    .Q({q})\n  );\n"


def gate(master, name, pins):
    body = ",\n".join(f"    .{pin}({net})" for pin, net in pins)
    return f"  sky130_fd_sc_hd__{master} {name} (\n{body}\n  );\n"


def netlist(cells):
    return "module top (clk);\n  input clk;\n" + "".join(cells) + "endmodule\n"


# Leaves: registers a and b, and b0 to b15, whose AND is 1 on one random pattern in 65,536.
LEAVES = [flop(name, f"{name}_d", f"{name}_q") for name in ["a", "b"] + [f"b{index}" for index in range(16)]]


def wide_and(prefix):
    cells = []
    for group in range(4):
        inputs = [f"b{4 * group + index}_q" for index in range(4)]
        cells.append(gate("and4_1", f"{prefix}_and{group}", list(zip("ABCD", inputs)) + [("X", f"{prefix}_w{group}")]))
    cells.append(gate("and4_1", f"{prefix}_all", [("A", f"{prefix}_w0"), ("B", f"{prefix}_w1"), ("C", f"{prefix}_w2"),
                                                   ("D", f"{prefix}_w3"), ("X", f"{prefix}_rare")]))
    return cells


def run(tmp_path, new_cells, old_cells):
    (tmp_path / "new.v").write_text(netlist(LEAVES + new_cells))
    (tmp_path / "old.v").write_text(netlist(LEAVES + old_cells))
    (tmp_path / "registers.txt").write_text("target\n")
    result = subprocess.run(
        [sys.executable, str(ROOT / "flow/patch_cones.py"), "--netlist", str(tmp_path / "new.v"), "--top", "top",
         "--lef", str(LEF), "--registers", str(tmp_path / "registers.txt"), "--reference", str(tmp_path / "old.v"),
         "--liberty", str(LIBERTY), "--out", str(tmp_path / "cones.tcl")],
        capture_output=True, text=True)
    assert result.returncode == 0, result.stderr
    summary = re.search(r"(\d+) gates.*?(\d+) of them nets of the start's logic \((\d+) matches proved, (\d+) refuted\)",
                        result.stdout)
    assert summary, result.stdout
    return [int(value) for value in summary.groups()], (tmp_path / "cones.tcl").read_text()


def test_equal_logic_is_reused(tmp_path):
    new = [gate("nand2_1", "n1", [("A", "a_q"), ("B", "b_q"), ("Y", "x")]),
           gate("inv_1", "n2", [("A", "x"), ("Y", "y")]),
           flop("target", "y", "t_q")]
    old = [gate("nand2_1", "o1", [("A", "b_q"), ("B", "a_q"), ("Y", "kept")]),
           gate("inv_1", "o2", [("A", "kept"), ("Y", "other")]),
           flop("target", "other", "t_q")]
    (gates, reused, proved, refuted), cones = run(tmp_path, new, old)
    assert reused >= 1 and proved >= 1
    assert "net {" in cones


def test_rare_difference_is_refuted(tmp_path):
    # The new cone differs from the start's net only when all sixteen b bits are 1, which the random
    # patterns miss, so only the proof keeps the start's net from standing in for it.
    new = wide_and("n") + [gate("xor2_1", "n_x", [("A", "a_q"), ("B", "n_rare"), ("X", "x")]),
                           flop("target", "x", "t_q")]
    old = [gate("buf_1", "o_buf", [("A", "a_q"), ("X", "copy")]),
           flop("target", "copy", "t_q")]
    (gates, reused, proved, refuted), cones = run(tmp_path, new, old)
    assert refuted >= 1
    assert "n_x" in cones and "net {copy}" not in cones
