"""Tests of mutant_draws.py with a stand-in signoff command."""

import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "mutant_draws.py"

STAND_IN = """#!/bin/sh
# stand-in: writes a mutants table unless the seed is 2
out=""; seed=""
while [ $# -gt 0 ]; do
  case "$1" in --out) out="$2"; shift;; --seed) seed="$2"; shift;; esac; shift
done
[ "$seed" = "$BAD_SEED" ] && exit 1
mkdir -p "$out/mutants"
printf 'number,draw,verdict,run,change\\n0,all,caught,test=a,x\\n1,all,survived,,y\\n2,control,caught,test=b,z\\n' \\
  > "$out/mutants/mutants.csv"
"""


def run(tmp_path, modules, bad_seed="0", first_seed=None):
    bin_dir = tmp_path / "bin"
    bin_dir.mkdir(exist_ok=True)
    stand_in = bin_dir / "signoff"
    stand_in.write_text(STAND_IN)
    stand_in.chmod(0o755)
    env = dict(os.environ, PATH="%s:%s" % (bin_dir, os.environ["PATH"]), BAD_SEED=bad_seed)
    command = [sys.executable, str(SCRIPT), "--config", "signoff/ldl_preprocessor.toml", "--seeds", "2",
               "--out", str(tmp_path / "out")]
    for module in modules:
        command += ["--module", module]
    if first_seed is not None:
        command += ["--first-seed", str(first_seed)]
    return subprocess.run(command, capture_output=True, text=True, env=env)


def test_sums_the_draws(tmp_path):
    result = run(tmp_path, ["ldl_gram_accumulator"])
    assert result.returncode == 0, result.stdout + result.stderr
    assert "total: all caught 2, all survived 2, control caught 2" in result.stdout
    config = (tmp_path / "out" / "restricted.toml").read_text()
    assert 'module = "ldl_ahb_regs"' in config
    assert 'module = "ldl_gram_accumulator"' not in config


def test_two_modules(tmp_path):
    result = run(tmp_path, ["ldl_ahb_regs", "ldl_config_queue"])
    assert result.returncode == 0, result.stdout + result.stderr
    config = (tmp_path / "out" / "restricted.toml").read_text()
    assert "draws restricted to ldl_ahb_regs, ldl_config_queue" in config
    assert 'module = "ldl_ahb_regs"' not in config
    assert 'module = "ldl_config_queue"' not in config
    assert 'module = "ldl_gram_accumulator"' in config
    assert 'module = "ldl_status_cdc"' in config


def test_unknown_second_module_fails(tmp_path):
    result = run(tmp_path, ["ldl_ahb_regs", "ldl_config_queues"])
    assert result.returncode == 1
    assert "MUTANT DRAWS FAIL: ldl_config_queues is not a module" in result.stdout
    assert not (tmp_path / "out" / "restricted.toml").exists()


def test_unknown_module_fails(tmp_path):
    result = run(tmp_path, ["no_such_module"])
    assert result.returncode == 1
    assert "MUTANT DRAWS FAIL" in result.stdout


def test_draw_without_table_fails(tmp_path):
    result = run(tmp_path, ["ldl_gram_accumulator"], bad_seed="2")
    assert result.returncode == 1
    assert "seed 2: no mutants.csv" in result.stdout
    assert "MUTANT DRAWS FAIL" in result.stdout


def test_first_seed(tmp_path):
    result = run(tmp_path, ["ldl_ahb_regs"], first_seed=2)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "seed 1:" not in result.stdout
    assert "total: all caught 1, all survived 1, control caught 1" in result.stdout


def test_first_seed_beyond_the_last_fails(tmp_path):
    result = run(tmp_path, ["ldl_ahb_regs"], first_seed=3)
    assert result.returncode == 1
    assert "MUTANT DRAWS FAIL: first seed 3" in result.stdout


def test_modules_inside_a_child_of_the_top(tmp_path):
    result = run(tmp_path, ["ldl_update_lane", "ldl_recip_unit"])
    assert result.returncode == 0, result.stdout + result.stderr
    config = (tmp_path / "out" / "restricted.toml").read_text()
    for kept in ["ldl_gram_accumulator", "ldl_engine_sequencer", "ldl_context_file", "ldl_set_packer"]:
        assert 'module = "%s"' % kept in config
    # the engine holds the lanes, and the clock gate wrapper sits inside them
    for free in ["ldl_engine", "ldl_update_lane", "ldl_recip_unit", "ldl_clock_gate"]:
        assert 'module = "%s"' % free not in config


def write_table(folder, seed, rows):
    table = folder / ("seed_%d" % seed) / "mutants" / "mutants.csv"
    table.parent.mkdir(parents=True)
    table.write_text("number,draw,verdict,run,change\n" + "".join(rows))


def tally(folders, seeds=2):
    command = [sys.executable, str(SCRIPT), "--seeds", str(seeds), "--tally"] + [str(folder) for folder in folders]
    return subprocess.run(command, capture_output=True, text=True)


def test_tally_by_module(tmp_path):
    write_table(tmp_path / "a", 1, ["0,all,caught,test=a,\"../rtl/ldl_update_lane.sv:12: bit 1 inverted\"\n",
                                    "1,all,survived,,\"../rtl/ldl_recip_unit.sv:9: x stuck at 0\"\n"])
    write_table(tmp_path / "b", 2, ["0,all,survived,,\"../rtl/ldl_update_lane.sv:30: y stuck at 1\"\n",
                                    "1,control,caught,test=b,\"../rtl/ldl_update_lane.sv:31: z\"\n"])
    result = tally([tmp_path / "a", tmp_path / "b"])
    assert result.returncode == 0, result.stdout + result.stderr
    lines = result.stdout.splitlines()
    assert lines[0].split() == ["module", "draw", "caught", "survived"]
    assert ["ldl_recip_unit", "all", "0", "1"] in [line.split() for line in lines]
    assert ["ldl_update_lane", "all", "1", "1"] in [line.split() for line in lines]
    assert ["ldl_update_lane", "control", "1", "0"] in [line.split() for line in lines]
    assert "MUTANT TALLY: seeds 1 to 2, 4 mutants" in result.stdout


def test_tally_missing_seed_fails(tmp_path):
    write_table(tmp_path / "a", 1, ["0,all,caught,test=a,\"../rtl/ldl_update_lane.sv:12: x\"\n"])
    result = tally([tmp_path / "a"])
    assert result.returncode == 1
    assert "MUTANT TALLY FAIL: seeds without a table: [2]" in result.stdout


def test_tally_seed_twice_fails(tmp_path):
    row = ["0,all,caught,test=a,\"../rtl/ldl_update_lane.sv:12: x\"\n"]
    write_table(tmp_path / "a", 1, row)
    write_table(tmp_path / "a", 2, row)
    write_table(tmp_path / "b", 1, row)
    result = tally([tmp_path / "a", tmp_path / "b"])
    assert result.returncode == 1
    assert "MUTANT TALLY FAIL: seed 1 is in" in result.stdout
