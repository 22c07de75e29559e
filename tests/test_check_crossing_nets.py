import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "crossings"
TOOL = ROOT / "tools" / "check_crossing_nets.py"


def run(report):
    return subprocess.run([sys.executable, str(TOOL), str(CASES / "crossings.csv"), str(CASES / report)],
                          capture_output=True, text=True)


def test_good_report_passes():
    result = run("report_good.json")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "all listed and within budget" in result.stdout


def test_slow_hold_net_fails():
    result = run("report_slow_hold.json")
    assert result.returncode == 1
    assert "is 4.600 ns, budget 4.00 ns" in result.stdout


def test_unlisted_crossing_fails():
    result = run("report_unlisted.json")
    assert result.returncode == 1
    assert "unlisted crossing net q.status" in result.stdout


def test_crossing_from_logic_fails():
    result = run("report_logic_driver.json")
    assert result.returncode == 1
    assert "driven by logic cell" in result.stdout


def test_missing_section_fails():
    result = run("report_no_detail.json")
    assert result.returncode != 0
    assert "no detailed_net_timings" in result.stderr


def run_kinds(report):
    return subprocess.run([sys.executable, str(TOOL), str(CASES / "crossings_kinds.csv"), str(CASES / report)],
                          capture_output=True, text=True)


def test_reset_join_into_reset_pin_passes():
    result = run_kinds("report_reset_join.json")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "storage                          0      none       -" in result.stdout


def test_reset_row_on_data_pin_still_needs_register():
    result = run_kinds("report_reset_data.json")
    assert result.returncode == 1
    assert "driven by logic cell u_sync.rst_async_LUT4_Z" in result.stdout


def run_reference(sdf):
    command = [sys.executable, str(TOOL), str(CASES / "crossings_reference.csv"), str(CASES / "report_reference.json")]
    if sdf:
        command += ["--sdf", str(CASES / sdf)]
    return subprocess.run(command, capture_output=True, text=True)


def test_reference_row_judged_on_routed_net_and_insertion():
    # the report's 1.760 ns counts clock routing and clock-to-output; the SDF net is 0.600 ns
    result = run_reference("reference_good.sdf")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "CLKOS2 to g_side[0].crossing_toggle_TRELLIS_FF_Q/CLK 0.700 ns, budget 1.00 ns" in result.stdout
    assert "left crossing reference          1     0.600    1.50" in result.stdout


def test_reference_toggle_far_from_its_pll_fails():
    result = run_reference("reference_far_toggle.sdf")
    assert result.returncode == 1
    assert "crossing_toggle_TRELLIS_FF_Q/CLK is 3.615 ns, budget 1.00 ns" in result.stdout


def test_reference_long_routed_net_fails():
    result = run_reference("reference_long_net.sdf")
    assert result.returncode == 1
    assert "sample_rise_TRELLIS_FF_Q.M is 1.700 ns, budget 1.50 ns" in result.stdout


def test_reference_net_missing_from_sdf_fails():
    result = run_reference("reference_missing_net.sdf")
    assert result.returncode == 1
    assert "no INTERCONNECT into g_side[0].sample_rise_TRELLIS_FF_Q/M" in result.stdout


def test_reference_row_without_sdf_fails():
    result = run_reference(None)
    assert result.returncode == 1
    assert "which need --sdf" in result.stdout
