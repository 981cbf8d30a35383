#!/usr/bin/env python3
"""Turn a level's constraints of one mode at one corner, as write_sdc.tcl
wrote them, into the hand-off SDC of that mode and corner.

usage: resolve_sdc.py LEVEL MODE CORNER CONSTRAINTS OUTPUT PREFIX
PREFIX.sdc and PREFIX.sinks are the corner's constraints and the clock
arrival at each register.

The port budgets count from the register nearest the mean clock arrival,
which differs by corner, so every corner keeps its own file with its own
registers, exactly those of sign-off's timing at that corner. The header
names each clock's register and how far it stands from the mean.
"""

import re
import sys

REFERENCE = re.compile(r"-clock \[get_clocks \{([^}]+)\}\] -(?:max|min) -add_delay -reference_pin \[get_pins \{([^}]+)\}\]")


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
    """{clock: {pin: (mean, early, late)}} in ps; early and late are None where a rising edge arrives inverted."""
    found = {}
    with open(path) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                sys.exit(f"resolve_sdc: cannot read {path}: {line!r}")
            clock, pin, mean, early, late = fields
            found.setdefault(clock, {})[pin] = (float(mean), float(early) if early else None, float(late) if late else None)
    return found


def references(path, text):
    """{clock: register} that the constraints count from."""
    found = {}
    for statement in text:
        for clock, pin in REFERENCE.findall(statement):
            if found.setdefault(clock, pin) != pin:
                sys.exit(f"resolve_sdc: {path} counts {clock} from both {found[clock]} and {pin}")
    return found


def main():
    if len(sys.argv) != 7:
        sys.exit(__doc__)
    level, mode, corner, constraints, output, prefix = sys.argv[1:]
    arrivals = sinks(f"{prefix}.sinks")
    text = statements(f"{prefix}.sdc")
    own = references(f"{prefix}.sdc", text)
    if not own:
        sys.exit(f"resolve_sdc: {prefix}.sdc counts no port delay from a register")

    lines = [
        f"# {level}, mode {mode}, corner {corner}, written by flow/handoff/write_sdc.tcl and resolve_sdc.py",
        f"# from {constraints} on the final layout. Times are in ps and loads in fF.",
        f"# Read it with the {corner} libraries and parasitics alone, since each corner counts its port",
        "# budgets from its own registers. Each clock's delays count from the register nearest",
        "# the clock's mean arrival at the level's registers (early and late arrival at the",
        "# register, then the mean, in ps):",
    ]
    misses = []
    for clock in sorted(own):
        pin = own[clock]
        registers = arrivals.get(clock, {})
        if pin not in registers or registers[pin][1] is None:
            sys.exit(f"resolve_sdc: no upright arrival at {clock}'s register {pin} at {corner}")
        mean = sum(entry[0] for entry in registers.values()) / len(registers)
        _, early, late = registers[pin]
        lines.append(f"#   {clock} at {pin}: {early:.2f} / {late:.2f} (mean {mean:.2f})")
        misses.append(f"{clock} {(early + late) / 2 - mean:+.2f} ps")
    lines.append("# Time with recovery, removal and clock gating checks enabled.")

    # instance derates repeat once for each library of the same name
    seen = set()
    body = []
    for statement in text:
        if statement in seen:
            continue
        seen.add(statement)
        body.append(statement.rstrip("\n"))
        if statement.startswith("current_design "):
            body += ["set_units -time ps -capacitance fF", "set_operating_conditions -analysis_type on_chip_variation"]
    with open(output, "w") as stream:
        stream.write("\n".join(lines + body) + "\n")
    print(f"resolve_sdc: {output} holds {len(seen)} statements; its registers stand from the mean by {', '.join(misses)}")


if __name__ == "__main__":
    main()
