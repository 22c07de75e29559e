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
    assert text.count("always @(lane_held_unlocked[") == 32
    # whole-vector alias on the left side, bit aliases on the right side
    assert "force dut.\\u_proc_core.u_spy_playback.lane_word_out [16] = 1'b0;" in text
    assert "force dut.\\u_proc_core.u_spy_playback.lane_word_out [268] = 1'b0;" in text
    assert "force dut.\\u_proc_core.u_handoff_r.locked_0  = 1'b0;" in text
    assert "force dut.\\u_proc_core.u_handoff_r.word [29] = 1'b0;" in text
    assert "lane_word_l" not in text and "lane_word_r" not in text


def test_constant_bit_is_refused(tmp_path):
    result, output = run("constant_bit.v", tmp_path)
    assert result.returncode == 1
    assert "is the constant 1'h1" in result.stderr
    assert not output.exists()


def test_missing_net_is_refused(tmp_path):
    result, output = run("no_right_side.v", tmp_path)
    assert result.returncode == 1
    assert "has no net \\u_proc_core.lane_word_r" in result.stderr
    assert not output.exists()
