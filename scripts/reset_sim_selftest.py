#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
sys.path.insert(0, str(Path(__file__).resolve().parent / "gatesim"))
import damage  # noqa: E402
import levels  # noqa: E402
import reset_sim  # noqa: E402

# a tile copy whose res_valid register loads its own output, and so never leaves the
# unknown start state, must fail the reset check on res_valid
LEVEL = "tile"
PORT = "res_valid"


# the flop that drives a net through buffers and inverters
def register_behind(netlist, net):
    while True:
        driver = netlist.drivers.get(net)
        if driver is None:
            raise SystemExit(f"{net} has no driver")
        instance, pin = driver
        if netlist.cells[instance.master].kind == "flop":
            return instance, pin
        step = netlist.follow(instance, pin, {})
        if step is None:
            raise SystemExit(f"{PORT} comes from {instance.name} ({instance.master}), not from a register")
        net = instance.pins[step[0]]


def main():
    parser = argparse.ArgumentParser(description="Check that the reset check fails on a register without reset.")
    parser.add_argument("--out", default=str(levels.BUILD / "selftest"))
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()
    folder = Path(args.out)
    folder.mkdir(parents=True, exist_ok=True)

    design = levels.Design(LEVEL)
    flop, output = register_behind(design.top, PORT)
    damaged = folder / f"{LEVEL}_no_reset.v"
    damage.drop_reset(levels.LEVELS[LEVEL]["netlist"], damaged, flop.name, flop.pins[output])
    print(f"selftest: {flop.name}, which drives {PORT}, now loads its own output; the run below must fail on it")

    run = argparse.Namespace(cycles=400, timeout=args.timeout, out=str(folder))
    ok, unknown = reset_sim.run_level(LEVEL, run, {LEVEL: str(damaged)})
    if ok or PORT not in unknown:
        print(f"selftest FAILED: expected {PORT} to be reported unknown, got {unknown if not ok else 'a pass'}")
        return 1
    print(f"selftest passed: the reset check fails on {PORT}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
