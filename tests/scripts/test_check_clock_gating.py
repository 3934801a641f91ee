import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "check_clock_gating.py"
CASES = ROOT / "tests" / "cases" / "clock_gating"


def run(name, *options):
    return subprocess.run([sys.executable, str(SCRIPT), str(CASES / name), *options], capture_output=True, text=True)


def test_ninety_percent_through_buffers_and_nested_gates_passes():
    result = run("ninety.v")
    assert result.returncode == 0
    assert "CLOCK GATING PASS: 90.00% of 10 flops" in result.stdout


def test_eighty_percent_fails_and_lists_modules():
    result = run("eighty.v")
    assert result.returncode == 1
    assert "CLOCK GATING FAIL: 80.00%" in result.stdout
    assert "u_odd" in result.stdout and "logic AND2x2_ASAP7_75t_R" in result.stdout
    assert "u_sync" in result.stdout and "port clock" in result.stdout


def test_undriven_clock_fails():
    assert run("undriven_clock.v").returncode == 1


def test_netlist_without_flops_fails():
    assert run("no_flops.v").returncode == 1


def test_missing_netlist_fails():
    assert run("absent.v").returncode == 1


# Spare flops of release 1.2
SPARES = ("--spare-prefix", "spare_")


def test_spare_flops_count_as_ungated_and_the_share_without_them_is_printed():
    result = run("spares.v", *SPARES)
    assert result.returncode == 0, result.stdout
    assert "spare flops 2, named spare_* with the clock tied low, counted as ungated" in result.stdout
    assert "without the spare flops: 100.00% of 18 flops behind a clock gate" in result.stdout
    assert "CLOCK GATING PASS: 90.00% of 20 flops behind a clock gate, spare flops counted as ungated" in result.stdout
    assert "module" not in result.stdout


def test_share_with_spare_flops_is_judged():
    result = run("ninety_spares.v", *SPARES)
    assert result.returncode == 1
    assert "without the spare flops: 90.00% of 10 flops" in result.stdout
    assert "CLOCK GATING FAIL: 75.00% of 12 flops behind a clock gate, spare flops counted as ungated" in result.stdout
    assert "spare_g01" not in result.stdout and "u_sync" in result.stdout


def test_spare_flops_without_the_option_are_ordinary_flops():
    result = run("ninety_spares.v")
    assert result.returncode == 1
    assert "CLOCK GATING FAIL: 75.00% of 12 flops behind a clock gate, at least 90% required" in result.stdout
    assert "spare_g01_sdfh_0, spare_g01_sdfh_1  (clock from logic TIELOx1_ASAP7_75t_R)" in result.stdout


def test_spare_flop_with_a_live_clock_fails():
    result = run("spare_clock_live.v", *SPARES)
    assert result.returncode == 1
    assert "CLOCK GATING FAIL: the clock of spare flop spare_g01_sdfh_0 is on clock, not tied low" in result.stdout


def test_spare_option_without_spare_flops_fails():
    result = run("ninety.v", *SPARES)
    assert result.returncode == 1
    assert "CLOCK GATING FAIL: no flop is named spare_*" in result.stdout


# Spare flops used by a metal-only change
USED = ("--spare-prefix", "spare_", "--used", str(CASES / "used.csv"))


def test_used_spare_flop_behind_a_gate_counts_as_gated():
    result = run("used.v", *USED)
    assert result.returncode == 0, result.stdout
    assert "free spare flops 1, named spare_* with the clock tied low, counted as ungated" in result.stdout
    assert "used spare flops 1, counted as any other flop: 1 behind a clock gate (spare_g01_sdfh_0)" in result.stdout
    assert "without the free spare flops: 100.00% of 19 flops behind a clock gate" in result.stdout
    assert ("CLOCK GATING PASS: 95.00% of 20 flops behind a clock gate, free spare flops counted as ungated"
            in result.stdout)


def test_clocked_spare_flop_not_marked_used_fails(tmp_path):
    table = tmp_path / "free.csv"
    table.write_text((CASES / "used.csv").read_text().replace(",u_regs.status\n", ",\n"))
    result = run("used.v", "--spare-prefix", "spare_", "--used", str(table))
    assert result.returncode == 1
    assert ("CLOCK GATING FAIL: the clock of spare flop spare_g01_sdfh_0 is on gated, not tied low, "
            "and the spare table does not mark it used") in result.stdout


def test_used_spare_flop_with_its_clock_still_tied_fails():
    result = run("spares.v", *USED)
    assert result.returncode == 1
    assert ("CLOCK GATING FAIL: used spare flop spare_g01_sdfh_0 (u_regs.status) has its clock tied low"
            in result.stdout)


def test_used_table_without_spare_prefix_fails():
    result = run("used.v", "--used", str(CASES / "used.csv"))
    assert result.returncode == 1
    assert "CLOCK GATING FAIL: --used needs --spare-prefix" in result.stdout


def test_used_table_naming_a_cell_missing_from_the_netlist_fails(tmp_path):
    table = tmp_path / "extra.csv"
    table.write_text((CASES / "used.csv").read_text()
                     + "spare_g01_sdfh_2,SDFHx1_ASAP7_75t_R,10.800,5.130,1.350,0.270,spare_g01_tie_lo,g01,grid,\n")
    result = run("used.v", "--spare-prefix", "spare_", "--used", str(table))
    assert result.returncode == 1
    assert "CLOCK GATING FAIL: spare_g01_sdfh_2 of the spare table is not in the netlist" in result.stdout
