import os
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netsim_netlist import netlist  # noqa: E402

ROOT = Path(__file__).resolve().parents[2]
TRACE = ROOT / "scripts" / "scan_chains.py"
SETTINGS = ROOT / "flow" / "settings.tcl"
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
LEFS = [
    KIT / "sg13g2_stdcell" / "lef" / "sg13g2_stdcell.lef",
    KIT / "sg13g2_sram" / "lef" / "RM_IHPSG13_1P_256x64_c2_bm_bist.lef",
    KIT / "sg13g2_sram" / "lef" / "RM_IHPSG13_1P_256x48_c2_bm_bist.lef",
]


def trace(tmp_path, text):
    path = tmp_path / "netlist.v"
    path.write_text(text)
    plusargs = tmp_path / "chains.f"
    result = subprocess.run([sys.executable, str(TRACE), str(path), "--settings", str(SETTINGS),
                             "--lef", *map(str, LEFS), "--plusargs", str(plusargs)],
                            capture_output=True, text=True)
    return result, plusargs


def test_good_chains_pass(tmp_path):
    result, plusargs = trace(tmp_path, netlist())
    assert result.returncode == 0, result.stdout + result.stderr
    assert "scan chains: pass" in result.stdout
    lines = plusargs.read_text().split()
    assert lines.count("+chain_length_0=6") == 1
    assert "+chain_length_7=6" in lines
    assert "+chain_inverted_2=1" in lines
    assert "+chain_inverted_1=0" in lines


def test_supply_pins_pass(tmp_path):
    result, _ = trace(tmp_path, netlist().replace(".SCE(scan_enable)", ".SCE(scan_enable), .VDD(VDD), .VSS(VSS)"))
    assert result.returncode == 0, result.stdout + result.stderr


def test_cut_chain_fails(tmp_path):
    result, plusargs = trace(tmp_path, netlist(cut=(3, 2)))
    assert result.returncode == 1
    assert "chain 3 broken: chain3.flop[2] (sg13g2_sdfrbpq_1) has nothing on SCD" in result.stdout
    assert not plusargs.exists()


def test_unexpected_cell_fails(tmp_path):
    result, _ = trace(tmp_path, netlist(unexpected=5))
    assert result.returncode == 1
    assert "unexpected cell on chain 5: chain5_nand (sg13g2_nand2_1)" in result.stdout


def test_unbalanced_chains_fail(tmp_path):
    result, _ = trace(tmp_path, netlist(long_chain=0))
    assert result.returncode == 1
    assert "chain lengths differ by 14.29 %" in result.stdout


def test_missing_lockup_latch_fails(tmp_path):
    result, _ = trace(tmp_path, netlist(no_lockup=True))
    assert result.returncode == 1
    assert "chain 7: chain7.flop[2] on core_clk follows a fabric_clk flip-flop without a lockup latch" in result.stdout


def test_lockup_latch_on_wrong_phase_fails(tmp_path):
    result, _ = trace(tmp_path, netlist().replace(".GATE_N(fabric_clk)", ".GATE_N(core_clk_n)"))
    assert result.returncode == 1
    assert "chain 7: lockup latch scan_lockup_7 does not follow the fabric_clk head" in result.stdout


def test_falling_edge_after_lockup_latch_fails(tmp_path):
    # The latch opens on the falling edge of fabric_clk, the edge on which the flip-flop captures.
    result, _ = trace(tmp_path, netlist(falling_after_lockup=True))
    assert result.returncode == 1
    assert "chain 7: falling-edge chain7.flop[2] follows the lockup latch, which opens on the same edge" \
        in result.stdout


def test_fabric_head_on_another_chain_fails(tmp_path):
    # scan_in[3] and scan_out[3] are timed on core_clk.
    text = netlist()
    for port in ("scan_in", "scan_out"):
        text = text.replace(port + "[7]", "moved").replace(port + "[3]", port + "[7]").replace("moved", port + "[3]")
    result, _ = trace(tmp_path, text)
    assert result.returncode == 1
    assert "chain 3: chain7.flop[0] is on fabric_clk, which only chain 7 may hold" in result.stdout


def test_chain_ending_on_fabric_clk_fails(tmp_path):
    text = netlist(no_lockup=True)
    for index in range(2, 6):
        text = text.replace("chain7.flop[%d]  (.CLK(core_clk)" % index, "chain7.flop[%d]  (.CLK(fabric_clk)" % index)
    result, _ = trace(tmp_path, text)
    assert result.returncode == 1
    assert "chain 7 ends on chain7.flop[5], not on a core_clk flip-flop" in result.stdout


def test_falling_after_rising_fails(tmp_path):
    result, _ = trace(tmp_path, netlist(rising_first=4))
    assert result.returncode == 1
    assert "chain 4: falling-edge chain4.flop[4] follows a rising-edge flip-flop" in result.stdout


def test_unchained_flop_fails(tmp_path):
    result, _ = trace(tmp_path, netlist(unchained=True))
    assert result.returncode == 1
    assert "spare.flop (sg13g2_sdfrbpq_1) is on no chain" in result.stdout


def test_unreadable_netlist_fails(tmp_path):
    result, _ = trace(tmp_path, netlist().replace("endmodule", "endmodule\nmodule extra (a); input a; endmodule"))
    assert result.returncode == 2
    assert "more than one module" in result.stdout
    result, _ = trace(tmp_path, netlist().replace(".SCE(scan_enable)", ".SCE(scan_enable) @", 1))
    assert result.returncode == 2
    assert "cannot read the netlist" in result.stdout
