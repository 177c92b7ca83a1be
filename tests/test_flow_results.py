import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parent.parent / "scripts" / "check_flow_results.py"


def make_level(root, level, setup, hold, violations):
    folder = root / "flow" / level
    folder.mkdir(parents=True)
    (folder / "eco.log").write_text("flow: eco_cells_changed            506\n")
    (folder / "final.log").write_text(
        f"[INFO DRT-0199]   Number of violations = 7.\n[INFO DRT-0199]   Number of violations = {violations}.\n"
        f"flow: final_setup_wns_ss          {setup}\nflow: final_hold_wns_ff           {hold}\n")


def run(root, pending_text, level):
    pending = root / "pending"
    pending.write_text(pending_text)
    return subprocess.run([sys.executable, str(SCRIPT), "--build", str(root / "flow"), "--pending", str(pending), level],
                          capture_output=True, text=True)


def test_clean_level_passes(tmp_path):
    make_level(tmp_path, "tile", "33.3", "10.6", 0)
    result = run(tmp_path, "", "tile")
    assert result.returncode == 0, result.stdout


def test_negative_setup_fails_unless_listed(tmp_path):
    make_level(tmp_path, "engine", "-192.1", "2.3", 0)
    assert run(tmp_path, "", "engine").returncode == 1
    assert run(tmp_path, "engine:slack   setup -192 ps\n", "engine").returncode == 0
    assert run(tmp_path, "tile:slack   another level\n", "engine").returncode == 1


def test_negative_hold_fails(tmp_path):
    make_level(tmp_path, "tile", "5.0", "-0.4", 0)
    assert run(tmp_path, "", "tile").returncode == 1


def test_router_violations_fail_unless_listed(tmp_path):
    make_level(tmp_path, "tile", "5.0", "1.0", 3)
    assert run(tmp_path, "", "tile").returncode == 1
    assert run(tmp_path, "tile:routing   three markers\n", "tile").returncode == 0


def test_missing_logs_fail(tmp_path):
    (tmp_path / "flow" / "tile").mkdir(parents=True)
    assert run(tmp_path, "", "tile").returncode == 1


def test_log_without_figures_fails(tmp_path):
    folder = tmp_path / "flow" / "tile"
    folder.mkdir(parents=True)
    (folder / "eco.log").write_text("flow: eco_cells_changed            506\n")
    (folder / "final.log").write_text("[INFO DRT-0199]   Number of violations = 0.\n")
    assert run(tmp_path, "", "tile").returncode == 1


def test_missing_eco_stage_fails(tmp_path):
    make_level(tmp_path, "tile", "5.0", "1.0", 0)
    eco_log = tmp_path / "flow" / "tile" / "eco.log"
    eco_log.write_text("flow: eco_repair                   added 0\n")
    assert run(tmp_path, "", "tile").returncode == 1
    eco_log.unlink()
    assert run(tmp_path, "", "tile").returncode == 1


def test_final_log_without_violation_count_fails(tmp_path):
    make_level(tmp_path, "tile", "5.0", "1.0", 0)
    final_log = tmp_path / "flow" / "tile" / "final.log"
    final_log.write_text("flow: final_setup_wns_ss          5.0\nflow: final_hold_wns_ff           1.0\n")
    assert run(tmp_path, "", "tile").returncode == 1
