#!/usr/bin/env python3
"""Join a level's constraints of one mode, written at each corner by
write_sdc.tcl, into one SDC for every corner.

usage: resolve_sdc.py LEVEL MODE CONSTRAINTS OUTPUT PREFIX CORNER...
PREFIX_CORNER.sdc and PREFIX_CORNER.sinks are the corner's constraints and
the clock arrival at each register.

At each corner the port budgets count from the register nearest the mean
clock arrival there, which differs by corner. The timer keeps one reference
register for both the minimum and the maximum delay of a port, so one
register serves each clock at every corner, and each of its delays is moved
by an offset. Register and offset are chosen so that the register's early
and late arrival plus the offset come nearest, at every corner, to those of
the corner's own register.
"""

import re
import sys

REFERENCE = re.compile(r"-clock \[get_clocks \{([^}]+)\}\] -(?:max|min) -add_delay -reference_pin \[get_pins \{([^}]+)\}\]")
DELAY = re.compile(r"^(set_input_delay|set_output_delay) ([-0-9.]+) (-clock \[get_clocks \{([^}]+)\}\] -(?:max|min) "
                   r"-add_delay -reference_pin \[get_pins \{)([^}]+)(\}\].*)$", re.S)


def statements(path):
    """write_sdc's statements with their continuation lines, banners left out."""
    found = []
    current = ""
    with open(path) as stream:
        for line in stream:
            line = line.rstrip("\n")
            if not current and (line.startswith("#") or not line.strip()):
                continue
            current += line + "\n"
            if not line.endswith("\\"):
                found.append(current)
                current = ""
    if current:
        sys.exit(f"resolve_sdc: {path} ends inside a statement")
    return found


def sinks(path):
    """{clock: {pin: (early, late)}} in ps, for the registers that a rising edge reaches upright."""
    found = {}
    with open(path) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                sys.exit(f"resolve_sdc: cannot read {path}: {line!r}")
            clock, pin, _, early, late = fields
            if early and late:
                found.setdefault(clock, {})[pin] = (float(early), float(late))
    return found


def references(path, text):
    """{clock: register} that the corner's own constraints count from."""
    found = {}
    for statement in text:
        for clock, pin in REFERENCE.findall(statement):
            if found.setdefault(clock, pin) != pin:
                sys.exit(f"resolve_sdc: {path} counts {clock} from both {found[clock]} and {pin}")
    return found


def nearest(clock, targets, arrivals, corners):
    """(largest miss, offset, register, arrivals) of the best register for this clock."""
    ranked = []
    for pin in arrivals[corners[0]].get(clock, {}):
        times = [arrivals[corner][clock].get(pin) for corner in corners]
        if None in times:
            continue
        gaps = [target - time for corner, found in zip(corners, times)
                for target, time in zip(targets[corner], found)]
        ranked.append(((max(gaps) - min(gaps)) / 2, (max(gaps) + min(gaps)) / 2, pin, times))
    if not ranked:
        sys.exit(f"resolve_sdc: no register of {clock} is reached upright at every corner")
    return min(ranked, key=lambda entry: (entry[0], entry[2]))


def main():
    if len(sys.argv) < 7:
        sys.exit(__doc__)
    level, mode, constraints, output, prefix = sys.argv[1:6]
    corners = sys.argv[6:]
    arrivals = {corner: sinks(f"{prefix}_{corner}.sinks") for corner in corners}
    texts = {corner: statements(f"{prefix}_{corner}.sdc") for corner in corners}
    own = {corner: references(f"{prefix}_{corner}.sdc", texts[corner]) for corner in corners}

    clocks = sorted(own[corners[0]])
    chosen = {}
    for clock in clocks:
        targets = {}
        for corner in corners:
            pin = own[corner].get(clock)
            if pin is None or pin not in arrivals[corner].get(clock, {}):
                sys.exit(f"resolve_sdc: no arrival at {clock}'s register {pin} at {corner}")
            targets[corner] = arrivals[corner][clock][pin]
        chosen[clock] = nearest(clock, targets, arrivals, corners) + (targets,)

    def resolve(statement):
        found = DELAY.match(statement)
        if not found:
            return statement
        command, value, head, clock, _, tail = found.groups()
        _, offset, pin, _, _ = chosen[clock]
        moved = float(value) + (offset if command == "set_input_delay" else -offset)
        return f"{command} {moved:.4f} {head}{pin}{tail}"

    # apart from the reference registers, every corner must hold the same constraints
    resolved = {corner: [resolve(statement) for statement in texts[corner]] for corner in corners}
    for corner in corners[1:]:
        if sorted(resolved[corner]) != sorted(resolved[corners[0]]):
            here, there = set(resolved[corner]), set(resolved[corners[0]])
            extra = sorted(here - there)[:2] + sorted(there - here)[:2]
            sys.exit(f"resolve_sdc: the constraints at {corner} differ from those at {corners[0]} "
                     f"by more than their reference registers, such as:\n{''.join(extra)}")

    lines = [
        f"# {level}, mode {mode}, written by flow/handoff/write_sdc.tcl and resolve_sdc.py from",
        f"# {constraints} on the final layout. Times are in ps and loads in fF.",
        "# Port budgets count from the mean clock arrival at the level's registers. Each clock's",
        "# delays count from the register below and are moved by the offset given (added to",
        "# input delays, taken from output delays). Its early and late arrival plus the offset",
        "# then stand within the miss given of those of the register nearest the mean at each",
        "# corner alone (early and late arrival plus offset, then the corner's own, in ps):",
    ]
    for clock in clocks:
        miss, offset, pin, times, targets = chosen[clock]
        lines.append(f"#   {clock} at {pin}, offset {offset:+.2f}, miss {miss:.2f}")
        for corner, time in zip(corners, times):
            early, late = (value + offset for value in time)
            lines.append(f"#     {corner} {early:.2f} / {late:.2f} ({targets[corner][0]:.2f} / {targets[corner][1]:.2f})")
    lines.append("# Time with recovery, removal and clock gating checks enabled.")

    # instance derates repeat once for each library of the same name
    seen = set()
    body = []
    for statement in resolved[corners[0]]:
        if statement in seen:
            continue
        seen.add(statement)
        body.append(statement.rstrip("\n"))
        if statement.startswith("current_design "):
            body += ["set_units -time ps -capacitance fF", "set_operating_conditions -analysis_type on_chip_variation"]
    with open(output, "w") as stream:
        stream.write("\n".join(lines + body) + "\n")
    misses = ", ".join(f"{clock} {chosen[clock][0]:.2f} ps" for clock in clocks)
    print(f"resolve_sdc: {output} holds {len(seen)} statements; reference arrivals miss each corner's own by at most {misses}")


if __name__ == "__main__":
    main()
