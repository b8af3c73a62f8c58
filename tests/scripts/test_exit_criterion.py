import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "exit_criterion.py"
CELL_LIST = ROOT / "scripts" / "cell_list.py"
MACRO = "RM_IHPSG13_1P_256x64_c2_bm_bist"

LEF = """VERSION 5.8 ;
MACRO sg13g2_nand2_1
  CLASS CORE ;
  SIZE 5 BY 4 ;
END sg13g2_nand2_1
MACRO sg13g2_buf_1
  CLASS CORE ;
  SIZE 2 BY 4 ;
END sg13g2_buf_1
MACRO sg13g2_and4_1
  CLASS CORE ;
  SIZE 6 BY 4 ;
END sg13g2_and4_1
MACRO sg13g2_fill_1
  CLASS CORE SPACER ;
  SIZE 0.5 BY 4 ;
END sg13g2_fill_1
MACRO %s
  CLASS BLOCK ;
  SIZE 40 BY 20 ;
END %s
END LIBRARY
""" % (MACRO, MACRO)

# 200 gates of 20 um2 and 20 buffers of 8 um2: 4,160 um2 of standard cells beside fill and a macro.
GATES = [("u_gate_%d" % index, "sg13g2_nand2_1") for index in range(200)]
BUFFERS = [("hold_%d" % index, "sg13g2_buf_1") for index in range(20)]
OTHERS = [("u_bank", MACRO), ("fill_0", "sg13g2_fill_1")]


def layout(components):
    lines = ["VERSION 5.8 ;", "DESIGN top ;", "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 200000 50000 ) ;",
             "COMPONENTS %d ;" % len(components)]
    lines += ["    - %s %s + PLACED ( %d 4000 ) N ;" % (name, master, 500 * index)
              for index, (name, master) in enumerate(components)]
    return "\n".join(lines + ["END COMPONENTS", "END DESIGN", ""])


def netlist(components):
    lines = ["module top (a, y);", "  input a;", "  output y;"]
    lines += ["  %s %s (.A(a));" % (master, name) for name, master in components if master != "sg13g2_fill_1"]
    return "\n".join(lines + ["endmodule", ""])


@pytest.fixture(scope="module")
def approved(tmp_path_factory):
    folder = tmp_path_factory.mktemp("cells")
    result = subprocess.run([sys.executable, str(CELL_LIST), "--out", str(folder)], capture_output=True, text=True)
    assert result.returncode == 0, result.stderr
    return folder / "approved.txt"


def run(tmp_path, approved, netlist_components, hold_names, layout_components=GATES + BUFFERS + OTHERS):
    (tmp_path / "cells.lef").write_text(LEF)
    (tmp_path / "final.def").write_text(layout(layout_components))
    (tmp_path / "final.v").write_text(netlist(netlist_components))
    lists = []
    if hold_names is not None:
        (tmp_path / "5_2_hold_buffers.txt").write_text("".join(name + "\n" for name in hold_names))
    lists.append(str(tmp_path / "5_2_hold_buffers.txt"))
    words = [sys.executable, str(SCRIPT), "--def", str(tmp_path / "final.def"), "--netlist", str(tmp_path / "final.v"),
             "--approved", str(approved), "--macro", MACRO, "--lef", str(tmp_path / "cells.lef"), "--lists"] + lists
    return subprocess.run(words + ["--out", str(tmp_path / "exit.txt")], capture_output=True, text=True)


def test_clean_layout_passes(tmp_path, approved):
    result = run(tmp_path, approved, GATES + BUFFERS + OTHERS, ["hold_0", "hold_1"])
    assert result.returncode == 0, result.stdout + result.stderr
    assert result.stdout.count("audit_cells: PASS") == 2
    assert "hold_share_pct 0.385" in result.stdout
    assert result.stdout.endswith("exit criterion: PASS\n")
    assert (tmp_path / "exit.txt").read_text() == result.stdout


def test_four_input_and_in_the_netlist_fails(tmp_path, approved):
    components = GATES + BUFFERS + OTHERS + [("u_extra", "sg13g2_and4_1")]
    result = run(tmp_path, approved, components, ["hold_0", "hold_1"])
    assert result.returncode == 1
    assert "sg13g2_and4_1" in result.stdout and "u_extra" in result.stdout
    assert "hold share: PASS" in result.stdout
    assert "exit criterion: FAIL (cells in the netlist)" in result.stdout


def test_four_input_and_in_the_layout_fails(tmp_path, approved):
    components = GATES + BUFFERS + OTHERS + [("u_extra", "sg13g2_and4_1")]
    result = run(tmp_path, approved, GATES + BUFFERS + OTHERS, ["hold_0"], layout_components=components)
    assert result.returncode == 1
    assert "exit criterion: FAIL (cells in the layout)" in result.stdout


def test_hold_share_over_two_percent_fails(tmp_path, approved):
    # eleven buffers of 8 um2 are 2.115 % of 4,160 um2
    result = run(tmp_path, approved, GATES + BUFFERS + OTHERS, ["hold_%d" % index for index in range(11)])
    assert result.returncode == 1
    assert "hold_share_pct 2.115" in result.stdout
    assert result.stdout.count("audit_cells: PASS") == 2
    assert "exit criterion: FAIL (hold-buffer share)" in result.stdout


def test_missing_hold_list_fails(tmp_path, approved):
    result = run(tmp_path, approved, GATES + BUFFERS + OTHERS, None)
    assert result.returncode == 1
    assert "exit criterion: FAIL (hold-buffer share)" in result.stdout
