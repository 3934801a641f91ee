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


# Spares used by a metal-only change
USED = CASES / "used.csv"
REACH = {"reach_from": "u_core.*", "reach_masters": "SDFHx1_ASAP7_75t_R,ICGx1_ASAP7_75t_R"}


def test_used_spares_marked_in_the_table_pass():
    result = run(CASES / "used.def", CASES / "good.csv", used=str(USED))
    assert result.returncode == 0, result.stdout
    assert "used spares: 2 in 2 groups" in result.stdout
    assert "used: g01  spare_g01_nand2_0        NAND2xp5   u_core.status_next" in result.stdout
    assert "used: g02  spare_g02_sdfh_0         SDFHx1     u_core.status" in result.stdout
    assert verdict(result).startswith("SPARES PASS: 2 groups of 37 cells, exactly their masters, 2 used spares")


def test_used_layout_without_the_table_fails_as_in_release_1_2():
    result = run(CASES / "used.def", CASES / "good.csv")
    assert result.returncode == 1
    assert "fault: spare_g01_nand2_0 A is on net n_state, not on its group's tie net spare_g01_tie_lo" in result.stdout
    assert "fault: output QN of spare_g02_sdfh_0 is connected to net status (PIN status)" in result.stdout


def test_spare_off_its_tie_net_but_not_marked_used_fails(tmp_path):
    table = edited(tmp_path, "used.csv", (",u_core.status_next\n", ",\n"))
    result = run(CASES / "used.def", CASES / "good.csv", used=str(table))
    assert result.returncode == 1
    assert verdict(result).startswith("SPARES FAIL: spare_g01_nand2_0 A is on net n_state, not on its group's tie "
                                      "net spare_g01_tie_lo, but the spare is not marked used")
    assert ("fault: output Y of spare_g01_nand2_0 is connected to net n_status_next (spare_g02_sdfh_0 D), "
            "but the spare is not marked used") in result.stdout


def test_used_spare_still_tied_fails(tmp_path):
    table = edited(tmp_path, "used.csv", ("spare_g01_inv_1,INVx1_ASAP7_75t_R,8.586,4.860,0.162,0.270,"
                                          "spare_g01_tie_lo,g01,grid,\n",
                                          "spare_g01_inv_1,INVx1_ASAP7_75t_R,8.586,4.860,0.162,0.270,"
                                          "spare_g01_tie_lo,g01,grid,u_core.ready_n\n"))
    result = run(CASES / "used.def", CASES / "good.csv", used=str(table))
    assert result.returncode == 1
    assert verdict(result).startswith("SPARES FAIL: used spare spare_g01_inv_1 (u_core.ready_n) has every input "
                                      "on a tie net")
    assert "fault: used spare spare_g01_inv_1 (u_core.ready_n) drives no load" in result.stdout


def test_used_spare_on_its_groups_tiehi_counts_as_tied(tmp_path):
    layout = edited(tmp_path, "used.def", ("( spare_g01_inv_1 A ) ", ""), ("( spare_g02_sdfh_0 SE ) ", ""),
                    ("    - status ", "    - n_one ( spare_g01_tiehi H ) ( spare_g01_inv_1 A ) + USE SIGNAL ;\n"
                                     "    - n_ready ( spare_g01_inv_1 Y ) ( spare_g02_sdfh_0 SE ) + USE SIGNAL ;\n"
                                     "    - status "))
    table = edited(tmp_path, "used.csv", ("spare_g01_tie_lo,g01,grid,\nspare_g01_inv_0", "spare_g01_tie_lo,g01,grid,"
                                          "u_core.one\nspare_g01_inv_0"),
                   ("spare_g01_tie_lo,g01,grid,\nspare_g01_buf_0", "spare_g01_tie_lo,g01,grid,u_core.ready_n\n"
                                                                   "spare_g01_buf_0"))
    result = run(layout, CASES / "good.csv", used=str(table))
    assert result.returncode == 1
    assert verdict(result) == "SPARES FAIL: used spare spare_g01_inv_1 (u_core.ready_n) has every input on a tie net"


def test_used_spare_with_an_open_output_fails(tmp_path):
    table = edited(tmp_path, "used.csv", (",u_core.status\n", ",\n"))
    result = run(CASES / "functional_tie.def", CASES / "good.csv", used=str(table))
    assert result.returncode == 1
    assert verdict(result) == "SPARES FAIL: used spare spare_g01_nand2_0 (u_core.status_next) drives no load"


def test_table_of_the_change_that_moves_a_spare_fails(tmp_path):
    table = edited(tmp_path, "used.csv",
                   ("spare_g01_inv_1,INVx1_ASAP7_75t_R,8.586,", "spare_g01_inv_1,INVx1_ASAP7_75t_R,8.640,"))
    result = run(CASES / "used.def", CASES / "good.csv", used=str(table))
    assert result.returncode == 1
    assert f"fault: spare_g01_inv_1 differs from the spare table in x_um in {table}" in result.stdout


def test_table_of_the_change_without_the_use_column_fails():
    result = run(CASES / "used.def", CASES / "good.csv", used=str(CASES / "good.csv"))
    assert result.returncode == 1
    assert verdict(result).startswith("SPARES FAIL: the spare table")
    assert verdict(result).endswith("group,region,use")


# Reach of free spares from chosen flops
def test_reach_from_flops_to_free_spares_is_printed():
    result = run(CASES / "used.def", CASES / "good.csv", used=str(USED), **REACH)
    assert result.returncode == 0, result.stdout
    assert "reach is Manhattan, from cell centre to cell centre" in result.stdout
    assert ("reach from u_core.*: 1 flops, farthest u_core.flop_0 is 14.98 um from the nearest of 3 free SDFHx1, "
            "spare_g01_sdfh_1") in result.stdout
    assert ("reach from u_core.*: 1 flops, farthest u_core.flop_0 is 21.49 um from the nearest of 1 free ICGx1, "
            "spare_g02_icg") in result.stdout


def test_reach_skips_used_spares(tmp_path):
    table = edited(tmp_path, "used.csv", ("spare_g01_tie_lo,g01,grid,\nspare_g01_hb4_0", "spare_g01_tie_lo,g01,grid,"
                                          "u_core.shadow\nspare_g01_hb4_0"),
                   (",0.972,0.270,spare_g02_tie_lo,g02,ahb_registers,", ",0.972,0.270,spare_g02_tie_lo,g02,"
                                                                        "ahb_registers,u_core.gate"))
    result = run(CASES / "used.def", CASES / "good.csv", used=str(table), **REACH)
    assert result.returncode == 1
    assert "free SDFHx1, spare_g01_sdfh_0" in result.stdout
    assert "fault: no free ICGx1 is placed, so the reach from u_core.* is not measured" in result.stdout


def test_reach_from_a_pattern_without_flops_fails():
    result = run(CASES / "good.def", CASES / "good.csv", reach_from="u_none.*",
                 reach_masters="SDFHx1_ASAP7_75t_R")
    assert result.returncode == 1
    assert verdict(result) == "SPARES FAIL: no placed flop matches u_none.*, so its reach is not measured"


def test_reach_without_masters_fails():
    result = run(CASES / "good.def", CASES / "good.csv", reach_from="u_core.*")
    assert result.returncode == 1
    assert verdict(result) == "SPARES FAIL: --reach-from and --reach-masters go together"
