#!/usr/bin/env python3
"""Compare a level's views before and after a change.

usage: compare_views.py BEFORE_DIR AFTER_DIR LEVEL [REPORT]

LEVEL.lef must be equal line for line (its header aside). Each corner's
LEVEL_CORNER.lib must have the same groups, attributes and table sizes, and
the largest change of any number is reported for each pin with the arc that
holds it. Exits 1 when a view is missing, when the LEF differs or when the
Liberty files differ in anything but numbers.
"""

import os
import re
import sys

NUMBER = re.compile(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?")
CORNERS = ("SS", "TT", "FF")


def fail(text):
    print(f"compare_views: FAIL {text}")
    sys.exit(1)


def read(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    with open(path) as stream:
        return stream.read().splitlines()


def lef_body(lines):
    """The LEF from its first MACRO line on."""
    for index, line in enumerate(lines):
        if line.startswith("MACRO "):
            return lines[index:]
    fail("a LEF has no MACRO")


def liberty_changes(before, after):
    """{(pin, where): largest change}, and the count of changed numbers."""
    if len(before) != len(after):
        fail(f"the Liberty views differ in length ({len(before)} and {len(after)} lines)")
    largest = {}
    changed = 0
    pin = "(cell)"
    where = ""
    for number, (old, new) in enumerate(zip(before, after), 1):
        found = re.match(r'\s*pin\("([^"]+)"\)', old)
        if found:
            pin, where = found.group(1), ""
        found = re.match(r"\s*(related_pin|timing_type|timing_sense)\s*:\s*\"?([^\";]+)", old)
        if found:
            where = f"{where} {found.group(2)}".strip() if found.group(1) != "related_pin" else found.group(2)
        if old == new:
            continue
        if NUMBER.sub("#", old) != NUMBER.sub("#", new):
            fail(f"line {number} differs in more than its numbers:\n  {old.strip()}\n  {new.strip()}")
        for a, b in zip(NUMBER.findall(old), NUMBER.findall(new)):
            delta = abs(float(b) - float(a))
            if delta > 0:
                changed += 1
                key = (pin, where)
                largest[key] = max(largest.get(key, 0.0), delta)
    return largest, changed


def main():
    if len(sys.argv) not in (4, 5):
        fail("usage: compare_views.py BEFORE_DIR AFTER_DIR LEVEL [REPORT]")
    before_dir, after_dir, level = sys.argv[1:4]
    lines = []
    if lef_body(read(f"{before_dir}/{level}.lef")) != lef_body(read(f"{after_dir}/{level}.lef")):
        fail(f"{level}.lef differs")
    lines.append(f"{level}.lef: equal")
    for corner in CORNERS:
        name = f"{level}_{corner}.lib"
        largest, changed = liberty_changes(read(f"{before_dir}/{name}"), read(f"{after_dir}/{name}"))
        top = sorted(largest.items(), key=lambda item: -item[1])
        text = f"{name}: same groups and tables, {changed} numbers changed"
        if top:
            (pin, where), delta = top[0]
            text += f", largest {delta:.4g} at pin {pin} ({where or 'pin attribute'})"
        lines.append(text)
        for (pin, where), delta in top[:5]:
            lines.append(f"  {delta:10.4g}  {pin}  {where}")
    report = "\n".join(lines) + "\n"
    print(report, end="")
    if len(sys.argv) == 5:
        with open(sys.argv[4], "w") as stream:
            stream.write(report)
    print("compare_views: PASS")


if __name__ == "__main__":
    main()
