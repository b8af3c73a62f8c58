import json
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
JOB = ROOT / "tools" / "equiv_job.py"
sys.path.insert(0, str(JOB.parent))

import equiv_job  # noqa: E402

LIBERTY = r"""
library (small) {
  cell (buf) {
    pin (A) { direction : input; }
    pin (X) { direction : output; function : "A"; }
  }
  cell (inv) {
    pin (A) { direction : input; }
    pin (Y) { direction : output; function : "!A"; }
  }
  cell (and2) {
    pin (A) { direction : input; }
    pin (B) { direction : input; }
    pin (X) { direction : output; function : "(A*B)"; }
  }
  cell (or2) {
    pin (A) { direction : input; }
    pin (B) { direction : input; }
    pin (X) { direction : output; function : "(A+B)"; }
  }
  cell (tielo) {
    pin (L_LO) { direction : output; function : "0"; }
  }
  cell (sdff) {
    ff (IQ, IQN) {
      clocked_on : "CLK";
      next_state : "(SCE*SCD)+(!SCE*D)";
      clear : "!RESET_B";
    }
    pin (CLK) { direction : input; }
    pin (D) { direction : input; }
    pin (SCD) { direction : input; }
    pin (SCE) { direction : input; }
    pin (RESET_B) { direction : input; }
    pin (Q) { direction : output; function : "IQ"; }
  }
  cell (lockup) {
    latch (IQ, IQN) {
      enable : "!GATE_N";
      data_in : "D";
    }
    pin (D) { direction : input; }
    pin (GATE_N) { direction : input; }
    pin (Q) { direction : output; function : "IQ"; }
  }
  cell (fill) {
    is_filler_cell : true;
  }
  cell (diode) {
    pin (A) { direction : input; }
  }
}
"""

# Two scan flip-flops on one chain with a lockup latch between them, as the layout leaves it
NETLIST = r"""
module top (clk, rst_n, scan_en, scan_in, d, q);
  input clk;
  input rst_n;
  input scan_en;
  input scan_in;
  input d;
  output q;
  wire q1;
  wire lock;
  wire lock_buffered;
  wire enable_buffered;
  wire n1;
  buf enable_buffer (.A(scan_en), .X(enable_buffered));
  sdff \u_a.first$_DFF_  (.CLK(clk), .D(d), .SCD(scan_in), .SCE(enable_buffered), .RESET_B(rst_n), .Q(q1));
  lockup scan_lockup_0 (.D(q1),
    .GATE_N(clk),
    .Q(lock));
  buf lock_buffer (.A(lock), .X(lock_buffered));
  and2 gate (.A(q1), .B(d), .X(n1));
  sdff \u_a.second$_DFF_  (.CLK(clk), .D(n1), .SCD(lock_buffered), .SCE(enable_buffered), .RESET_B(rst_n), .Q(q));
  fill filler_0 ();
  diode antenna_0 (.A(n1));
endmodule
"""

HOLDS = {"scan_en": "0"}


@pytest.fixture(scope="module")
def liberty(tmp_path_factory):
    path = tmp_path_factory.mktemp("lib") / "small.lib"
    path.write_text(LIBERTY)
    return path


@pytest.fixture(scope="module")
def cells(liberty):
    return equiv_job.read_cells([liberty])


# LIBERTY

@pytest.mark.parametrize("function, values, expected", [
    ("(SCE*SCD)+(!SCE*D)", {"SCE": 0, "SCD": 1, "D": 0}, 0),
    ("(SCE*SCD)+(!SCE*D)", {"SCE": 1, "SCD": 1, "D": 0}, 1),
    ("A'", {"A": 1}, 0),
    ("A B", {"A": 1, "B": 0}, 0),
    ("!(A&B)|C", {"A": 1, "B": 1, "C": 0}, 0),
    ("A^B", {"A": 1, "B": 1}, 0),
])
def test_liberty_functions(function, values, expected):
    assert equiv_job.evaluate(equiv_job.parse_function(function), values) == expected


def test_cell_kinds(cells):
    assert cells["buf"].is_buffer() and cells["inv"].is_inverter()
    assert cells["tielo"].constant() == 0
    assert cells["lockup"].storage[0] == "latch"
    assert not cells["fill"].outputs and not cells["diode"].outputs


# NETLIST COPY

def test_lockup_latch_is_tied_off(cells):
    text, notes = equiv_job.prepare_netlist(NETLIST, "top", cells, HOLDS)
    assert "tied off latch scan_lockup_0 (lockup): read only by deselected scan data pins" in notes
    assert "lockup scan_lockup_0" not in text
    assert "tielo \\scan_lockup_0__tie_Q (.L_LO(lock));" in text
    assert "dropped 1 fill (no output)" in notes and "dropped 1 diode (no output)" in notes
    assert "filler_0" not in text and "antenna_0" not in text
    assert "and2 gate" in text


def test_latch_without_held_scan_enable_is_kept(cells):
    text, notes = equiv_job.prepare_netlist(NETLIST, "top", cells, {})
    assert any(note.startswith("kept latch scan_lockup_0") for note in notes)
    assert "lockup scan_lockup_0" in text


def test_latch_behind_an_inverted_enable_is_kept(cells):
    netlist = NETLIST.replace("buf enable_buffer (.A(scan_en), .X(enable_buffered));",
                              "inv enable_buffer (.A(scan_en), .Y(enable_buffered));")
    _, notes = equiv_job.prepare_netlist(netlist, "top", cells, HOLDS)
    assert any("is selected" in note for note in notes if note.startswith("kept latch"))


def test_latch_read_by_logic_is_kept(cells):
    netlist = NETLIST.replace(".B(d), .X(n1)", ".B(lock_buffered), .X(n1)")
    _, notes = equiv_job.prepare_netlist(netlist, "top", cells, HOLDS)
    assert any("gate/B" in note for note in notes if note.startswith("kept latch"))


def test_latch_on_a_port_is_kept(cells):
    netlist = NETLIST.replace(".SCD(lock_buffered), .SCE(enable_buffered), .RESET_B(rst_n), .Q(q)",
                              ".SCD(scan_in), .SCE(enable_buffered), .RESET_B(rst_n), .Q(n2)")
    netlist = netlist.replace(".X(lock_buffered)", ".X(q)")
    _, notes = equiv_job.prepare_netlist(netlist, "top", cells, HOLDS)
    assert any("is a port" in note for note in notes if note.startswith("kept latch"))


# MUTANT

def test_mutant_swaps_the_gate_before_an_output_register(cells):
    text, note = equiv_job.mutate(NETLIST, "top", cells)
    assert "or2 gate (.A(q1), .B(d), .X(n1));" in text
    assert note == r"mutant: gate made or2 from and2, before \u_a.second$_DFF_"


def test_mutant_needs_such_a_gate(cells):
    with pytest.raises(equiv_job.JobError):
        equiv_job.mutate(NETLIST.replace("and2 gate", "or2 gate"), "top", cells)


# JOB AND SUMMARY

def test_job_against_a_netlist_pairs_registers(tmp_path, liberty):
    (tmp_path / "in").mkdir()
    netlist, golden = tmp_path / "net.v", tmp_path / "golden.v"
    netlist.write_text(NETLIST)
    golden.write_text(NETLIST)
    result = subprocess.run([sys.executable, str(JOB), "job", "--work", str(tmp_path), "--top", "top",
                             "--netlist", str(netlist), "--golden", str(golden), "--liberty", str(liberty),
                             "--clock", "clk", "--hold", "scan_en=0", "--threads", "2", "--wall-s", "60",
                             "--rss-gb", "1"], capture_output=True, text=True)
    assert result.returncode == 0, result.stderr
    job = (tmp_path / "job.yaml").read_text()
    assert "registers: paired" in job and "constants: {scan_en: 0}" in job
    assert "control_rule" not in job
    assert "lockup scan_lockup_0" not in (tmp_path / "in" / "net.v").read_text()


def summary(tmp_path, verdict, code, status, expect):
    if verdict:
        report = {"verdict": verdict, "exit_code": code, "why": "", "comparison": {"compare_points_compared": 10},
                  "resources": {"peak_rss_mb": 512}}
        (tmp_path / "report.json").write_text(json.dumps(report))
    return subprocess.run([sys.executable, str(JOB), "summary", "--work", str(tmp_path), "--report-dir", "out",
                           "--netlist", "net.v", "--status", str(status), "--seconds", "5", "--expect", expect],
                          capture_output=True, text=True)


@pytest.mark.parametrize("verdict, code, status, expect, passed", [
    ("EQUIVALENT", 0, 0, "equivalent", True),
    ("INCONCLUSIVE", 2, 2, "equivalent", False),
    ("NOT-EQUIVALENT", 1, 1, "equivalent", False),
    ("EQUIVALENT", 0, 1, "equivalent", False),
    (None, None, 0, "equivalent", False),
    ("NOT-EQUIVALENT", 1, 1, "different", True),
    ("INCONCLUSIVE", 2, 2, "different", False),
    ("EQUIVALENT", 0, 0, "different", False),
    (None, None, 5, "different", False),
])
def test_summary_verdicts(tmp_path, verdict, code, status, expect, passed):
    result = summary(tmp_path, verdict, code, status, expect)
    assert result.returncode == (0 if passed else 1)
    assert result.stdout.startswith("equivalence pass" if passed else "equivalence FAIL")
