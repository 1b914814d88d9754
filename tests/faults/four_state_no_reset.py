#!/usr/bin/env python3
"""Deliberate bad input for the four-state reset run: the input stage's ready register without its reset."""

import json
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
out = os.path.abspath(sys.argv[1] if len(sys.argv) > 1 else os.path.join(ROOT, "build", "checks", "four-state-fault"))
rtl = os.path.join(out, "rtl")
os.makedirs(rtl, exist_ok=True)

for path in json.load(open(os.path.join(ROOT, "designs", "oit_resolver.json")))["files"]:
    shutil.copy(os.path.join(ROOT, path), rtl)

# The line must be there exactly once, or the run would say nothing
stage = os.path.join(rtl, "oit_input.sv")
text = open(stage).read()
reset_line = re.compile(r"^ *ready <= 1'b0;\n", re.M)
if len(reset_line.findall(text)) != 1:
    print("FAIL the reset of ready was not found once in oit_input.sv")
    sys.exit(1)
open(stage, "w").write(reset_line.sub("", text))

result = subprocess.run(["make", "--no-print-directory", "-f", "checks.mk", "four-state",
                         f"FOUR_STATE_RTL={rtl}", f"FOUR_STATE_OUT={out}"],
                        cwd=ROOT, capture_output=True, text=True)
print(result.stdout, end="")
run_log = os.path.join(out, "run.log")
failed = os.path.exists(run_log) and "BENCH FAIL quad_ready" in open(run_log).read()
if result.returncode != 0 and failed:
    print("four-state fault: ready without its reset failed the bench, as it must")
    sys.exit(0)
print("FAIL the four-state bench did not fail on ready without its reset")
sys.exit(1)
