import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "trunk_layers"


def trunk_layers(def_name):
    return subprocess.run(
        [sys.executable, str(ROOT / "scripts" / "trunk_layers.py"), str(CASES / "report_trunk.log"), str(CASES / def_name)],
        capture_output=True, text=True)


def test_trunk_on_m6_passes():
    result = trunk_layers("good.def")
    assert result.returncode == 0, result.stdout
    assert "trunk clk, rule clk_trunk: 25.3 um" in result.stdout


def test_trunk_on_m2_fails():
    result = trunk_layers("bad.def")
    assert result.returncode != 0
    assert "less than 90% of its east-west wire is on M6" in result.stdout


VIEWS = ROOT / "tests" / "cases" / "views"
sys.path.insert(0, str(ROOT / "scripts"))
import check_views  # noqa: E402


def small_views(fast="small_ff.lib"):
    ports = check_views.netlist_ports(VIEWS / "small.v", "small")
    slow_view = check_views.check_liberty(VIEWS / "small_ss.lib", "small", ports, "ss")
    fast_view = check_views.check_liberty(VIEWS / fast, "small", ports, "ff")
    return ports, slow_view, fast_view


def test_views_pass():
    ports, slow_view, fast_view = small_views()
    assert sorted(ports) == ["clk", "din[0]", "din[1]", "dout", "rst_n", "scan_en"]
    check_views.check_lef(VIEWS / "small.lef", "small", ports)
    check_views.check_corners(slow_view, fast_view, ports)


def test_fast_view_with_slow_delays_fails():
    ports, slow_view, fast_view = small_views("small_ff_slow_delays.lib")
    with pytest.raises(check_views.ViewError, match="written with the slow corner loaded"):
        check_views.check_corners(slow_view, fast_view, ports)


def test_missing_hold_arc_fails(tmp_path):
    text = (VIEWS / "small_ss.lib").read_text()
    start = text.index('pin("din[0]")')
    hold = text.index("hold_rising", start)
    (tmp_path / "bad.lib").write_text(text[:hold] + "hold_falling" + text[hold + len("hold_rising"):])
    ports = check_views.netlist_ports(VIEWS / "small.v", "small")
    with pytest.raises(check_views.ViewError, match=r"input din\[0\] has no hold arc"):
        check_views.check_liberty(tmp_path / "bad.lib", "small", ports, "ss")


def test_lef_without_a_port_fails(tmp_path):
    text = (VIEWS / "small.lef").read_text()
    start = text.index("  PIN dout")
    end = text.index("END dout") + len("END dout\n")
    (tmp_path / "bad.lef").write_text(text[:start] + text[end:])
    ports = check_views.netlist_ports(VIEWS / "small.v", "small")
    with pytest.raises(check_views.ViewError, match="missing \\['dout'\\]"):
        check_views.check_lef(tmp_path / "bad.lef", "small", ports)


def test_early_view_passes():
    ports, slow_view, _ = small_views()
    early_view = check_views.check_liberty(VIEWS / "small_ss_early.lib", "small", ports, "ss_early")
    check_views.check_early(slow_view, early_view)


def test_early_view_above_the_late_one_fails(tmp_path):
    text = (VIEWS / "small_ss_early.lib").read_text().replace('values("680.0,720.0")', 'values("680.0,820.0")', 1)
    (tmp_path / "bad.lib").write_text(text)
    ports, slow_view, _ = small_views()
    early_view = check_views.check_liberty(tmp_path / "bad.lib", "small", ports, "ss_early")
    with pytest.raises(check_views.ViewError, match="clock-to-output 820.0 ps above the late view's 800.0 ps"):
        check_views.check_early(slow_view, early_view)


MODELS = ROOT / "tests" / "cases" / "models"
import model_slack  # noqa: E402


def model_reports(tmp_path, chip):
    for corner in ("slow", "fast"):
        (tmp_path / f"flat_{corner}.txt").write_text((MODELS / "flat.txt").read_text())
        (tmp_path / f"model_{corner}.txt").write_text((MODELS / chip).read_text())
    return tmp_path


def test_calibrated_model_passes(tmp_path, capsys):
    assert model_slack.check(model_reports(tmp_path, "calibrated.txt")) == 0
    assert "models: pass" in capsys.readouterr().out


def test_raw_model_fails(tmp_path, capsys):
    assert model_slack.check(model_reports(tmp_path, "raw.txt")) == 1
    out = capsys.readouterr().out
    assert r"FAIL din[0] setup_rise: +40.00 ps" in out
    assert r"FAIL dout hold_rise: +50.00 ps" in out
    assert "FAIL 14 port checks outside 1.0 ps" in out


def test_unparsed_report_line_fails(tmp_path):
    reports = model_reports(tmp_path, "calibrated.txt")
    (reports / "model_fast.txt").write_text((MODELS / "calibrated.txt").read_text().replace("end\n", "port dout\nend\n"))
    with pytest.raises(model_slack.ModelError, match="unparsed line: port dout"):
        model_slack.check(reports)


def test_calibration_shifts_each_arc(tmp_path):
    late, early = tmp_path / "small_ss.lib", tmp_path / "small_ss_early.lib"
    model_slack.calibrate(VIEWS / "small_ss.lib", MODELS / "flat.txt", MODELS / "raw.txt", late, early)
    ports = check_views.netlist_ports(VIEWS / "small.v", "small")
    late_view = check_views.check_liberty(late, "small", ports, "ss")
    early_view = check_views.check_liberty(early, "small", ports, "ss_early")
    check_views.check_early(late_view, early_view)

    arcs = late_view["pins"]["din[0]"]["arcs"]
    assert arcs[("setup_rising", "clk")]["rise_constraint"] == [-110.0]
    assert arcs[("hold_rising", "clk")]["rise_constraint"] == [395.0]
    assert late_view["pins"]["rst_n"]["arcs"][("setup_rising", "clk")]["rise_constraint"] == [-170.0]
    assert late_view["pins"]["dout"]["arcs"][("rising_edge", "clk")]["cell_rise"] == [770.0, 810.0]
    assert early_view["pins"]["dout"]["arcs"][("rising_edge", "clk")]["cell_rise"] == [710.0, 750.0]


RC_CASES = ROOT / "tests" / "cases" / "clock_rc"


def clock_rc_compare(grt, final):
    return subprocess.run(
        [sys.executable, str(ROOT / "scripts" / "clock_rc_compare.py"), str(grt), str(final)],
        capture_output=True, text=True)


def test_clock_rc_compare_reports_the_slow_net():
    result = clock_rc_compare(RC_CASES / "grt.txt", RC_CASES / "final.txt")
    assert result.returncode == 0, result.stderr
    lines = result.stdout.splitlines()
    assert "2 register and SRAM clock pins" in lines[0]
    assert "median -3.8, -4.5 to -3.0 ps" in lines[1]
    fastest = lines[lines.index("  error  estimate  extracted  slew est/ext  fanout  net  load") + 1]
    assert fastest.split()[0] == "-8.0" and "clknet_0" in fastest
    slowest = lines[lines.index("  slew  estimate  fanout  driver  net") + 1]
    assert slowest.split() == ["40.0", "30.0", "1", "BUFx8_ASAP7_75t_L", "clknet_0"]


def test_clock_rc_compare_unparsed_line_fails(tmp_path):
    bad = tmp_path / "final.txt"
    bad.write_text((RC_CASES / "final.txt").read_text().replace("66.500", "n/a"))
    result = clock_rc_compare(RC_CASES / "grt.txt", bad)
    assert result.returncode != 0 and "unparsed" in result.stderr


def test_clock_rc_compare_different_pins_fail(tmp_path):
    short = tmp_path / "final.txt"
    short.write_text("".join((RC_CASES / "final.txt").read_text().splitlines(True)[:-1]))
    result = clock_rc_compare(RC_CASES / "grt.txt", short)
    assert result.returncode != 0 and "different clock pins" in result.stderr


def test_clock_rc_compare_missing_report_fails(tmp_path):
    result = clock_rc_compare(RC_CASES / "grt.txt", tmp_path / "none.txt")
    assert result.returncode != 0
