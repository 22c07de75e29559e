import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "misses"
TOOL = ROOT / "tools" / "check_misses.py"


def run(log):
    return subprocess.run([sys.executable, str(TOOL), "--list", str(CASES / "list.txt"), str(CASES / log)],
                          capture_output=True, text=True)


def test_listed_miss_passes_the_check():
    result = run("good.log")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "KNOWN MISS relock" in result.stdout


def test_unlisted_failure_fails():
    result = run("unlisted_failure.log")
    assert result.returncode == 1
    assert "newbug failed and is not a known miss" in result.stdout


def test_unfinished_run_fails():
    result = run("no_closing.log")
    assert result.returncode != 0
    assert "no closing" in result.stderr


def test_listed_miss_that_passes_fails():
    result = run("listed_passes.log")
    assert result.returncode == 1
    assert "take it off the list" in result.stdout


def test_listed_miss_with_another_failure_fails():
    result = run("other_reason.log")
    assert result.returncode == 1
    assert "not with the listed 'relock timing broken'" in result.stdout


def test_listed_miss_that_times_out_fails():
    result = run("timed_out.log")
    assert result.returncode == 1
    assert "timed out after 1800 s" in result.stdout


def test_list_without_expected_failure_is_refused():
    result = subprocess.run([sys.executable, str(TOOL), "--list", str(CASES / "list_no_failure.txt"),
                             str(CASES / "good.log")], capture_output=True, text=True)
    assert result.returncode != 0
    assert "scenario | failure it shows | reason" in result.stderr


def run_netlist(log):
    return subprocess.run([sys.executable, str(TOOL), "--netlist", "--list", str(CASES / "list_netlist.txt"),
                           str(CASES / log)], capture_output=True, text=True)


def test_netlist_run_takes_only_the_netlist_entries():
    result = run_netlist("netlist_good.log")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "KNOWN MISS netlist_smoke" in result.stdout


def test_netlist_run_with_an_unlisted_failure_fails():
    result = run_netlist("netlist_unlisted.log")
    assert result.returncode == 1
    assert "netlist_bad_candidate failed and is not a known miss" in result.stdout
    assert "netlist_smoke is listed as a known miss but passed" in result.stdout


def test_rtl_run_leaves_the_netlist_entries_out():
    result = subprocess.run([sys.executable, str(TOOL), "--list", str(CASES / "list_netlist.txt"),
                             str(CASES / "good.log")], capture_output=True, text=True)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "netlist_smoke" not in result.stdout
