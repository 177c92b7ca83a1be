import re
from pathlib import Path

KIT_SUFFIX = "_ASAP7_75t_R"
MASTER = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*_ASAP7_75t_([A-Z]+))\s", re.M)

# every flop and latch output of the kit models ends in one buf primitive
SEQUENTIAL_OUTPUT = re.compile(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);", re.M)


def used_suffixes(netlists):
    suffixes = set()
    for netlist in netlists:
        for match in MASTER.finditer(Path(netlist).read_text()):
            suffixes.add("_ASAP7_75t_" + match.group(2))
    return sorted(suffixes)


# The kit ships Verilog models for its RVT cells alone, so each threshold flavour that a
# netlist uses gets a copy under its own suffix. Flop and latch outputs in the copies
# change clock_to_output (ns) after the edge, so that no result depends on the order in
# which the simulator evaluates a clock tree of zero-delay buffers.
def build(model_dir, netlists, out_dir, clock_to_output):
    model_dir = Path(model_dir)
    out_dir = Path(out_dir)
    out_dir.mkdir(parents=True, exist_ok=True)
    sources = sorted(model_dir.glob("asap7sc7p5t_*_RVT_*.v")) + [model_dir / "empty.v"]
    missing = [str(path) for path in sources if not path.is_file()]
    if missing or len(sources) < 6:
        raise SystemExit(f"cell models missing under {model_dir}: {missing or 'kit files'}")

    written = []
    for suffix in used_suffixes(netlists):
        target = out_dir / f"cells{suffix}.v"
        parts = []
        for source in sources:
            text = source.read_text()
            if "_SEQ_" in source.name:
                text, count = SEQUENTIAL_OUTPUT.subn(rf"\1buf #({clock_to_output}) (\2, \3);", text)
                if count == 0:
                    raise SystemExit(f"{source}: no flop outputs found")
            parts.append(f"// {source.name} with suffix {suffix}\n" + text.replace(KIT_SUFFIX, suffix))
        target.write_text("\n".join(parts))
        written.append(target)
    return written
