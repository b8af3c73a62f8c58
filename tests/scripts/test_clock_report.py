import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "clock_report.py"


def table(registers=(2.50, 2.60, 2.70, 2.64), srams=(2.36,) * 12, fabric=(1.00, 1.10), gates=(2.40,),
          parasitics="parasitics final_slow.spef unannotated_before 900 unannotated_after 12 clock_drivers_unannotated 0"):
    """A sink table as measure_clock.tcl writes it: register mean 2.61 ns, SRAM lead 0.25 ns."""
    lines = [parasitics] if parasitics else []
    lines.append("clock core_clk period 6.451000")
    for index, arrival in enumerate(registers):
        edge = "fall" if index == 1 else "rise"
        lines.append("sink core_clk register %s %.4f gen_lane[0].u_lane.operand[%d]$_DFF_P_/CLK" % (edge, arrival, index))
    for index, arrival in enumerate(srams):
        lines.append("sink core_clk sram rise %.4f gen_bank[%d].u_bank.u_sram.u_macro/A_CLK" % (arrival, index))
    for index, arrival in enumerate(gates):
        lines.append("sink core_clk gate rise %.4f gen_lane[%d].u_lane.u_clock_gate.u_cell/CLK" % (arrival, index))
    lines.append("clock fabric_clk period 10.000000")
    for index, arrival in enumerate(fabric):
        lines.append("sink fabric_clk register rise %.4f u_ahb.held_wdata[%d]$_DFFE_PP_/CLK" % (arrival, index))
    return "\n".join(lines) + "\n"


def run(tmp_path, text, *options):
    path = tmp_path / "clock_sinks.txt"
    path.write_text(text)
    out = tmp_path / "clock_report.txt"
    result = subprocess.run([sys.executable, str(SCRIPT), str(path), "--out", str(out)] + list(options),
                            capture_output=True, text=True)
    return result


def figure(stdout, clock, name):
    for line in stdout.splitlines():
        words = line.split()
        if words[:2] == [clock, name]:
            return words[2:]
    raise AssertionError("%s %s not in the report" % (clock, name))


def test_tree_within_limits_passes(tmp_path):
    result = run(tmp_path, table())
    assert result.returncode == 0, result.stdout
    assert figure(result.stdout, "core_clk", "sinks") == ["17", "registers", "4", "srams", "12", "gates", "1", "falling_edge", "1"]
    assert figure(result.stdout, "core_clk", "insertion_ns")[0] == "2.700"
    assert figure(result.stdout, "core_clk", "spread_ns")[0] == "0.340"
    assert figure(result.stdout, "core_clk", "sram_lead_ns")[0] == "0.250"
    assert figure(result.stdout, "fabric_clk", "spread_ns") == ["0.100"]
    assert result.stdout.splitlines()[-1] == "clock report: PASS"
    assert (tmp_path / "clock_report.txt").read_text() == result.stdout


def test_sink_over_the_insertion_limit_fails(tmp_path):
    result = run(tmp_path, table(registers=(2.50, 2.60, 3.02, 2.64), srams=(2.43,) * 12))
    assert result.returncode == 1
    assert "miss core_clk: insertion delay 3.020 ns over 3.000 ns" in result.stdout


def test_spread_over_the_limit_fails(tmp_path):
    result = run(tmp_path, table(registers=(2.20, 2.60, 2.85, 2.64), srams=(2.32,) * 12))
    assert result.returncode == 1
    assert "miss core_clk: spread 0.650 ns over 0.600 ns" in result.stdout


@pytest.mark.parametrize("sram, lead", [(2.45, "0.160"), (2.26, "0.350")])
def test_sram_lead_outside_the_window_fails(tmp_path, sram, lead):
    result = run(tmp_path, table(srams=(sram,) * 12))
    assert result.returncode == 1
    assert "miss core_clk: SRAM lead %s ns outside 0.200 to 0.300 ns" % lead in result.stdout


def test_missing_sram_sink_fails(tmp_path):
    result = run(tmp_path, table(srams=(2.36,) * 11))
    assert result.returncode == 1
    assert "11 SRAM clock pins, expected 12" in result.stdout


def test_clock_without_sinks_fails(tmp_path):
    result = run(tmp_path, table(fabric=()))
    assert result.returncode == 1
    assert "miss fabric_clk: no register sinks" in result.stdout


def test_missing_clock_fails(tmp_path):
    text = "\n".join(line for line in table().splitlines() if "fabric_clk" not in line) + "\n"
    result = run(tmp_path, text)
    assert result.returncode == 1
    assert "miss fabric_clk: no clock line" in result.stdout


@pytest.mark.parametrize("parasitics, miss", [
    (None, "no parasitics line"),
    ("parasitics final_slow.spef unannotated_before 900 unannotated_after 900 clock_drivers_unannotated 0",
     "the SPEF annotated no driver"),
    ("parasitics final_slow.spef unannotated_before 900 unannotated_after 12 clock_drivers_unannotated 3",
     "3 clock drivers without parasitics"),
])
def test_missing_parasitics_fail(tmp_path, parasitics, miss):
    result = run(tmp_path, table(parasitics=parasitics))
    assert result.returncode == 1
    assert miss in result.stdout


@pytest.mark.parametrize("line", [
    "sink core_clk register rise 2.6 a/CLK extra",
    "sink core_clk latch rise 2.6 a/CLK",
    "sink core_clk register rise nan a/CLK",
    "sink core_clk register rise 2,6 a/CLK",
    "Error: measure_clock: no arrival of core_clk ^ at a/CLK",
])
def test_unparsed_line_fails(tmp_path, line):
    result = run(tmp_path, table() + line + "\n")
    assert result.returncode == 1
    assert "clock report: FAIL" in result.stdout


def test_sink_listed_twice_fails(tmp_path):
    text = table()
    repeated = next(line for line in text.splitlines() if line.startswith("sink core_clk register"))
    result = run(tmp_path, text + repeated + "\n")
    assert result.returncode == 1
    assert "listed twice" in result.stdout


def test_missing_table_fails(tmp_path):
    result = subprocess.run([sys.executable, str(SCRIPT), str(tmp_path / "clock_sinks.txt")],
                            capture_output=True, text=True)
    assert result.returncode == 1
    assert "No such file" in result.stdout


def test_tightened_limit_fails(tmp_path):
    result = run(tmp_path, table(), "--insertion-limit", "2.65")
    assert result.returncode == 1
    assert "insertion delay 2.700 ns over 2.650 ns" in result.stdout


@pytest.mark.parametrize("options", [
    ["--insertion-limit", "3.2"],
    ["--spread-limit", "0.7"],
    ["--sram-lead", "0.1", "0.3"],
    ["--sram-lead", "0.3", "0.2"],
])
def test_limit_looser_than_the_specification_is_refused(tmp_path, options):
    result = run(tmp_path, table(), *options)
    assert result.returncode == 2
    assert "specification" in result.stderr or "not inside" in result.stderr


@pytest.mark.parametrize("gate", [1.67, 2.05, 3.05])
def test_clock_gate_outlier_does_not_fail(tmp_path, gate):
    result = run(tmp_path, table(gates=(gate, 2.40)))
    assert result.returncode == 0, result.stdout
    assert figure(result.stdout, "core_clk", "gates_ns") == ["min", "%.3f" % min(gate, 2.40), "mean", "%.3f" % ((gate + 2.40) / 2),
                                                             "max", "%.3f" % max(gate, 2.40), "not", "judged"]
    assert figure(result.stdout, "core_clk", "spread_ns")[0] == "0.340"
    assert figure(result.stdout, "core_clk", "insertion_ns")[0] == "2.700"


def test_spread_with_the_gates_is_printed(tmp_path):
    result = run(tmp_path, table(gates=(1.67,)))
    assert figure(result.stdout, "core_clk", "spread_with_gates_ns") == ["1.030", "not", "judged"]


def test_spread_over_the_limit_without_the_gates_fails(tmp_path):
    result = run(tmp_path, table(registers=(2.20, 2.60, 2.85, 2.64), srams=(2.32,) * 12, gates=(2.50,)))
    assert result.returncode == 1
    assert "miss core_clk: spread 0.650 ns over 0.600 ns" in result.stdout
    assert figure(result.stdout, "core_clk", "spread_without_gates_ns") == ["0.650"]


def test_early_sram_pin_widens_the_spread(tmp_path):
    result = run(tmp_path, table(srams=(1.95,) + (2.40,) * 11))
    assert result.returncode == 1
    assert "miss core_clk: spread 0.750 ns over 0.600 ns" in result.stdout


def test_late_sram_pin_sets_the_insertion_delay(tmp_path):
    result = run(tmp_path, table(srams=(3.05,) + (2.30,) * 11))
    assert result.returncode == 1
    assert "miss core_clk: insertion delay 3.050 ns over 3.000 ns" in result.stdout
