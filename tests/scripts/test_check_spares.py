import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "check_spares.py"
CASES = ROOT / "tests" / "cases" / "spares"

GROUP = ("INVx1_ASAP7_75t_R=2,BUFx2_ASAP7_75t_R=2,NAND2xp5_ASAP7_75t_R=2,NOR2xp33_ASAP7_75t_R=2,"
         "AND2x2_ASAP7_75t_R=1,XOR2xp5_ASAP7_75t_R=1,AOI22xp5_ASAP7_75t_R=1,OAI21xp5_ASAP7_75t_R=1,"
         "SDFHx1_ASAP7_75t_R=2,HB4xp67_ASAP7_75t_R=2,TIELOx1_ASAP7_75t_R=1,TIEHIx1_ASAP7_75t_R=1")
FIGURES = {"--reach-um": "20", "--group": GROUP, "--dense-group-extra": "ICGx1_ASAP7_75t_R=1",
           "--groups": "2", "--region-min": "grid=1,ahb_registers=1"}


def run(layout, table, **changes):
    figures = dict(FIGURES)
    figures.update({f"--{key.replace('_', '-')}": value for key, value in changes.items()})
    command = [sys.executable, str(SCRIPT), "--def", str(layout), "--lef", str(CASES / "cells.lef"),
               "--table", str(table)]
    for option, value in figures.items():
        command += [option, value]
    return subprocess.run(command, capture_output=True, text=True)


def edited(tmp_path, name, *replacements):
    """A copy of a case file with each (old, new) pair replaced wherever it occurs."""
    text = (CASES / name).read_text()
    for old, new in replacements:
        assert old in text
        text = text.replace(old, new)
    copy = tmp_path / name
    copy.write_text(text)
    return copy


def verdict(result):
    return result.stdout.strip().splitlines()[-1]


# Good case
def test_two_groups_within_reach_pass():
    result = run(CASES / "good.def", CASES / "good.csv")
    assert result.returncode == 0, result.stdout
    assert "SPARES PASS: 2 groups of 37 cells" in verdict(result)
    assert "groups per region: grid 1, ahb_registers 1," in result.stdout
    assert "INVx1 4," in result.stdout and "ICGx1 1," in result.stdout
    assert "farthest u_core.nand_0 at (45.14, 14.71) is 19.82 um from group g02" in result.stdout


# Ties and outputs
def test_spare_input_on_a_logic_net_fails():
    result = run(CASES / "functional_tie.def", CASES / "good.csv")
    assert result.returncode == 1
    assert verdict(result) == ("SPARES FAIL: spare_g01_nand2_0 B is on net n_data, "
                               "not on its group's tie net spare_g01_tie_lo")


def test_spare_input_on_another_groups_tie_fails(tmp_path):
    layout = edited(tmp_path, "good.def", ("( spare_g02_inv_0 A ) ", ""),
                    ("( spare_g01_inv_0 A )", "( spare_g01_inv_0 A ) ( spare_g02_inv_0 A )"))
    result = run(layout, CASES / "good.csv")
    assert result.returncode == 1
    assert "fault: spare_g02_inv_0 A is on net spare_g01_tie_lo, not on its group's tie net spare_g02_tie_lo" \
        in result.stdout
    assert "fault: tie net spare_g01_tie_lo of group g01 also reaches spare_g02_inv_0 A" in result.stdout


def test_unconnected_spare_input_fails(tmp_path):
    layout = edited(tmp_path, "good.def", ("( spare_g02_icg SE )", ""))
    result = run(layout, CASES / "good.csv")
    assert result.returncode == 1
    assert verdict(result) == "SPARES FAIL: spare_g02_icg SE is not connected, not tied to spare_g02_tie_lo"


def test_connected_spare_output_fails(tmp_path):
    layout = edited(tmp_path, "good.def",
                    ("( u_core.nand_0 B ) + USE", "( u_core.nand_0 B ) ( spare_g01_inv_0 Y ) + USE"))
    result = run(layout, CASES / "good.csv")
    assert result.returncode == 1
    assert verdict(result).startswith("SPARES FAIL: output Y of spare_g01_inv_0 is connected to net n_data")


def test_connected_tiehi_output_fails(tmp_path):
    layout = edited(tmp_path, "good.def",
                    ("( u_core.nand_0 A ) + USE", "( u_core.nand_0 A ) ( spare_g02_tiehi H ) + USE"))
    result = run(layout, CASES / "good.csv")
    assert result.returncode == 1
    assert verdict(result).startswith("SPARES FAIL: output H of spare_g02_tiehi is connected to net n_state")


def test_tie_net_named_otherwise_than_the_table_fails(tmp_path):
    table = edited(tmp_path, "good.csv", ("spare_g01_tie_lo", "spare_g01_tie"))
    result = run(CASES / "good.def", table)
    assert result.returncode == 1
    assert verdict(result) == "SPARES FAIL: spare_g01_tielo drives net spare_g01_tie_lo, the table names spare_g01_tie"


# Masters and groups
def test_group_missing_a_master_fails():
    result = run(CASES / "missing_master.def", CASES / "missing_master.csv")
    assert result.returncode == 1
    assert verdict(result) == "SPARES FAIL: group g02 (ahb_registers) has 0 XOR2xp5, expected 1"


def test_dense_group_without_clock_gate_fails(tmp_path):
    table = edited(tmp_path, "good.csv", (",g01,grid", ",g01,tone_scheduler"))
    result = run(CASES / "good.def", table, region_min="ahb_registers=1")
    assert result.returncode == 1
    assert verdict(result) == "SPARES FAIL: group g01 (tone_scheduler) has 0 ICGx1, expected 1"


def test_grid_group_with_clock_gate_fails(tmp_path):
    table = edited(tmp_path, "good.csv", (",g02,ahb_registers", ",g02,grid"))
    result = run(CASES / "good.def", table, region_min="grid=1")
    assert result.returncode == 1
    assert verdict(result) == "SPARES FAIL: group g02 (grid) has 1 ICGx1, expected 0"


def test_group_count_and_region_minimum_fail():
    result = run(CASES / "good.def", CASES / "good.csv", groups="3", region_min="ahb_registers=2")
    assert result.returncode == 1
    assert "fault: 2 groups, 3 planned" in result.stdout
    assert "fault: groups in ahb_registers: 1, at least 2 planned" in result.stdout


def test_unset_group_count_fails():
    result = run(CASES / "good.def", CASES / "good.csv", groups="0")
    assert result.returncode == 1
    assert verdict(result) == "SPARES FAIL: the planned number of groups is not set (--groups 0)"


# Table against the layout
def test_row_at_another_place_fails(tmp_path):
    table = edited(tmp_path, "good.csv",
                   ("spare_g01_inv_1,INVx1_ASAP7_75t_R,8.586,", "spare_g01_inv_1,INVx1_ASAP7_75t_R,8.640,"))
    result = run(CASES / "good.def", table)
    assert result.returncode == 1
    assert verdict(result) == ("SPARES FAIL: spare_g01_inv_1 is at (8.586, 4.860) in the DEF "
                               "and at (8.640, 4.860) in the table")


def test_row_with_another_size_fails(tmp_path):
    table = edited(tmp_path, "good.csv", ("spare_g01_inv_1,INVx1_ASAP7_75t_R,8.586,4.860,0.162,",
                                          "spare_g01_inv_1,INVx1_ASAP7_75t_R,8.586,4.860,0.216,"))
    result = run(CASES / "good.def", table)
    assert result.returncode == 1
    assert verdict(result) == "SPARES FAIL: spare_g01_inv_1 is 0.162 x 0.270 um, the table says 0.216 x 0.270"


def test_unplaced_spare_fails(tmp_path):
    layout = edited(tmp_path, "good.def", ("INVx1_ASAP7_75t_R + SOURCE USER + FIXED ( 8586 4860 ) N ;",
                                           "INVx1_ASAP7_75t_R + SOURCE USER ;"))
    result = run(layout, CASES / "good.csv")
    assert result.returncode == 1
    assert verdict(result) == "SPARES FAIL: spare_g01_inv_1 is not placed in the DEF"


def test_group_with_two_tie_nets_in_the_table_fails(tmp_path):
    table = edited(tmp_path, "good.csv", ("0.270,spare_g01_tie_lo,g01,grid\nspare_g01_tiehi",
                                          "0.270,spare_g02_tie_lo,g01,grid\nspare_g01_tiehi"))
    result = run(CASES / "good.def", table)
    assert result.returncode == 1
    assert "fault: group g01 names the tie nets spare_g01_tie_lo, spare_g02_tie_lo" in result.stdout


def test_group_without_its_tielo_fails(tmp_path):
    layout = edited(tmp_path, "good.def",
                    ("    - spare_g01_tielo TIELOx1_ASAP7_75t_R + SOURCE USER + FIXED ( 8100 4860 ) N ;\n", ""),
                    ("( spare_g01_tielo L ) ", ""))
    table = edited(tmp_path, "good.csv", ("spare_g01_tielo,TIELOx1_ASAP7_75t_R,8.100,4.860,0.162,0.270,"
                                          "spare_g01_tie_lo,g01,grid\n", ""))
    result = run(layout, table)
    assert result.returncode == 1
    assert "fault: group g01 (grid) has 0 TIELOx1, expected 1" in result.stdout
    assert "fault: group g01 has 0 TIELO cells in the DEF, so its tie net is not checked" in result.stdout


def test_row_with_another_master_fails(tmp_path):
    table = edited(tmp_path, "good.csv", ("spare_g01_inv_1,INVx1_ASAP7_75t_R", "spare_g01_inv_1,INVx2_ASAP7_75t_R"))
    result = run(CASES / "good.def", table)
    assert result.returncode == 1
    assert "fault: spare_g01_inv_1 is INVx1_ASAP7_75t_R in the DEF and INVx2_ASAP7_75t_R in the table" \
        in result.stdout


def test_spare_missing_from_the_table_fails(tmp_path):
    table = edited(tmp_path, "good.csv", ("spare_g01_hb4_1,HB4xp67_ASAP7_75t_R,11.772,5.130,0.378,0.270,"
                                          "spare_g01_tie_lo,g01,grid\n", ""))
    result = run(CASES / "good.def", table)
    assert result.returncode == 1
    assert "fault: spare_g01_hb4_1 is in the DEF but not in the spare table" in result.stdout
    assert "fault: group g01 (grid) has 1 HB4xp67, expected 2" in result.stdout


def test_table_without_its_header_fails(tmp_path):
    table = edited(tmp_path, "good.csv", ("instance,master,", "name,master,"))
    result = run(CASES / "good.def", table)
    assert result.returncode == 1
    assert verdict(result).startswith("SPARES FAIL: the spare table")


# Reach
def test_cell_beyond_reach_fails():
    result = run(CASES / "beyond_reach.def", CASES / "good.csv")
    assert result.returncode == 1
    assert verdict(result) == ("SPARES FAIL: u_core.far_0 is 22.33 um from the nearest group (g01), "
                               "beyond the reach of 20 um")


def test_macro_filler_and_tap_are_not_measured():
    result = run(CASES / "good.def", CASES / "good.csv", reach_um="19.9")
    assert result.returncode == 0, result.stdout
    result = run(CASES / "good.def", CASES / "good.csv", reach_um="19.8")
    assert result.returncode == 1
    assert "u_core.nand_0 is 19.82 um from the nearest group (g02)" in verdict(result)


# Inputs that cannot be read
def test_missing_def_fails():
    result = run(CASES / "absent.def", CASES / "good.csv")
    assert result.returncode == 1
    assert verdict(result).startswith("SPARES FAIL: cannot read the DEF")


def test_missing_table_fails():
    result = run(CASES / "good.def", CASES / "absent.csv")
    assert result.returncode == 1
    assert verdict(result).startswith("SPARES FAIL: cannot read the spare table")
