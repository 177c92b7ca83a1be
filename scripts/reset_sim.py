#!/usr/bin/env python3
import argparse
import json
import re
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent / "gatesim"))
import levels  # noqa: E402
from netlist import port_bits  # noqa: E402

ROOT = levels.ROOT
TESTBENCH = Path(__file__).resolve().parent / "gatesim" / "reset_tb.sv"
INTERFACE = ROOT / "doc" / "interface.rst"

# output classes by the port tables of the Interface specification
# Valids, readies, verdicts, APB completion and error, the gated scan outputs and the
# fixed AXI fields must be known in every cycle after release. rbus_out has no reset but
# fills from rbus_in while the reset is held, so it is checked with them. A data output
# may be unknown while its qualifier is low.
CONTROL = {
    "engine": ["a_ready", "c_valid", "m_axi_arvalid", "m_axi_rready", "apb_pready", "apb_pslverr", "scan_out",
               "m_axi_arsize", "m_axi_arburst", "rbus_out"],
    "tile": ["credit_ret", "res_valid", "res_verdict", "res_qhigh", "res_qempty", "spill_valid", "scan_out", "rbus_out"],
}
QUALIFIED = {
    "engine": {
        "c_data": "c_valid",
        "m_axi_araddr": "m_axi_arvalid",
        "m_axi_arid": "m_axi_arvalid",
        "m_axi_arlen": "m_axi_arvalid",
        "apb_prdata": "apb_psel & apb_penable & ~apb_pwrite & apb_pready",
    },
    "tile": {
        "res_col": "res_valid",
        "res_sum": "res_valid",
        "res_row": "res_valid",
        "res_status": "res_valid",
        "res_last": "res_valid",
        "res_row_last": "res_valid",
        "res_empty": "res_valid",
        "res_restart": "res_verdict[{bit}]",
        "spill_write": "spill_valid",
        "spill_addr": "spill_valid",
        "spill_data": "spill_valid",
    },
}

# idle inputs: no transfer offered, every sink ready, everything else 0
READY = {
    "engine": ["c_ready", "m_axi_arready"],
    "tile": ["res_ready", "spill_ready"],
}

RESULT = re.compile(r"reset check: (.*)$", re.M)


# minimum reset length in cycles of each clock, from the Interface specification
def reset_lengths():
    text = INTERFACE.read_text()
    match = re.search(r"held for at least (\d+) ``pclk`` cycles and (\d+) ``clk`` cycles", text)
    if not match:
        raise SystemExit(f"{INTERFACE}: no minimum reset length found")
    return {"pclk": int(match.group(1)), "clk": int(match.group(2))}


def design_description(level):
    description = json.loads((ROOT / "designs" / f"{level}.json").read_text())
    clocks = {clock["port"]: clock["period_ns"] for clock in description["clocks"]}
    resets = [description["reset"]] + description.get("more_resets", [])
    for reset in resets:
        if reset["active"] != "low":
            raise SystemExit(f"{level}: reset {reset['port']} is not active low")
    return clocks, [reset["port"] for reset in resets]


def write_bench(folder, design, clocks, resets, lengths, cycles):
    netlist = design.top
    level = design.level
    outputs = {name: shape for name, shape in netlist.port_widths.items()
               if f"{name}[0]" in netlist.output_set or name in netlist.output_set}
    classified = set(CONTROL[level]) | set(QUALIFIED[level])
    unclassified = sorted(set(outputs) - classified)
    missing = sorted(classified - set(outputs))
    if unclassified or missing:
        raise SystemExit(f"{level}: outputs without a class: {unclassified}; classes without an output: {missing}")

    hold = max(lengths[clock] * period for clock, period in clocks.items())
    fastest = min(clocks, key=clocks.get)
    control_bits = [bit for name in CONTROL[level] for bit in port_bits(name, *outputs[name][1:])]
    data_bits = []
    due = []
    for name, qualifier in QUALIFIED[level].items():
        for bit in port_bits(name, *outputs[name][1:]):
            data_bits.append(bit)
            index = bit[bit.index("[") + 1:-1] if "[" in bit else "0"
            due.append(f"({qualifier.format(bit=index)})")

    lines = [
        "package reset_setup;",
        f"  localparam int CLOCKS = {len(clocks)};",
        f"  localparam realtime PERIOD [CLOCKS] = '{{{', '.join(f'{period}ns' for period in clocks.values())}}};",
        f"  localparam realtime HOLD = {hold:.4f}ns;",
        f"  localparam int CHECK_CYCLES = {cycles};",
        f"  localparam int CONTROL = {len(control_bits)};",
        f"  localparam int DATA = {len(data_bits)};",
        f"  localparam string CONTROL_NAMES [CONTROL] = '{{{', '.join(json.dumps(bit) for bit in control_bits)}}};",
        f"  localparam string DATA_NAMES [DATA] = '{{{', '.join(json.dumps(bit) for bit in data_bits)}}};",
        "endpackage",
        "",
        "module reset_dut (",
        "  input logic clocks [reset_setup::CLOCKS],",
        "  input logic reset_n,",
        "  output logic sample_clock,",
        f"  output logic [{len(control_bits) - 1}:0] control,",
        f"  output logic [{len(data_bits) - 1}:0] data,",
        f"  output logic [{len(data_bits) - 1}:0] due",
        ");",
    ]
    for index, clock in enumerate(clocks):
        lines.append(f"  wire {clock} = clocks[{index}];")
    lines.append(f"  assign sample_clock = {fastest};")
    connections = []
    for name, (bits, msb, lsb) in netlist.port_widths.items():
        vector = f"[{msb}:{lsb}] " if msb is not None else ""
        if name in outputs:
            lines.append(f"  wire {vector}{name};")
        elif name in clocks:
            pass
        elif name in resets:
            lines.append(f"  wire {name} = reset_n;")
        else:
            value = f"{bits}'d1" if name in READY[level] else f"{bits}'d0"
            lines.append(f"  wire {vector}{name} = {value};")
        connections.append(f".{name}({name})")
    lines += [
        f"  {netlist.name} dut (",
        "    " + ",\n    ".join(connections),
        "  );",
        # bit i of each vector is entry i of its name list
        f"  assign control = {{{', '.join(reversed(control_bits))}}};",
        f"  assign data = {{{', '.join(reversed(data_bits))}}};",
        f"  assign due = {{{', '.join(reversed(due))}}};",
        "endmodule",
    ]
    path = folder / "reset_setup.sv"
    path.write_text("\n".join(lines) + "\n")
    return path, hold, control_bits, data_bits


# bits named on the log lines with a prefix, grouped by port
def summary(log, prefix, counted):
    ports = {}
    for line in log.splitlines():
        if line.startswith(prefix):
            fields = line[len(prefix):].split()
            port = fields[0].split("[")[0]
            ports.setdefault(port, []).append(int(fields[1]) if counted else 1)
    if counted:
        return ", ".join(f"{port} ({len(values)} bits, {max(values)} changes)" if len(values) > 1
                         else f"{port} ({values[0]} changes)" for port, values in ports.items())
    return ", ".join(f"{port} ({len(values)} bits)" for port, values in ports.items())


def run_level(level, args, overrides):
    start = time.monotonic()
    design = levels.Design(level, overrides)
    clocks, resets = design_description(level)
    lengths = reset_lengths()
    lengths = {clock: lengths[clock] for clock in clocks}
    folder = Path(args.out) / level / "reset"
    folder.mkdir(parents=True, exist_ok=True)
    bench, hold, control_bits, data_bits = write_bench(folder, design, clocks, resets, lengths, args.cycles)
    prepared = time.monotonic() - start
    code, log, seconds = levels.simulate(folder, design.sources() + [bench, TESTBENCH], "reset_tb", [],
                                         args.timeout)

    print(f"{level}: resets {', '.join(resets)} held {hold:.3f} ns "
          f"({', '.join(f'{lengths[clock]} {clock} cycles' for clock in clocks)}), "
          f"{args.cycles} {min(clocks, key=clocks.get)} cycles checked after release; "
          f"preparation {prepared:.0f} s, simulation {seconds:.0f} s")
    print(f"{level}: {len(control_bits)} control output bits, {len(data_bits)} data output bits")
    results = RESULT.findall(log)
    for line in results:
        print(f"{level}: {line}")
    unknown = []
    for line in log.splitlines():
        if line.startswith("reset unknown:"):
            unknown.append(line.split()[2])
            print(f"{level}: {line}")
    print(f"{level}: toggling after release: {summary(log, 'reset toggles: ', True) or 'none'}")
    print(f"{level}: data unknown while not due: {summary(log, 'reset idle unknown: ', False) or 'none'}")
    ok = code == 0 and any(line.startswith("passed") for line in results)
    if code != 0:
        print(f"{level}: the simulator exited with {code} (see {folder / 'sim.log'})")
    print(f"{level}: four-state reset {'passed' if ok else 'FAILED'}")
    return ok, unknown


def main():
    parser = argparse.ArgumentParser(description="Four-state reset simulation of the routed netlists.")
    parser.add_argument("levels", nargs="*", default=["tile", "engine"], choices=sorted(levels.LEVELS))
    parser.add_argument("--cycles", type=int, default=400, help="cycles of the fastest clock checked after release")
    parser.add_argument("--timeout", type=int, default=600, help="seconds a simulation may take")
    parser.add_argument("--netlist", action="append", default=[], metavar="LEVEL=PATH",
                        help="another netlist for a level")
    parser.add_argument("--out", default=str(levels.BUILD), help="build folder")
    args = parser.parse_args()
    overrides = dict(item.split("=", 1) for item in args.netlist)
    ok = True
    for level in args.levels:
        ok &= run_level(level, args, overrides)[0]
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
