import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases" / "scan_flush"


def flush(netlist, work, *settings):
    command = ["make", "-s", "--no-print-directory", "check-scan", f"CHECK_NETLIST={netlist}",
               f"CHECKS_DIR={work}", *settings]
    return subprocess.run(command, capture_output=True, text=True, cwd=ROOT)


def test_stitched_chains_pass(tmp_path):
    result = flush(CASES / "good.v", tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "SCAN FLUSH PASS: 16 chains, 21 scan flops" in result.stdout


def test_cut_scan_input_fails(tmp_path):
    result = flush(CASES / "cut_scan_input.v", tmp_path)
    assert result.returncode != 0
    assert "SCAN FLUSH FAIL: chain 1 stops after u_b.q_reg[0]" in result.stdout


def test_swapped_scan_inputs_fail(tmp_path):
    result = flush(CASES / "swapped_scan_inputs.v", tmp_path)
    assert result.returncode != 0
    assert "SCAN FLUSH FAIL: chain 0 from scan_in[0] comes out at scan_out[15]" in result.stdout


def test_clock_gate_without_scan_enable_fails_in_simulation(tmp_path):
    result = flush(CASES / "gate_scan_enable_cut.v", tmp_path)
    assert result.returncode != 0
    assert "SCAN FLUSH FAIL: chains [1] did not shift" in result.stdout


def test_flop_without_scan_enable_fails_in_simulation(tmp_path):
    result = flush(CASES / "flop_scan_enable_cut.v", tmp_path)
    assert result.returncode != 0
    assert "SCAN FLUSH FAIL: chains [7] did not shift" in result.stdout


def test_missing_netlist_fails(tmp_path):
    result = flush(CASES / "absent.v", tmp_path)
    assert result.returncode != 0
    assert "SCAN FLUSH FAIL" in result.stdout


def test_missing_simulator_fails(tmp_path):
    result = flush(CASES / "good.v", tmp_path, "SCAN_SIMULATOR=")
    assert result.returncode != 0
    assert "SCAN FLUSH FAIL: no simulator command given" in result.stdout
