import subprocess
import sys
from pathlib import Path

import pytest

from layout_snippets import LEF, layout

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "utilization.py"

# 40 logic cells (800 um2), a tie cell (4 um2) and a memory (800 um2) in a core of 4,000 um2
CELLS = [("u_logic_%d" % index, "logic") for index in range(40)] + [
    ("u_tie", "tie"), ("u_sram", "memory"), ("fill_0", "filler"), ("fill_1", "filler"), ("diode_0", "diode")]


def run(tmp_path, text, lef=LEF):
    (tmp_path / "cells.lef").write_text(lef)
    (tmp_path / "top.def").write_text(text)
    return subprocess.run([sys.executable, str(SCRIPT), "--def", str(tmp_path / "top.def"),
                           "--lef", str(tmp_path / "cells.lef")], capture_output=True, text=True)


def figures(stdout):
    return {line.split()[0]: line.split()[1:] for line in stdout.splitlines()}


def test_areas_and_utilization(tmp_path):
    result = run(tmp_path, layout(CELLS))
    assert result.returncode == 0, result.stderr
    found = figures(result.stdout)
    assert found["standard_cells"] == ["41", "area_um2", "804.0"]
    assert found["macros"] == ["1", "area_um2", "800.0"]
    assert found["fill_cells"] == ["2", "area_um2", "4.0"]
    assert found["antenna_cells"] == ["1", "area_um2", "4.0"]
    assert found["core_um"] == ["100.00", "x", "40.00", "area_um2", "4000.0"]
    assert found["utilization_pct"] == ["40.10"]


def test_escaped_names_are_read(tmp_path):
    result = run(tmp_path, layout([("gen_bank\\[0\\].u_bank.u_reg", "logic")]))
    assert result.returncode == 0, result.stderr
    assert figures(result.stdout)["standard_cells"] == ["1", "area_um2", "20.0"]


def test_master_without_lef_fails(tmp_path):
    result = run(tmp_path, layout(CELLS + [("u_stranger", "sg13g2_nand4_1")]))
    assert result.returncode == 1
    assert "u_stranger" in result.stderr


def test_layout_without_rows_fails(tmp_path):
    result = run(tmp_path, layout(CELLS, rows=False))
    assert result.returncode == 1
    assert "no placement rows" in result.stderr


def test_row_site_without_lef_fails(tmp_path):
    result = run(tmp_path, layout(CELLS), lef=LEF.replace("SITE unit", "SITE other").replace("END unit", "END other"))
    assert result.returncode == 1
    assert "site unit" in result.stderr


def test_unparsed_component_fails(tmp_path):
    text = layout(CELLS).replace("    - u_tie tie + PLACED ( 25000 5000 ) N ;", "    u_tie tie ;")
    assert "    u_tie tie ;" in text
    result = run(tmp_path, text)
    assert result.returncode == 1
    assert "unparsed component" in result.stderr


def test_truncated_components_fail(tmp_path):
    text = layout(CELLS)
    result = run(tmp_path, text[:text.index("    - u_sram")])
    assert result.returncode == 1
    assert "no END" in result.stderr


def test_component_count_other_than_the_header_fails(tmp_path):
    result = run(tmp_path, layout(CELLS).replace("COMPONENTS %d ;" % len(CELLS), "COMPONENTS %d ;" % (len(CELLS) + 1)))
    assert result.returncode == 1
    assert "components read" in result.stderr


@pytest.mark.parametrize("missing", ["def", "lef"])
def test_missing_file_fails(tmp_path, missing):
    (tmp_path / "cells.lef").write_text(LEF)
    (tmp_path / "top.def").write_text(layout(CELLS))
    (tmp_path / ("top.def" if missing == "def" else "cells.lef")).unlink()
    result = subprocess.run([sys.executable, str(SCRIPT), "--def", str(tmp_path / "top.def"),
                             "--lef", str(tmp_path / "cells.lef")], capture_output=True, text=True)
    assert result.returncode == 1
    assert "No such file" in result.stderr
