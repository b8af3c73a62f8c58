import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CHECK = ROOT / "scripts" / "check_route.py"

MARKER = """violation type: Short
	srcs: net:a net:b
	bbox = (1.0, 2.0) - (1.2, 2.1) on Layer Metal2
"""


def run(tmp_path, drc="", setup="0.012", hold="0.030", pending=""):
    (tmp_path / "drc.rpt").write_text(drc)
    (tmp_path / "final.log").write_text("final: setup slack %s ns\nfinal: hold slack %s ns\n" % (setup, hold))
    (tmp_path / "pending").write_text(pending)
    return subprocess.run([sys.executable, str(CHECK), "--drc", str(tmp_path / "drc.rpt"),
                           "--log", str(tmp_path / "final.log"), "--pending", str(tmp_path / "pending")],
                          capture_output=True, text=True)


def test_clean_route_passes(tmp_path):
    result = run(tmp_path)
    assert result.returncode == 0, result.stdout
    assert "route check PASS" in result.stdout


def test_violation_fails_unless_listed(tmp_path):
    assert run(tmp_path, drc=MARKER).returncode == 1
    listed = "kf_observer:routing  two shorts left by the router\n"
    assert run(tmp_path, drc=MARKER, pending=listed).returncode == 0


def test_negative_setup_fails_unless_listed(tmp_path):
    assert run(tmp_path, setup="-0.120").returncode == 1
    assert run(tmp_path, setup="-0.120", pending="kf_observer:slack:hold/func/*  other\n").returncode == 1
    assert run(tmp_path, setup="-0.120", pending="kf_observer:slack:setup/func/*  open\n").returncode == 0


def test_negative_hold_fails(tmp_path):
    assert run(tmp_path, hold="-0.005").returncode == 1


def test_missing_slack_line_fails(tmp_path):
    (tmp_path / "drc.rpt").write_text("")
    (tmp_path / "final.log").write_text("final: setup slack 0.1 ns\n")
    (tmp_path / "pending").write_text("")
    result = subprocess.run([sys.executable, str(CHECK), "--drc", str(tmp_path / "drc.rpt"),
                             "--log", str(tmp_path / "final.log"), "--pending", str(tmp_path / "pending")],
                            capture_output=True, text=True)
    assert result.returncode != 0


def test_missing_report_fails(tmp_path):
    result = subprocess.run([sys.executable, str(CHECK), "--drc", str(tmp_path / "none.rpt"),
                             "--log", str(tmp_path / "none.log"), "--pending", str(tmp_path / "none")],
                            capture_output=True, text=True)
    assert result.returncode != 0
