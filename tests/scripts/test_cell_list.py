import os
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "cell_list.py"

# Exclusions stated by the specification, typed here to check the script's rules against them.
EXPECTED_EXCLUDED = {
    "sg13g2_and4_1", "sg13g2_and4_2", "sg13g2_nand4_1", "sg13g2_nor4_1", "sg13g2_nor4_2",
    "sg13g2_or4_1", "sg13g2_or4_2",
    "sg13g2_mux2_1", "sg13g2_mux4_1",
    "sg13g2_dlygate4sd1_1", "sg13g2_dlygate4sd2_1", "sg13g2_dlygate4sd3_1",
    "sg13g2_inv_8", "sg13g2_inv_16", "sg13g2_buf_8", "sg13g2_buf_16",
}


def run(out, *extra):
    return subprocess.run([sys.executable, str(SCRIPT), "--out", str(out), *extra],
                          capture_output=True, text=True)


def write_liberty(path, names):
    body = "".join(f"  cell ({name}) {{\n    area : 1.0;\n  }}\n" for name in names)
    path.write_text(f"library (test) {{\n{body}}}\n")
    return path


def kit_liberty():
    pdk_root = os.environ.get("PDK_ROOT")
    assert pdk_root, "PDK_ROOT must name the installed kits"
    liberty = (Path(pdk_root) / "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib"
               / "sg13g2_stdcell_slow_1p08V_125C.lib")
    assert liberty.is_file(), f"{liberty} is missing"
    return liberty


# INSTALLED LIBRARY

def test_installed_library(tmp_path):
    liberty = kit_liberty()
    result = run(tmp_path, "--liberty", str(liberty))
    assert result.returncode == 0, result.stderr

    approved = (tmp_path / "approved.txt").read_text().split()
    excluded = (tmp_path / "dont_use.txt").read_text().split()
    assert set(excluded) == EXPECTED_EXCLUDED
    assert len(approved) == 68
    assert not set(approved) & set(excluded)

    kit_cells = set()
    for line in liberty.read_text().splitlines():
        if line.strip().startswith("cell ("):
            kit_cells.add(line.split("(")[1].split(")")[0].strip().strip('"'))
    assert set(approved) | set(excluded) == kit_cells

    for kept in ("sg13g2_fill_1", "sg13g2_fill_8", "sg13g2_decap_4", "sg13g2_decap_8",
                 "sg13g2_antennanp", "sg13g2_mux2_2", "sg13g2_inv_4", "sg13g2_buf_4",
                 "sg13g2_slgcp_1", "sg13g2_sdfrbpq_1", "sg13g2_dllrq_1"):
        assert kept in approved


def test_default_liberty_comes_from_pdk_root(tmp_path):
    kit_liberty()
    result = run(tmp_path)
    assert result.returncode == 0, result.stderr
    assert set((tmp_path / "dont_use.txt").read_text().split()) == EXPECTED_EXCLUDED


# BAD INPUTS

def good_names():
    return ["sg13g2_and4_1", "sg13g2_mux2_1", "sg13g2_mux2_2", "sg13g2_dlygate4sd1_1",
            "sg13g2_inv_1", "sg13g2_inv_2", "sg13g2_inv_4", "sg13g2_buf_1", "sg13g2_buf_2",
            "sg13g2_buf_4", "sg13g2_fill_1"]


def test_small_library_passes(tmp_path):
    liberty = write_liberty(tmp_path / "small.lib", good_names())
    result = run(tmp_path / "out", "--liberty", str(liberty))
    assert result.returncode == 0, result.stderr
    excluded = (tmp_path / "out" / "dont_use.txt").read_text().split()
    assert excluded == sorted(["sg13g2_and4_1", "sg13g2_mux2_1", "sg13g2_dlygate4sd1_1",
                               "sg13g2_inv_2", "sg13g2_inv_4", "sg13g2_buf_2", "sg13g2_buf_4"])


@pytest.mark.parametrize("missing, message", [
    ("sg13g2_and4_1", "four-input"),
    ("sg13g2_dlygate4sd1_1", "delay cells"),
    ("sg13g2_buf_4", "buf: only 2 drives"),
])
def test_rule_that_matches_nothing_fails(tmp_path, missing, message):
    names = [name for name in good_names() if name != missing]
    liberty = write_liberty(tmp_path / "bad.lib", names)
    result = run(tmp_path / "out", "--liberty", str(liberty))
    assert result.returncode == 1
    assert message in result.stderr
    assert not (tmp_path / "out" / "approved.txt").exists()


def test_no_multiplexer_fails(tmp_path):
    names = [name for name in good_names() if "mux" not in name]
    liberty = write_liberty(tmp_path / "bad.lib", names)
    result = run(tmp_path / "out", "--liberty", str(liberty))
    assert result.returncode == 1
    assert "multiplexer" in result.stderr


def test_foreign_cell_fails(tmp_path):
    liberty = write_liberty(tmp_path / "bad.lib", good_names() + ["other_nand2_1"])
    result = run(tmp_path / "out", "--liberty", str(liberty))
    assert result.returncode == 1
    assert "other_nand2_1" in result.stderr


def test_empty_or_missing_library_fails(tmp_path):
    empty = tmp_path / "empty.lib"
    empty.write_text("library (empty) {\n}\n")
    assert run(tmp_path / "out", "--liberty", str(empty)).returncode == 1
    assert run(tmp_path / "out", "--liberty", str(tmp_path / "absent.lib")).returncode == 1
