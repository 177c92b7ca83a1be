import re
from pathlib import Path


# netlist text with one pin of one instance moved to another net
def rewire(text, instance, pin, net):
    name = re.escape(instance)
    statement = re.search(rf"\s{name}\s*\((.*?)\);", text, re.S)
    if not statement:
        raise SystemExit(f"instance {instance} not found")
    body = statement.group(0)
    changed, count = re.subn(rf"\.{pin}\(([^()]*)\)", f".{pin}({net})", body)
    if count != 1:
        raise SystemExit(f"{instance} has no single pin {pin}")
    return text[:statement.start()] + changed + text[statement.end():]


def add_wire(text, net):
    return text.replace("\n wire ", f"\n wire {net};\n wire ", 1)


# a copy in which the scan input of one flop is left undriven
def cut_link(source, target, flop):
    text = add_wire(Path(source).read_text(), "scan_link_cut")
    Path(target).write_text(rewire(text, flop, "SI", "scan_link_cut"))


# a copy in which one flop loads its own output, so that no reset reaches it
def drop_reset(source, target, flop, output_net):
    text = Path(source).read_text()
    Path(target).write_text(rewire(text, flop, "D", output_net))
