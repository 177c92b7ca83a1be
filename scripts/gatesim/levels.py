import os
import re
import shlex
import subprocess
import time
from pathlib import Path

import cells as cell_models
import netlist as gate_netlist

ROOT = Path(__file__).resolve().parents[2]
BUILD = ROOT / "build" / "gsim"
MODELS = ROOT / "models"

LEVELS = {
    "tile": {
        "top": "rajgir_tile",
        "netlist": ROOT / "build/flow/tile/final.v",
        "shift_sdc": ROOT / "constraints/tile.shift.sdc",
        "blocks": [],
    },
    "engine": {
        "top": "rajgir_engine",
        "netlist": ROOT / "build/flow/engine/final.v",
        "shift_sdc": ROOT / "constraints/engine.shift.sdc",
        "blocks": ["tile"],
    },
}

# flop and latch outputs in the cell copies, in ns
CLOCK_TO_OUTPUT = 0.02


def cell_model_dir():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    return Path(os.environ.get("CELL_MODELS", f"{flow_home}/platforms/asap7/verilog/stdcell"))


def level_netlists(level, overrides):
    paths = {}
    for name in [level] + LEVELS[level]["blocks"]:
        path = Path(overrides.get(name, LEVELS[name]["netlist"]))
        if not path.is_file():
            raise SystemExit(f"{name}: netlist {path} is missing; the layout flow writes it")
        paths[name] = path
    return paths


# one level with its hardened blocks, the cell copies and the macro models
class Design:
    def __init__(self, level, overrides=None):
        self.level = level
        self.paths = level_netlists(level, overrides or {})
        self.cell_files = cell_models.build(cell_model_dir(), list(self.paths.values()), BUILD / "cells",
                                            CLOCK_TO_OUTPUT)
        # the project's own model of a kit cell (the clock gate) is left to the kit's model,
        # whose gates the tracer can follow
        provided = set()
        for path in self.cell_files:
            provided.update(re.findall(r"^\s*module\s+(\w+)", path.read_text(), re.M))
        self.macro_files = [path for path in sorted(MODELS.glob("*.v"))
                            if not set(re.findall(r"^\s*module\s+(\w+)", path.read_text(), re.M)) & provided]
        self.cells = gate_netlist.read_cells(self.cell_files + self.macro_files)
        self.netlists = {}
        for name in reversed([level] + LEVELS[level]["blocks"]):
            netlist = gate_netlist.Netlist(self.paths[name], self.cells)
            if netlist.name != LEVELS[name]["top"]:
                raise SystemExit(f"{self.paths[name]}: module {netlist.name}, expected {LEVELS[name]['top']}")
            self.netlists[name] = netlist
            self.cells[netlist.name] = gate_netlist.Cell(netlist.name, netlist.inputs, netlist.outputs, [])
        self.top = self.netlists[level]
        self._check_masters()

    def _check_masters(self):
        unknown = set()
        for netlist in self.netlists.values():
            unknown.update(instance.master for instance in netlist.instances if instance.master not in self.cells)
        if unknown:
            raise SystemExit(f"{self.level}: no model for {', '.join(sorted(unknown))}")

    # cell copies, the macro models that the netlists use, and the netlists, blocks first
    def sources(self):
        used = {instance.master for netlist in self.netlists.values() for instance in netlist.instances}
        files = list(self.cell_files)
        provided = set()
        for path in self.cell_files:
            provided.update(re.findall(r"^\s*module\s+(\w+)", path.read_text(), re.M))
        for path in self.macro_files:
            modules = set(re.findall(r"^\s*module\s+(\w+)", path.read_text(), re.M))
            if modules & used and not modules & provided:
                files.append(path)
        files += [self.paths[name] for name in reversed([self.level] + LEVELS[self.level]["blocks"])]
        return files


# ports held constant and clock periods (ns) in the level's shift constraints
def shift_mode(level):
    text = LEVELS[level]["shift_sdc"].read_text()
    held = {}
    for value, ports in re.findall(r"^\s*set_case_analysis\s+([01])\s+\[get_ports\s+\{?([^}\]]+)\}?\]", text, re.M):
        for port in ports.split():
            held[port] = int(value)
    # the kit's libraries give times in ps
    periods = {port: float(period) / 1000.0
               for period, port in re.findall(r"^\s*create_clock\b.*?-period\s+(\S+)\s+\[get_ports\s+(\w+)\]", text, re.M)}
    if held.get("scan_en") != 1 or not periods:
        raise SystemExit(f"{LEVELS[level]['shift_sdc']}: scan_en is not held at 1, or no clock is given")
    return held, periods


# The command line comes from GATE_SIM, which tools/gatesim.mk sets, with {files} and
# {top} to fill in. Returns the exit code (None after the timeout), the log and seconds.
def simulate(folder, sources, top, plusargs, timeout):
    template = os.environ.get("GATE_SIM")
    if not template:
        raise SystemExit("GATE_SIM is not set; run this through make, which takes it from tools/gatesim.mk")
    folder.mkdir(parents=True, exist_ok=True)
    file_list = (folder / "files.f").resolve()
    file_list.write_text("".join(f"{Path(source).resolve()}\n" for source in sources))
    command = [part.format(files=file_list, top=top) for part in shlex.split(template)] + list(plusargs)
    (folder / "command.txt").write_text(shlex.join(command) + "\n")
    log_path = folder / "sim.log"
    start = time.monotonic()
    with open(log_path, "w") as log:
        try:
            code = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=folder, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            code = None
    seconds = time.monotonic() - start
    text = log_path.read_text(errors="replace")
    if code is None:
        text += f"\nstopped after {timeout} s\n"
    return code, text, seconds
