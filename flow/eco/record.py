"""Cells and nets that differ between the released DEF and the ECO's, with
the point of change and the timing before and after."""

import argparse
import json
import re
import sys

from wiring import components, load, record_name, record_parts, split_sections, net_pins


def cell_classes(paths):
    classes = {}
    for path in paths:
        for match in re.finditer(r"^MACRO (\S+)\s*\n\s*CLASS ([A-Z ]+?)\s*;", load(path), re.M):
            classes[match.group(1)] = match.group(2)
    return classes


def nets(text):
    _, _, records, _ = split_sections(text)
    found = {}
    for record in records:
        header, routing = record_parts(record)
        found[record_name(record)] = (sorted(net_pins(header)),
                                      [re.sub(r"^\s*(\+ ROUTED|NEW)\s+", "", line).rstrip().rstrip(";").rstrip()
                                       for line in routing])
    return found


def timing(path):
    found = {}
    for line in load(path).splitlines():
        match = re.match(r"(setup|hold) WNS (-?[\d.]+) ps, TNS (-?[\d.]+) ps", line)
        if match:
            found[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    return found


def slacks(path):
    found = {}
    for line in load(path).splitlines():
        words = line.split()
        if len(words) == 3:
            found[words[0]] = (words[1], words[2])
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--trim", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--timing", nargs=4, required=True,
                        help="released slow and fast reports, then the ECO's")
    parser.add_argument("--paths", nargs=4, required=True,
                        help="slack through the changed gates: released slow and fast, then the ECO's")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    start_text = load(args.start)
    final_text = load(args.final)
    classes = cell_classes(args.lef)
    start_cells = components(start_text)
    final_cells = components(final_text)
    plan = json.load(open(args.plan))
    trim = json.load(open(args.trim))

    def is_fill(master):
        return classes.get(master, "").startswith("CORE SPACER") or classes.get(master, "").startswith("CORE WELLTAP")

    added = sorted(set(final_cells) - set(start_cells))
    removed = sorted(set(start_cells) - set(final_cells))
    resized = sorted(name for name in set(start_cells) & set(final_cells)
                     if start_cells[name][0] != final_cells[name][0])
    moved = sorted(name for name in set(start_cells) & set(final_cells)
                   if start_cells[name][1:] != final_cells[name][1:])

    start_nets = nets(start_text)
    final_nets = nets(final_text)
    nets_removed = sorted(set(start_nets) - set(final_nets))
    nets_added = sorted(set(final_nets) - set(start_nets))
    common = set(start_nets) & set(final_nets)
    repinned = sorted(name for name in common if start_nets[name][0] != final_nets[name][0])
    rerouted = sorted(name for name in common if start_nets[name][1] != final_nets[name][1])

    lines = []
    logic_added = [name for name in added if not is_fill(final_cells[name][0])]
    fill_added = [name for name in added if is_fill(final_cells[name][0])]
    lines.append(f"cells added {len(added)} ({len(logic_added)} logic, {len(fill_added)} filler), "
                 f"removed {len(removed)}, resized {len(resized)}, moved {len(moved)}")
    lines.append(f"nets removed {len(nets_removed)}, added {len(nets_added)}, "
                 f"pins changed {len(repinned)}, rerouted {len(rerouted)}")
    lines.append("")

    lines.append("point of change")
    lines += [f"  {entry}" for entry in plan["log"]]
    lines.append("")

    lines.append("cells added")
    lines += [f"  {name} {final_cells[name][0]} at {final_cells[name][1]} {final_cells[name][2]}" for name in added]
    lines.append("cells removed")
    lines += [f"  {name} {start_cells[name][0]} at {start_cells[name][1]} {start_cells[name][2]}" for name in removed]
    lines.append("cells resized")
    lines += [f"  {name} {start_cells[name][0]} -> {final_cells[name][0]}" for name in resized]
    lines.append("cells moved")
    lines += [f"  {name} {start_cells[name][1:]} -> {final_cells[name][1:]}" for name in moved]
    lines.append("")

    lines.append("nets removed")
    lines += [f"  {name}" for name in nets_removed]
    lines.append("nets added")
    lines += [f"  {name}" for name in nets_added]
    lines.append("nets with other pins")
    for name in repinned:
        before = set(start_nets[name][0])
        after = set(final_nets[name][0])
        change = [f"-{inst}/{pin}" for inst, pin in sorted(before - after)] + \
                 [f"+{inst}/{pin}" for inst, pin in sorted(after - before)]
        lines.append(f"  {name} {' '.join(change)}")
    lines.append("nets rerouted (shapes taken off, shapes added, on M1 to M4 only)")
    for name in rerouted:
        before = start_nets[name][1]
        after = final_nets[name][1]
        gone = len([line for line in before if line not in after])
        new = len([line for line in after if line not in before])
        how = "routed to its new pins" if trim.get(name, {}).get("open") else "dead branches trimmed"
        lines.append(f"  {name} -{gone} +{new}, {how}")
    lines.append("")

    released_slow, released_fast, eco_slow, eco_fast = (timing(path) for path in args.timing)
    lines.append("timing, WNS in ps      released     ECO")
    for corner, before, after in (("slow", released_slow, eco_slow), ("fast", released_fast, eco_fast)):
        for check in ("setup", "hold"):
            lines.append(f"  {check:5} {corner:4}        {before[check][0]:9.1f} {after[check][0]:7.1f}")

    lines.append("")
    lines.append("worst slack through each changed gate, in ps (setup, hold)")
    lines.append(f"  {'gate output':24} {'released slow':>15} {'ECO slow':>15} {'released fast':>15} {'ECO fast':>15}")
    tables = [slacks(path) for path in args.paths]
    for pin in tables[2]:
        cells = []
        for table in (tables[0], tables[2], tables[1], tables[3]):
            setup, hold = table.get(pin, ("-", "-"))
            cells.append(f"{setup}, {hold}")
        lines.append(f"  {pin:24} " + " ".join(f"{cell:>15}" for cell in cells))

    with open(args.output, "w") as out:
        out.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
