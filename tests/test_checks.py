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
