"""Scan chain check of check_floorplan.py on small layouts."""

import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "scripts"))

import check_floorplan  # noqa: E402

LEF = """MACRO SDFH
  CLASS CORE ;
  SIZE 1.0 BY 0.27 ;
  PIN CLK DIRECTION INPUT ; USE CLOCK ; END CLK
  PIN D DIRECTION INPUT ; USE SIGNAL ; END D
  PIN SE DIRECTION INPUT ; USE SIGNAL ; END SE
  PIN SI DIRECTION INPUT ; USE SIGNAL ; END SI
  PIN QN DIRECTION OUTPUT ; USE SIGNAL ; END QN
END SDFH
MACRO TIELO
  CLASS CORE ;
  SIZE 0.5 BY 0.27 ;
  PIN L DIRECTION OUTPUT ; USE SIGNAL ; END L
END TIELO
"""

HEADER = "instance,master,x_um,y_um,width_um,height_um,tie_net,group,region,use\n"
SPARE = "spare_g01_sdfh_0"


def layout(tmp_path, spliced):
    """Sixteen chains of one flop each (chain 15 on fabric_clk) and one spare flop, which is either
    tied off or spliced between the fabric chain's flop and scan_out[15]."""
    components = ["- flop_%d SDFH + PLACED ( 0 0 ) N" % index for index in range(16)]
    components += ["- %s SDFH + PLACED ( 0 0 ) N" % SPARE, "- spare_g01_tielo TIELO + PLACED ( 0 0 ) N"]
    pins = ["- core_clk + NET core_clk + DIRECTION INPUT", "- fabric_clk + NET fabric_clk + DIRECTION INPUT",
            "- scan_en + NET scan_en + DIRECTION INPUT"]
    nets = {"core_clk": ["( PIN core_clk )"], "fabric_clk": ["( PIN fabric_clk )", "( %s CLK )" % SPARE],
            "scan_en": ["( PIN scan_en )", "( %s SE )" % SPARE], "tie": ["( spare_g01_tielo L )", "( %s D )" % SPARE]}
    for index in range(16):
        pins += ["- scan_in[%d] + NET si_%d + DIRECTION INPUT" % (index, index),
                 "- scan_out[%d] + NET so_%d + DIRECTION OUTPUT" % (index, index)]
        nets["core_clk" if index < 15 else "fabric_clk"].append("( flop_%d CLK )" % index)
        nets["scan_en"].append("( flop_%d SE )" % index)
        nets["si_%d" % index] = ["( PIN scan_in[%d] )" % index, "( flop_%d SI )" % index]
        nets["so_%d" % index] = ["( flop_%d QN )" % index, "( PIN scan_out[%d] )" % index]
    if spliced:
        nets["so_15"] = ["( flop_15 QN )", "( %s SI )" % SPARE]
        nets["spare_out"] = ["( %s QN )" % SPARE, "( PIN scan_out[15] )"]
    else:
        nets["tie"].append("( %s SI )" % SPARE)
    text = ["VERSION 5.8 ;", "DESIGN t ;", "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 1000 1000 ) ;",
            "COMPONENTS %d ;" % len(components)] + [line + " ;" for line in components] + ["END COMPONENTS"]
    text += ["PINS %d ;" % len(pins)] + [line + " ;" for line in pins] + ["END PINS"]
    text += ["NETS %d ;" % len(nets)] + ["- %s %s ;" % (name, " ".join(ends)) for name, ends in nets.items()]
    text += ["END NETS", "END DESIGN"]
    path = tmp_path / ("spliced.def" if spliced else "tied.def")
    path.write_text("\n".join(text) + "\n")
    lef = tmp_path / "cells.lef"
    lef.write_text(LEF)
    return check_floorplan.Def(str(path)), check_floorplan.Lef([str(lef)])


def table(tmp_path, use):
    path = tmp_path / "spare_table.csv"
    path.write_text(HEADER + "%s,SDFH,0,0,1,0.27,tie,g01,grid,%s\n" % (SPARE, use)
                    + "spare_g01_tielo,TIELO,0,0,0.5,0.27,,g01,grid,\n")
    return check_floorplan.spare_uses(str(path))


def chains(capsys, placed, lef, uses=None):
    report = check_floorplan.Report()
    check_floorplan.check_chains(report, placed, lef, "spare_", uses)
    return report.failures, capsys.readouterr().out


def test_free_spare_off_the_chains(tmp_path, capsys):
    failures, out = chains(capsys, *layout(tmp_path, spliced=False))
    assert failures == 0, out
    assert "16 flops, 1 spare flops off the chains" in out


def test_spliced_spare_without_table_fails(tmp_path, capsys):
    failures, out = chains(capsys, *layout(tmp_path, spliced=True))
    assert failures == 1
    assert "chain 15 holds the spare flop %s" % SPARE in out


def test_used_spare_on_the_chain(tmp_path, capsys):
    placed, lef = layout(tmp_path, spliced=True)
    failures, out = chains(capsys, placed, lef, table(tmp_path, "INT_STATUS[5]"))
    assert failures == 0, out
    assert "17 flops, 0 spare flops off the chains, 1 used spare flops on them" in out


def test_used_spare_left_off_the_chain_fails(tmp_path, capsys):
    placed, lef = layout(tmp_path, spliced=False)
    failures, out = chains(capsys, placed, lef, table(tmp_path, "INT_STATUS[5]"))
    assert failures == 1
    assert "1 scan flops in no chain, such as %s" % SPARE in out


def test_spliced_spare_marked_free_fails(tmp_path, capsys):
    placed, lef = layout(tmp_path, spliced=True)
    failures, out = chains(capsys, placed, lef, table(tmp_path, ""))
    assert failures == 1
    assert "chain 15 holds the spare flop %s" % SPARE in out


def test_spare_missing_from_table_fails(tmp_path, capsys):
    placed, lef = layout(tmp_path, spliced=True)
    failures, out = chains(capsys, placed, lef, {"other_spare": "x"})
    assert failures == 1
    assert "spare flop %s is not in the spare table" % SPARE in out
