#!/usr/bin/env python3
"""Gather a level's hand-off folder from the layout that sign-off judged.

usage: gather.py check LEVEL
       gather.py gather LEVEL SDC_DIR
Run from the project's root, with the documents to hand off in HANDOFF_DOCS.
HANDOFF_DIR and HANDOFF_JUDGED move the folder and the judged run. For a
grade, LANE_NAME or TOP_NAME, or else GRADE, gives the level's configuration
(pic_lane_1300), whose build folders, constraints and sign-off run are taken.
"""

import datetime
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import tomllib

CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")
ACCEPTED = ("PASS", "OPEN")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def stop(text):
    sys.exit(f"handoff: {text}")


def configuration(level):
    grade = os.environ.get("GRADE")
    setting = {"pic_lane": "LANE_NAME", "pic_top": "TOP_NAME"}.get(level)
    return (os.environ.get(setting) if setting else None) or (f"{level}_{grade}" if grade else level)


def constraints_name(level):
    """An ECO's top keeps the constraints of the released top that it starts from."""
    return re.sub(r"_eco[0-9]+$", "", configuration(level))


def make_words(level):
    configured = configuration(level)
    eco = re.search(r"_eco([0-9]+)$", configured)
    grade = constraints_name(level)[len(level) + 1:]
    return f"LEVEL={level}" + (f" GRADE={grade}" if grade else "") + (f" ECO={eco.group(1)}" if eco else "")


def settings(level):
    judged = os.path.relpath(os.environ.get("HANDOFF_JUDGED", f"build/signoff/{configuration(level)}"))
    docs = os.environ.get("HANDOFF_DOCS", "").split()
    if not docs:
        stop("HANDOFF_DOCS names no document")
    return judged, docs


def judged_run(level):
    """The judged run's report, after every check that ties it to the layout."""
    judged, docs = settings(level)
    missing = [path for path in docs if not os.path.isfile(path)]
    if missing:
        stop(f"{', '.join(missing)} missing; the hand-off of {level} stops here until "
             f"{'they are' if len(missing) > 1 else 'it is'} written")

    report_path = os.path.join(judged, "report.json")
    if not os.path.isfile(report_path):
        stop(f"{report_path} is missing; run sign-off on the final layout of {configuration(level)} first")
    try:
        with open(report_path) as stream:
            report = json.load(stream)
        verdict = report["verdict"]
        inputs = report["inputs"]
    except (ValueError, KeyError) as error:
        stop(f"{report_path} cannot be read: {error}")
    if report.get("top") != level:
        stop(f"{report_path} judged {report.get('top')}, not {level}")
    if verdict not in ACCEPTED or report.get("not_run"):
        stop(f"{report_path} is a {verdict} run that left out {report.get('not_run') or 'nothing'}; "
             f"a hand-off takes a whole run with verdict {' or '.join(ACCEPTED)}")

    # The layout, the views that the level was timed with and its
    # constraints must be the files that the run read.
    configured = configuration(level)
    layout = [f"build/{configured}/out/final.def", f"build/{configured}/out/final.gds"]
    bound = sorted(set(layout) | {path for path in inputs if path.startswith(("build/", f"constraints/{constraints_name(level)}."))})
    changed = []
    for path in bound:
        if path not in inputs:
            changed.append(f"{path} (not among the run's inputs)")
        elif not os.path.isfile(path):
            changed.append(f"{path} (missing)")
        elif sha256(path) != inputs[path]:
            changed.append(f"{path} (sha256 {sha256(path)}, judged {inputs[path]})")
    if changed:
        stop(f"the layout of {level} is not the one that {report_path} judged: " + "; ".join(changed)
             + ". Run sign-off again on this layout before handing it off")

    spefs = [os.path.join(judged, "parasitics", f"{corner}.spef") for corner in CORNERS]
    missing = [path for path in spefs if not os.path.isfile(path)]
    if missing:
        stop(f"{', '.join(missing)} missing from the judged run")

    # views are written from the final database after the layout
    out = f"build/{configured}/out"
    views = [f"{out}/{level}.lef"] + [f"{out}/{level}_{corner}.lib" for corner in CORNERS]
    layout_time = os.path.getmtime(layout[0])
    stale = [path for path in views if not os.path.isfile(path) or os.path.getmtime(path) < layout_time]
    if stale:
        stop(f"{', '.join(stale)} missing or older than {layout[0]}; run make views {make_words(level)}")
    return report_path, report, bound


def grade_lines(level):
    """The configuration of a grade, its clk_core period and the figures that its SDCs source."""
    configured = configuration(level)
    if configured == level:
        return []
    with open(f"signoff/{configured}.toml", "rb") as stream:
        design = tomllib.load(stream)["design"]
    with open(design) as stream:
        clocks = {clock["port"]: clock for clock in json.load(stream)["clocks"]}
    lines = [f"configuration: {configured}, clk_core period {clocks['clk_core']['period_ns'] * 1000:.1f} ps ({design})"]
    sourced = []
    for mode in MODES:
        with open(f"constraints/{constraints_name(level)}.{mode}.sdc") as stream:
            for found in re.findall(r"source \[file join \[file dirname \[info script\]\] (\S+)\]", stream.read()):
                path = f"constraints/{found}"
                if path not in sourced:
                    sourced.append(path)
    lines += [f"figures of the constraints: {sha256(path)}  {path}" for path in sourced]
    return lines


def git_state():
    commit = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
    status = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"],
                            capture_output=True, text=True, check=True).stdout.splitlines()
    return commit, [line[3:] for line in status]


def gather(level, sdc_dir):
    sdc_dir = os.path.relpath(sdc_dir)
    report_path, report, bound = judged_run(level)
    judged, docs = settings(level)
    configured = configuration(level)
    target = os.path.relpath(os.environ.get("HANDOFF_DIR", f"build/handoff/{configured}"))
    out = f"build/{configured}/out"

    files = [
        (f"{out}/final.gds", f"{level}.gds"),
        (f"{out}/{level}.lef", f"{level}.lef"),
        (f"{out}/final.v", f"{level}.v"),
    ]
    files += [(f"{out}/{level}_{corner}.lib", f"{level}_{corner}.lib") for corner in CORNERS]
    files += [(f"{judged}/parasitics/{corner}.spef", f"{level}_{corner}.spef") for corner in CORNERS]
    files += [(f"{sdc_dir}/{level}_{corner}.{mode}.sdc", f"{level}_{corner}.{mode}.sdc") for mode in MODES for corner in CORNERS]
    files += [(path, os.path.basename(path)) for path in docs]
    for source, _ in files:
        if not os.path.isfile(source):
            stop(f"{source} is missing")

    if os.path.isdir(target):
        shutil.rmtree(target)
    os.makedirs(target)
    for source, name in files:
        shutil.copyfile(source, os.path.join(target, name))

    commit, changed = git_state()
    tree = "clean" if not changed else f"{len(changed)} tracked files changed: {' '.join(changed)}"
    written = datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC")
    run_time = datetime.datetime.fromtimestamp(os.path.getmtime(report_path), datetime.timezone.utc)
    lines = [f"level: {level}"] + grade_lines(level) + [
        f"written: {written}",
        f"commit: {commit}",
        f"tree: {tree}",
        f"judged by: {report_path}, sign-off {report.get('version')}, verdict {report['verdict']}, "
        f"report written {run_time.strftime('%Y-%m-%d %H:%M UTC')}, sha256 {sha256(report_path)}",
        "judged files, each as the run recorded it:",
    ]
    lines += [f"  {report['inputs'][path]}  {path}" for path in bound]
    lines += [
        f"documents: {' '.join(docs)}",
        f"parasitics: the judged run's own extraction ({judged}/parasitics), which its timing read",
        f"constraints: one SDC for each mode and corner, written by flow/handoff/write_sdc.tcl from "
        f"constraints/{constraints_name(level)}.func.sdc and constraints/{constraints_name(level)}.shift.sdc on the judged layout "
        f"and parasitics, each to be read with the Liberty and SPEF of its own corner alone",
        "files:",
    ]
    for source, name in files:
        lines.append(f"{sha256(os.path.join(target, name))}  {name}")
    with open(os.path.join(target, "MANIFEST"), "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"handoff: {target} holds {len(files)} files, judged by {report_path} ({report['verdict']})")


def main():
    if len(sys.argv) == 3 and sys.argv[1] == "check":
        report_path, report, _ = judged_run(sys.argv[2])
        print(f"handoff: {sys.argv[2]} is the layout that {report_path} judged ({report['verdict']})")
    elif len(sys.argv) == 4 and sys.argv[1] == "gather":
        gather(sys.argv[2], sys.argv[3])
    else:
        sys.exit(__doc__)


if __name__ == "__main__":
    main()
