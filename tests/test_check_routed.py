"""The routed-design gate on small reports: it passes clean ones and fails every bad one."""

import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
FIXTURES = ROOT / "tests" / "fixtures" / "route_check"


def run_gate(layout, timing, log, pending):
    result = subprocess.run(
        [sys.executable, str(ROOT / "flow" / "check_routed.py"), "--layout", str(layout),
         "--timing", str(timing), str(log), "--pending", str(pending)],
        capture_output=True, text=True)
    return result.returncode, result.stdout


def clean(name):
    return FIXTURES / name


def project_pending(tmp_path):
    # The open items without the routed setup entry of the fixture
    path = tmp_path / "pending"
    lines = [line for line in clean("pending").read_text().splitlines() if not line.startswith("route_")]
    path.write_text("\n".join(lines) + "\n")
    return path


def test_clean_reports_pass(tmp_path):
    code, out = run_gate(clean("routed_layout.rpt"), clean("routed_timing_func_slow.rpt"),
                         clean("routed_timing_func_slow.log"), project_pending(tmp_path))
    assert code == 0, out
    assert out.count("PASS  route_") == 8
    assert "worst setup slack +2.1 ps (func slow)" in out


def test_negative_slack_fails_with_item_figure_and_file(tmp_path):
    report = clean("routed_timing_negative.rpt")
    code, out = run_gate(clean("routed_layout.rpt"), report, clean("routed_timing_func_slow.log"),
                         project_pending(tmp_path))
    assert code == 1
    assert f"FAIL  route_setup: func slow setup worst slack -3.2 ps, TNS -11.4 ps ({report})" in out
    assert "PASS  route_hold" in out


def test_negative_slack_listed_as_pending_passes():
    code, out = run_gate(clean("routed_layout.rpt"), clean("routed_timing_negative.rpt"),
                         clean("routed_timing_func_slow.log"), clean("pending"))
    assert code == 0, out
    assert "PENDING  route_setup: func slow setup worst slack -3.2 ps" in out
    assert "routed setup at SS: WNS -3.2 ps" in out


def test_timer_warning_on_the_constraints_fails(tmp_path):
    log = clean("routed_timing_warning.log")
    code, out = run_gate(clean("routed_layout.rpt"), clean("routed_timing_func_slow.rpt"), log,
                         project_pending(tmp_path))
    assert code == 1
    assert f"FAIL  route_sdc: func slow 2 timer warnings, first: [WARNING STA-0366] port 'res_tdata[64]' not found. ({log})" in out


def test_empty_report_fails(tmp_path):
    empty = tmp_path / "routed_timing_func_slow.rpt"
    empty.write_text("")
    code, out = run_gate(clean("routed_layout.rpt"), empty, clean("routed_timing_func_slow.log"),
                         project_pending(tmp_path))
    assert code == 1
    assert f"FAIL  report: {empty} is empty" in out
    assert "FAIL  route_setup: not checked" in out


def test_missing_report_fails(tmp_path):
    missing = tmp_path / "routed_layout.rpt"
    code, out = run_gate(missing, clean("routed_timing_func_slow.rpt"), clean("routed_timing_func_slow.log"),
                         project_pending(tmp_path))
    assert code == 1
    assert f"FAIL  report: {missing} cannot be read" in out
    assert "FAIL  route_drc: not checked" in out


def test_unparsable_figure_fails(tmp_path):
    layout = tmp_path / "routed_layout.rpt"
    text = clean("routed_layout.rpt").read_text()
    layout.write_text(text.replace("placement_faults 0", "placement_faults unknown, check_placement stopped"))
    code, out = run_gate(layout, clean("routed_timing_func_slow.rpt"), clean("routed_timing_func_slow.log"),
                         project_pending(tmp_path))
    assert code == 1
    assert f"{layout}: placement_faults is 'unknown, check_placement stopped', not a number" in out


def test_layout_faults_fail(tmp_path):
    layout = tmp_path / "routed_layout.rpt"
    text = clean("routed_layout.rpt").read_text()
    text = text.replace("drc_violations 0", "drc_violations 11").replace("supply_grid_VSS connected", "supply_grid_VSS open")
    layout.write_text(text.replace("unrouted_nets 0", "unrouted_nets 1\nunrouted_net _004678_"))
    code, out = run_gate(layout, clean("routed_timing_func_slow.rpt"), clean("routed_timing_func_slow.log"),
                         project_pending(tmp_path))
    assert code == 1
    assert f"FAIL  route_drc: 11 router DRC violations ({layout})" in out
    assert f"FAIL  route_supply: grid of VSS open ({layout})" in out
    assert "FAIL  route_unrouted: 1 of 96114 signal nets unrouted, first _004678_" in out


def test_log_without_constraints_fails(tmp_path):
    log = tmp_path / "routed_timing_func_slow.log"
    shutil.copy(clean("routed_timing_func_slow.log"), log)
    log.write_text("\n".join(line for line in log.read_text().splitlines() if ".sdc" not in line) + "\n")
    code, out = run_gate(clean("routed_layout.rpt"), clean("routed_timing_func_slow.rpt"), log,
                         project_pending(tmp_path))
    assert code == 1
    assert f"FAIL  report: {log} shows no constraints read" in out


def test_empty_pending_list_passes_clean_reports(tmp_path):
    pending = tmp_path / "pending"
    pending.write_text("")
    code, out = run_gate(clean("routed_layout.rpt"), clean("routed_timing_func_slow.rpt"),
                         clean("routed_timing_func_slow.log"), pending)
    assert code == 0, out


def test_empty_pending_list_lists_nothing(tmp_path):
    pending = tmp_path / "pending"
    pending.write_text("")
    code, out = run_gate(clean("routed_layout.rpt"), FIXTURES / "routed_timing_negative.rpt",
                         clean("routed_timing_func_slow.log"), pending)
    assert code != 0, out
