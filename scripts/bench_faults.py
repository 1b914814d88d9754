#!/usr/bin/env python3
"""One-line RTL faults that the top-level bench must catch at the ports of oit_resolver.

Each block of the list file names a fault: the file, the line as it stands, the line with the
fault, and the bench run that must fail. For each fault, a copy of the bench's sources in
OUT/NAME gets the fault, and scripts/run_bench.sh builds the bench there without the RTL's
assertions (BENCH_FLAGS=--no-assert, so that only the ports can show the fault) and runs that
run, two faults side by side. A fault passes when its run ends with a BENCH FAIL line. The
check fails when a fault's line is not in its file exactly once, when the bench does not
build, when a faulty run passes, or when it stops without a BENCH FAIL line (a crash shows
nothing at the ports).

Usage: scripts/bench_faults.py LIST OUT
"""

import os
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
COPIED = ["rtl", "sim", "tb", "tests/cases", "designs", "scripts/run_bench.sh"]
KEYS = ("name", "file", "old", "new", "run")


def read_faults(path):
    faults = []
    block = {}
    for number, line in enumerate(Path(path).read_text().splitlines() + [""], 1):
        if line.startswith("#"):
            continue
        if not line.strip():
            if block:
                missing = [key for key in KEYS if key not in block]
                if missing:
                    sys.exit(f"{path}:{number}: fault without {', '.join(missing)}")
                faults.append(block)
                block = {}
            continue
        key, sep, value = line.partition(": ")
        if not sep or key not in KEYS or key in block:
            sys.exit(f"{path}:{number}: cannot read '{line}'")
        block[key] = value
    if not faults:
        sys.exit(f"{path}: no fault")
    return faults


def check(fault, out):
    name = fault["name"]
    work = out / name
    shutil.rmtree(work, ignore_errors=True)
    for item in COPIED:
        source = ROOT / item
        target = work / item
        target.parent.mkdir(parents=True, exist_ok=True)
        if source.is_dir():
            shutil.copytree(source, target)
        else:
            shutil.copy2(source, target)

    path = work / fault["file"]
    lines = path.read_text().splitlines(keepends=True)
    hits = [i for i, line in enumerate(lines) if line.strip() == fault["old"].strip()]
    if len(hits) != 1:
        return f"FAIL {name}: '{fault['old']}' stands {len(hits)} times in {fault['file']}, not once"
    indent = lines[hits[0]][: len(lines[hits[0]]) - len(lines[hits[0]].lstrip())]
    lines[hits[0]] = indent + fault["new"].strip() + "\n"
    path.write_text("".join(lines))

    result = subprocess.run(["bash", "scripts/run_bench.sh", fault["run"]], cwd=work,
                            env={**os.environ, "BENCH_FLAGS": "--no-assert"},
                            capture_output=True, text=True)
    (work / "bench.log").write_text(result.stdout + result.stderr)
    if "bench build failed" in result.stdout:
        return f"FAIL {name}: the bench did not build with the fault (see {work}/bench.log)"
    logs = list((work / "build" / "bench").glob("run.*.log"))
    if len(logs) != 1:
        return f"FAIL {name}: {len(logs)} run logs in {work}/build/bench, expected 1"
    text = logs[0].read_text()
    first = next((line for line in text.splitlines() if line.startswith("BENCH FAIL")), None)
    if result.returncode == 0:
        return f"FAIL {name}: run {fault['run']} passes with the fault in {fault['file']}"
    if first is None:
        return f"FAIL {name}: run {fault['run']} stopped without a BENCH FAIL line (see {logs[0]})"
    return f"PASS {name}: {fault['run']} fails with the fault; first: {first}"


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    faults = read_faults(sys.argv[1])
    out = Path(sys.argv[2]).resolve()
    out.mkdir(parents=True, exist_ok=True)
    failed = 0
    with ThreadPoolExecutor(max_workers=2) as pool:
        for line in pool.map(lambda fault: check(fault, out), faults):
            print(line, flush=True)
            failed += line.startswith("FAIL")
    print(f"bench faults: {len(faults) - failed} of {len(faults)} caught at the ports")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
