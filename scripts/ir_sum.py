#!/usr/bin/env python3
"""Static IR drop of each partition added to the top's drop at that partition, per rail."""
import argparse
import csv
import re
import sys
from pathlib import Path

TOP = "oit_resolver"
PARTITIONS = {"u_bank0": "oit_bank", "u_bank1": "oit_bank", "u_sort": "oit_sort", "u_bank2": "oit_bank", "u_bank3": "oit_bank"}
RAILS = ("VDD", "VSS")
HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]

# 3% of the slow corner's 0.63 V. Signoff solves at the typical corner's supply,
# so this is the tighter reading of the rail's budget.
SLOW_SUPPLY_MV = 630.0
LIMIT_MV = 0.03 * SLOW_SUPPLY_MV


class Unreadable(Exception):
    pass


def supply_of(log):
    """The solver's supply voltage of the net, from the report in its log."""
    if not log.is_file():
        raise Unreadable(f"no file {log}")
    found = re.findall(r"^Supply voltage\s*:\s*(\S+) V$", log.read_text(), re.M)
    if not found:
        raise Unreadable(f"{log} states no supply voltage")
    try:
        return float(found[-1])
    except ValueError:
        raise Unreadable(f"{log}: supply voltage '{found[-1]}' is not a number")


def drops_of(folder, rail):
    """The drop in mV at each instance's supply pin, worst first, as (mV, instance, x, y)."""
    path = folder / f"{rail}.voltage.csv"
    if not path.is_file():
        raise Unreadable(f"no file {path}")
    supply = supply_of(folder / f"{rail}.log")
    drops = []
    with open(path, newline="") as stream:
        rows = csv.reader(stream)
        header = next(rows, None)
        if header != HEADER:
            raise Unreadable(f"{path}: header {header}, not {HEADER}")
        for number, row in enumerate(rows, start=2):
            try:
                instance, _, _, x, y, volts = row
                drops.append((1e3 * abs(supply - float(volts)), instance.replace("\\", ""), float(x), float(y)))
            except ValueError:
                raise Unreadable(f"{path} line {number}: {','.join(row)}")
    if not drops:
        raise Unreadable(f"{path} has no pins")
    return sorted(drops, reverse=True)


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--signoff", type=Path, default=Path("build/signoff"), help="folder of the levels' signoff runs")
parser.add_argument("--report", type=Path, default=Path("build/targets/ir_sum.txt"))
options = parser.parse_args()

failures = []
lines = [f"Static IR drop, partition plus top at the partition, limit {LIMIT_MV:.1f} mV ({100 * LIMIT_MV / SLOW_SUPPLY_MV:.0f}% of {SLOW_SUPPLY_MV / 1e3:.2f} V)",
         f"Voltage files under {options.signoff}/LEVEL/ir", "",
         f"{'rail':<5} {'partition':<10} {'own mV':>8} {'at top mV':>10} {'sum mV':>8} {'sum %':>6}  worst pin of the partition"]
for rail in RAILS:
    try:
        top = drops_of(options.signoff / TOP / "ir", rail)
        own = {level: drops_of(options.signoff / level / "ir", rail)[0] for level in sorted(set(PARTITIONS.values()))}
    except Unreadable as error:
        failures.append(str(error))
        continue
    at_top = {}
    for drop, instance, _, _ in top:
        at_top.setdefault(instance, drop)
    for partition, level in PARTITIONS.items():
        if partition not in at_top:
            failures.append(f"{rail}: the top's voltage file has no row for {partition}")
            continue
        worst, instance, x, y = own[level]
        total = worst + at_top[partition]
        lines.append(f"{rail:<5} {partition:<10} {worst:8.2f} {at_top[partition]:10.2f} {total:8.2f} {100 * total / SLOW_SUPPLY_MV:6.2f}  "
                     f"{instance} ({x:g}, {y:g})")
        if total > LIMIT_MV:
            failures.append(f"{rail}: {partition} drops {worst:.2f} mV inside and {at_top[partition]:.2f} mV at the top, "
                            f"{total:.2f} mV in all, over {LIMIT_MV:.1f} mV")
    drop, instance, x, y = top[0]
    lines.append(f"{rail:<5} {'top':<10} {'':>8} {drop:10.2f} {'':>8} {'':>6}  {instance} ({x:g}, {y:g}), the top's worst pin")

lines.append("")
lines += [f"FAIL {line}" for line in failures]
lines.append(f"{'FAIL' if failures else 'PASS'} IR drop sum, {len(failures)} failures")
options.report.parent.mkdir(parents=True, exist_ok=True)
options.report.write_text("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if failures else 0)
