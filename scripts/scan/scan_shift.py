#!/usr/bin/env python3
"""Shift simulation of every scan chain of one level, on a netlist written from its database."""

import argparse
import os
import random
import re
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
HERE = os.path.dirname(os.path.abspath(__file__))
LEVELS = ("oit_bank", "oit_sort", "oit_resolver")
CLOCKS = ("core_clk", "ring_clk")
HELD_HIGH = ("scan_en", "test_mode", "core_rst_n", "ring_rst_n")
EXTRA_SHIFTS = 64


class CheckError(Exception):
    pass


def need_file(path):
    if not os.path.isfile(path):
        raise CheckError(f"missing {path}")
    return path


def flow_path(level, kind, name):
    # The top is built in a flow variant named after the stage of the partition views it stands on
    variant = os.environ.get("PARTITION_VIEWS", "6_final") if level == "oit_resolver" else "base"
    return os.path.join(ROOT, "build", "flow", level, kind, "asap7", level, variant, name)


def read_chains(path):
    """Chains of scan_chains.txt: number -> {clock, length, flops} or {partition, inner}."""
    chains = {}
    current = None
    with open(need_file(path)) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            own = re.fullmatch(r"chain (\d+) clock (\S+) length (\d+)", line)
            through = re.fullmatch(r"chain (\d+) partition (\S+) chain (\d+)", line)
            flop = re.fullmatch(r"  (\S+)", line)
            if own:
                current = int(own.group(1))
                chains[current] = {"clock": own.group(2), "length": int(own.group(3)), "flops": []}
            elif through:
                current = int(through.group(1))
                chains[current] = {"partition": through.group(2), "inner": int(through.group(3))}
            elif flop and current is not None and "flops" in chains[current]:
                chains[current]["flops"].append(flop.group(1))
            else:
                raise CheckError(f"{path}:{number}: unparsed line '{line}'")
    if not chains:
        raise CheckError(f"{path}: no chains")
    if sorted(chains) != list(range(len(chains))):
        raise CheckError(f"{path}: chains {sorted(chains)} are not numbered from 0 without gaps")
    for chain, entry in chains.items():
        if "flops" in entry and len(entry["flops"]) != entry["length"]:
            raise CheckError(f"{path}: chain {chain} states length {entry['length']} but lists {len(entry['flops'])} flops")
    return chains


def read_trace(path):
    trace = {}
    with open(need_file(path)) as handle:
        renamed = re.fullmatch(r"renamed (\d+)", handle.readline().rstrip("\n"))
        if not renamed:
            raise CheckError(f"{path}: no count of renamed nets")
        trace["renamed"] = int(renamed.group(1))
        for line in handle:
            match = re.fullmatch(r"chain (\d+) buffers (\d+) inverters (\d+)(?: break (.*))?", line.rstrip("\n"))
            if not match:
                raise CheckError(f"{path}: unparsed line '{line.rstrip()}'")
            trace[int(match.group(1))] = {"buffers": int(match.group(2)), "inverters": int(match.group(3)), "break": match.group(4)}
    return trace


def run(command, log, **options):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, **options)
    with open(log) as handle:
        text = handle.read()
    if result.returncode != 0 or re.search(r"^\[ERROR|^ERROR|error:|syntax error|Unknown module", text, re.M | re.I):
        tail = "\n".join(text.splitlines()[-15:])
        raise CheckError(f"{os.path.basename(command[0])} failed (exit {result.returncode}), see {log}\n{tail}")
    return text


def write_netlist(level, odb, chains_file, out):
    """Netlist and chain trace of one level's database."""
    netlist = os.path.join(out, f"{level}.v")
    trace = os.path.join(out, f"{level}.trace")
    for stale in (netlist, trace):
        if os.path.exists(stale):
            os.remove(stale)
    environment = dict(os.environ, ODB_FILE=need_file(odb), SCAN_CHAINS=need_file(chains_file), NETLIST=netlist, TRACE=trace)
    run(["openroad", "-no_init", "-exit", "-threads", "2", os.path.join(HERE, "netlist.tcl")],
        os.path.join(out, f"{level}.openroad.log"), env=environment)
    return need_file(netlist), read_trace(trace)


def write_cell_models(out):
    """Functional models of the kit's cells, from its typical Liberty files of the three Vts."""
    folder = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lib", "NLDM")
    pattern = re.compile(r"asap7sc7p5t_(AO|INVBUF|OA|SEQ|SIMPLE)_(LVT|RVT|SLVT)_TT_nldm_\d+\.lib(\.gz)?")
    libraries = sorted(os.path.join(folder, name) for name in os.listdir(folder) if pattern.fullmatch(name))
    if len(libraries) != 15:
        raise CheckError(f"{len(libraries)} typical Liberty files in {folder}, not one for each of 5 families and 3 Vts")

    # The project's own models replace the kit's for the cells in sim/
    own = []
    for name in sorted(os.listdir(os.path.join(ROOT, "sim"))):
        own += re.findall(r"^module (\w+)", open(os.path.join(ROOT, "sim", name)).read(), re.M)
    models = os.path.join(out, "cells.v")
    script = "".join(f"read_liberty -ignore_miss_func {path}; " for path in libraries)
    script += "".join(f"delete {name}; " for name in own) + f"write_verilog -noattr {models}"
    run(["yosys", "-q", "-p", script], os.path.join(out, "cells.yosys.log"))
    return need_file(models)


def module_ports(netlist, module):
    text = open(netlist).read()
    match = re.search(rf"^module {module} \(.*?^endmodule", text, re.M | re.S)
    if not match:
        raise CheckError(f"{netlist} has no module {module}")
    ports = {}
    for direction, msb, name in re.findall(r"^ *(input|output) +(?:\[(\d+):0\] +)?(\w+);", match.group(0), re.M):
        ports[name] = (direction, int(msb) + 1 if msb else 1)
    return ports


def count_cells(netlist):
    return len(re.findall(r"^ +[A-Za-z]\w* +\\?\S+ +\(", open(netlist).read(), re.M))


def write_bench(top, ports, chain_count, shifts, pattern_file, out):
    if ports.get("scan_in") != ("input", chain_count) or ports.get("scan_out") != ("output", chain_count):
        raise CheckError(f"{top} has scan_in {ports.get('scan_in')} and scan_out {ports.get('scan_out')}, not {chain_count} chains")
    connections = []
    for name, (direction, width) in sorted(ports.items()):
        if name in ("scan_in", "scan_out") or name in CLOCKS:
            connections.append(f".{name}({name})")
        elif direction == "input":
            connections.append(f".{name}({width}'b{1 if name in HELD_HIGH else 0})")
    clocks = [name for name in CLOCKS if name in ports]
    lines = [
        "module scan_shift_tb;",
        *[f"  reg {name} = 1'b0;" for name in clocks],
        f"  reg [{chain_count - 1}:0] scan_in = '0;",
        f"  wire [{chain_count - 1}:0] scan_out;",
        f"  reg [{chain_count - 1}:0] pattern [0:{shifts - 1}];",
        "  integer shift;",
        "",
        "  always #5 core_clk = ~core_clk;",
        *(["  always #5 ring_clk = ~ring_clk;"] if "ring_clk" in clocks else []),
        "",
        f"  {top} dut (",
        "    " + ",\n    ".join(connections),
        "  );",
        "",
        "  // Drive each bit at a falling edge and read scan_out at the next one",
        "  initial begin",
        f'    $readmemb("{pattern_file}", pattern);',
        "    @(negedge core_clk);",
        f"    for (shift = 0; shift < {shifts}; shift = shift + 1) begin",
        "      scan_in = pattern[shift];",
        "      @(negedge core_clk);",
        '      $display("out %b", scan_out);',
        "    end",
        '    $display("SHIFT DONE");',
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    bench = os.path.join(out, "scan_shift_tb.v")
    with open(bench, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return bench


def find_delay(sent, seen):
    """Shifts and polarity after which seen repeats sent, or None."""
    flipped = sent.translate(str.maketrans("01", "10"))
    for shifts in range(1, len(seen) - EXTRA_SHIFTS + 1):
        tail = seen[shifts - 1:]
        if tail == sent[:len(tail)]:
            return shifts, False
        if tail == flipped[:len(tail)]:
            return shifts, True
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=LEVELS)
    parser.add_argument("--stage", default="6_final", help="database stage, such as 3_place or 6_final")
    parser.add_argument("--out", help="build folder, by default build/checks/scan/LEVEL-STAGE")
    parser.add_argument("--odb", help="database of the level instead of the flow's")
    parser.add_argument("--chains", help="chain list of the level instead of the flow's")
    parser.add_argument("--partition", action="append", default=[], metavar="LEVEL=ODB,CHAINS",
                        help="database and chain list of a partition instead of the flow's")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--simulator", choices=("verilator", "icarus"), default="verilator",
                        help="icarus keeps X, but took eight times as long at the top")
    arguments = parser.parse_args()

    level, stage = arguments.level, arguments.stage
    out = os.path.abspath(arguments.out or os.path.join(ROOT, "build", "checks", "scan", f"{level}-{stage}"))
    os.makedirs(out, exist_ok=True)
    print(f"scan shift {level} at {stage}, in {os.path.relpath(out, ROOT)}")

    try:
        chains = read_chains(arguments.chains or flow_path(level, "reports", "scan_chains.txt"))
        started = time.time()
        netlist, trace = write_netlist(level, arguments.odb or flow_path(level, "results", f"{stage}.odb"),
                                       arguments.chains or flow_path(level, "reports", "scan_chains.txt"), out)
        netlists = [netlist]
        cells = count_cells(netlist)
        renamed = {level: trace.pop("renamed")}

        # Partitions: each module's netlist once, its chains by instance
        partitions = {}
        for entry in chains.values():
            name = entry.get("partition")
            if name and name not in partitions:
                match = re.search(rf"^ +(\w+) +{re.escape(name)} +\(", open(netlist).read(), re.M)
                if not match or match.group(1) not in LEVELS:
                    raise CheckError(f"{level} netlist has no partition instance {name}")
                partitions[name] = match.group(1)
        inner = {}
        replaced = {}
        for entry in arguments.partition:
            match = re.fullmatch(r"(\w+)=([^,]+),([^,]+)", entry)
            if not match:
                raise CheckError(f"--partition {entry}: not LEVEL=ODB,CHAINS")
            replaced[match.group(1)] = (match.group(2), match.group(3))
        for module in sorted(set(partitions.values())):
            odb, chains_file = replaced.get(module, (flow_path(module, "results", f"{stage}.odb"),
                                                     flow_path(module, "reports", "scan_chains.txt")))
            inner_netlist, inner_trace = write_netlist(module, odb, chains_file, out)
            netlists.append(inner_netlist)
            renamed[module] = inner_trace.pop("renamed")
            inner[module] = (read_chains(chains_file), inner_trace, count_cells(inner_netlist))
        for module in partitions.values():
            cells += inner[module][2]
        models = write_cell_models(out)
        netlist_seconds = time.time() - started

        # Each chain's length, buffers, inverters and first break, through its partition where it has one
        expected = {}
        for chain, entry in sorted(chains.items()):
            found = trace.get(chain)
            if found is None:
                raise CheckError(f"chain {chain} was not traced in {level}")
            if "partition" in entry:
                module_chains, module_trace, _ = inner[partitions[entry["partition"]]]
                if entry["inner"] not in module_chains or "flops" not in module_chains[entry["inner"]]:
                    raise CheckError(f"{partitions[entry['partition']]} has no chain {entry['inner']} of its own")
                inside = module_trace[entry["inner"]]
                expected[chain] = {
                    "length": module_chains[entry["inner"]]["length"],
                    "buffers": found["buffers"] + inside["buffers"],
                    "inverters": found["inverters"] + inside["inverters"],
                    "break": found["break"] or (inside["break"] and f"{entry['partition']}: {inside['break']}"),
                    "name": f"{entry['partition']}/{entry['inner']}",
                }
            else:
                expected[chain] = dict(found, length=entry["length"], name=entry["clock"])

        # Random bits, enough that every chain is filled and emptied again
        count = len(chains)
        longest = max(entry["length"] for entry in expected.values())
        shifts = 2 * longest + EXTRA_SHIFTS
        generator = random.Random(arguments.seed)
        sent = ["".join(generator.choice("01") for _ in range(shifts)) for _ in range(count)]
        pattern_file = os.path.join(out, "pattern.txt")
        with open(pattern_file, "w") as handle:
            for shift in range(shifts):
                handle.write("".join(sent[chain][shift] for chain in reversed(range(count))) + "\n")

        # Simulation
        bench = write_bench(level, module_ports(netlist, level), count, shifts, pattern_file, out)
        sources = [bench, *netlists, models, *[os.path.join(ROOT, "sim", name) for name in sorted(os.listdir(os.path.join(ROOT, "sim")))]]
        started = time.time()
        if arguments.simulator == "verilator":
            objects = os.path.join(out, "verilator")
            compiled = os.path.join(objects, "scan_shift")
            if os.path.exists(compiled):
                os.remove(compiled)
            # The run takes under a second, so the C++ is built without optimization
            run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-j", "2",
                 "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
                 "--top-module", "scan_shift_tb", "--Mdir", objects, "-o", "scan_shift", *sources],
                os.path.join(out, "compile.log"))
            simulate = [compiled]
        else:
            compiled = os.path.join(out, "scan_shift.vvp")
            if os.path.exists(compiled):
                os.remove(compiled)
            run(["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", compiled, *sources], os.path.join(out, "compile.log"))
            simulate = ["vvp", "-n", compiled]
        compile_seconds = time.time() - started
        started = time.time()
        log = run(simulate, os.path.join(out, "simulation.log"))
        run_seconds = time.time() - started
        seen_lines = re.findall(r"^out ([01xz]+)$", log, re.M)
        if "SHIFT DONE" not in log or len(seen_lines) != shifts:
            raise CheckError(f"simulation ended after {len(seen_lines)} of {shifts} shifts")
        seen = ["".join(line[count - 1 - chain] for line in seen_lines) for chain in range(count)]
    except CheckError as error:
        print(f"FAIL {error}")
        return 1

    print(f"{cells} instances, {count} chains, {shifts} shifts in {arguments.simulator}; netlists and models "
          f"{netlist_seconds:.0f} s, compile {compile_seconds:.0f} s, simulation {run_seconds:.1f} s")

    for module, nets in renamed.items():
        if nets:
            print(f"{module}: {nets} nets share an instance's name in the database and were renamed in the netlist")

    failed = 0
    for chain in range(count):
        entry = expected[chain]
        length = entry["length"]
        inverted = length % 2 == 1
        wanted = sent[chain].translate(str.maketrans("01", "10")) if inverted else sent[chain]
        tail = seen[chain][length - 1:]
        problems = []
        if tail != wanted[:len(tail)]:
            found = find_delay(sent[chain], seen[chain])
            if found:
                problems.append(f"shift: out after {found[0]} shifts {'inverted' if found[1] else 'as sent'}")
            else:
                unknown = tail.count("x") + tail.count("z")
                problems.append(f"shift: no delay matches ({unknown} of {len(tail)} bits X or Z)")
        if entry["break"]:
            problems.append(f"trace: {entry['break']}")
        verdict = "FAIL " + "; ".join(problems) if problems else "PASS"
        failed += bool(problems)
        print(f"chain {chain:2d} {entry['name']:<11} length {length:5d} "
              f"{'inverted' if inverted else 'as sent':<8} buffers {entry['buffers']:3d} inverters {entry['inverters']} {verdict}")

    if failed:
        print(f"FAIL scan shift {level} at {stage}: {failed} of {count} chains")
        return 1
    print(f"PASS scan shift {level} at {stage}: {count} chains")
    return 0


if __name__ == "__main__":
    sys.exit(main())
