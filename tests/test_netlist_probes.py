import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "netlist"
TOOL = ROOT / "tools" / "netlist_probes.py"


def run(netlist, tmp_path):
    output = tmp_path / "netlist_probes.svh"
    result = subprocess.run([sys.executable, str(TOOL), str(CASES / netlist), str(output)],
                            capture_output=True, text=True)
    return result, output


def test_forces_reach_the_driving_nets(tmp_path):
    result, output = run("aliases.v", tmp_path)
    assert result.returncode == 0, result.stderr
    text = output.read_text()
    assert text.count("always @(hold_lock_forced[") == 64
    assert text.count("always @(hold_type_forced[") == 64
    # whole-vector aliases on the left side, bit aliases on the right side
    assert "force dut.\\u_link_left.hold_a [16] = 1'b0;" in text
    assert "force dut.\\u_link_left.hold_b [268] = 1'b0;" in text
    assert "force dut.\\u_link_right.hold_a_16  = 1'b0;" in text
    assert "force dut.\\u_link_right.hold_a_q [29] = 1'b0;" in text
    assert "force dut.\\u_link_right.hold_b [152] = 1'b0;" in text
    assert "dut.hold_" not in text


def test_constant_bit_is_refused(tmp_path):
    result, output = run("constant_bit.v", tmp_path)
    assert result.returncode == 1
    assert "is the constant 1'h1" in result.stderr
    assert not output.exists()


def test_missing_net_is_refused(tmp_path):
    result, output = run("no_right_side.v", tmp_path)
    assert result.returncode == 1
    assert "has no net hold_b_r" in result.stderr
    assert not output.exists()


def test_net_without_cells_is_refused(tmp_path):
    result, output = run("unused_net.v", tmp_path)
    assert result.returncode == 1
    assert "hold_b_l[16] reaches \\u_link_left.hold_b [16], which no cell uses" in result.stderr
    assert not output.exists()
