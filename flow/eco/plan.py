"""Point of change of ECO 1 in the released netlist, and the edit that
takes the operation-3 term out of the take decision."""

import argparse
import collections
import fnmatch
import itertools
import json
import re
import sys

SEQUENCER = "u_sequencer."
# registers whose next state reads the take decision's rejection
REJECT_REGISTERS = ["event_rejected", "events_rejected[*]", "state[*]", "summary_read"]
TERM_DEPTH = 4
CONE_DEPTH = 12


class PlanError(Exception):
    pass


# Liberty functions

def tokenize(text):
    return re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'()*&+|^]", text)


def parse_function(text):
    """Parses a Liberty function into a nested tuple."""
    tokens = tokenize(text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def sum_():
        node = xor_()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, xor_())
        return node

    def xor_():
        node = product()
        while peek() == "^":
            take()
            node = ("xor", node, product())
        return node

    def product():
        node = unary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, unary())
        return node

    def unary():
        token = take()
        if token == "!":
            node = ("not", unary())
        elif token == "(":
            node = sum_()
            if take() != ")":
                raise PlanError(f"bad function {text}")
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("var", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    tree = sum_()
    if position != len(tokens):
        raise PlanError(f"bad function {text}")
    return tree


def evaluate(tree, values, full):
    """Evaluates a parsed function on bit-parallel values."""
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return full if tree[1] else 0
    if kind == "not":
        return ~evaluate(tree[1], values, full) & full
    left = evaluate(tree[1], values, full)
    right = evaluate(tree[2], values, full)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def variables(count):
    """Bit-parallel truth-table columns of count variables."""
    rows = 1 << count
    full = (1 << rows) - 1
    columns = []
    for index in range(count):
        column = 0
        for row in range(rows):
            if row >> index & 1:
                column |= 1 << row
        columns.append(column)
    return columns, full


# design

class Design:
    def __init__(self, path):
        self.cells = {}
        self.insts = {}
        self.conns = collections.defaultdict(dict)
        self.directions = {}
        self.ports = collections.defaultdict(list)
        self.nets = {}
        with open(path) as dump:
            for line in dump:
                fields = line.rstrip("\n").split("\t")
                kind = fields[0]
                if kind == "libcell":
                    name, width, height, area, sequential, buffer, inverter = fields[1:]
                    self.cells[name] = {
                        "width": int(width), "height": int(height), "area": float(area),
                        "sequential": sequential == "1", "buffer": buffer == "1",
                        "inverter": inverter == "1", "pins": {}}
                elif kind == "libpin":
                    cell, pin, direction, function = fields[1:]
                    self.cells[cell]["pins"][pin] = (direction, function)
                elif kind == "inst":
                    name, master, status, x, y, orient = fields[1:]
                    self.insts[name] = {"master": master, "status": status,
                                        "x": int(x), "y": int(y), "orient": orient}
                elif kind == "pin":
                    inst, pin, direction, net = fields[1:]
                    self.conns[inst][pin] = net
                    self.directions[(inst, pin)] = direction
                elif kind == "port":
                    self.ports[fields[3]].append(fields[1])
                elif kind == "net":
                    self.nets[fields[1]] = {"type": fields[2], "top_level": int(fields[3])}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for inst, pins in self.conns.items():
            for pin, net in pins.items():
                if self.directions[(inst, pin)] == "OUTPUT":
                    self.driver[net] = (inst, pin)
                else:
                    self.loads[net].append((inst, pin))

    def cell(self, inst):
        return self.cells.get(self.insts[inst]["master"])

    def is_logic(self, inst):
        cell = self.cell(inst)
        return cell is not None and not cell["sequential"] and self.outputs(inst)

    def is_repeater(self, inst):
        cell = self.cell(inst)
        return cell is not None and (cell["buffer"] or cell["inverter"]) and len(self.inputs(inst)) == 1

    def inputs(self, inst):
        return [pin for pin in self.conns[inst] if self.directions[(inst, pin)] == "INPUT"]

    def outputs(self, inst):
        return [pin for pin in self.conns[inst] if self.directions[(inst, pin)] == "OUTPUT"]

    def function(self, inst, pin):
        direction, function = self.cell(inst)["pins"][pin]
        if not function:
            raise PlanError(f"{inst} ({self.insts[inst]['master']}) has no function on {pin}")
        return parse_function(function)

    def root(self, net):
        """The net behind buffers and inverters, and the count of inversions."""
        parity = 0
        seen = set()
        while net in self.driver and net not in seen:
            seen.add(net)
            inst, _ = self.driver[net]
            if not self.is_repeater(inst):
                break
            if self.cell(inst)["inverter"]:
                parity ^= 1
            net = self.conns[inst][self.inputs(inst)[0]]
        return net, parity

    def tree(self, net):
        """Every net that buffers and inverters make of net, with its parity."""
        found = {net: 0}
        queue = [net]
        while queue:
            current = queue.pop()
            for inst, _ in self.loads[current]:
                if self.is_repeater(inst):
                    output = self.conns[inst][self.outputs(inst)[0]]
                    if output not in found:
                        found[output] = found[current] ^ self.cell(inst)["inverter"]
                        queue.append(output)
        return found

    def gate_behind(self, net):
        """The first gate behind a register pin, past buffers."""
        while net in self.driver:
            inst, _ = self.driver[net]
            cell = self.cell(inst)
            if cell is None or cell["sequential"]:
                return None
            if not (cell["buffer"] and len(self.inputs(inst)) == 1):
                return inst
            net = self.conns[inst][self.inputs(inst)[0]]
        return None

    def cone_function(self, net, leaves, depth):
        """Function of net over leaf roots, or None where the cone reaches
        anything else within depth gates."""
        root, parity = self.root(net)
        if root in leaves:
            return ("xor", ("var", root), ("const", parity)) if parity else ("var", root)
        if depth == 0 or root not in self.driver:
            return None
        inst, pin = self.driver[root]
        if not self.is_logic(inst) or len(self.outputs(inst)) != 1:
            return None
        tree = self.function(inst, pin)
        bound = {}
        for input_pin in self.inputs(inst):
            sub = self.cone_function(self.conns[inst][input_pin], leaves, depth - 1)
            if sub is None:
                return None
            bound[input_pin] = sub
        tree = substitute(tree, bound)
        return ("xor", tree, ("const", parity)) if parity else tree


def substitute(tree, bound):
    kind = tree[0]
    if kind == "var":
        return bound[tree[1]]
    if kind == "const":
        return tree
    return (kind,) + tuple(substitute(node, bound) for node in tree[1:])


def table(tree, names):
    columns, full = variables(len(names))
    return evaluate(tree, dict(zip(names, columns)), full), full


def drive(name):
    """Drive strength in a kit cell's name (x1, xp5, x1p5)."""
    found = re.search(r"x(\d*)(?:p(\d+))?f?_", name)
    if not found:
        return 0.0
    return float((found.group(1) or "0") + "." + (found.group(2) or "0"))


# search

def sequencer_registers(design, pattern):
    found = []
    wanted = re.compile(re.escape(SEQUENCER + pattern).replace(r"\*", ".*") + "$")
    for inst in design.insts:
        cell = design.cell(inst)
        if cell and cell["sequential"] and wanted.match(plain_name(inst)):
            found.append(inst)
    return sorted(found)


def plain_name(inst):
    """A register's name as the RTL gives it, without escapes and the
    synthesis suffix."""
    return inst.replace("\\", "").split("$")[0]


def register_output(design, register):
    outputs = design.outputs(register)
    if len(outputs) != 1:
        raise PlanError(f"{register} has {len(outputs)} outputs")
    return design.conns[register][outputs[0]], outputs[0]


def find_event_fields(design, log):
    """take_event and the FIFO head's operation bits from the event_op
    registers' load muxes."""
    registers = sequencer_registers(design, "event_op[*]")
    if len(registers) != 2:
        raise PlanError(f"expected the two event_op registers, found {registers}")
    muxes = []
    for register in registers:
        data_pin = "D"
        if data_pin not in design.conns[register]:
            raise PlanError(f"{register} has no D pin")
        mux = design.gate_behind(design.conns[register][data_pin])
        if mux is None:
            raise PlanError(f"no gate drives the D pin of {register}")
        own, _ = register_output(design, register)
        roots = {}
        for pin in design.inputs(mux):
            root, parity = design.root(design.conns[mux][pin])
            roots.setdefault(root, set()).add(parity)
        if own not in roots:
            raise PlanError(f"the load mux {mux} of {register} does not read the register")
        muxes.append((register, mux, own, roots))
    shared = (set(muxes[0][3]) & set(muxes[1][3])) - {muxes[0][2], muxes[1][2]}
    if len(shared) != 1:
        raise PlanError(f"the event_op load muxes share {sorted(shared)}, not one enable")
    take = shared.pop()
    heads = []
    for register, mux, own, roots in muxes:
        rest = set(roots) - {take, own}
        if len(rest) != 1:
            raise PlanError(f"the load mux {mux} of {register} reads {sorted(rest)} besides enable and register")
        head = rest.pop()
        # enable high loads the head bit, low holds the register (QN, so
        # the stored bit is the inverse of the register's output net)
        names = [take, head, own]
        function = design.cone_function(design.conns[register]["D"], set(names), 1 + CONE_DEPTH)
        if function is None:
            raise PlanError(f"the D pin of {register} is not a function of its load mux inputs")
        value, full = table(function, names)
        columns, _ = variables(3)
        found = None
        for take_parity, head_parity in itertools.product((0, 1), repeat=2):
            take_on = columns[0] ^ (full if take_parity else 0)
            head_bit = columns[1] ^ (full if head_parity else 0)
            stored = ~columns[2] & full
            expected = (take_on & head_bit) | (~take_on & full & stored)
            if value == expected:
                found = (take_parity, head_parity)
        if found is None:
            raise PlanError(f"the load mux {mux} of {register} is not enable ? head : register")
        heads.append((head, found[1]))
        log.append(f"{register}: load mux {mux} ({design.insts[mux]['master']}), "
                   f"enable {take} (inverted {found[0]}), head bit {head} (inverted {found[1]})")
        take_parity = found[0]
    return (take, take_parity), heads


def find_term(design, take, heads, log):
    """Nets that carry take_event && op == 3, found forward of the three
    roots and checked on their cone."""
    leaves = {take[0], heads[0][0], heads[1][0]}
    names = [take[0], heads[0][0], heads[1][0]]
    columns, full = variables(3)
    term = columns[0] ^ (full if take[1] else 0)
    for index, (head, parity) in enumerate(heads):
        term &= columns[1 + index] ^ (full if parity else 0)
    frontier = set()
    for leaf in leaves:
        frontier |= set(design.tree(leaf))
    candidates = {}
    seen = set()
    for _ in range(TERM_DEPTH):
        gates = set()
        for net in frontier:
            for inst, _ in design.loads[net]:
                if design.is_logic(inst) and not design.is_repeater(inst) and inst not in seen:
                    gates.add(inst)
        seen |= gates
        frontier = set()
        for inst in gates:
            for pin in design.outputs(inst):
                net = design.conns[inst][pin]
                function = design.cone_function(net, leaves, TERM_DEPTH)
                if function is None:
                    continue
                value, _ = table(function, names)
                if value == term:
                    candidates[net] = 0
                elif value == ~term & full:
                    candidates[net] = 1
                else:
                    frontier |= set(design.tree(net))
    if not candidates:
        raise PlanError("no gate forms take_event && op == 3 from the head bits")
    # a candidate that reads another is not the term's own gate
    terms = {}
    for net, parity in candidates.items():
        inst, _ = design.driver[net]
        inputs = {design.root(design.conns[inst][pin])[0] for pin in design.inputs(inst)}
        if not inputs & set(candidates):
            terms[net] = parity
    for net, parity in sorted(terms.items()):
        inst, _ = design.driver[net]
        log.append(f"operation-3 term: {net} from {inst} ({design.insts[inst]['master']})"
                   f"{', inverted' if parity else ''}")
    return terms


# edit

class Plan:
    def __init__(self, design, dont_use):
        self.design = design
        self.dont_use = dont_use
        self.constants = {}
        self.decisions = {}
        self.pending = []
        self.log = []

    @property
    def removed(self):
        return [inst for inst, decision in self.decisions.items() if decision["kind"] == "remove"]

    @property
    def resized(self):
        return {inst: decision for inst, decision in self.decisions.items() if decision["kind"] == "resize"}

    @property
    def reconnected(self):
        found = []
        for decision in self.decisions.values():
            found += decision.get("reconnect", [])
        return found

    def candidates(self, inst, count):
        """Library cells of count inputs and one output that may stand in
        place of inst: those of the present drive or more first, then the
        narrowest."""
        old = self.design.insts[inst]["master"]
        flavour = old.rsplit("_", 1)[-1]
        found = []
        for name, cell in self.design.cells.items():
            if cell["sequential"] or not name.endswith("_" + flavour):
                continue
            # a pattern that bars the present cell too (the grade's SLVT)
            # does not bar its replacement
            bars = [pattern for pattern in self.dont_use if fnmatch.fnmatchcase(name, pattern)]
            if any(not fnmatch.fnmatchcase(old, pattern) for pattern in bars):
                continue
            pins = cell["pins"]
            inputs = [pin for pin, (direction, _) in pins.items() if direction == "input"]
            outputs = [pin for pin, (direction, function) in pins.items() if direction == "output" and function]
            if len(inputs) == count and len(outputs) == 1 and cell["height"] == self.design.cells[old]["height"]:
                found.append((drive(name) < drive(old), cell["width"], cell["area"], name, inputs, outputs[0]))
        return [entry[1:] for entry in sorted(found)]

    def simplify(self, inst):
        """Rewrites a gate whose inputs hold constants, with the constant
        inputs taken out."""
        design = self.design
        output_pins = design.outputs(inst)
        if len(output_pins) != 1:
            raise PlanError(f"{inst} has {len(output_pins)} outputs")
        output_pin = output_pins[0]
        output = design.conns[inst][output_pin]
        function = design.function(inst, output_pin)
        nets = []
        bound = {}
        for pin in design.inputs(inst):
            net = design.conns[inst][pin]
            if net in self.constants:
                bound[pin] = ("const", self.constants[net])
            else:
                if net not in nets:
                    nets.append(net)
                bound[pin] = ("var", net)
        reduced = substitute(function, bound)
        value, full = table(reduced, nets)
        columns, _ = variables(len(nets))
        old = design.insts[inst]["master"]
        old_width = design.cells[old]["width"]

        # constant: the gate goes and its loads see the constant
        if value in (0, full):
            self.decide(inst, {"kind": "remove", "reason": f"output constant {int(value == full)}"})
            self.hold(output, int(value == full))
            return
        # one input as it is: the gate goes and its loads move to that net
        for net, column in zip(nets, columns):
            if value == column and not design.ports.get(output):
                self.decide(inst, {"kind": "remove", "reason": f"output equals {net}",
                                   "reconnect": [(load, pin, output, net) for load, pin in design.loads[output]]})
                return
        # a cell of that function that fits in the same place
        for width, area, name, inputs, new_output in self.candidates(inst, len(nets)):
            if width > old_width:
                continue
            new_function = parse_function(design.cells[name]["pins"][new_output][1])
            for order in itertools.permutations(inputs):
                mapping = dict(zip(order, nets))
                new_value, _ = table(substitute(new_function, {pin: ("var", net) for pin, net in mapping.items()}), nets)
                if new_value == value:
                    mapping[new_output] = output
                    self.decide(inst, {"kind": "resize", "old": old, "new": name, "pins": mapping,
                                       "reason": f"becomes {name}"})
                    return
        # else each constant input joins another input where that keeps the function
        reconnect = []
        for pin, node in sorted(bound.items()):
            if node[0] != "const":
                continue
            for net in nets:
                trial = dict(bound)
                trial[pin] = ("var", net)
                if table(substitute(function, trial), nets)[0] == value:
                    reconnect.append((inst, pin, design.conns[inst][pin], net))
                    bound[pin] = ("var", net)
                    break
            else:
                raise PlanError(f"{inst} ({old}) can be neither removed, resized in place nor rejoined")
        self.decide(inst, {"kind": "rejoin", "reconnect": reconnect,
                           "reason": "joins " + ", ".join(f"{pin} to {net}" for _, pin, _, net in reconnect)
                           + f", as no cell of its new function fits in place of {old}"})

    def decide(self, inst, decision):
        self.decisions[inst] = decision

    def hold(self, net, value):
        """Holds net at value; gates that read it are rewritten by propagate."""
        design = self.design
        if design.ports.get(net):
            raise PlanError(f"{net} drives port {design.ports[net]} and would be constant")
        if self.constants.get(net, value) != value:
            raise PlanError(f"{net} would be held at both 0 and 1")
        self.constants[net] = value
        for inst, pin in design.loads[net]:
            if design.is_repeater(inst):
                self.decide(inst, {"kind": "remove", "reason": "repeats a constant"})
                output = design.conns[inst][design.outputs(inst)[0]]
                self.hold(output, value ^ design.cell(inst)["inverter"])
            elif design.is_logic(inst):
                self.pending.append(inst)
            else:
                raise PlanError(f"{inst}/{pin} ({design.insts[inst]['master']}) reads the constant {net}")

    def propagate(self):
        while self.pending:
            inst = self.pending.pop(0)
            if self.decisions.get(inst, {}).get("kind") == "remove" and \
                    self.decisions[inst]["reason"] in ("forms the operation-3 term", "repeats a constant"):
                continue
            self.simplify(inst)
        for inst, decision in self.decisions.items():
            self.log.append(f"{inst} ({self.design.insts[inst]['master']}): {decision['kind']}, {decision['reason']}")

    def remove(self, inst, reason):
        if inst not in self.decisions:
            self.decide(inst, {"kind": "remove", "reason": reason})
            self.log.append(f"{inst} ({self.design.insts[inst]['master']}): remove, {reason}")

    def sweep(self):
        """Removes every gate that drives nothing once the edit is made,
        back from the removed gates' inputs."""
        design = self.design
        moved = collections.Counter()
        gained = collections.Counter()
        for load, pin, old, new in self.reconnected:
            moved[old] += 1
            gained[new] += 1
        removed = set(self.removed)
        queue = []
        for inst in removed:
            queue += [design.conns[inst][pin] for pin in design.inputs(inst)]
        queue += list(moved)
        while queue:
            net = queue.pop()
            if net not in design.driver or design.ports.get(net):
                continue
            inst, _ = design.driver[net]
            if inst in removed or not design.is_logic(inst):
                continue
            live = False
            for output_pin in design.outputs(inst):
                output = design.conns[inst][output_pin]
                readers = [load for load in design.loads[output] if load[0] not in removed]
                if len(readers) - moved[output] + gained[output] > 0 or design.ports.get(output):
                    live = True
            if not live:
                self.remove(inst, "drives nothing")
                removed.add(inst)
                queue += [design.conns[inst][pin] for pin in design.inputs(inst)]


def check_fanout(design, plan, log):
    """Every register that the changed gates reach must be one that the
    rejection feeds."""
    allowed = set()
    for pattern in REJECT_REGISTERS:
        allowed |= set(sequencer_registers(design, pattern))
    starts = set(plan.resized) | {inst for inst, _, _, _ in plan.reconnected}
    reached = set()
    queue = [(inst, 0) for inst in starts]
    seen = set(starts)
    while queue:
        inst, depth = queue.pop()
        for pin in design.outputs(inst):
            for load, _ in design.loads[design.conns[inst][pin]]:
                cell = design.cell(load)
                if cell is None or cell["sequential"]:
                    reached.add(load)
                elif load not in seen and depth < CONE_DEPTH:
                    seen.add(load)
                    queue.append((load, depth + 1))
    stray = sorted(reached - allowed)
    if stray:
        raise PlanError(f"the changed gates reach registers that the rejection does not feed: {stray[:8]}")
    if not reached:
        raise PlanError("the changed gates reach no register")
    log.append("registers reached from the changed gates: " + ", ".join(
        sorted({re.sub(r"\\?\[\d+\\?\]", "[*]", inst.split("$")[0]) for inst in reached})))


def changed_nets(design, plan):
    """Nets whose pins change: (net, kind), kind one of removed, lost,
    gained, moved."""
    removed = set(plan.removed)
    nets = {}
    for inst in removed:
        for pin, net in design.conns[inst].items():
            nets.setdefault(net, "lost")
    for inst, change in plan.resized.items():
        for net in set(design.conns[inst].values()) | set(change["pins"].values()):
            nets[net] = "moved"
    for load, pin, old, new in plan.reconnected:
        nets[old] = "moved" if nets.get(old) == "moved" else "lost"
        nets[new] = "moved" if nets.get(new) == "moved" else "gained"
    result = {}
    for net, kind in nets.items():
        live = [pin for pin in design.loads[net] if pin[0] not in removed]
        driver = design.driver.get(net)
        driven = driver is not None and driver[0] not in removed
        for load, pin, old, new in plan.reconnected:
            if old == net:
                live = [item for item in live if item != (load, pin)]
            if new == net:
                live.append((load, pin))
        if not design.ports.get(net) and (not driven or not live):
            result[net] = "removed"
        else:
            result[net] = kind
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("dump")
    parser.add_argument("--edits", required=True)
    parser.add_argument("--summary", required=True)
    parser.add_argument("--dont-use", default="")
    args = parser.parse_args()

    design = Design(args.dump)
    log = []
    try:
        take, heads = find_event_fields(design, log)
        terms = find_term(design, take, heads, log)
        plan = Plan(design, args.dont_use.split())
        for net, parity in sorted(terms.items()):
            inst, _ = design.driver[net]
            plan.decide(inst, {"kind": "remove", "reason": "forms the operation-3 term"})
            plan.hold(net, parity)
        plan.propagate()
        plan.sweep()
        check_fanout(design, plan, log)
        nets = changed_nets(design, plan)
    except PlanError as error:
        print("\n".join(log))
        print(f"eco plan: {error}", file=sys.stderr)
        return 1
    log += plan.log

    with open(args.edits, "w") as edits:
        for inst in plan.removed:
            edits.write(f"remove\t{inst}\n")
        for inst, change in plan.resized.items():
            pins = " ".join(f"{pin}={net}" for pin, net in sorted(change["pins"].items()))
            edits.write(f"resize\t{inst}\t{change['new']}\t{pins}\n")
        for load, pin, old, new in plan.reconnected:
            edits.write(f"connect\t{load}\t{pin}\t{new}\n")
        for net, kind in sorted(nets.items()):
            edits.write(f"net\t{net}\t{kind}\t{design.nets.get(net, {}).get('top_level', 0)}\n")

    summary = {
        "take_event": take[0],
        "head_bits": [head for head, _ in heads],
        "terms": sorted(terms),
        "removed": [{"inst": inst, "master": design.insts[inst]["master"],
                     "x": design.insts[inst]["x"], "y": design.insts[inst]["y"]} for inst in plan.removed],
        "resized": [{"inst": inst, "old": change["old"], "new": change["new"]}
                    for inst, change in plan.resized.items()],
        "reconnected": [{"inst": load, "pin": pin, "from": old, "to": new}
                        for load, pin, old, new in plan.reconnected],
        "nets": [{"net": net, "change": kind, "top_level": design.nets.get(net, {}).get("top_level", 0)}
                 for net, kind in sorted(nets.items())],
        "log": log,
    }
    # outputs of the gates that stay but change, for the timing of the changed paths
    changed_gates = list(plan.resized) + [inst for inst, _, _, _ in plan.reconnected
                                          if inst not in plan.removed and inst not in plan.resized]
    summary["paths"] = [f"{inst}/{design.outputs(inst)[0]}" for inst in dict.fromkeys(changed_gates)]
    with open(args.summary, "w") as out:
        json.dump(summary, out, indent=1)
    print("\n".join(log))
    return 0


if __name__ == "__main__":
    sys.exit(main())
