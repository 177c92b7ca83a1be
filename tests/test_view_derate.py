"""Tests of flow/lib/view_derate.py, which puts the derates into a timing view's delay arcs."""

import importlib.util
import pathlib
import re

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "views"
spec = importlib.util.spec_from_file_location("view_derate", ROOT / "flow" / "lib" / "view_derate.py")
view_derate = importlib.util.module_from_spec(spec)
spec.loader.exec_module(view_derate)


def groups(text, pin):
    body = text.split('pin("%s")' % pin, 1)[1].split("pin(", 1)[0]
    return re.findall(r"timing\(\) \{(.*?)\n      \}", body, re.S)


def numbers(group, table):
    block = re.search(table + r"\(\w+\) \{(.*?)\}", group, re.S).group(1)
    return [float(x) for x in re.findall(r"[\d.]+", re.search(r'values\((.*)\)', block, re.S).group(1))]


def run(tmp_path, lib_text, sdc_text=None):
    lib = tmp_path / "block.lib"
    sdc = tmp_path / "block.sdc"
    lib.write_text(lib_text)
    sdc.write_text(sdc_text if sdc_text is not None else (CASES / "block.sdc").read_text())
    return view_derate.main(["view_derate.py", str(sdc), str(lib)]), lib


def test_derates_each_group_by_its_side(tmp_path):
    code, lib = run(tmp_path, (CASES / "block.lib").read_text())
    assert code == 0
    text = lib.read_text()
    early, late = groups(text, "q")
    assert "sdf_cond" in early and "sdf_cond" not in late
    assert numbers(early, "cell_rise") == pytest.approx([285, 304, 323, 342])
    assert numbers(late, "cell_fall") == pytest.approx([420, 441, 462, 483])
    # transitions and constraints are left as written
    assert numbers(late, "rise_transition") == [10, 20]
    assert numbers(groups(text, "d")[0], "rise_constraint") == [50, 60]
    tree_min, tree_max = groups(text, "clk")
    assert numbers(tree_min, "cell_rise") == pytest.approx([95, 104.5])
    assert numbers(tree_max, "cell_fall") == pytest.approx([210, 220.5])


def test_refuses_a_view_derated_twice(tmp_path):
    code, lib = run(tmp_path, (CASES / "block.lib").read_text())
    assert code == 0
    before = lib.read_text()
    assert view_derate.main(["view_derate.py", str(tmp_path / "block.sdc"), str(lib)]) == 1
    assert lib.read_text() == before


def test_refuses_an_unpaired_arc(tmp_path):
    text = (CASES / "block.lib").read_text().replace('        sdf_cond : "1\'b1";\n', "")
    code, lib = run(tmp_path, text)
    assert code == 1
    assert lib.read_text() == text


def test_refuses_cell_and_net_derates_that_differ(tmp_path):
    sdc = (CASES / "block.sdc").read_text().replace("-late 1.05 -net_delay", "-late 1.08 -net_delay")
    code, _ = run(tmp_path, (CASES / "block.lib").read_text(), sdc)
    assert code == 1


def test_refuses_constraints_without_derates(tmp_path):
    code, _ = run(tmp_path, (CASES / "block.lib").read_text(), "create_clock -period 709 clk\n")
    assert code == 1
