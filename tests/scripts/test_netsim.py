import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netsim_netlist import netlist  # noqa: E402

ROOT = Path(__file__).resolve().parents[2]
RESET_LINE = "      est_valid <= 1'b0;\n"


def make(target, tmp_path, **variables):
    command = ["make", "--no-print-directory", "-s", "-f", "tools/netsim.mk", target, "NETSIM_DIR=%s" % tmp_path]
    command += ["%s=%s" % item for item in variables.items()]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=600)
    return result.returncode, result.stdout + result.stderr


def write(tmp_path, name, text):
    path = tmp_path / name
    path.write_text(text)
    return path


# SCAN SHIFT

def test_scan_sim_passes(tmp_path):
    good = write(tmp_path, "good.v", netlist())
    status, output = make("scan-sim", tmp_path, SCAN_SIM_NETLIST=good)
    assert status == 0, output
    for chain in range(8):
        assert "scan shift: chain %d, 6 flip-flops, 320 bits out after 6 cycles, pass" % chain in output
    assert "scan shift: pass, 8 chains" in output


def test_scan_shift_fails_on_cut_chain(tmp_path):
    good = write(tmp_path, "good.v", netlist())
    assert make("scan-trace", tmp_path, SCAN_SIM_NETLIST=good)[0] == 0
    cut = write(tmp_path, "cut.v", netlist(cut=(3, 2)))
    status, output = make("scan-shift", tmp_path, SCAN_SIM_NETLIST=cut, SCAN_SIM_CHAINS=tmp_path / "scan" / "chains.f")
    assert status != 0
    assert "scan shift: chain 3, 6 flip-flops, " in output and "unknown), first at bit 0, fail" in output
    assert "scan shift: chain 2, 6 flip-flops, 320 bits out after 6 cycles, pass" in output


def test_scan_shift_fails_on_short_chain(tmp_path):
    # Rising-edge flip-flops ahead of falling-edge ones shift one cycle early.
    good = write(tmp_path, "good.v", netlist())
    assert make("scan-trace", tmp_path, SCAN_SIM_NETLIST=good)[0] == 0
    misordered = write(tmp_path, "misordered.v", netlist(rising_first=4))
    status, output = make("scan-shift", tmp_path, SCAN_SIM_NETLIST=misordered,
                          SCAN_SIM_CHAINS=tmp_path / "scan" / "chains.f")
    assert status != 0
    assert "scan shift: chain 4, 6 flip-flops, " in output and "(0 unknown)" in output
    assert "scan shift: 1 of 8 chains fail" in output


def test_scan_shift_fails_on_open_lockup_latch(tmp_path):
    # A latch open in the high phase passes the fabric bit to a falling-edge flip-flop a cycle early.
    # Before a rising-edge one it shifts as the right latch does, since only the timing differs.
    good = write(tmp_path, "good.v", netlist())
    assert make("scan-trace", tmp_path, SCAN_SIM_NETLIST=good)[0] == 0
    wrong = write(tmp_path, "latch.v", netlist(falling_after_lockup=True).replace(".GATE_N(fabric_clk)",
                                                                                  ".GATE_N(core_clk_n)"))
    status, output = make("scan-shift", tmp_path, SCAN_SIM_NETLIST=wrong, SCAN_SIM_CHAINS=tmp_path / "scan" / "chains.f")
    assert status != 0
    assert "scan shift: chain 7, 6 flip-flops, " in output and "(0 unknown)" in output
    assert "scan shift: 1 of 8 chains fail" in output


def test_scan_sim_fails_without_netlist(tmp_path):
    status, output = make("scan-sim", tmp_path, SCAN_SIM_NETLIST=tmp_path / "missing.v")
    assert status != 0
    assert "no netlist" in output


# OUTPUTS AFTER RESET

def test_reset_sim_netlist_passes(tmp_path):
    good = write(tmp_path, "good.v", netlist())
    status, output = make("reset-sim-netlist", tmp_path, RESET_SIM_NETLIST=good)
    assert status == 0, output
    assert "reset x: pass" in output


def test_reset_sim_netlist_fails_without_reset(tmp_path):
    bad = write(tmp_path, "no_reset.v", netlist(no_reset=True))
    status, output = make("reset-sim-netlist", tmp_path, RESET_SIM_NETLIST=bad)
    assert status != 0
    assert "unknown outputs in" in output and "first at" in output and ": est_valid" in output
    assert "est_data" not in output.split("first at")[1]


def test_reset_sim_rtl_passes(tmp_path):
    status, output = make("reset-sim-rtl", tmp_path)
    assert status == 0, output
    assert "reset x: pass" in output


def test_reset_sim_rtl_fails_without_reset(tmp_path):
    source = (ROOT / "rtl" / "kf_est_out.sv").read_text()
    assert source.count(RESET_LINE) == 1
    bad = write(tmp_path, "kf_est_out.sv", source.replace(RESET_LINE, ""))
    files = subprocess.run(["make", "-s", "-f", "tools/netsim.mk", "--eval", "print-rtl: ; @echo $(RTL_FILES)",
                            "print-rtl"], cwd=ROOT, capture_output=True, text=True).stdout.split()
    assert "rtl/kf_est_out.sv" in files
    files = [str(bad) if name == "rtl/kf_est_out.sv" else name for name in files]
    status, output = make("reset-sim-rtl", tmp_path, RTL_FILES=" ".join(files))
    assert status != 0
    assert "unknown outputs in" in output and ": est_valid est_data (64 of 64 bits)" in output
