#!/usr/bin/env python3
"""Flat timing across the levels, one sta session for each mode and corner, compared with each level's own sign-off run."""
import argparse
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
LIBRARY = FLOW_HOME / "platforms/asap7/lib/NLDM"
CORNERS = {"slow": "SS", "fast": "FF"}
FLAVOURS = ["LVT", "RVT", "SLVT"]
# The platform's releases of each kind; a newer SIMPLE_RVT_FF file stands beside the one the flow uses
KINDS = {"AO": "211120", "INVBUF": "220122", "OA": "211120", "SEQ": "220123", "SIMPLE": "211120"}
MEMORIES = ["fakeram7_256x34", "fakeram7_256x32", "fakeregfile_128x64"]
AGREE_PS = 5.0
SESSION_SECONDS = 3600
LISTED = 50
PLAUSIBLE_PS = 1e6

# The kit's ICG gives its falling CLK to GCLK arc a when condition. The timer then passes
# no rising edge through a gate that is held open (scan_en at 1 in shift), so the registers
# behind it lose their clock. The copy drops the condition, as sign-off's timing does.
ICG_CONDITION = re.compile(r'(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";')

failures = []


def fail(text):
    failures.append(text)


def tcl_list(words):
    return " ".join("{" + str(word) + "}" for word in words)


def given(path):
    """The file, or None when it was not given or does not exist."""
    return Path(path) if path and Path(path).is_file() else None


def liberty(corner, folder):
    files = []
    for flavour in FLAVOURS:
        for kind, release in KINDS.items():
            found = sorted(LIBRARY.glob(f"asap7sc7p5t_{kind}_{flavour}_{CORNERS[corner]}_nldm_{release}.lib*"))
            if len(found) != 1:
                fail(f"{corner}: expected one {kind} {flavour} Liberty file in {LIBRARY}, found {len(found)}")
                continue
            files.append(found[0])
    for memory in MEMORIES:
        path = LIBRARY / f"{memory}.lib"
        if not path.is_file():
            fail(f"missing file {path}")
        files.append(path)
    mended = []
    folder.mkdir(parents=True, exist_ok=True)
    for path in files:
        if "_SEQ_" in path.name:
            text, count = ICG_CONDITION.subn(r"\1", path.read_text())
            if count:
                path = folder / path.name
                path.write_text(text)
        mended.append(path)
    return mended


def parse_facts(path, label):
    """{kind: [fields]} from the session's facts, or None after a failure."""
    if not path.is_file():
        fail(f"{label}: the session wrote no {path.name}")
        return None
    shapes = {"cells": 1, "annotation": 3, "group": (3, 10), "latency": 5, "unclocked": 2, "mean": 2, "done": 0, "error": 1}
    facts = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        kind, *fields = line.split("\t")
        shape = shapes.get(kind)
        if shape is None or len(fields) not in (shape if isinstance(shape, tuple) else (shape,)):
            fail(f"{label}: cannot read line {number} of {path}: {line[:120]}")
            return None
        facts.setdefault(kind, []).append(fields)
    if "error" in facts:
        fail(f"{label}: the session stopped: {facts['error'][0][0]}")
        return None
    if "done" not in facts:
        fail(f"{label}: the session ended early, see {path.parent / 'sta.log'}")
        return None
    absent = [kind for kind in ("cells", "annotation", "group", "unclocked", "latency") if kind not in facts]
    if absent:
        fail(f"{label}: {path} has no {', '.join(absent)}")
        return None
    return facts


def own_run(report_path, label):
    """The figures of a level's own run, and its worst path text by check, mode and corner."""
    if report_path is None:
        return None, {}
    try:
        report = json.loads(report_path.read_text())
        figures = report["figures"]
        items = report["checks"]["slack"]["items"]
    except (ValueError, KeyError) as error:
        fail(f"{label}: cannot read {report_path}: {error}")
        return None, {}
    worst = {}
    for item in items:
        kind, _, where = item["name"].partition("/")
        match = re.match(r"(-?[\d.]+(?:e-?\d+)?) ns \(at least 0\), (.*)", item["text"])
        if kind in ("pulse_width", "min_period", "max_skew") or not match:
            continue
        check = "hold" if "hold" in kind or "removal" in kind else "setup"
        value = float(match[1])
        if (check, where) not in worst or value < worst[check, where][0]:
            worst[check, where] = (value, match[2].split(";")[0])
    return figures, worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out", type=Path)
    parser.add_argument("--level", nargs=5, action="append", required=True,
                        metavar=("NAME", "NETLIST", "SLOW_SPEF", "FAST_SPEF", "REPORT"),
                        help="the top first, then each partition; an empty argument is a file not given")
    parser.add_argument("--instance", nargs=2, action="append", default=[], metavar=("INSTANCE", "LEVEL"))
    parser.add_argument("--mode", nargs="+", action="append", required=True, metavar=("NAME", "SDC"))
    parser.add_argument("--corner", action="append", choices=sorted(CORNERS))
    parser.add_argument("--leave-out", action="append", default=[], metavar="INSTANCE",
                        help="read no parasitics for this instance")
    parser.add_argument("--sta", default=os.environ.get("STA_EXE", "sta"))
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()

    out = args.out.resolve()
    out.mkdir(parents=True, exist_ok=True)
    corners = args.corner or ["slow", "fast"]
    levels = {name: dict(netlist=netlist, spef={"slow": slow, "fast": fast}, report=report)
              for name, netlist, slow, fast, report in args.level}
    top = args.level[0][0]
    instances = dict(args.instance)
    lines = [f"Flat timing of {top}", ""]

    # Inputs
    lines.append("Inputs:")
    for name, level in levels.items():
        for what, path in [("netlist", level["netlist"])] + [(f"{corner} SPEF", level["spef"][corner]) for corner in corners] \
                + [("own report", level["report"])]:
            ok = given(path)
            lines.append(f"  {name:<13} {what:<11} {path or '(not given)'}{'' if ok else '  MISSING'}")
            if not ok:
                fail(f"{name}: {what} {path} is missing" if path else f"{name}: no {what} was given")
    for instance, name in instances.items():
        if name not in levels:
            fail(f"{instance}: no --level {name}")
    for instance in args.leave_out:
        lines.append(f"  {instance:<13} parasitics left out on purpose")
    lines.append("")
    netlists = [given(level["netlist"]) for level in levels.values()]
    if None in netlists:
        lines += [f"FAIL {text}" for text in failures] + ["FAIL"]
        finish(out, lines)
        return 1

    libraries = {corner: liberty(corner, out / "liberty") for corner in corners}
    sessions = {}
    for mode, *sdcs in args.mode:
        for sdc in sdcs:
            if not (ROOT / sdc).is_file():
                fail(f"{mode}: missing SDC {sdc}")
        for corner in corners:
            label = f"{mode}/{corner}"
            folder = out / mode / corner
            folder.mkdir(parents=True, exist_ok=True)
            for stale in folder.glob("*"):
                if stale.is_file():
                    stale.unlink()
            spef = []
            top_spef = given(levels[top]["spef"][corner])
            if top_spef:
                spef += ["", top_spef.resolve()]
            for instance, name in instances.items():
                path = given(levels.get(name, {}).get("spef", {}).get(corner))
                if path and instance not in args.leave_out:
                    spef += [instance, path.resolve()]
            environment = dict(os.environ,
                               FLAT_OUT=str(folder), FLAT_TOP=top, FLAT_ROOT=str(ROOT),
                               FLAT_NETLISTS=tcl_list(path.resolve() for path in netlists),
                               FLAT_LIBERTY=tcl_list(path.resolve() for path in libraries[corner]),
                               FLAT_SPEF=tcl_list(spef),
                               FLAT_SDC=tcl_list((ROOT / sdc).resolve() for sdc in sdcs),
                               FLAT_PARTITIONS=tcl_list(instances))
            command = [args.sta, "-no_splash", "-threads", str(args.threads), "-exit", str(ROOT / "scripts/flat_timing.tcl")]
            start = time.time()
            print(f"{label}: {' '.join(command)}", flush=True)
            with open(folder / "sta.log", "w") as log:
                try:
                    code = subprocess.run(command, env=environment, stdout=log, stderr=subprocess.STDOUT,
                                          timeout=SESSION_SECONDS).returncode
                except subprocess.TimeoutExpired:
                    code = "time-out"
            seconds = time.time() - start
            print(f"{label}: exit {code} after {seconds:.0f} s", flush=True)
            facts = parse_facts(folder / "facts.tsv", label)
            strays = [line for line in (folder / "sta.log").read_text(errors="replace").splitlines()
                      if re.match(r"Warning \d+: \S+\.spef line \d+,", line)]
            if strays:
                fail(f"{label}: {len(strays)} warnings name SPEF objects that the netlist does not have, "
                     f"first: {strays[0]}")
            if code != 0 and facts is not None:
                fail(f"{label}: sta exited with {code}")
            sessions[(mode, corner)] = (facts, seconds)

    own_runs = {name: own_run(given(level["report"]), name) for name, level in levels.items()}
    figures = {name: run[0] for name, run in own_runs.items()}
    disagreements = []
    negatives = []
    for (mode, corner), (facts, seconds) in sessions.items():
        label = f"{mode}/{corner}"
        if facts is None:
            lines += [f"Session {label}: no result", ""]
            continue
        unannotated, partial, unloaded = map(int, facts["annotation"][0])
        lines.append(f"Session {label} ({seconds:.0f} s): {facts['cells'][0][0]} cells, "
                     f"{unannotated} unannotated and {partial} partially annotated drivers, "
                     f"{unloaded} drivers with no load and so no wire")
        if unannotated or partial:
            fail(f"{label}: {unannotated} drivers have no parasitics and {partial} only some "
                 f"(see {out / mode / corner / 'unannotated.txt'})")
        unclocked, examples = facts["unclocked"][0]
        if int(unclocked):
            lines.append(f"  {unclocked} register clock pins have no clock, among them {examples}")
            fail(f"{label}: {unclocked} register clock pins have no clock")
        for clock, mean in facts.get("mean", []):
            lines.append(f"  mean arrival of {clock}, the port budgets' reference: {mean} ps")
        lines.append("")
        expected = {(group, check) for group in [*instances, "top", "crossing"] for check in ("setup", "hold")}
        if expected != {tuple(row[:2]) for row in facts["group"]}:
            fail(f"{label}: the groups in facts.tsv are not the partitions, top and crossing, each once for setup and hold")
        lines.append(f"  {'Group':<10} {'Check':<6} {'WNS ps':>9} {'TNS ps':>11} {'Ends':>6} {'Fail':>5} "
                     f"{'Own ps':>9} {'Level':<13} Worst path")
        for row in facts["group"]:
            group, check = row[:2]
            level = instances.get(group, top)
            key = f"{check}_slack_{mode}_{CORNERS[corner]}_ns"
            own = None
            if figures.get(level) is not None:
                if key in figures[level]:
                    own = figures[level][key] * 1000
                else:
                    fail(f"{label}: {level}'s report has no figure {key}")
            if row[2] == "none":
                lines.append(f"  {group:<10} {check:<6} {'no path':>9}")
                continue
            wns, tns, ends, failing, start, end, role, outside = row[2:]
            wns = float(wns)
            if abs(wns) > PLAUSIBLE_PS or abs(float(tns)) > PLAUSIBLE_PS * int(ends):
                fail(f"{label}: {group} {check} slack of {wns:.3g} ps is not believable; the parasitics may not fit the netlist")
            own_text = f"{own:9.1f}" if own is not None else f"{'-':>9}"
            through = ", through the top" if outside == "1" else ""
            lines.append(f"  {group:<10} {check:<6} {wns:9.1f} {float(tns):11.1f} {ends:>6} {failing:>5} "
                         f"{own_text} {level:<13} {start} to {end} ({role}{through})")
            if own is not None and abs(wns - own) > AGREE_PS:
                path = own_runs[level][1].get((check, f"{mode}/{CORNERS[corner]}"), (None, "path not listed"))[1]
                disagreements.append(f"  {label:<11} {group:<10} {check:<6} flat {wns:8.1f}  own {own:8.1f}  "
                                     f"difference {wns - own:+7.1f} ps; own worst {path}")
        negative_file = out / mode / corner / "negative.tsv"
        if negative_file.is_file():
            rows = [row.split("\t") for row in negative_file.read_text().splitlines() if row]
            negatives += [(float(row[2]), label, row) for row in rows]
        else:
            fail(f"{label}: the session wrote no negative.tsv")
        lines.append("")
        lines.append(f"  {'Clock latency at registers':<27} {'Clock':<9} {'Min ps':>8} {'Max ps':>8} {'Registers':>9}")
        for group, clock, early, late, count in facts.get("latency", []):
            lines.append(f"  {group:<27} {clock:<9} {float(early):8.1f} {float(late):8.1f} {count:>9}")
        lines.append("")

    lines.append(f"Groups where flat and the level's own run differ by more than {AGREE_PS:g} ps: {len(disagreements)}")
    lines += disagreements + [""]
    negatives.sort(key=lambda item: item[0])
    lines.append(f"Endpoints with negative slack in flat timing: {len(negatives)}")
    for slack, label, row in negatives[:LISTED]:
        check, group, _, start, end, role = row
        lines.append(f"  {label:<11} {check:<5} {group:<10} {slack:8.1f} ps  {start} to {end} ({role})")
    if len(negatives) > LISTED:
        lines.append(f"  and {len(negatives) - LISTED} more, in MODE/CORNER/negative.tsv")
    if negatives:
        fail(f"{len(negatives)} endpoints have negative slack")
    lines.append("")
    lines += [f"FAIL {text}" for text in failures]
    lines.append("FAIL" if failures else "PASS")
    finish(out, lines)
    return 1 if failures else 0


def finish(out, lines):
    text = "\n".join(lines) + "\n"
    (out / "flat_timing.rpt").write_text(text)
    print(text, end="")


if __name__ == "__main__":
    sys.exit(main())
