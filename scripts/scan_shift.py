#!/usr/bin/env python3
import argparse
import json
import re
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent / "gatesim"))
import levels  # noqa: E402

TESTBENCH = Path(__file__).resolve().parent / "gatesim" / "scan_tb.sv"
RESULT = re.compile(r"scan chain (\d+): compared (\d+), mismatches (\d+), unknown (\d+), first bad cycle (-?\d+)")


class Chain:
    def __init__(self, index):
        self.index = index
        self.length = 0
        self.invert = 0
        self.clock = None
        self.flops = []
        self.error = None

    def as_dict(self):
        return {"index": self.index, "length": self.length, "invert": self.invert, "clock": self.clock,
                "error": self.error}


def is_scan_flop(cell):
    return cell.kind == "flop" and "SI" in cell.inputs and "SE" in cell.inputs


# a chain walked back from scan_out[index] to scan_in[index] in shift mode
def trace_chain(design, name, index, held, block_chains):
    netlist = design.netlists[name]
    chain = Chain(index)
    net = f"scan_out[{index}]"
    start = f"scan_in[{index}]"
    clocks = set()
    seen = set()
    while True:
        if net in netlist.input_set:
            if net != start:
                chain.error = f"reaches input {net}, not {start}"
            break
        if net in seen:
            chain.error = f"loop through {net}"
            break
        seen.add(net)
        driver = netlist.drivers.get(net)
        if driver is None:
            chain.error = f"net {net} has no driver"
            break
        instance, pin = driver
        cell = design.cells[instance.master]
        if is_scan_flop(cell):
            step = netlist.follow(instance, pin, held)
            if step is None or step[0] != "SI":
                chain.error = f"{instance.name} does not shift (its output follows {step[0] if step else 'no single input'})"
                break
            root, problem = netlist.clock_root(instance.pins.get("CLK", ""), held)
            if root is None:
                chain.error = f"{instance.name}: {problem}"
                break
            clocks.add(root)
            chain.flops.append(instance.name)
            chain.length += 1
            chain.invert ^= step[1]
            net = instance.pins["SI"]
        elif instance.master in block_chains:
            inner = block_chains[instance.master].get(pin)
            enable = netlist.constant(instance.pins.get("scan_en", ""), held)
            if inner is None or inner.error:
                chain.error = f"{instance.name}.{pin} is no working chain of {instance.master}"
                break
            if enable != 1:
                chain.error = f"{instance.name}.scan_en is not held at 1 in shift mode"
                break
            root, problem = netlist.clock_root(instance.pins.get(inner.clock[0], ""), held)
            if root is None:
                chain.error = f"{instance.name}: {problem}"
                break
            clocks.add((root[0], root[1] ^ inner.clock[1]))
            chain.flops.extend(f"{instance.name}/{flop}" for flop in inner.flops)
            chain.length += inner.length
            chain.invert ^= inner.invert
            net = instance.pins.get(pin.replace("scan_out", "scan_in"), "")
        else:
            step = netlist.follow(instance, pin, held)
            if step is None:
                chain.error = f"stops at {instance.name} ({instance.master}), which does not pass one input in shift mode"
                break
            chain.invert ^= step[1]
            net = instance.pins.get(step[0], "")
    if chain.error is None:
        if chain.length == 0:
            chain.error = "no flops"
        elif len(clocks) != 1:
            chain.error = f"clocked by {sorted(clocks)}"
        else:
            chain.clock = clocks.pop()
            if chain.clock[1]:
                chain.error = f"flops clock on the falling edge of {chain.clock[0]}"
    if chain.error:
        chain.length = None
    return chain


def trace_level(design, name, held, block_chains):
    netlist = design.netlists[name]
    width = sum(1 for port in netlist.outputs if port.startswith("scan_out["))
    inputs = sum(1 for port in netlist.inputs if port.startswith("scan_in["))
    if width == 0 or width != inputs:
        raise SystemExit(f"{name}: {width} scan_out and {inputs} scan_in bits")
    chains = [trace_chain(design, name, index, held, block_chains) for index in range(width)]

    # every scan flop of the level belongs to exactly one chain
    on_chains = {}
    for chain in chains:
        for flop in chain.flops:
            on_chains[flop] = on_chains.get(flop, 0) + 1
    scan_flops = [instance.name for instance in netlist.instances if is_scan_flop(design.cells[instance.master])]
    stray = [flop for flop in scan_flops if flop not in on_chains]
    shared = [flop for flop, count in on_chains.items() if count > 1]
    return chains, stray, shared


def write_bench(folder, design, chains, held, periods, extra):
    netlist = design.top
    width = len(chains)
    longest = max(chain.length or 0 for chain in chains)
    clocks = sorted({chain.clock[0] for chain in chains if chain.length})
    period = max(periods.get(clock, 0.0) for clock in clocks)
    if period <= 0:
        raise SystemExit(f"{design.level}: no shift period for {clocks}")

    connections = []
    for name, (bits, _, _) in netlist.port_widths.items():
        if name == "scan_in":
            connections.append(".scan_in(scan_in)")
        elif name == "scan_out":
            connections.append(".scan_out(scan_out)")
        elif name == "scan_en":
            connections.append(".scan_en(scan_enable)")
        elif name in clocks:
            connections.append(f".{name}(shift_clock)")
        elif name in held:
            connections.append(f".{name}({bits}'d{held[name]})")
        elif f"{name}[0]" in netlist.input_set or name in netlist.input_set:
            connections.append(f".{name}('0)")
    lengths = ", ".join(str(chain.length or 0) for chain in chains)
    inverts = ", ".join(str(chain.invert if chain.length else 0) for chain in chains)
    setup = [
        "package scan_setup;",
        f"  localparam int CHAINS = {width};",
        f"  localparam int LONGEST = {longest};",
        f"  localparam int EXTRA = {extra};",
        f"  localparam realtime PERIOD = {period}ns;",
        f"  localparam int LENGTH [CHAINS] = '{{{lengths}}};",
        f"  localparam bit INVERT [CHAINS] = '{{{inverts}}};",
        "endpackage",
        "",
        "module scan_dut (",
        "  input logic shift_clock,",
        "  input logic scan_enable,",
        f"  input logic [{width - 1}:0] scan_in,",
        f"  output wire [{width - 1}:0] scan_out",
        ");",
        f"  {netlist.name} dut (",
        "    " + ",\n    ".join(connections),
        "  );",
        "endmodule",
    ]
    path = folder / "scan_setup.sv"
    path.write_text("\n".join(setup) + "\n")
    return path


def trace_design(level, overrides):
    design = levels.Design(level, overrides)
    held, periods = levels.shift_mode(level)
    block_chains = {}
    problems = []
    for block in levels.LEVELS[level]["blocks"]:
        block_held, _ = levels.shift_mode(block)
        chains, stray, shared = trace_level(design, block, block_held, {})
        block_chains[design.netlists[block].name] = {f"scan_out[{chain.index}]": chain for chain in chains}
        for chain in chains:
            if chain.error:
                problems.append(f"{block} chain {chain.index}: {chain.error}")
        if stray or shared:
            problems.append(f"{block}: {len(stray)} scan flops on no chain, {len(shared)} on several")
    chains, stray, shared = trace_level(design, level, held, block_chains)
    if stray:
        problems.append(f"{len(stray)} scan flops on no chain, such as {stray[0]}")
    if shared:
        problems.append(f"{len(shared)} scan flops on several chains, such as {shared[0]}")
    return design, chains, problems, held, periods


def read_table(path, level):
    chains = []
    for entry in json.loads(Path(path).read_text())[level]:
        chain = Chain(entry["index"])
        chain.length, chain.invert, chain.error = entry["length"], entry["invert"], entry["error"]
        chain.clock = tuple(entry["clock"]) if entry["clock"] else None
        chains.append(chain)
    return chains


def run_level(level, args, overrides):
    start = time.monotonic()
    design, chains, problems, held, periods = trace_design(level, overrides)
    folder = Path(args.out) / level / "scan"
    folder.mkdir(parents=True, exist_ok=True)
    traced = {chain.index: chain for chain in chains}
    if args.expect:
        expected = read_table(args.expect, level)
        if len(expected) != len(chains):
            problems.append(f"{len(chains)} chains in the netlist, {len(expected)} in {args.expect}")
    else:
        expected = chains
        (folder / "chains.json").write_text(json.dumps({level: [chain.as_dict() for chain in chains]}, indent=1))
    analysed = time.monotonic() - start

    # a chain of unknown length is left out of the bench and fails here
    results = {}
    pattern = []
    seconds = 0.0
    if any(chain.length for chain in expected):
        bench = write_bench(folder, design, expected, held, periods, args.extra)
        code, log, seconds = levels.simulate(folder, design.sources() + [bench, TESTBENCH], "scan_tb",
                                             [f"+seed={args.seed}"], args.timeout)
        for match in RESULT.finditer(log):
            results[int(match.group(1))] = tuple(int(value) for value in match.groups()[1:])
        pattern = [line for line in log.splitlines() if line.startswith(("scan shift:", "scan gate:"))]
        if not any(line.startswith("scan gate: every") for line in pattern):
            problems.append("scan_out is not held at 0 with scan_en low")
        if code != 0:
            problems.append(f"the simulator exited with {code} (see {folder / 'sim.log'})")
    else:
        problems.append("not simulated, since no chain length is known")

    print(f"{level}: {len(expected)} chains, analysis {analysed:.0f} s, simulation {seconds:.0f} s, seed {args.seed}")
    print(f"{'chain':>5}  {'length':>6}  {'clock':<5}  {'invert':>6}  {'compared':>8}  {'bad':>5}  {'unknown':>7}  result")
    failed = []
    for chain in expected:
        found = traced.get(chain.index)
        notes = []
        if found is None or found.error:
            notes.append(found.error if found else "not in the netlist")
        elif (found.length, found.invert) != (chain.length, chain.invert):
            notes.append(f"the netlist gives length {found.length}, invert {found.invert}")
        compared = bad = unknown = "-"
        if not chain.length:
            notes.append("not simulated")
        elif chain.index in results:
            compared, bad, unknown, first = results[chain.index]
            if bad or unknown or compared < args.extra:
                notes.append(f"first bad cycle {first}")
        else:
            notes.append("no simulation result")
        if notes:
            failed.append(chain.index)
        clock = chain.clock[0] if chain.length else "-"
        length = chain.length if chain.length else "-"
        invert = chain.invert if chain.length else "-"
        print(f"{chain.index:>5}  {length:>6}  {clock:<5}  {invert:>6}  {compared:>8}  {bad:>5}  {unknown:>7}  "
              f"{'FAIL: ' + '; '.join(notes) if notes else 'pass'}")
    for line in pattern:
        print(f"{level}: bench: {line}")
    for problem in problems:
        print(f"{level}: {problem}")
    ok = not failed and not problems
    print(f"{level}: scan shift {'passed' if ok else 'FAILED'}, {len(expected) - len(failed)} of {len(expected)} chains pass")
    return ok, failed


def main():
    parser = argparse.ArgumentParser(description="Shift a pseudo-random pattern through every scan chain of the routed netlists.")
    parser.add_argument("levels", nargs="*", default=["tile", "engine"], choices=sorted(levels.LEVELS))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--extra", type=int, default=256, help="pattern bits checked beyond the longest chain")
    parser.add_argument("--timeout", type=int, default=600, help="seconds a simulation may take")
    parser.add_argument("--netlist", action="append", default=[], metavar="LEVEL=PATH",
                        help="another netlist for a level, such as a damaged copy")
    parser.add_argument("--out", default=str(levels.BUILD), help="build folder")
    parser.add_argument("--expect", help="chain table of an earlier run to check against instead of the traced one")
    args = parser.parse_args()
    overrides = dict(item.split("=", 1) for item in args.netlist)
    ok = True
    for level in args.levels:
        ok &= run_level(level, args, overrides)[0]
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
