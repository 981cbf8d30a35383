#!/usr/bin/env python3
# usage: tests/scan_chains.py LEVEL WORK LANE_NETLIST [TOP_NETLIST]
import random
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")
REPEATER = re.compile(r"^(BUF|INV|HB|CKINV)\w*_ASAP7_75t_\w+$")
SCAN_FLOP = re.compile(r"^SDFH\w*_ASAP7_75t_\w+$")
PLAIN_FLOP = re.compile(r"^DFF\w*_ASAP7_75t_\w+$")
DIRECTIONS = ("input", "output", "inout", "wire")

# ports held by the tester in shift, and the shift clock
STATIC = {
    "pic_lane": {"clock": "clk_core", "high": ["scan_en", "rst_n"]},
    "pic_top": {"clock": "scan_clk", "high": ["scan_mode", "scan_en", "rst_core_n", "rst_evt_n", "presetn"]},
}


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        word = match.group(0)
        yield (word[1:], True) if word.startswith("\\") else (word, False)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.ranges = {}
        self.directions = {}
        self.cells = {}
        self.pins = {}
        self.loads = {}

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]


def constant_bits(word):
    size = word.split("'")[0]
    return ["const"] * (int(size) if size else 1)


def parse_expression(stream, module):
    word, escaped = next(stream)
    if word == "{" and not escaped:
        bits = []
        while True:
            bits += parse_expression(stream, module)
            word, _ = next(stream)
            if word == "}":
                return bits
    if "'" in word and not escaped:
        return constant_bits(word)
    name = word
    look = stream.peek()
    if look == ("[", False):
        next(stream)
        high = int(next(stream)[0])
        word, _ = next(stream)
        if word == ":":
            low = int(next(stream)[0])
            next(stream)
            step = -1 if high >= low else 1
            return [f"{name}[{i}]" for i in range(high, low + step, step)]
        return [f"{name}[{high}]"]
    return module.bits(name)


class Stream:
    def __init__(self, items):
        self.items = iter(items)
        self.ahead = []

    def __iter__(self):
        return self

    def __next__(self):
        if self.ahead:
            return self.ahead.pop()
        return next(self.items)

    def peek(self):
        if not self.ahead:
            try:
                self.ahead.append(next(self.items))
            except StopIteration:
                return None
        return self.ahead[-1]


def parse(path, modules):
    stream = Stream(tokens(open(path).read()))
    module = None
    for word, escaped in stream:
        if word == "module" and not escaped:
            module = Module(next(stream)[0])
            modules[module.name] = module
            for word, _ in stream:
                if word == ";":
                    break
                if word not in ("(", ")", ","):
                    module.ports.append(word)
        elif word == "endmodule" and not escaped:
            module = None
        elif module is None:
            continue
        elif word in DIRECTIONS and not escaped:
            kind = word
            span = None
            names = []
            for word, _ in stream:
                if word == ";":
                    break
                if word == "[":
                    high = int(next(stream)[0])
                    next(stream)
                    low = int(next(stream)[0])
                    next(stream)
                    span = (high, low)
                elif word not in (",", "reg", "logic", "wire"):
                    names.append(word)
            for name in names:
                if span:
                    module.ranges[name] = span
                if kind != "wire":
                    module.directions[name] = kind
        elif word == "assign" and not escaped:
            left = parse_expression(stream, module)
            next(stream)
            right = parse_expression(stream, module)
            next(stream)
            for index, (target, source) in enumerate(zip(left, right)):
                cell = f"assign {target} {index}"
                module.cells[cell] = "assign"
                module.pins[cell] = {"A": source, "Y": target}
                module.loads.setdefault(source, []).append((cell, "A"))
        else:
            cell_type = word
            instance = next(stream)[0]
            if next(stream)[0] != "(":
                continue
            connections = {}
            while True:
                word, _ = next(stream)
                if word == ")":
                    break
                if word == ".":
                    pin = next(stream)[0]
                    next(stream)
                    if stream.peek() == (")", False):
                        next(stream)
                        continue
                    connections[pin] = parse_expression(stream, module)
                    next(stream)
            next(stream)
            module.cells[instance] = cell_type
            module.pins[instance] = connections
    return modules


def wire_up(module, modules):
    """Loads of every net, with bus pins of submodules split into bits."""
    for instance, cell_type in module.cells.items():
        if cell_type == "assign":
            continue
        flat = {}
        for pin, bits in module.pins[instance].items():
            if cell_type in modules and pin in modules[cell_type].ranges:
                for pin_bit, net in zip(modules[cell_type].bits(pin), bits):
                    flat[pin_bit] = net
            else:
                flat[pin] = bits[0] if bits else None
        module.pins[instance] = flat
        for pin, net in flat.items():
            if net is None or net == "const":
                continue
            module.loads.setdefault(net, []).append((instance, pin))


def links(module, net, modules, chains):
    """Scan links reached from a net through repeaters: (kind, item, inversions)."""
    found = []
    frontier = [(net, 0)]
    for _ in range(16):
        following = []
        for current, inversions in frontier:
            if current.startswith("scan_out[") and module.directions.get("scan_out") == "output":
                found.append(("port", current, inversions))
            for instance, pin in module.loads.get(current, []):
                cell_type = module.cells[instance]
                if cell_type == "assign":
                    following.append((module.pins[instance]["Y"], inversions))
                elif SCAN_FLOP.match(cell_type) and pin == "SI":
                    found.append(("flop", instance, inversions))
                elif cell_type in chains and pin.startswith("scan_in["):
                    found.append(("block", (instance, int(pin[8:-1])), inversions))
                elif REPEATER.match(cell_type) and pin == "A":
                    output = module.pins[instance].get("Y")
                    if output:
                        following.append((output, inversions + ("INV" in cell_type)))
        frontier = following
        if not frontier:
            break
    return found


def trace(module, modules, chains):
    """Length and inversion of each chain, and what went wrong."""
    span = module.ranges.get("scan_in")
    count = abs(span[0] - span[1]) + 1 if span else 0
    results = []
    problems = []
    seen = set()
    for chain in range(count):
        net = f"scan_in[{chain}]"
        length = 0
        inversions = 0
        ending = None
        while True:
            found = links(module, net, modules, chains)
            if len(found) != 1:
                ending = f"{len(found)} scan links after {net}"
                break
            kind, item, through = found[0]
            inversions += through
            if kind == "port":
                if item != f"scan_out[{chain}]":
                    ending = f"ends on {item}"
                break
            if kind == "flop":
                if item in seen:
                    ending = f"loop at {item}"
                    break
                seen.add(item)
                length += 1
                inversions += 1
                net = module.pins[item].get("QN")
            else:
                instance, inner = item
                block = chains[module.cells[instance]][inner]
                if block[2]:
                    ending = f"{instance} chain {inner} is broken"
                    break
                if (instance, inner) in seen:
                    ending = f"loop at {instance} chain {inner}"
                    break
                seen.add((instance, inner))
                length += block[0]
                inversions += block[1]
                net = module.pins[instance].get(f"scan_out[{inner}]")
            if net is None:
                ending = f"open after {item}"
                break
        results.append((length, inversions % 2, ending))
        if ending:
            problems.append(f"chain {chain}: {ending} ({length} flops traced)")
    return results, problems


def flops(module, modules, pattern):
    total = 0
    for cell_type in module.cells.values():
        if pattern.match(cell_type):
            total += 1
        elif cell_type in modules:
            total += flops(modules[cell_type], modules, pattern)
    return total


def testbench(level, module, results, seed):
    static = STATIC[level]
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;"]
    traced = [(chain, length, inverts) for chain, (length, inverts, ending) in enumerate(results)
              if not ending and length > 0]
    cycles = max(length for _, length, _ in traced) + 64
    lines.append(f"  localparam int CYCLES = {cycles};")
    lines.append("  logic clock = 0;")
    lines.append("  always #2.5 clock = ~clock;")
    connections = []
    for port in module.ports:
        width = len(module.bits(port))
        declaration = f"[{width - 1}:0] " if port in module.ranges else ""
        if module.directions.get(port) == "input":
            if port == static["clock"]:
                connections.append(f".{port}(clock)")
                continue
            value = "'1" if port in static["high"] else "'0"
            lines.append(f"  logic {declaration}{port}_drive = {value};")
        else:
            lines.append(f"  wire {declaration}{port}_drive;")
        connections.append(f".{port}({port}_drive)")
    lines.append(f"  {module.name} dut (")
    lines.append(",\n".join(f"    {item}" for item in connections))
    lines.append("  );")
    lines.append("  int failures = 0;")
    lines.append("  initial begin")
    random.seed(seed)
    for chain, length, inverts in traced:
        bits = "".join(random.choice("01") for _ in range(cycles + 1))
        lines.append(f"    automatic bit [{cycles}:0] pattern_{chain} = {cycles + 1}'b{bits[::-1]};")
    for chain, _, _ in traced:
        lines.append(f"    scan_in_drive[{chain}] = pattern_{chain}[0];")
    lines.append(f"    for (int cycle = 1; cycle <= CYCLES; cycle++) begin")
    lines.append("      @(posedge clock);")
    lines.append("      @(negedge clock);")
    for chain, length, inverts in traced:
        expected = f"pattern_{chain}[cycle - {length}]" + (" ^ 1'b1" if inverts else "")
        lines.append(f"      if (cycle >= {length} && scan_out_drive[{chain}] !== ({expected})) begin")
        lines.append("        failures++;")
        lines.append(f"        if (failures <= 20) $display(\"chain {chain}: cycle %0d gave %b, expected %b\", "
                     f"cycle, scan_out_drive[{chain}], {expected});")
        lines.append("      end")
        lines.append(f"      scan_in_drive[{chain}] = pattern_{chain}[cycle];")
    lines.append("    end")
    for chain, length, inverts in traced:
        lines.append(f"    $display(\"chain {chain}: {length} flops, {'inverting' if inverts else 'true'}, "
                     f"%0d bits compared\", CYCLES - {length} + 1);")
    lines.append("    if (failures > 0) $error(\"SCAN SHIFT FAIL: %0d bits differ\", failures);")
    lines.append("    else $display(\"SCAN SHIFT PASS\");")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    return "\n".join(lines) + "\n", len(traced)


def main():
    level, work, lane_path = sys.argv[1:4]
    top_path = sys.argv[4] if len(sys.argv) > 4 else None
    modules = {}
    parse(lane_path, modules)
    if top_path:
        parse(top_path, modules)
    if level not in modules or "pic_lane" not in modules:
        print(f"FAIL {level} or pic_lane is missing from the netlists")
        return 1
    chains = {}
    lane = modules["pic_lane"]
    wire_up(lane, modules)
    chains["pic_lane"], lane_problems = trace(lane, modules, {})
    problems = [f"pic_lane {problem}" for problem in lane_problems]
    results = chains["pic_lane"]
    module = lane
    if level == "pic_top":
        module = modules["pic_top"]
        wire_up(module, modules)
        results, top_problems = trace(module, modules, chains)
        problems += [f"pic_top {problem}" for problem in top_problems]

    for chain, (length, inverts, ending) in enumerate(results):
        print(f"{level} chain {chain}: {length} flops, {'inverting' if inverts else 'true'}"
              + (f", {ending}" if ending else ""))
    total = flops(module, modules, SCAN_FLOP)
    plain = flops(module, modules, PLAIN_FLOP)
    if plain > 0:
        problems.append(f"{level}: {plain} flops are not scan flops")
    on_chains = sum(length for length, _, ending in results if not ending)
    print(f"{level}: {on_chains} of {total} scan flops on whole chains")
    if total == 0 or on_chains != total:
        problems.append(f"{level}: {total - on_chains} of {total} scan flops are on no whole chain")

    text, count = testbench(level, module, results, 1) if any(not e and l for l, _, e in results) else ("", 0)
    open(f"{work}/scan_shift_tb.sv", "w").write(text)
    for problem in problems:
        print(f"FAIL {problem}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
