#!/usr/bin/env python3
"""Compare a level's Liberty views of the three corners.

Every clock-to-output arc, clock tree path and minimum period must be
shorter at FF than at TT, and at TT than at SS. A view written in a session that had several
corners loaded carries the slow corner's delays, and the level above then
reads hold as better than it is.

usage: view_corners.py OUT_DIR LEVEL [--ff FILE] [--tt FILE] [--ss FILE]
"""

import argparse
import gzip
import re
import sys

DELAY_TABLES = {
    "rising_edge": ("cell_rise", "cell_fall"),
    "falling_edge": ("cell_rise", "cell_fall"),
    "max_clock_tree_path": ("cell_rise", "cell_fall"),
    "min_clock_tree_path": ("cell_rise", "cell_fall"),
    "minimum_period": ("rise_constraint", "fall_constraint"),
}
TOKEN = re.compile(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+')


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return TOKEN.findall(text)


def parse(toks, pos=0):
    """Groups as (name, args, children) and attributes as (name, value)."""
    items = []
    while pos < len(toks):
        tok = toks[pos]
        if tok == "}":
            return items, pos + 1
        name = tok
        pos += 1
        if pos < len(toks) and toks[pos] == ":":
            value = toks[pos + 1]
            pos += 2
            if pos < len(toks) and toks[pos] == ";":
                pos += 1
            items.append((name, value))
            continue
        if pos < len(toks) and toks[pos] == "(":
            args = []
            pos += 1
            while toks[pos] != ")":
                if toks[pos] != ",":
                    args.append(toks[pos].strip('"'))
                pos += 1
            pos += 1
            if pos < len(toks) and toks[pos] == "{":
                children, pos = parse(toks, pos + 1)
                items.append((name, args, children))
            else:
                if pos < len(toks) and toks[pos] == ";":
                    pos += 1
                items.append((name, args))
            continue
        raise ValueError(f"unparsed token {name!r} near token {pos}")
    return items, pos


def attribute(children, name):
    for item in children:
        if len(item) == 2 and item[0] == name:
            return item[1].strip('"')
    return None


def table(children, name):
    for item in children:
        if len(item) == 3 and item[0] == name:
            rows = {}
            for entry in item[2]:
                if len(entry) == 2 and entry[0] in ("index_1", "index_2", "values") and isinstance(entry[1], list):
                    rows[entry[0]] = [[float(v) for v in row.split(",")] for row in entry[1]]
            if "values" not in rows:
                raise ValueError(f"{name} without values")
            return rows
    return None


def arcs(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        items, _ = parse(tokens(handle.read()))
    library = [item for item in items if len(item) == 3 and item[0] == "library"]
    if not library:
        raise ValueError("no library group")
    found = {}

    def walk(children, pin):
        for item in children:
            if len(item) != 3:
                continue
            name, args, inner = item
            if name in ("cell", "bus", "pin"):
                walk(inner, args[0] if args and name != "cell" else pin)
            elif name == "timing":
                kind = attribute(inner, "timing_type") or "combinational"
                if kind not in DELAY_TABLES:
                    continue
                key_base = (pin or "", attribute(inner, "related_pin") or "", kind, attribute(inner, "sdf_cond") or "")
                for table_name in DELAY_TABLES[kind]:
                    rows = table(inner, table_name)
                    if rows is not None:
                        key = key_base + (table_name,)
                        if key in found:
                            raise ValueError(f"arc {key} stands twice")
                        found[key] = rows

    walk(library[0][2], None)
    return found


def figure(rows, other):
    """The first entry where both tables share their first index points, else the mean."""
    same = all(rows.get(index, [[None]])[0][:1] == other.get(index, [[None]])[0][:1] for index in ("index_1", "index_2"))
    if same:
        return rows["values"][0][0], other["values"][0][0]
    flat = [value for row in rows["values"] for value in row]
    flat_other = [value for row in other["values"] for value in row]
    return sum(flat) / len(flat), sum(flat_other) / len(flat_other)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out_dir")
    parser.add_argument("level")
    for corner in ("ff", "tt", "ss"):
        parser.add_argument(f"--{corner}")
    options = parser.parse_args()
    paths = {corner: getattr(options, corner.lower()) or f"{options.out_dir}/{options.level}_{corner}.lib"
             for corner in ("FF", "TT", "SS")}

    views = {}
    for corner, path in paths.items():
        try:
            views[corner] = arcs(path)
        except (OSError, ValueError, IndexError) as error:
            print(f"FAIL {path}: {error}")
            print("view-corners: FAIL")
            return 1
        if not views[corner]:
            print(f"FAIL {path} has no clock-to-output arc")
            print("view-corners: FAIL")
            return 1

    keys = set(views["SS"])
    failures = []
    for corner in ("FF", "TT"):
        if set(views[corner]) != keys:
            missing = sorted(keys ^ set(views[corner]))
            failures.append(f"{corner} and SS differ in {len(missing)} arcs, first {missing[0]}")
    worst = None
    for key in sorted(keys & set(views["FF"]) & set(views["TT"])):
        fast, typical = figure(views["FF"][key], views["TT"][key])
        typical_again, slow = figure(views["TT"][key], views["SS"][key])
        if not fast < typical_again or not typical < slow:
            failures.append(f"{'/'.join(k for k in key if k)}: FF {fast:.2f} TT {typical:.2f} SS {slow:.2f} ps")
        if slow > 0:
            ratio = fast / slow
            if worst is None or ratio > worst[0]:
                worst = (ratio, key, fast, slow)

    print(f"view-corners {options.level}: {len(keys)} delay tables compared in {', '.join(paths.values())}")
    if worst is not None:
        ratio, key, fast, slow = worst
        print(f"view-corners {options.level}: highest FF/SS ratio {ratio:.3f} "
              f"({'/'.join(k for k in key if k)}: {fast:.2f} against {slow:.2f} ps)")
    for line in failures[:20]:
        print(f"FAIL {line}")
    if failures:
        print(f"view-corners: FAIL, {len(failures)} missed")
        return 1
    print("view-corners: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
