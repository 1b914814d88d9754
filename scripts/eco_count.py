# Cells that an ECO added, moved or resized in one partition, counted against the start database.
# Run as: openroad -python -no_init -exit scripts/eco_count.py LEVEL START_ODB ECO_ODB [--limit 300]
import argparse
import re
import sys
from collections import namedtuple
from pathlib import Path

import odb

LIMIT = 300
LISTED = 50

# Fill, decap and well taps carry no logic and are counted apart
PHYSICAL_TYPES = ("CORE_SPACER", "CORE_WELLTAP", "ENDCAP")
PHYSICAL_NAMES = re.compile(r"(FILLER|DECAP|TAPCELL)")

# A file that is not a database aborts the tool inside read_db with no message of ours, so we
# look for the database header first.
HEADER = b"EHTABDAN"


Cell = namedtuple("Cell", "master x y orient physical")


class Failure(Exception):
    pass


class Arguments(argparse.ArgumentParser):
    def error(self, message):
        raise Failure(f"{message} ({self.format_usage().strip()})")


def physical(master):
    return master.getType().startswith(PHYSICAL_TYPES) or PHYSICAL_NAMES.match(master.getName()) is not None


def look_at(path, role):
    file = Path(path)
    if not file.is_file():
        raise Failure(f"no {role} database {path}")
    with open(file, "rb") as stream:
        if stream.read(len(HEADER)) != HEADER:
            raise Failure(f"{path} is not an OpenDB database")


def load(path, role):
    print(f"reading the {role} database {path}", flush=True)
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    chip = db.getChip()
    block = chip.getBlock() if chip is not None else None
    if block is None:
        raise Failure(f"{path} holds no block")
    return db, block


def cells_of(block):
    cells = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        cells[inst.getName()] = Cell(master.getName(), *inst.getLocation(), inst.getOrient(), physical(master))
    return cells


def microns(value, units):
    return f"{value / units:.3f}"


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def die_of(block):
    die = block.getDieArea()
    units = block.getDbUnitsPerMicron()
    return f"({microns(die.xMin(), units)}, {microns(die.yMin(), units)}) to ({microns(die.xMax(), units)}, {microns(die.yMax(), units)})"


def compare(start, eco, units):
    counted = {"added": [], "moved": [], "resized": []}
    removed = []
    fill = {"removed": 0, "added": 0, "moved": 0}

    for name in sorted(eco.keys() - start.keys(), key=natural):
        cell = eco[name]
        if cell.physical:
            fill["added"] += 1
        else:
            counted["added"].append((name, cell.master, f"added at ({microns(cell.x, units)}, {microns(cell.y, units)}) {cell.orient}"))

    for name in sorted(start.keys() - eco.keys(), key=natural):
        if start[name].physical:
            fill["removed"] += 1
        else:
            removed.append(name)

    # A cell that was resized and moved counts once, as resized, since it is one changed cell.
    for name in sorted(start.keys() & eco.keys(), key=natural):
        old = start[name]
        new = eco[name]
        changes = []
        if new.master != old.master:
            changes.append(f"resized from {old.master}")
        if (new.x, new.y) != (old.x, old.y):
            changes.append(f"moved by ({microns(new.x - old.x, units)}, {microns(new.y - old.y, units)})")
        if new.orient != old.orient:
            changes.append(f"turned from {old.orient} to {new.orient}")
        if not changes:
            continue
        if old.physical and new.physical:
            fill["moved"] += 1
            continue
        kind = "resized" if new.master != old.master else "moved"
        counted[kind].append((name, new.master, ", ".join(changes)))

    return counted, removed, fill


def check(arguments):
    if arguments.limit < 0:
        raise Failure(f"the limit {arguments.limit} is negative")
    if Path(arguments.start).resolve() == Path(arguments.eco).resolve():
        raise Failure(f"the ECO database is the start database {arguments.start}")
    look_at(arguments.start, "start")
    look_at(arguments.eco, "ECO")

    start_db, start_block = load(arguments.start, "start")
    eco_db, eco_block = load(arguments.eco, "ECO")

    # Same block, same die, same units
    if start_block.getName() != arguments.level:
        raise Failure(f"the start database holds block {start_block.getName()}, not {arguments.level}")
    if eco_block.getName() != arguments.level:
        raise Failure(f"the ECO database holds block {eco_block.getName()}, not {arguments.level}")
    units = start_block.getDbUnitsPerMicron()
    if eco_block.getDbUnitsPerMicron() != units:
        raise Failure(f"database units differ: {units} per micron at the start, {eco_block.getDbUnitsPerMicron()} after the ECO")
    start_die = die_of(start_block)
    eco_die = die_of(eco_block)
    if start_die != eco_die:
        raise Failure(f"the die differs: {start_die} um at the start, {eco_die} um after the ECO")

    start = cells_of(start_block)
    eco = cells_of(eco_block)
    standard = [name for name, cell in start.items() if not cell.physical]
    if not standard:
        raise Failure(f"the start database {arguments.start} holds no standard cell")
    if not any(name in eco for name in standard):
        raise Failure("no standard cell of the start database is in the ECO database")

    counted, removed, fill = compare(start, eco, units)

    total = sum(len(cells) for cells in counted.values())
    verdict = "PASS" if total <= arguments.limit else "FAIL"
    print(f"{arguments.level}: {len(counted['added'])} added, {len(removed)} removed, "
          f"{len(counted['moved'])} moved, {len(counted['resized'])} resized "
          f"(fill, decap and tap: {fill['removed']} removed, {fill['added']} added, {fill['moved']} moved), "
          f"{total} of {arguments.limit}: {verdict}")

    # Counted cells first, then removed ones
    rows = [row for kind in ("added", "moved", "resized") for row in counted[kind]]
    rows += [(name, start[name].master, "removed") for name in removed]
    width = max((len(name) for name, _, _ in rows[:LISTED]), default=0)
    for name, master, change in rows[:LISTED]:
        print(f"  {name:<{width}}  {master:<22}  {change}")
    if len(rows) > LISTED:
        print(f"  ... and {len(rows) - LISTED} more cells")

    odb.dbDatabase.destroy(start_db)
    odb.dbDatabase.destroy(eco_db)
    return verdict == "PASS"


parser = Arguments(prog="eco_count.py", add_help=False)
parser.add_argument("level")
parser.add_argument("start")
parser.add_argument("eco")
parser.add_argument("--limit", type=int, default=LIMIT)

level = sys.argv[1] if len(sys.argv) > 1 and not sys.argv[1].startswith("-") else "eco count"
try:
    passed = check(parser.parse_args(sys.argv[1:]))
except Failure as failure:
    print(f"{level}: FAIL {failure}")
    sys.exit(1)
sys.exit(0 if passed else 1)
