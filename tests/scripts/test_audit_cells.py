import os
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
AUDIT = ROOT / "scripts" / "audit_cells.py"
CELL_LIST = ROOT / "scripts" / "cell_list.py"
MACROS = ["RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_256x48_c2_bm_bist"]

GOOD_NETLIST = r"""
/* two levels, a macro and escaped names */
module leaf (a, b, y);
  input a, b;
  output y;
  (* keep *) sg13g2_nand2_1 _1_ (.A(a), .B(b), .Y(y));
endmodule

module top (a, b, clk, y, q);
  input a, b, clk;
  output y;
  output [63:0] q;
  wire n1, n2;
  assign n2 = n1;
  leaf \u_leaf.first  (.a(a), .b(b), .y(n1));
  sg13g2_dfrbpq_1 \u_reg.q[0]$_DFF_PN0_  (.CLK(clk), .RESET_B(1'b1), .D(n2), .Q(y));
  sg13g2_mux2_2 m0 (.A0(a), .A1(b), .S(n1), .X()), m1 (.A0(b), .A1(a), .S(n1), .X());
  RM_IHPSG13_1P_256x64_c2_bm_bist \gen_bank[0].u_bank.u_sram.u_macro  (.A_CLK(clk), .A_DOUT(q));
  sg13g2_fill_2 filler ();
endmodule
"""

BAD_NETLIST = GOOD_NETLIST.replace(
    "  sg13g2_fill_2 filler ();",
    "  sg13g2_nand4_1 bad_gate (.A(a), .B(b), .C(a), .D(b), .Y());\n"
    "  sg13g2_dlygate4sd3_1 \\hold_buffer[3]  (.A(a), .X());\n"
    "  sg13g2_fill_2 filler ();")

GOOD_DEF = """VERSION 5.8 ;
DESIGN top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 200000 ) ;
COMPONENTS 3 ;
    - u_gate sg13g2_nand2_1 + PLACED ( 10080 3780 ) N ;
    - u_inv sg13g2_inv_4 + PLACED ( 20160 3780 ) N ;
    - fill_0 sg13g2_fill_1 + PLACED ( 30240 3780 ) N ;
END COMPONENTS
END DESIGN
"""

BAD_DEF = GOOD_DEF.replace("COMPONENTS 3 ;", "COMPONENTS 4 ;").replace(
    "END COMPONENTS", "    - hold_1 sg13g2_buf_16 + PLACED ( 40320 3780 ) N ;\nEND COMPONENTS")


@pytest.fixture(scope="module")
def approved(tmp_path_factory):
    folder = tmp_path_factory.mktemp("cells")
    result = subprocess.run([sys.executable, str(CELL_LIST), "--out", str(folder)],
                            capture_output=True, text=True)
    assert result.returncode == 0, result.stderr
    return folder / "approved.txt"


def audit(path, approved, *extra, macros=MACROS):
    words = [sys.executable, str(AUDIT), str(path), "--approved", str(approved)]
    words += [word for macro in macros for word in ("--macro", macro)]
    return subprocess.run(words + list(extra), capture_output=True, text=True)


# NETLISTS

def test_clean_netlist_passes(tmp_path, approved):
    netlist = tmp_path / "good.v"
    netlist.write_text(GOOD_NETLIST)
    result = audit(netlist, approved)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "PASS, 6 instances" in result.stdout


def test_barred_cells_fail_with_their_instances(tmp_path, approved):
    netlist = tmp_path / "bad.v"
    netlist.write_text(BAD_NETLIST)
    result = audit(netlist, approved)
    assert result.returncode == 1
    assert "bad_gate" in result.stdout
    assert "hold_buffer[3]" in result.stdout
    assert "2 of 8 instances" in result.stdout


def test_macro_not_named_fails(tmp_path, approved):
    netlist = tmp_path / "good.v"
    netlist.write_text(GOOD_NETLIST)
    result = audit(netlist, approved, macros=MACROS[1:])
    assert result.returncode == 1
    assert "gen_bank[0].u_bank.u_sram.u_macro" in result.stdout


def test_unparsed_statement_fails(tmp_path, approved):
    netlist = tmp_path / "odd.v"
    netlist.write_text(GOOD_NETLIST.replace("  wire n1, n2;", "  wire n1, n2;\n  always @(posedge clk) y <= a;"))
    result = audit(netlist, approved)
    assert result.returncode == 1
    assert "not understood" in result.stderr or "no connection list" in result.stderr


def test_empty_inputs_fail(tmp_path, approved):
    netlist = tmp_path / "empty.v"
    netlist.write_text("module top (a);\n  input a;\nendmodule\n")
    assert audit(netlist, approved).returncode == 1
    assert audit(tmp_path / "absent.v", approved).returncode == 1
    empty_list = tmp_path / "none.txt"
    empty_list.write_text("")
    good = tmp_path / "good.v"
    good.write_text(GOOD_NETLIST)
    assert audit(good, empty_list).returncode == 1
    assert audit(good, approved, macros=[]).returncode == 1


# DEF AND DATABASE

def test_def(tmp_path, approved):
    good, bad = tmp_path / "good.def", tmp_path / "bad.def"
    good.write_text(GOOD_DEF)
    bad.write_text(BAD_DEF)
    assert audit(good, approved).returncode == 0
    result = audit(bad, approved)
    assert result.returncode == 1
    assert "hold_1" in result.stdout
    short = tmp_path / "short.def"
    short.write_text(GOOD_DEF.replace("COMPONENTS 3 ;", "COMPONENTS 5 ;"))
    assert audit(short, approved).returncode == 1


def test_database(tmp_path, approved):
    assert shutil.which("openroad"), "openroad is needed to write and read the test database"
    kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref" / "sg13g2_stdcell" / "lef"
    for name, text in (("good", GOOD_DEF), ("bad", BAD_DEF)):
        (tmp_path / f"{name}.def").write_text(text)
        script = tmp_path / f"{name}.tcl"
        script.write_text(f"read_lef {kit}/sg13g2_tech.lef\nread_lef {kit}/sg13g2_stdcell.lef\n"
                          f"read_def {tmp_path}/{name}.def\nwrite_db {tmp_path}/{name}.odb\nexit\n")
        written = subprocess.run(["openroad", "-no_init", "-exit", str(script)], capture_output=True, text=True)
        assert written.returncode == 0, written.stdout + written.stderr

    assert audit(tmp_path / "good.odb", approved).returncode == 0
    result = audit(tmp_path / "bad.odb", approved)
    assert result.returncode == 1
    assert "hold_1" in result.stdout
    assert audit(tmp_path / "good.odb", approved, "--reader", "no-such-program").returncode == 1
