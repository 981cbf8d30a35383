#!/usr/bin/env python3
"""Copy a kit's sequential Liberty with the enable condition taken off the
clock gates' clock-to-output arcs.

usage: clock_gate_liberty.py SOURCE TARGET

The kit makes the ICG cells' CLK to GCLK arcs conditional on
(ENA) + (!ENA * SE). With scan_en held at 1 in shift, the timer then leaves
the gated trees unclocked (3,000 unconstrained endpoints at the top), where
sign-off's timing, which reads the arcs without the condition, clocks them.
"""

import re
import sys

CONDITION = re.compile(r'when : "\(ENA\) \+ \(!ENA \* SE\)";')


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    source, target = sys.argv[1:]
    cell = ""
    pin = ""
    timing_depth = None
    depth = 0
    changed = 0
    lines = []
    with open(source) as stream:
        for line in stream:
            found = re.match(r"\s*cell\s*\(\s*\"?([^\")\s]+)", line)
            if found:
                cell = found.group(1)
            found = re.match(r"\s*pin\s*\(\s*\"?([^\")\s]+)", line)
            if found:
                pin = found.group(1)
            if re.match(r"\s*timing\s*\(\s*\)\s*\{", line):
                timing_depth = depth
            if timing_depth is not None and cell.startswith("ICG") and pin == "GCLK" and CONDITION.search(line):
                line = CONDITION.sub("", line)
                changed += 1
            depth += line.count("{") - line.count("}")
            if timing_depth is not None and depth <= timing_depth:
                timing_depth = None
            lines.append(line)
    with open(target, "w") as stream:
        stream.writelines(lines)
    print(f"clock_gate_liberty: {changed} clock gate arcs made unconditional in {target}")


if __name__ == "__main__":
    main()
