#!/usr/bin/env python3
"""Signal pins of a level's abstract, netlist and timing models, compared."""

import argparse
import re
import sys


def lef_pins(path, level):
    signals, supplies = set(), set()
    inside = False
    name = use = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[:2] == ["MACRO", level]:
                inside = True
            elif not inside:
                continue
            elif words[0] == "PIN":
                name, use = words[1], "SIGNAL"
            elif words[0] == "USE" and name:
                use = words[1]
            elif words[0] == "END" and name and words[1:2] == [name]:
                (supplies if use in ("POWER", "GROUND") else signals).add(name)
                name = None
            elif words[:2] == ["END", level]:
                break
    if not inside:
        sys.exit(f"FAIL {path}: no MACRO {level}")
    return signals, supplies


def verilog_ports(path, level):
    ports = set()
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+?)\s*;")
    inside = False
    with open(path) as handle:
        for line in handle:
            if re.match(rf"^module\s+{re.escape(level)}\b", line):
                inside = True
            elif inside and line.startswith("endmodule"):
                break
            elif inside and (match := declaration.match(line)):
                _, high, low, name = match.groups()
                if high is None:
                    ports.add(name)
                else:
                    step = 1 if int(low) >= int(high) else -1
                    ports.update(f"{name}[{bit}]" for bit in range(int(high), int(low) + step, step))
    if not inside:
        sys.exit(f"FAIL {path}: no module {level}")
    return ports


def liberty_pins(path, level):
    text = open(path).read()
    cell = re.search(rf'cell\s*\(\s*"?{re.escape(level)}"?\s*\)', text)
    if not cell:
        sys.exit(f"FAIL {path}: no cell {level}")
    return set(re.findall(r'\bpin\s*\(\s*"?([^")]+?)"?\s*\)', text[cell.end():]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("lef")
    parser.add_argument("netlist", help="the netlist without supply pins")
    parser.add_argument("liberty", nargs="+")
    arguments = parser.parse_args()

    signals, supplies = lef_pins(arguments.lef, arguments.level)
    views = {arguments.netlist: verilog_ports(arguments.netlist, arguments.level)}
    for path in arguments.liberty:
        # The timing model lists the supply pins as plain inputs
        views[path] = liberty_pins(path, arguments.level) - supplies

    failures = 0
    for path, pins in views.items():
        for name in sorted(signals - pins):
            print(f"FAIL {name} is in {arguments.lef} and not in {path}")
            failures += 1
        for name in sorted(pins - signals):
            print(f"FAIL {name} is in {path} and not in {arguments.lef}")
            failures += 1
    if failures:
        sys.exit(1)
    print(f"{arguments.level}: {len(signals)} signal pins alike in the abstract, the netlist "
          f"and {len(arguments.liberty)} timing models")


if __name__ == "__main__":
    main()
