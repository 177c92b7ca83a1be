#!/usr/bin/env python3
import argparse
import json
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
sys.path.insert(0, str(Path(__file__).resolve().parent / "gatesim"))
import damage  # noqa: E402
import levels  # noqa: E402
import scan_shift  # noqa: E402

# a tile copy with one link of one chain cut half way must fail that chain, and that
# chain alone, when checked against the chain table of the intact netlist
LEVEL = "tile"
CHAIN = 3


def main():
    parser = argparse.ArgumentParser(description="Check that the scan shift check fails on a cut chain.")
    parser.add_argument("--out", default=str(levels.BUILD / "selftest"))
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()
    folder = Path(args.out)
    folder.mkdir(parents=True, exist_ok=True)

    _, chains, problems, _, _ = scan_shift.trace_design(LEVEL, {})
    if problems or chains[CHAIN].error:
        print(f"selftest: the intact {LEVEL} netlist does not trace: {problems or chains[CHAIN].error}")
        return 1
    table = folder / "chains.json"
    table.write_text(json.dumps({LEVEL: [chain.as_dict() for chain in chains]}, indent=1))

    # flops are listed from scan_out back to scan_in
    flops = chains[CHAIN].flops
    position = len(flops) // 2
    damaged = folder / f"{LEVEL}_cut.v"
    damage.cut_link(levels.LEVELS[LEVEL]["netlist"], damaged, flops[position])
    print(f"selftest: scan input of {flops[position]} cut, flop {len(flops) - position} of {len(flops)} "
          f"from scan_in on {LEVEL} chain {CHAIN}; the run below must fail on that chain")

    run = argparse.Namespace(seed=1, extra=256, timeout=args.timeout, out=str(folder), expect=str(table))
    ok, failed = scan_shift.run_level(LEVEL, run, {LEVEL: str(damaged)})
    if ok or failed != [CHAIN]:
        print(f"selftest FAILED: expected chain {CHAIN} alone to fail, got {failed if not ok else 'a pass'}")
        return 1
    print(f"selftest passed: the cut fails {LEVEL} chain {CHAIN} alone")
    return 0


if __name__ == "__main__":
    sys.exit(main())
