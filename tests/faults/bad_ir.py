#!/usr/bin/env python3
# Deliberate bad input for the IR drop sum, made from a copy of the levels' signoff ir files
# Run as: python3 tests/faults/bad_ir.py SIGNOFF_FOLDER OUT_FOLDER over|missing|garbled
import re
import shutil
import sys
from pathlib import Path

source, target, fault = Path(sys.argv[1]), Path(sys.argv[2]), sys.argv[3]
if fault not in ("over", "missing", "garbled"):
    sys.exit(f"unknown fault {fault}")

shutil.rmtree(target, ignore_errors=True)
for level in ("oit_bank", "oit_sort", "oit_resolver"):
    (target / level / "ir").mkdir(parents=True)
    for rail in ("VDD", "VSS"):
        for suffix in (".voltage.csv", ".log"):
            shutil.copy(source / level / "ir" / f"{rail}{suffix}", target / level / "ir")

# The bank's worst VDD pin 19 mV below the supply, over the whole 18.9 mV budget on its own
if fault == "over":
    folder = target / "oit_bank" / "ir"
    supply = float(re.findall(r"^Supply voltage\s*:\s*(\S+) V$", (folder / "VDD.log").read_text(), re.M)[-1])
    lines = (folder / "VDD.voltage.csv").read_text().splitlines()
    worst = min(range(1, len(lines)), key=lambda index: float(lines[index].split(",")[-1]))
    fields = lines[worst].split(",")
    fields[-1] = f"{supply - 0.019:.6f}"
    lines[worst] = ",".join(fields)
    (folder / "VDD.voltage.csv").write_text("\n".join(lines) + "\n")
    print(f"oit_bank VDD: {fields[0]} set to {fields[-1]} V")

if fault == "missing":
    (target / "oit_sort" / "ir" / "VSS.voltage.csv").unlink()
    print("oit_sort VSS: voltage file removed")

# The last row cut short, as a full disk leaves it
if fault == "garbled":
    path = target / "oit_resolver" / "ir" / "VDD.voltage.csv"
    text = path.read_text().rstrip("\n")
    path.write_text(text[:text.rfind(",") - 3] + "\n")
    print("oit_resolver VDD: last row cut short")
