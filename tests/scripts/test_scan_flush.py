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


# Spare flops of release 1.2
SPARES = "SCAN_FLUSH_FLAGS=--spare-prefix spare_"


def test_spare_flops_off_the_chains_pass(tmp_path):
    result = flush(CASES / "spares.v", tmp_path, SPARES)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "spare flops: 2 named spare_*, off the chains, CLK, SE, SI and D tied low" in result.stdout
    assert "SCAN FLUSH PASS: 16 chains, 21 scan flops, 2 spare flops off the chains" in result.stdout


def test_spare_flops_without_the_option_are_missing_from_the_chains(tmp_path):
    result = flush(CASES / "spares.v", tmp_path)
    assert result.returncode != 0
    assert "SCAN FLUSH FAIL: 2 scan flops are on no chain, such as spare_g01_sdfh_0" in result.stdout


def test_spare_flop_on_a_chain_fails(tmp_path):
    result = flush(CASES / "spare_on_chain.v", tmp_path, SPARES)
    assert result.returncode != 0
    assert "SCAN FLUSH FAIL: spare flop spare_g01_sdfh_1 is on chain 3" in result.stdout


def test_spare_flop_with_a_live_clock_fails(tmp_path):
    result = flush(CASES / "spare_clock_untied.v", tmp_path, SPARES)
    assert result.returncode != 0
    assert "SCAN FLUSH FAIL: spare flop spare_g01_sdfh_0: CLK is on core_clk, not tied low" in result.stdout


def test_spare_option_without_spare_flops_fails(tmp_path):
    result = flush(CASES / "good.v", tmp_path, SPARES)
    assert result.returncode != 0
    assert "SCAN FLUSH FAIL: no flop is named spare_*" in result.stdout


# Spare flops used by a metal-only change
USED = f"SCAN_FLUSH_FLAGS=--spare-prefix spare_ --used {CASES / 'used.csv'}"


def free_table(tmp_path):
    table = tmp_path / "free.csv"
    table.write_text((CASES / "used.csv").read_text().replace(",u_a.status\n", ",\n"))
    return table


def test_used_spare_flop_on_its_chain_passes(tmp_path):
    result = flush(CASES / "used.v", tmp_path, USED)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "free spare flops: 1 named spare_*, off the chains, CLK, SE, SI and D tied low" in result.stdout
    assert "used spare flops: 1 on the chains (chain 3: 1 (spare_g01_sdfh_1))" in result.stdout
    assert ("SCAN FLUSH PASS: 16 chains, 22 scan flops, 1 used spare flops on the chains, "
            "1 free spare flops off the chains") in result.stdout


def test_used_spare_flop_off_the_chains_fails(tmp_path):
    result = flush(CASES / "used_off_chain.v", tmp_path, USED)
    assert result.returncode != 0
    assert "SCAN FLUSH FAIL: used spare flop spare_g01_sdfh_1 (u_a.status) is on no chain" in result.stdout


def test_spare_flop_on_a_chain_but_not_marked_used_fails(tmp_path):
    result = flush(CASES / "used.v", tmp_path,
                   f"SCAN_FLUSH_FLAGS=--spare-prefix spare_ --used {free_table(tmp_path)}")
    assert result.returncode != 0
    assert ("SCAN FLUSH FAIL: spare flop spare_g01_sdfh_1 is on chain 3, and the spare table does not mark it used"
            in result.stdout)


def test_used_spare_flop_with_its_clock_still_tied_fails(tmp_path):
    result = flush(CASES / "spare_on_chain.v", tmp_path, USED)
    assert result.returncode != 0
    assert "SCAN FLUSH FAIL: chains [3] mix clocks" in result.stdout


def test_used_table_without_spare_prefix_fails(tmp_path):
    result = flush(CASES / "used.v", tmp_path, f"SCAN_FLUSH_FLAGS=--used {CASES / 'used.csv'}")
    assert result.returncode != 0
    assert "SCAN FLUSH FAIL: --used needs --spare-prefix" in result.stdout
