import subprocess
import sys
from pathlib import Path

from layout_snippets import LEF, layout

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "hold_share.py"

# 200 logic cells of 20 um2 and 20 buffers of 8 um2: 4,160 um2 of standard cells beside fill,
# diodes and a memory, which the share leaves out.
LOGIC = [("u_logic_%d" % index, "logic") for index in range(200)]
BUFFERS = [("hold%d" % index, "buffer") for index in range(20)]
OTHERS = [("u_sram", "memory"), ("fill_0", "filler"), ("diode_0", "diode")]


def run(tmp_path, lists, components=LOGIC + BUFFERS + OTHERS, extra=()):
    (tmp_path / "cells.lef").write_text(LEF)
    (tmp_path / "final.def").write_text(layout(components))
    paths = []
    for name, text in lists.items():
        path = tmp_path / name
        if text is not None:
            path.write_text(text)
        paths.append(str(path))
    return subprocess.run([sys.executable, str(SCRIPT), "--def", str(tmp_path / "final.def"),
                           "--lef", str(tmp_path / "cells.lef"), "--lists"] + paths + list(extra),
                          capture_output=True, text=True)


def share(stdout):
    line = next(line for line in stdout.splitlines() if line.startswith("hold_share_pct"))
    return float(line.split()[1])


def test_share_under_limit_passes(tmp_path):
    result = run(tmp_path, {"5_2_hold_buffers.txt": "hold0\nhold1\n"})
    assert result.returncode == 0, result.stderr
    assert abs(share(result.stdout) - 100 * 16 / 4160) < 1e-3
    assert "hold share: PASS" in result.stdout


def test_tightened_limit_fails(tmp_path):
    result = run(tmp_path, {"5_2_hold_buffers.txt": "hold0\nhold1\n"}, extra=["--limit", "0.3"])
    assert result.returncode == 1
    assert "hold share: FAIL" in result.stdout


def test_too_many_buffers_fail(tmp_path):
    names = "".join("hold%d\n" % index for index in range(20))
    result = run(tmp_path, {"5_2_hold_buffers.txt": names})
    assert result.returncode == 1
    assert abs(share(result.stdout) - 100 * 160 / 4160) < 1e-3
    assert "hold share: FAIL" in result.stdout


def test_share_of_exactly_the_limit_fails(tmp_path):
    # ten buffers of 80 um2 in 4,000 um2 of cells
    logic = [("u_logic_%d" % index, "logic") for index in range(196)]
    buffers = [("hold%d" % index, "buffer") for index in range(10)]
    names = "".join("hold%d\n" % index for index in range(10))
    result = run(tmp_path, {"5_2_hold_buffers.txt": names}, components=logic + buffers + OTHERS)
    assert result.returncode == 1
    assert share(result.stdout) == 2.0


def test_later_lists_add_and_removed_buffers_do_not_count(tmp_path):
    result = run(tmp_path, {"5_2_hold_buffers.txt": "hold0\nhold1\nhold_gone\n",
                            "7_1_eco_hold_buffers.txt": "hold2\nhold1\n"})
    assert result.returncode == 0, result.stderr
    assert "hold_buffers listed 4 present 3 removed 1" in result.stdout
    assert abs(share(result.stdout) - 100 * 24 / 4160) < 1e-3


def test_escaped_names_match(tmp_path):
    components = LOGIC + [("u_fix\\[3\\].hold", "buffer")] + OTHERS
    result = run(tmp_path, {"5_2_hold_buffers.txt": "u_fix[3].hold\n"}, components=components)
    assert result.returncode == 0, result.stderr
    assert "present 1" in result.stdout


def test_missing_list_fails(tmp_path):
    result = run(tmp_path, {"5_2_hold_buffers.txt": None})
    assert result.returncode == 1
    assert "No such file" in result.stderr


def test_unparsed_name_fails(tmp_path):
    result = run(tmp_path, {"5_2_hold_buffers.txt": "hold0\nhold1 hold2\n"})
    assert result.returncode == 1
    assert "unparsed line" in result.stderr


def test_names_that_match_nothing_fail(tmp_path):
    result = run(tmp_path, {"5_2_hold_buffers.txt": "HOLD0\nHOLD1\n"})
    assert result.returncode == 1
    assert "do not match" in result.stderr


def test_listed_fill_cell_fails(tmp_path):
    result = run(tmp_path, {"5_2_hold_buffers.txt": "hold0\nfill_0\n"})
    assert result.returncode == 1
    assert "fill_0" in result.stderr


def test_limit_above_the_specification_is_refused(tmp_path):
    result = run(tmp_path, {"5_2_hold_buffers.txt": "hold0\n"}, extra=["--limit", "2.5"])
    assert result.returncode == 2
    assert "limit" in result.stderr
