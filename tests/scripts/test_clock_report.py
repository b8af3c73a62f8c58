import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "clock_report.py"
CORNERS = ("slow", "typ", "fast")
LIBERTY = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
SLEWS = {"slow": (0.390, 0.438), "typ": (0.236, 0.276), "fast": (0.146, 0.183)}
SCALE = {"slow": 1.0, "typ": 0.6, "fast": 0.4}


def table(corner="slow", registers=(2.50, 2.60, 2.70, 2.64), srams=(2.36,) * 12, fabric=(1.00, 1.10),
          gates=(2.40,), slews=None, libraries=None,
          parasitics="parasitics final_%s.spef unannotated_before 900 unannotated_after 12 clock_drivers_unannotated 0"):
    """A sink table as measure_clock.tcl writes it: register mean 2.61 ns, SRAM lead 0.25 ns at the slow corner."""
    scale = SCALE[corner]
    if libraries is None:
        libraries = ["sg13g2_stdcell_%s" % LIBERTY[corner], "RM_IHPSG13_1P_256x64_c2_bm_bist_%s" % LIBERTY[corner]]
    lines = ["corner %s libraries %s" % (corner, " ".join(libraries))]
    if parasitics:
        lines.append(parasitics.replace("%s", corner))
    lines.append("clock core_clk period 6.451000")
    for index, arrival in enumerate(registers):
        edge = "fall" if index == 1 else "rise"
        lines.append("sink core_clk register %s %.4f gen_lane[0].u_lane.operand[%d]$_DFF_P_/CLK"
                     % (edge, arrival * scale, index))
    for index, arrival in enumerate(srams):
        lines.append("sink core_clk sram rise %.4f gen_bank[%d].u_bank.u_sram.u_macro/A_CLK" % (arrival * scale, index))
    for index, arrival in enumerate(gates):
        lines.append("sink core_clk gate rise %.4f gen_lane[%d].u_lane.u_clock_gate.u_cell/CLK" % (arrival * scale, index))
    lines.append("clock fabric_clk period 10.000000")
    for index, arrival in enumerate(fabric):
        lines.append("sink fabric_clk register rise %.4f u_ahb.held_wdata[%d]$_DFFE_PP_/CLK" % (arrival * scale, index))
    if slews is None:
        slews = dict(zip(("core_clk", "fabric_clk"), SLEWS[corner]))
    for clock, slew in slews.items():
        lines.append("slew %s %.4f clkbuf_1_2_0_%s/A" % (clock, slew, clock))
    return "\n".join(lines) + "\n"


def tables(**changes):
    """Tables of the three corners; a change keyed slow_NAME, typ_NAME or fast_NAME goes to that corner alone."""
    texts = {}
    for corner in CORNERS:
        options = {name: value for name, value in changes.items() if name.split("_")[0] not in CORNERS}
        options.update({name.split("_", 1)[1]: value for name, value in changes.items()
                        if name.split("_")[0] == corner})
        texts[corner] = table(corner, **options)
    return texts


def run(tmp_path, texts, *options):
    paths = []
    for corner, text in texts.items():
        path = tmp_path / ("clock_sinks_%s.txt" % corner)
        path.write_text(text)
        paths.append(str(path))
    out = tmp_path / "clock_report.txt"
    return subprocess.run([sys.executable, str(SCRIPT)] + paths + ["--out", str(out)] + list(options),
                          capture_output=True, text=True)


def figure(stdout, clock, name):
    for line in stdout.splitlines():
        words = line.split()
        if words[:2] == [clock, name]:
            return words[2:]
    raise AssertionError("%s %s not in the report" % (clock, name))


def misses(stdout):
    return [line for line in stdout.splitlines() if line.startswith("miss ")]


# GOOD TABLES
def test_tree_within_limits_passes(tmp_path):
    result = run(tmp_path, tables())
    assert result.returncode == 0, result.stdout
    assert figure(result.stdout, "core_clk", "sinks") == ["17", "registers", "4", "srams", "12", "gates", "1", "falling_edge", "1"]
    assert figure(result.stdout, "core_clk", "insertion_ns")[0] == "2.700"
    assert figure(result.stdout, "core_clk", "spread_ns") == ["0.340", "limit", "0.600", "aim", "0.5"]
    assert figure(result.stdout, "core_clk", "spread_with_gates_ns") == ["0.340", "not", "judged"]
    assert figure(result.stdout, "core_clk", "sram_lead_ns")[0] == "0.250"
    assert figure(result.stdout, "fabric_clk", "insertion_ns") == ["1.100"]
    assert figure(result.stdout, "fabric_clk", "spread_ns") == ["0.100"]
    assert result.stdout.splitlines()[-1] == "clock report: PASS"
    assert (tmp_path / "clock_report.txt").read_text() == result.stdout


def test_tables_in_any_order_pass(tmp_path):
    texts = tables()
    result = run(tmp_path, {corner: texts[corner] for corner in ("fast", "slow", "typ")})
    assert result.returncode == 0, result.stdout
    assert result.stdout.splitlines()[:3] == ["parasitics final_%s.spef" % corner for corner in CORNERS]


def test_every_corner_has_its_figures(tmp_path):
    result = run(tmp_path, tables())
    assert figure(result.stdout, "core_clk", "insertion_typ_ns") == ["1.620", "register_mean_ns", "1.566"]
    assert figure(result.stdout, "fabric_clk", "insertion_fast_ns") == ["0.440", "register_mean_ns", "0.420"]
    for corner in CORNERS:
        for clock, slew in zip(("core_clk", "fabric_clk"), SLEWS[corner]):
            assert figure(result.stdout, clock, "slew_%s_ns" % corner) == ["%.3f" % slew, "at", "clkbuf_1_2_0_%s/A" % clock]


def test_clock_slew_over_the_typical_limit_is_printed_not_judged(tmp_path):
    result = run(tmp_path, tables(typ_slews={"core_clk": 0.236, "fabric_clk": 0.276}))
    assert result.returncode == 0, result.stdout
    assert "slew_limit_ns 0.150 at typ, judged by sign-off" in result.stdout


# LIMITS AT THE CLOCKED SINKS
def test_register_over_the_insertion_limit_fails(tmp_path):
    result = run(tmp_path, tables(registers=(2.50, 2.60, 3.02, 2.64), srams=(2.43,) * 12))
    assert result.returncode == 1
    assert misses(result.stdout) == ["miss core_clk: insertion delay 3.020 ns over 3.000 ns"]


def test_spread_over_the_limit_without_the_gates_fails(tmp_path):
    result = run(tmp_path, tables(registers=(2.20, 2.60, 2.85, 2.64), srams=(2.32,) * 12, gates=(2.50,)))
    assert result.returncode == 1
    assert misses(result.stdout) == ["miss core_clk: spread 0.650 ns over 0.600 ns"]
    assert figure(result.stdout, "core_clk", "spread_without_gates_ns") == ["0.650"]


def test_early_sram_pin_widens_the_spread(tmp_path):
    result = run(tmp_path, tables(srams=(1.95,) + (2.40,) * 11))
    assert result.returncode == 1
    assert misses(result.stdout) == ["miss core_clk: spread 0.750 ns over 0.600 ns"]


def test_late_sram_pin_sets_the_insertion_delay(tmp_path):
    result = run(tmp_path, tables(srams=(3.05,) + (2.30,) * 11))
    assert result.returncode == 1
    assert "miss core_clk: insertion delay 3.050 ns over 3.000 ns" in result.stdout


@pytest.mark.parametrize("sram, lead", [(2.45, "0.160"), (2.26, "0.350")])
def test_sram_lead_outside_the_window_fails(tmp_path, sram, lead):
    result = run(tmp_path, tables(srams=(sram,) * 12))
    assert result.returncode == 1
    assert "miss core_clk: SRAM lead %s ns outside 0.200 to 0.300 ns" % lead in result.stdout


def test_limits_are_judged_at_the_slow_corner(tmp_path):
    result = run(tmp_path, tables(typ_registers=(2.00, 2.60, 5.20, 2.64)))
    assert result.returncode == 0, result.stdout
    assert figure(result.stdout, "core_clk", "insertion_typ_ns")[0] == "3.120"


# CLOCK GATES
@pytest.mark.parametrize("gate", [1.67, 2.05, 3.05])
def test_clock_gate_outlier_does_not_fail(tmp_path, gate):
    result = run(tmp_path, tables(gates=(gate, 2.40)))
    assert result.returncode == 0, result.stdout
    assert figure(result.stdout, "core_clk", "gates_ns") == ["min", "%.3f" % min(gate, 2.40), "mean", "%.3f" % ((gate + 2.40) / 2),
                                                             "max", "%.3f" % max(gate, 2.40), "not", "judged"]
    assert figure(result.stdout, "core_clk", "spread_ns")[0] == "0.340"
    assert figure(result.stdout, "core_clk", "insertion_ns")[0] == "2.700"


def test_spread_with_the_gates_is_printed(tmp_path):
    result = run(tmp_path, tables(gates=(1.67,)))
    assert figure(result.stdout, "core_clk", "spread_with_gates_ns") == ["1.030", "not", "judged"]


# MEASUREMENTS THAT COULD NOT BE MADE
@pytest.mark.parametrize("corner", CORNERS)
def test_missing_corner_table_fails(tmp_path, corner):
    texts = tables()
    del texts[corner]
    result = run(tmp_path, texts)
    assert result.returncode == 1
    assert misses(result.stdout) == ["miss no table of the %s corner" % corner]


def test_missing_table_file_fails(tmp_path):
    result = subprocess.run([sys.executable, str(SCRIPT), str(tmp_path / "clock_sinks.txt")],
                            capture_output=True, text=True)
    assert result.returncode == 1
    assert "No such file" in result.stdout


def test_second_table_of_a_corner_fails(tmp_path):
    texts = tables()
    texts["again"] = texts["typ"]
    result = run(tmp_path, texts)
    assert result.returncode == 1
    assert "second table of the typ corner" in result.stdout


def test_table_without_corner_line_fails(tmp_path):
    texts = tables()
    texts["fast"] = texts["fast"].split("\n", 1)[1]
    result = run(tmp_path, texts)
    assert result.returncode == 1
    assert "no corner line" in result.stdout


@pytest.mark.parametrize("corner", CORNERS)
@pytest.mark.parametrize("clock", ["core_clk", "fabric_clk"])
def test_missing_slew_line_fails(tmp_path, corner, clock):
    texts = tables()
    texts[corner] = "".join(line for line in texts[corner].splitlines(True) if not line.startswith("slew %s " % clock))
    result = run(tmp_path, texts)
    assert result.returncode == 1
    assert misses(result.stdout) == ["miss %s: %s: no clock slew line" % (corner, clock)]


def test_zero_slew_fails(tmp_path):
    result = run(tmp_path, tables(fast_slews={"core_clk": 0.0, "fabric_clk": 0.183}))
    assert result.returncode == 1
    assert "fast: core_clk: clock slew 0.0000 ns, not a propagated clock" in result.stdout


def test_slew_of_an_unexpected_clock_fails(tmp_path):
    result = run(tmp_path, tables(typ_slews={"core_clk": 0.2, "fabric_clk": 0.2, "jtag_clk": 0.1}))
    assert result.returncode == 1
    assert "typ: jtag_clk: an unexpected clock" in result.stdout


@pytest.mark.parametrize("corner, other", [("typ", "slow"), ("fast", "typ"), ("slow", "fast")])
def test_library_of_another_corner_fails(tmp_path, corner, other):
    wrong = ["sg13g2_stdcell_%s" % LIBERTY[other], "RM_IHPSG13_1P_256x64_c2_bm_bist_%s" % LIBERTY[corner]]
    result = run(tmp_path, tables(**{corner + "_libraries": wrong}))
    assert result.returncode == 1
    assert misses(result.stdout) == ["miss %s: library sg13g2_stdcell_%s is not of the %s corner" % (corner, LIBERTY[other], corner)]


def test_table_naming_no_library_fails(tmp_path):
    texts = tables()
    texts["typ"] = "corner typ libraries\n" + texts["typ"].split("\n", 1)[1]
    result = run(tmp_path, texts)
    assert result.returncode == 1
    assert "unparsed line: corner typ libraries" in result.stdout


def test_sinks_differing_between_corners_fail(tmp_path):
    result = run(tmp_path, tables(fast_registers=(2.50, 2.60, 2.70)))
    assert result.returncode == 1
    assert "miss fast: core_clk: 1 sinks missing and 0 extra against the slow corner" in result.stdout


def test_missing_sram_sink_fails(tmp_path):
    result = run(tmp_path, tables(srams=(2.36,) * 11))
    assert result.returncode == 1
    assert "miss slow: core_clk: 11 SRAM clock pins, expected 12" in result.stdout


def test_clock_without_sinks_fails(tmp_path):
    result = run(tmp_path, tables(fabric=()))
    assert result.returncode == 1
    assert "miss slow: fabric_clk: no register sinks" in result.stdout


def test_missing_clock_fails(tmp_path):
    texts = tables()
    texts["slow"] = "\n".join(line for line in texts["slow"].splitlines() if "fabric_clk" not in line) + "\n"
    result = run(tmp_path, texts)
    assert result.returncode == 1
    assert "miss slow: fabric_clk: no clock line" in result.stdout


@pytest.mark.parametrize("corner", CORNERS)
@pytest.mark.parametrize("parasitics, miss", [
    (None, "no parasitics line"),
    ("parasitics final_%s.spef unannotated_before 900 unannotated_after 900 clock_drivers_unannotated 0",
     "the SPEF annotated no driver"),
    ("parasitics final_%s.spef unannotated_before 900 unannotated_after 12 clock_drivers_unannotated 3",
     "3 clock drivers without parasitics"),
])
def test_missing_parasitics_fail(tmp_path, corner, parasitics, miss):
    result = run(tmp_path, tables(**{corner + "_parasitics": parasitics}))
    assert result.returncode == 1
    assert "miss %s: %s" % (corner, miss) in result.stdout


@pytest.mark.parametrize("corner", CORNERS)
@pytest.mark.parametrize("line", [
    "sink core_clk register rise 2.6 a/CLK extra",
    "sink core_clk latch rise 2.6 a/CLK",
    "sink core_clk register rise nan a/CLK",
    "sink core_clk register rise 2,6 a/CLK",
    "slew core_clk 0.2",
    "slew core_clk inf a/CLK",
    "slew core_clk 0.0100 clock_rib_2_1/A",
    "corner slow libraries sg13g2_stdcell_slow_1p08V_125C",
    "Error: measure_clock: no arrival of core_clk ^ at a/CLK",
])
def test_unparsed_line_fails(tmp_path, corner, line):
    texts = tables()
    texts[corner] += line + "\n"
    result = run(tmp_path, texts)
    assert result.returncode == 1
    assert "clock report: FAIL" in result.stdout


def test_sink_listed_twice_fails(tmp_path):
    texts = tables()
    repeated = next(line for line in texts["slow"].splitlines() if line.startswith("sink core_clk register"))
    texts["slow"] += repeated + "\n"
    result = run(tmp_path, texts)
    assert result.returncode == 1
    assert "listed twice" in result.stdout


# LIMITS ON THE COMMAND LINE
def test_tightened_limit_fails(tmp_path):
    result = run(tmp_path, tables(), "--insertion-limit", "2.65")
    assert result.returncode == 1
    assert "insertion delay 2.700 ns over 2.650 ns" in result.stdout


@pytest.mark.parametrize("options", [
    ["--insertion-limit", "3.2"],
    ["--spread-limit", "0.7"],
    ["--sram-lead", "0.1", "0.3"],
    ["--sram-lead", "0.3", "0.2"],
])
def test_limit_looser_than_the_specification_is_refused(tmp_path, options):
    result = run(tmp_path, tables(), *options)
    assert result.returncode == 2
    assert "specification" in result.stderr or "not inside" in result.stderr
