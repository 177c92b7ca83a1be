#!/usr/bin/env python3
"""Put the block's on-chip-variation derates into the delay arcs of its timing view.

usage: view_derate.py CONSTRAINTS VIEW
       view_derate.py --remove CONSTRAINTS VIEW PLAIN

The timing model writer of the flow derates the setup and hold arcs of the view's inputs,
but writes its clock-to-output, combinational and clock-tree-path delays without the
derates that the constraints set: those come out 5% short for setup and 5% long for hold
(runs/10). A view must time the block as the block's own sign-off does, so this step
scales them by the constraints' global derates, which apply alike to every cell and net
of a path, and so scale its whole delay:

  - each delay arc stands twice in the model, the late delays and, marked by sdf_cond,
    the early ones; the late group is scaled by the late derate, the marked group by the
    early one;
  - max_clock_tree_path by the late derate, min_clock_tree_path by the early one.

Transitions and constraint arcs are left as written. The view is rewritten in place and
carries a line saying so; a view that already has it, a pair that is not whole, a delay
group of another kind, or constraints whose cell and net derates differ stop the step.

A level that holds hard blocks reads each block's view as PLAIN when it writes its own:
the delay arcs divided by the derates that the block's line names, which must equal the
level's. With no derate of its own on the blocks, the block's part of a path then scales
with the rest and is derated once (runs/13).
"""

import os
import re
import sys

MARK = "/* delay arcs derated by view_derate.py: early %s, late %s */"
MARK_PATTERN = r"/\* delay arcs derated by view_derate.py: early (\S+), late (\S+) \*/"
DELAY_TYPES = ("rising_edge", "falling_edge", "combinational", "combinational_rise",
               "combinational_fall")
DELAY_TABLES = ("cell_rise", "cell_fall")


class ViewError(Exception):
    pass


def read_derates(sdc_text):
    """Global early and late factors; cell and net derates must agree."""
    found = {}
    for raw in sdc_text.splitlines():
        line = raw.split("#", 1)[0].strip()
        if not line.startswith("set_timing_derate"):
            continue
        words = line.split()
        if "[" in line:
            continue  # derates on objects do not reach the block's own cells alike
        flags = [w for w in words[1:] if w.startswith("-")]
        values = [w for w in words[1:] if not w.startswith("-")]
        if len(values) != 1:
            raise ViewError("cannot read the derate line: %s" % line)
        kinds = [f for f in flags if f in ("-cell_delay", "-net_delay")]
        sides = [f for f in flags if f in ("-early", "-late")]
        others = [f for f in flags if f not in kinds + sides]
        if others:
            raise ViewError("derate with options this step does not handle: %s" % line)
        for kind in kinds or ["-cell_delay", "-net_delay"]:
            for side in sides or ["-early", "-late"]:
                found[(side, kind)] = float(values[0])
    factors = {}
    for side in ("-early", "-late"):
        cell = found.get((side, "-cell_delay"))
        net = found.get((side, "-net_delay"))
        if cell is None or net is None:
            raise ViewError("the constraints set no global %s derate on cells and nets" % side[1:])
        if cell != net:
            raise ViewError("%s derates differ on cells (%g) and nets (%g), so a path does not "
                            "scale as a whole" % (side[1:], cell, net))
        factors[side[1:]] = cell
    return factors


def scale_numbers(text, factor):
    def repl(match):
        return ("%.3f" % (float(match.group(0)) * factor)).rstrip("0").rstrip(".")
    return re.sub(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?", repl, text)


def scale_group(lines, factor):
    """Scale the values of the cell_rise and cell_fall tables in one timing group: the
    numbers in quotes from the line that opens values( to the one that closes it."""
    out = []
    table = None
    depth = 0
    in_values = False
    for line in lines:
        stripped = line.strip()
        head = re.match(r"(\w+)\s*\(", stripped)
        if table is None:
            if head and head.group(1) in DELAY_TABLES and stripped.endswith("{"):
                table = head.group(1)
                depth = 0
            out.append(line)
            if table is not None:
                depth += line.count("{") - line.count("}")
            continue
        if re.match(r"values\s*\(", stripped):
            in_values = True
        if in_values:
            line = re.sub(r'"([^"]*)"', lambda m: '"%s"' % scale_numbers(m.group(1), factor), line)
            if ")" in line.split('"')[-1]:
                in_values = False
        depth += line.count("{") - line.count("}")
        if depth <= 0:
            table = None
        out.append(line)
    return out


def group_info(lines):
    text = "\n".join(lines)
    kind = re.search(r"timing_type\s*:\s*(\w+)", text)
    kind = kind.group(1) if kind else "combinational"
    related = re.search(r'related_pin\s*:\s*"([^"]*)"', text)
    related = related.group(1) if related else ""
    marked = "sdf_cond" in text
    has_delay = any(re.search(r"\b%s\s*\(" % t, text) for t in DELAY_TABLES)
    return kind, related, marked, has_delay


def derate_pin(pin_name, items, factors, counts):
    """items: list of ('text', [lines]) or ('timing', [lines]) of one pin."""
    pairs = {}
    for index, (what, lines) in enumerate(items):
        if what != "timing":
            continue
        kind, related, marked, has_delay = group_info(lines)
        if not has_delay:
            continue
        if kind in DELAY_TYPES:
            pairs.setdefault((related, kind), []).append((index, marked))
        elif kind == "max_clock_tree_path":
            items[index] = (what, scale_group(lines, factors["late"]))
            counts["tree"] += 1
        elif kind == "min_clock_tree_path":
            items[index] = (what, scale_group(lines, factors["early"]))
            counts["tree"] += 1
        else:
            raise ViewError("pin %s: delay group of type %s, which this step does not handle"
                            % (pin_name, kind))
    for (related, kind), members in pairs.items():
        marks = sorted(m for _, m in members)
        if marks != [False, True]:
            raise ViewError("pin %s: %s arcs from %s are not one late and one early group"
                            % (pin_name, kind, related or "(none)"))
        for index, marked in members:
            factor = factors["early"] if marked else factors["late"]
            items[index] = ("timing", scale_group(items[index][1], factor))
        counts["pairs"] += 1
    return items


def derate_view(view_text, factors, remove=False):
    if "view_derate.py" in view_text and not remove:
        raise ViewError("the view is already derated")
    counts = {"pairs": 0, "tree": 0}
    out = []
    lines = view_text.split("\n")
    depth = 0
    pin_depth = None
    pin_name = None
    items = []
    timing = None
    timing_depth = None
    for line in lines:
        opens, closes = line.count("{"), line.count("}")
        if pin_depth is None and re.match(r'\s*pin\s*\(', line):
            pin_depth = depth
            pin_name = re.match(r'\s*pin\s*\(\s*"?([^")]*)', line).group(1)
            items = [("text", [line])]
        elif pin_depth is not None and timing is None and re.match(r"\s*timing\s*\(\s*\)", line):
            timing = [line]
            timing_depth = depth
        elif timing is not None:
            timing.append(line)
        elif pin_depth is not None:
            items.append(("text", [line]))
        else:
            out.append(line)
        depth += opens - closes
        if timing is not None and depth == timing_depth:
            items.append(("timing", timing))
            timing = None
        if pin_depth is not None and timing is None and depth == pin_depth:
            for _, group in derate_pin(pin_name, items, factors, counts):
                out.extend(group)
            pin_depth = None
    if pin_depth is not None or depth != 0:
        raise ViewError("the view's braces do not balance")
    if counts["pairs"] == 0:
        raise ViewError("no delay arcs found in the view")
    if remove:
        return "\n".join(line for line in out if not re.search(MARK_PATTERN, line)), counts
    for index, line in enumerate(out):
        if re.match(r"\s*library\s*\(", line):
            out.insert(index + 1, "  " + MARK % (factors["early"], factors["late"]))
            break
    else:
        raise ViewError("no library group in the view")
    return "\n".join(out), counts


def view_factors(view_text):
    found = re.findall(MARK_PATTERN, view_text)
    if len(found) != 1:
        raise ViewError("the view was not derated by this step, so there is nothing to take out")
    early, late = (float(value) for value in found[0])
    return {"early": early, "late": late}


def remove_derates(constraints, view_text):
    factors = read_derates(constraints)
    written = view_factors(view_text)
    if written != factors:
        raise ViewError("the view carries derates early %g, late %g and the constraints "
                        "early %g, late %g, so the block would not scale with the rest of a path"
                        % (written["early"], written["late"], factors["early"], factors["late"]))
    inverse = {side: 1.0 / value for side, value in factors.items()}
    result, counts = derate_view(view_text, inverse, remove=True)
    return result, counts, factors


def write_file(name, text):
    with open(name + ".new", "w") as handle:
        handle.write(text)
    os.replace(name + ".new", name)


def main(argv):
    remove = len(argv) == 5 and argv[1] == "--remove"
    if len(argv) != 3 and not remove:
        print("\n".join(__doc__.strip().splitlines()[2:4]))
        return 2
    arguments = argv[2:] if remove else argv[1:]
    try:
        with open(arguments[0]) as handle:
            constraints = handle.read()
        with open(arguments[1]) as handle:
            text = handle.read()
        if remove:
            result, counts, factors = remove_derates(constraints, text)
        else:
            factors = read_derates(constraints)
            result, counts = derate_view(text, factors)
    except (OSError, ViewError) as error:
        print("view_derate: %s: %s" % (arguments[1], error), file=sys.stderr)
        return 1
    if remove:
        write_file(arguments[2], result)
        print("view_derate: %s: %d arc pairs and %d clock-tree paths written to %s without "
              "their derates (early %g, late %g)" % (arguments[1], counts["pairs"],
              counts["tree"], arguments[2], factors["early"], factors["late"]))
        return 0
    write_file(arguments[1], result)
    print("view_derate: %s: %d arc pairs and %d clock-tree paths derated (early %g, late %g)"
          % (arguments[1], counts["pairs"], counts["tree"], factors["early"], factors["late"]))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
