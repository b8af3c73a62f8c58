import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
DERATE = ROOT / "flow" / "derate_model.py"
BENCH = ROOT / "flow" / "model_ports.py"

LIBERTY = """library (blk_slow) {
  time_unit : "1ns";
  lu_table_template(t1) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,1");
    index_2("0.01,0.1");
  }
  cell (blk) {
    pin("clk") {
      direction : input;
      clock : true;
      timing() {
        timing_type : max_clock_tree_path;
        cell_rise(scalar) {
          values("2.0");
        }
      }
    }
    pin("din") {
      direction : input;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("0.5");
        }
      }
    }
    bus("dout") {
      bus_type : dout;
      direction : output;
    pin("dout[1]") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(t1) {
 values("2.0,3.0",\\
 "4.0,5.0");
        }
        rise_transition(t1) {
 values("0.1,0.2",\\
 "0.3,0.4");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(t1) {
 values("2.0,3.0",\\
 "4.0,5.0");
        }
      }
    }
    pin("dout[0]") {
      direction : output;
    }
    }
  }
}
"""

SDC = """create_clock -name clk -period 5 [get_ports clk]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
"""


def derate(tmp_path, liberty=LIBERTY, sdc=SDC):
    (tmp_path / "in.lib").write_text(liberty)
    (tmp_path / "in.sdc").write_text(sdc)
    return subprocess.run([sys.executable, str(DERATE), str(tmp_path / "in.lib"), "--sdc", str(tmp_path / "in.sdc"),
                           "--out", str(tmp_path / "out.lib")], capture_output=True, text=True)


def test_delay_arcs_take_the_derates_and_checks_stay(tmp_path):
    result = derate(tmp_path)
    assert result.returncode == 0, result.stderr
    text = (tmp_path / "out.lib").read_text()
    # the early group (with sdf_cond) by 0.95, the late one by 1.05
    assert 'values("1.9,2.85",\\\n "3.8,4.75");' in text
    assert 'values("2.1,3.15",\\\n "4.2,5.25");' in text
    # transitions, checks and the clock tree path as written
    assert 'values("0.1,0.2",\\\n "0.3,0.4");' in text
    assert 'values("0.5");' in text and 'values("2.0");' in text
    assert "late 1.05 and early 0.95" in text


def test_unequal_cell_and_net_derates_take_the_wider(tmp_path):
    result = derate(tmp_path, sdc=SDC.replace("-late -net_delay 1.05", "-late -net_delay 1.08"))
    assert result.returncode == 0, result.stderr
    assert "late 1.08" in result.stdout


def test_derate_on_objects_stops(tmp_path):
    result = derate(tmp_path, sdc=SDC + "set_timing_derate -late 1.1 [get_cells u0]\n")
    assert result.returncode == 1


def test_constraints_without_derates_stop(tmp_path):
    result = derate(tmp_path, sdc="create_clock -name clk -period 5 [get_ports clk]\n")
    assert result.returncode == 1
    assert "no early and late derate" in result.stderr


def test_unknown_timing_type_stops(tmp_path):
    result = derate(tmp_path, liberty=LIBERTY.replace("timing_type : setup_rising", "timing_type : three_state_enable"))
    assert result.returncode == 1
    assert "three_state_enable" in result.stderr


BOUNDARY = "\n".join([
    "corner\tslow_1p08V_125C\tfunc",
    "clock\tclk\t5.000000\tclk",
    "uncertainty\tclk\tsetup\t0.200000",
    "derate\tearly\tcell_delay\t0.950000",
    "derate\tlate\tcell_delay\t1.050000",
    "reference\tclk\tr/CLK\t2.400000\t2.600000",
    "delay\tinput\tdin\tclk\tmax\t2.000000\tr/CLK",
    "delay\tinput\tdin\tclk\tmin\t0.000000\tr/CLK",
    "delay\toutput\tdout[1]\tclk\tmax\t1.000000\tr/CLK",
    "delay\toutput\tdout[1]\tclk\tmin\t0.000000\tr/CLK",
    "driver\tdin\tsg13g2_buf_4\tX",
    "load\tdout[1]\t0.020000",
    "exception\tset_max_delay\tdin\t-ignore_clock_latency\t5.000000",
    "end",
]) + "\n"


def test_bench_counts_delays_from_the_reference_arrival(tmp_path):
    (tmp_path / "in.lib").write_text(LIBERTY)
    (tmp_path / "ports.tsv").write_text(BOUNDARY)
    result = subprocess.run([sys.executable, str(BENCH), str(tmp_path / "in.lib"), "--boundary", str(tmp_path / "ports.tsv"),
                             "--verilog", str(tmp_path / "b.v"), "--sdc", str(tmp_path / "b.sdc")],
                            capture_output=True, text=True)
    assert result.returncode == 0, result.stderr
    verilog = (tmp_path / "b.v").read_text()
    assert "module blk_bench (" in verilog and "output [1:0] dout;" in verilog and "blk u_block (" in verilog
    sdc = (tmp_path / "b.sdc").read_text()
    # input -max from the late arrival, -min from the early; output -max less the early, -min less the late
    assert "set_input_delay -clock clk -max -add_delay 4.600000 [get_ports {din}]" in sdc
    assert "set_input_delay -clock clk -min -add_delay 2.400000 [get_ports {din}]" in sdc
    assert "set_output_delay -clock clk -max -add_delay -1.400000 [get_ports {dout[1]}]" in sdc
    assert "set_output_delay -clock clk -min -add_delay -2.600000 [get_ports {dout[1]}]" in sdc
    # the derates act on the drivers, and the model keeps its own
    assert "set_timing_derate -late -cell_delay 1.0 [get_cells u_block]" in sdc
    assert "set_max_delay -ignore_clock_latency -from [get_ports {din}] 5.000000" in sdc


def test_bench_refuses_a_port_that_the_model_lacks(tmp_path):
    (tmp_path / "in.lib").write_text(LIBERTY)
    (tmp_path / "ports.tsv").write_text(BOUNDARY.replace("delay\tinput\tdin\tclk\tmax", "delay\tinput\tother\tclk\tmax"))
    result = subprocess.run([sys.executable, str(BENCH), str(tmp_path / "in.lib"), "--boundary", str(tmp_path / "ports.tsv"),
                             "--verilog", str(tmp_path / "b.v"), "--sdc", str(tmp_path / "b.sdc")],
                            capture_output=True, text=True)
    assert result.returncode == 1
    assert "other" in result.stderr
