#!/usr/bin/env python3
# usage: tests/integration_figures.py --figures DIR --doc FILE --top-signoff DIR --lane-signoff DIR
#        --top-targets DIR [--grade GRADE]
import argparse
import csv
import importlib.util
import json
import os
import re
import sys
from collections import defaultdict

CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")
SUPPLY_VOLTS = 0.7
IR_SHARES = {"lane": 2.0, "top": 1.0}
LATENCY_TOLERANCE_PS = 1.0
SHIFT_TREES = {"shift_core": "clk_core", "shift_evt": "clk_evt", "shift_fab": "clk_fab", "shift_pclk": "pclk"}
GRADE_TABLES = ("clock insertion", "north pins", "west pins", "east pins", "south pins", "supplies")

problems = []


def miss(text):
    problems.append(text)
    print(f"FAIL {text}")


def readable(path, what):
    if not os.path.isfile(path):
        miss(f"{what} cannot be read ({path})")
        finish()
    return path


def finish():
    if problems:
        print(f"integration_figures: FAIL, {len(problems)} missed")
        sys.exit(1)
    print("integration_figures: PASS")
    sys.exit(0)


def number(value, digits=1):
    return f"{value:,.{digits}f}"


# a simple reST table, whose first column may not be empty
def table(header, rows):
    columns = list(zip(*([header] + rows)))
    widths = [max(len(cell) for cell in column) for column in columns]
    rule = "  ".join("=" * width for width in widths)
    line = lambda cells: "  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()
    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule])


# timing sessions

def read_sessions(folder):
    figures = {}
    for mode in MODES:
        for corner in CORNERS:
            path = readable(os.path.join(folder, f"{mode}.{corner}.tsv"), f"timing figures of {mode} at {corner}")
            for row in csv.DictReader(open(path), delimiter="\t"):
                figures[(mode, corner, row["clock"], row["sinks"])] = row
    return figures


def clock_table(figures, report):
    groups = [
        ("clk_core", "clk_core", "top", "top flops"),
        ("clk_core", "clk_core", "lanes", "lane flops"),
        ("clk_core", "clk_core", "lane_pins", "lane clock pins"),
        ("clk_evt", "clk_evt", "top", "top flops"),
        ("clk_fab", "clk_fab", "top", "top flops"),
        ("pclk", "pclk", "top", "top flops"),
        ("scan_clk", "shift_core", "top", "clk_core tree, top"),
        ("scan_clk", "shift_core", "lanes", "clk_core tree, lanes"),
        ("scan_clk", "shift_evt", "top", "clk_evt tree"),
        ("scan_clk", "shift_fab", "top", "clk_fab tree"),
        ("scan_clk", "shift_pclk", "top", "pclk tree"),
    ]
    rows = []
    for pin, clock, sinks, label in groups:
        mode = "shift" if clock.startswith("shift_") else "func"
        cells = []
        count = None
        for corner in CORNERS:
            row = figures.get((mode, corner, clock, sinks))
            if row is None:
                miss(f"no figures for {label} of {clock} in {mode} at {corner}")
                cells.append("")
                continue
            count = int(row["count"])
            cells.append(f"{float(row['mean']):.1f} ({float(row['earliest']):.1f} to {float(row['latest']):.1f})")
            # the mean at the top's flops is the latency that sign-off's budgets count from
            if sinks == "top":
                key = f"clock_arrival_{clock}_{mode}_{corner}_ns"
                if key not in report:
                    miss(f"sign-off's report has no {key}")
                elif abs(report[key] * 1000 - float(row["mean"])) > LATENCY_TOLERANCE_PS:
                    miss(f"{clock} mean arrival {row['mean']} ps in {mode} at {corner}, "
                         f"sign-off reads {report[key] * 1000:.1f} ps")
        late = figures.get((mode, "SS", clock, sinks))
        rows.append([pin, label, f"{count:,}" if count else "", *cells, late["late"] if late else ""])
    header = ["pin", "sinks", "count", "SS (ps)", "TT (ps)", "FF (ps)", "SS late"]
    return table(header, rows)


def sram_table(folder):
    slacks = {}
    for corner in CORNERS:
        path = readable(os.path.join(folder, f"func.{corner}.sram.tsv"), f"SRAM slack at {corner}")
        for row in csv.DictReader(open(path), delimiter="\t"):
            slacks[(row["srams"], row["pins"], corner)] = row
    rows = []
    for srams, label in (("lane", "lane, 32 fakeram_256x128"), ("top", "top, 12 fakeram_256x64 and 256x256")):
        for pins in ("inputs", "outputs"):
            cells = {}
            for corner in CORNERS:
                row = slacks.get((srams, pins, corner))
                if row is None or not row["setup"] or not row["hold"]:
                    miss(f"no slack at the {srams} SRAMs' {pins} at {corner}")
                    row = {"setup": "", "hold": ""}
                cells[corner] = row
            rows.append([label, pins] + [cells[corner]["setup"] for corner in CORNERS]
                        + [cells[corner]["hold"] for corner in CORNERS])
    return table(["SRAMs", "pins", "setup SS", "setup TT", "setup FF", "hold SS", "hold TT", "hold FF"], rows)


# ports

def read_pins(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in
           re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = text[text.index("\nPINS "):text.index("END PINS")]
    signals = {}
    supplies = defaultdict(list)
    for block in re.split(r"\n\s*- ", section)[1:]:
        name = block.split()[0]
        shapes = [tuple(float(value) / units for value in shape[1:]) + (shape[0],) for shape in
                  re.findall(r"LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block)]
        place = re.search(r"(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", block)
        x, y = (float(place.group(1)) / units, float(place.group(2)) / units) if place else (None, None)
        if "USE POWER" in block or "USE GROUND" in block:
            supplies[name] = [(layer, x + x0, y + y0, x + x1, y + y1) for x0, y0, x1, y1, layer in shapes]
            continue
        direction = re.search(r"DIRECTION (\w+)", block).group(1).lower()
        layer = shapes[0][4] if shapes else "?"
        signals[name.replace("\\", "")] = (direction, layer, x, y)
    return die, signals, supplies


def side(die, x, y):
    edges = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(edges, key=edges.get)


def read_budgets(path):
    """Port budgets, clocks and exceptions as the timer held them."""
    budgets = defaultdict(dict)
    text = re.sub(r"\\\n\s*", " ", open(path).read())
    ports = lambda line: [port for group in re.findall(r"\[get_ports \{([^}]*)\}\]", line) for port in group.split()]
    for line in text.splitlines():
        match = re.match(r"set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] -(max|min)", line)
        if match:
            for port in ports(line):
                budgets[port]["clock"] = match.group(3)
                budgets[port][match.group(4)] = float(match.group(2))
            continue
        match = re.match(r"create_(?:generated_)?clock -name (\S+) -period (\S+)", line)
        if match:
            for port in ports(line):
                budgets[port]["period"] = float(match.group(2))
            continue
        match = re.match(r"set_case_analysis (\S+) ", line)
        if match:
            for port in ports(line):
                budgets[port]["case"] = match.group(1)
            continue
        match = re.match(r"set_max_delay .*-from (.*) (\S+)$", line)
        if match:
            for port in ports(match.group(1)):
                budgets[port]["bound"] = float(match.group(2))
    return budgets


def budget_text(entry):
    if "case" in entry:
        return f"held at {entry['case']}"
    if "period" in entry:
        return f"clock, period {entry['period']:g}"
    if "bound" in entry:
        return f"asynchronous, {entry['bound']:g} at most"
    if "max" in entry and "min" in entry:
        return f"{entry['max']:g} / {entry['min']:g}"
    return ""


def split_bit(name):
    match = re.match(r"^(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def ranges(bits):
    runs = []
    for bit in sorted(bits):
        if runs and bit == runs[-1][1] + 1:
            runs[-1][1] = bit
        else:
            runs.append([bit, bit])
    return ", ".join(f"{high}:{low}" if high != low else f"{low}" for low, high in reversed(runs))


def port_tables(die, signals, budgets):
    groups = {}
    for name, (direction, layer, x, y) in signals.items():
        edge = side(die, x, y)
        func = budgets["func"].get(name, {})
        shift = budgets["shift"].get(name, {})
        for mode, entry in (("func", func), ("shift", shift)):
            if not budget_text(entry):
                miss(f"port {name} has no budget, clock or exception in {mode} mode")
        base, bit = split_bit(name)
        lookup = re.match(r"^lookup(\d)_", name)
        clock = func.get("clock", "")
        if lookup:
            key = (edge, f"lookup{lookup.group(1)}_*", "", layer, clock, "")
        else:
            key = (edge, base, direction, layer, clock, budget_text(func) + "|" + budget_text(shift))
        group = groups.setdefault(key, {"bits": [], "places": [], "func": set(), "shift": set(), "directions": set()})
        group["bits"].append(bit)
        group["places"].append(x if edge in ("north", "south") else y)
        group["func"].add((direction, budget_text(func)))
        group["shift"].add((direction, budget_text(shift)))
        group["directions"].add(direction)

    def combined(pairs):
        if len({text for _, text in pairs}) == 1:
            return next(iter(pairs))[1]
        return ", ".join(f"{direction[:-3] if direction.endswith('put') else direction} {text}"
                         for direction, text in sorted(pairs))

    tables = {}
    for edge in ("north", "west", "east", "south"):
        rows = []
        keys = sorted((key for key in groups if key[0] == edge), key=lambda key: min(groups[key]["places"]))
        for key in keys:
            group = groups[key]
            base, clock = key[1], key[4]
            bits = [bit for bit in group["bits"] if bit is not None]
            label = f"{base}[{ranges(bits)}]" if bits and not base.endswith("*") else base
            places = group["places"]
            position = f"{min(places):.3f}" if len(places) == 1 else f"{min(places):.3f} to {max(places):.3f}"
            rows.append([label, "/".join(sorted(group["directions"])), str(len(places)), key[3], position,
                         clock or "-", combined(group["func"]), combined(group["shift"])])
        axis = "x (um)" if edge in ("north", "south") else "y (um)"
        tables[edge] = table(["pins", "dir", "count", "layer", axis, "clock", "func (ps)", "shift (ps)"], rows)
    return tables


# scan chains

def load_scan_chains(root):
    spec = importlib.util.spec_from_file_location("scan_chains", os.path.join(root, "tests", "scan_chains.py"))
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def chain_table(root, lane_netlist, top_netlist, flop_clocks, budgets, signals):
    scan = load_scan_chains(root)
    modules = {}
    scan.parse(lane_netlist, modules)
    scan.parse(top_netlist, modules)
    if "pic_top" not in modules or "pic_lane" not in modules:
        miss("pic_top or pic_lane is missing from the netlists")
        return ""
    lane = modules["pic_lane"]
    scan.wire_up(lane, modules)
    lane_chains, lane_problems = scan.trace(lane, modules, {})
    for problem in lane_problems:
        miss(f"pic_lane {problem}")
    top = modules["pic_top"]
    scan.wire_up(top, modules)
    chains = {"pic_lane": lane_chains}
    rows = []
    for chain in range(len(top.bits("scan_in"))):
        net = f"scan_in[{chain}]"
        segments = []
        clocks = set()
        length = 0
        inversions = 0
        while True:
            found = scan.links(top, net, modules, chains)
            if len(found) != 1:
                miss(f"chain {chain}: {len(found)} scan links after {net}")
                break
            kind, item, through = found[0]
            inversions += through
            if kind == "port":
                if item != f"scan_out[{chain}]":
                    miss(f"chain {chain} ends on {item}")
                break
            if kind == "flop":
                clocks.add(flop_clocks.get(item, "unclocked"))
                if segments and segments[-1][0] == "top":
                    segments[-1][1] += 1
                else:
                    segments.append(["top", 1])
                length += 1
                inversions += 1
                net = top.pins[item].get("QN")
            else:
                instance, inner = item
                size = lane_chains[inner][0]
                clocks.add("shift_core")
                segments.append([f"{instance} chain {inner}", size])
                length += size
                inversions += lane_chains[inner][1]
                net = top.pins[instance].get(f"scan_out[{inner}]")
            if net is None:
                miss(f"chain {chain} is open after {item}")
                break
        port = budgets["shift"].get(f"scan_in[{chain}]", {}).get("clock", "")
        if clocks != {port}:
            miss(f"chain {chain} holds flops of {', '.join(sorted(clocks))}, and scan_in[{chain}] is timed on '{port}'")
        tree = SHIFT_TREES.get(port, port)
        text = ", ".join(f"{label} ({size:,})" if label != "top" else f"top ({size:,})" for label, size in segments)
        rows.append([str(chain), f"{signals[f'scan_in[{chain}]'][2]:.3f}", f"{signals[f'scan_out[{chain}]'][2]:.3f}",
                     tree, f"{length:,}", "inverted" if inversions % 2 else "true", text])
    return table(["chain", "scan_in x (um)", "scan_out x (um)", "tree", "flops", "scan_out", "segments, scan_in first"],
                 rows)


# supplies

def ir_log(path):
    text = open(readable(path, "IR log")).read()
    found = {}
    for key, pattern in (("watts", r"Total power\s*:\s*(\S+) W"), ("percent", r"Percentage drop\s*:\s*(\S+) %")):
        match = re.search(pattern, text)
        if not match:
            miss(f"{path} gives no {key}")
            return None
        found[key] = float(match.group(1))
    return found


def spread_drop(path, net):
    volts = [float(row["Voltage"]) for row in csv.DictReader(open(readable(path, "ir-spread voltages")))]
    if not volts:
        miss(f"{path} holds no voltage")
        return 0.0
    worst = SUPPLY_VOLTS - min(volts) if net == "VDD" else max(volts)
    return 100 * worst / SUPPLY_VOLTS


def supply_table(supplies, top_signoff, lane_signoff, top_targets, powers):
    rows = []
    for net in ("VDD", "VSS"):
        shapes = supplies.get(net, [])
        if not shapes:
            miss(f"the top has no {net} pin")
            continue
        layers = sorted({shape[0] for shape in shapes})
        widths = sorted({round(shape[3] - shape[1], 3) for shape in shapes})
        centres = sorted((shape[1] + shape[3]) / 2 for shape in shapes)
        pitches = sorted({round(b - a, 3) for a, b in zip(centres, centres[1:])})
        pins = (f"{len(shapes)} {'/'.join(layers)} straps, {'/'.join(f'{w:g}' for w in widths)} um wide at "
                f"{'/'.join(f'{p:g}' for p in pitches)} um, x = {centres[0]:.3f} to {centres[-1]:.3f}")
        lane = ir_log(os.path.join(lane_signoff, "ir", f"{net}.log"))
        block = ir_log(os.path.join(top_signoff, "ir", f"{net}.log"))
        spread = spread_drop(os.path.join(top_targets, "ir_spread", f"{net}.voltage.csv"), net)
        if lane is None or block is None:
            continue
        for where, drop in (("lane", lane["percent"]), ("top", spread)):
            if drop > IR_SHARES[where]:
                miss(f"{net} drop {drop:.2f}% in the {where}, over its share of {IR_SHARES[where]}%")
        for run, watts in (("lane", lane["watts"]), ("top", block["watts"])):
            if abs(watts * 1000 - powers[run]) > 0.05 * powers[run]:
                miss(f"the {run} IR run took {watts * 1000:.1f} mW, and its power check {powers[run]:.1f} mW")
        rows.append([net, pins, number(powers["lane"] / SUPPLY_VOLTS), number(powers["top"] / SUPPLY_VOLTS),
                     f"{lane['percent']:.2f}% of 2.0%", f"{spread:.2f}% of 1.0%", f"{block['percent']:.2f}%"])
    return table(["net", "pins", "one lane (mA)", "block (mA)", "drop in a lane", "drop in the top",
                  "sign-off's top figure"], rows)


# notes

def section(document, words):
    """Title and text of the first section whose title holds the words, up to the next title of its level or above."""
    lines = document.splitlines()
    titles = []
    for index in range(1, len(lines)):
        rule, title = lines[index].rstrip(), lines[index - 1].strip()
        if title and len(rule) >= len(title) and len(set(rule)) == 1 and rule[0] in "=-~^\"'`#*+:._":
            overlined = index >= 2 and lines[index - 2].rstrip() == rule
            titles.append((index - 2 if overlined else index - 1, title, (rule[0], overlined)))
    levels = []
    for _, _, style in titles:
        if style not in levels:
            levels.append(style)
    for number, (first, title, style) in enumerate(titles):
        if words in title:
            after = [line for line, _, other in titles[number + 1:] if levels.index(other) <= levels.index(style)]
            return title, "\n".join(lines[first:after[0] if after else len(lines)])
    return None, ""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--figures", required=True)
    parser.add_argument("--doc", required=True)
    parser.add_argument("--top-signoff", required=True)
    parser.add_argument("--lane-signoff", required=True)
    parser.add_argument("--top-targets", required=True)
    parser.add_argument("--grade", help="compare only with the notes' section on this grade (1300), if they have one")
    arguments = parser.parse_args()
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

    report = json.load(open(readable(os.path.join(arguments.top_signoff, "report.json"), "top sign-off report")))
    figures = read_sessions(arguments.figures)
    die, signals, supplies = read_pins(readable(os.path.join(arguments.top_signoff, "layout", "final.def"), "top DEF"))
    budgets = {mode: read_budgets(readable(os.path.join(arguments.figures, f"{mode}.SS.sdc"), f"{mode} constraints"))
               for mode in MODES}
    flop_clocks = {}
    for line in open(readable(os.path.join(arguments.figures, "shift.SS.flops"), "top flops' clocks")):
        if line.strip():
            name, clock = line.rstrip("\n").split("\t")
            flop_clocks[name] = clock

    tables = {"clock insertion": clock_table(figures, report["figures"]), "SRAM slack": sram_table(arguments.figures)}
    for edge, text in port_tables(die, signals, budgets).items():
        tables[f"{edge} pins"] = text
    tables["scan chains"] = chain_table(root,
                                        readable(os.path.join(arguments.lane_signoff, "layout", "final.v"), "lane netlist"),
                                        readable(os.path.join(arguments.top_signoff, "layout", "final.v"), "top netlist"),
                                        flop_clocks, budgets, signals)
    lane_report = json.load(open(readable(os.path.join(arguments.lane_signoff, "report.json"), "lane sign-off report")))
    powers = {"lane": lane_report["figures"]["power_mw"], "top": report["figures"]["power_mw"]}
    tables["supplies"] = supply_table(supplies, arguments.top_signoff, arguments.lane_signoff, arguments.top_targets,
                                      powers)

    written = os.path.join(arguments.figures, "tables.rst")
    with open(written, "w") as file:
        for name, text in tables.items():
            file.write(f"{name}\n\n{text}\n\n")
    print(f"integration_figures: tables in {written}")

    document = open(readable(arguments.doc, "integration notes")).read()
    if not arguments.grade:
        for name, text in tables.items():
            if text and text not in document:
                miss(f"the {name} table of {arguments.doc} is not the one in {written}")
        finish()

    # The notes give release 1.0's tables. A grade's are compared with a
    # section on that grade alone, and none are compared when there is none.
    words = f"{int(arguments.grade) / 1000:g} GHz grade"
    title, text = section(document, words)
    if title is None:
        print(f"integration_figures: {arguments.doc} has no section on the {words}, so no table was compared")
        finish()
    for name in GRADE_TABLES:
        if tables[name] and tables[name] not in text:
            miss(f"the {name} table of section '{title}' of {arguments.doc} is not the one in {written}")
    print(f"integration_figures: tables compared with section '{title}' of {arguments.doc}: {', '.join(GRADE_TABLES)}")
    finish()


if __name__ == "__main__":
    main()
