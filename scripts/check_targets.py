# Floorplan and scan targets of a placed level that signoff does not measure.
# Run as: openroad -python -no_init -exit scripts/check_targets.py LEVEL ODB VARS
import re
import sys

import odb

LIMITS = {
    "oit_bank": {"utilization": (43.0, 49.0), "aspect": (0.90, 1.10), "top_layer": "M6", "chains": {"core_clk": [0, 1]}},
    "oit_sort": {"utilization": (47.0, 53.0), "aspect": (1.30, 1.50), "top_layer": "M6", "chains": {"core_clk": [0, 1, 2, 3]}},
    "oit_resolver": {"utilization": None, "aspect": None, "top_layer": "M7", "chains": {"core_clk": [12], "ring_clk": [13]}, "through": list(range(12))},
}

# Pin sides, by name prefix; the first match decides
SIDES = {
    "oit_bank": [("ret_", "east"), ("", "north")],
    "oit_sort": [("ret0_", "west"), ("ret1_", "west"), ("ret2_", "east"), ("ret3_", "east"), ("pix_", "east"), ("", "north")],
    "oit_resolver": [("quad_", "west"), ("pix_", "east"), ("", "north")],
}

PARTITION_ORDER = ["u_bank0", "u_bank1", "u_sort", "u_bank2", "u_bank3"]
MIRRORED = {"u_bank2", "u_bank3"}
CHANNEL_MAX_UM = 12.0
SYNC_FIRST = re.compile(r"stage\\?\[0\\?\]|resample_first")

failures = []


def fail(item, detail):
    failures.append(f"{item}: {detail}")


def report(item, text):
    print(f"  {item:<13} {text}")


level, odb_path, vars_path = sys.argv[-3:]
limits = LIMITS[level]
db = odb.dbDatabase.create()
odb.read_db(db, odb_path)
block = db.getChip().getBlock()
um = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()
settings = dict(re.findall(r'^export (\w+)="?(.*?)"?$', open(vars_path).read(), re.M))
print(f"{level}: {odb_path}")

# Utilization and aspect of the core
core_area = core.dx() * core.dy() / um / um
cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()]
logic = [inst for inst in cells if inst.getMaster().getType() == "CORE" and not re.match(r"(TAPCELL|FILLER|DECAP)", inst.getMaster().getName())]
cell_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in logic) / um / um
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
macro_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in macros) / um / um
utilization = 100.0 * (cell_area + macro_area) / core_area
aspect = core.dy() / core.dx()
report("utilization", f"{utilization:.1f}% ({cell_area:.0f} um2 of cells, {macro_area:.0f} um2 of macros, core {core.dx() / um:.2f} x {core.dy() / um:.2f} um)")
if limits["utilization"] and not limits["utilization"][0] <= utilization <= limits["utilization"][1]:
    fail("utilization", f"{utilization:.1f}% outside {limits['utilization']}")
report("aspect", f"{aspect:.2f} (height over width)")
if limits["aspect"] and not limits["aspect"][0] <= aspect <= limits["aspect"][1]:
    fail("aspect", f"{aspect:.2f} outside {limits['aspect']}")

# Routing layers in the flow's settings, and every pin at or below the top layer
layers = [layer.getName() for layer in db.getTech().getLayers() if layer.getType() == "ROUTING"]
if settings.get("MAX_ROUTING_LAYER") != limits["top_layer"] or settings.get("MIN_ROUTING_LAYER") != "M2":
    fail("layers", f"routing M{settings.get('MIN_ROUTING_LAYER')} to {settings.get('MAX_ROUTING_LAYER')}, not M2 to {limits['top_layer']}")
report("layers", f"{settings.get('MIN_ROUTING_LAYER')} to {settings.get('MAX_ROUTING_LAYER')}")


# Pin sides
def side_of(box):
    distances = {"west": box.xMin() - die.xMin(), "east": die.xMax() - box.xMax(), "south": box.yMin() - die.yMin(), "north": die.yMax() - box.yMax()}
    return min(distances, key=distances.get)


wrong_sides = 0
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    wanted = next(side for prefix, side in SIDES[level] if bterm.getName().startswith(prefix))
    for pin in bterm.getBPins():
        for box in pin.getBoxes():
            if layers.index(box.getTechLayer().getName()) > layers.index(limits["top_layer"]):
                fail("pins", f"{bterm.getName()} on {box.getTechLayer().getName()}")
        if side_of(pin.getBBox()) != wanted:
            wrong_sides += 1
            fail("pins", f"{bterm.getName()} on the {side_of(pin.getBBox())} edge, not {wanted}")
report("pins", f"{len(list(block.getBTerms()))} signal and supply pins, {wrong_sides} on a wrong edge")


# Macro placement and orientation
def box_um(inst):
    box = inst.getBBox()
    return box.xMin() / um, box.yMin() / um, box.xMax() / um, box.yMax() / um


if level == "oit_bank":
    pool = sorted((inst for inst in macros if inst.getMaster().getName().startswith("fakeram7")), key=lambda inst: inst.getLocation()[0])
    heads = [inst for inst in macros if inst.getMaster().getName() == "fakeregfile_128x64"]
    orientations = [inst.getOrient() for inst in pool]
    if len(pool) != 8 or orientations != ["MY", "R0"] * 4:
        fail("macros", f"pool macros west to east stand {orientations}, not four MY/R0 pairs")
    if any(abs(inst.getBBox().yMin() - core.yMin()) > 2 * um for inst in pool):
        fail("macros", "a pool macro is off the south edge of the core")
    colors = [inst for inst in pool if inst.getMaster().getName() == "fakeram7_256x32"]
    nodes = [inst for inst in pool if inst.getMaster().getName() == "fakeram7_256x34"]
    if colors and nodes and max(box_um(inst)[2] for inst in colors) > min(box_um(inst)[0] for inst in nodes):
        fail("macros", "colour macros are not all west of the node macros")
    if len(heads) != 1 or core.xMax() - heads[0].getBBox().xMax() > 2 * um:
        fail("macros", "the heads macro is not on the east edge")
    # Keep-outs: a blockage over the pin channel of each mirrored pair
    blockages = [(b.getBBox().xMin(), b.getBBox().xMax()) for b in block.getBlockages()]
    for west, east in zip(pool[0::2], pool[1::2]):
        lx, ux = west.getBBox().xMax(), east.getBBox().xMin()
        if not any(b_lx <= lx + um and b_ux >= ux - um for b_lx, b_ux in blockages):
            fail("keepouts", f"no blockage over the channel between {west.getName()} and {east.getName()}")
    report("macros", f"{len(pool)} pool macros {' '.join(orientations)}, heads macro on the east edge, {len(blockages)} blockages")
elif level == "oit_resolver":
    partitions = sorted(macros, key=lambda inst: inst.getLocation()[0])
    names = [inst.getName() for inst in partitions]
    if names != PARTITION_ORDER:
        fail("macros", f"partitions west to east are {names}")
    for inst in partitions:
        wanted = "MY" if inst.getName() in MIRRORED else "R0"
        if inst.getOrient() != wanted:
            fail("macros", f"{inst.getName()} stands {inst.getOrient()}, not {wanted}")
    gaps = [(b.getBBox().xMin() - a.getBBox().xMax()) / um for a, b in zip(partitions, partitions[1:])]
    strips = [(partitions[0].getBBox().xMin() - die.xMin()) / um, (die.xMax() - partitions[-1].getBBox().xMax()) / um]
    strips += [(min(inst.getBBox().yMin() for inst in partitions) - die.yMin()) / um, (die.yMax() - max(inst.getBBox().yMax() for inst in partitions)) / um]
    for width in gaps + strips:
        if not 0.0 < width <= CHANNEL_MAX_UM:
            fail("channels", f"a channel or strip is {width:.2f} um wide")
    report("channels", f"channels {' '.join(f'{g:.2f}' for g in gaps)} um, strips {' '.join(f'{s:.2f}' for s in strips)} um")
else:
    report("macros", "none")


# Scan chains: from each scan_in through the scan flops to its scan_out
def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def clock_root(inst):
    net = inst.findITerm("CLK").getNet()
    for _ in range(64):
        if net is None:
            return None
        if any(bterm.getIoType() == "INPUT" for bterm in net.getBTerms()):
            return net.getBTerms()[0].getName()
        driver = driver_of(net)
        if driver is None:
            return None
        cell = driver.getInst()
        source = cell.findITerm("CLK") or cell.findITerm("A")
        net = source.getNet() if source else None
    return None


def next_link(net):
    """The scan input, partition scan pin or scan_out port that net reaches through buffers and inverters."""
    pending, seen = [net], set()
    while pending:
        net = pending.pop()
        if net is None or net.getId() in seen:
            continue
        seen.add(net.getId())
        for bterm in net.getBTerms():
            if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out"):
                return bterm
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if iterm.getMTerm().getName() == "SI" or (inst.getMaster().isBlock() and iterm.getMTerm().getName().startswith("scan_in")):
                return iterm
            if re.match(r"(BUF|INV|HB)", inst.getMaster().getName()):
                pending.append(inst.findITerm("Y").getNet())
    return None


def follow(net):
    """The scan flops and the output port that a chain reaches from net."""
    flops = []
    for _ in range(100000):
        link = next_link(net)
        if link is None:
            return flops, None
        if isinstance(link, odb.dbBTerm):
            return flops, link.getName()
        inst = link.getInst()
        if inst.getMaster().isBlock():
            out = inst.findITerm(link.getMTerm().getName().replace("scan_in", "scan_out"))
            net = out.getNet() if out else None
            continue
        flops.append(inst)
        net = inst.findITerm("QN").getNet()
    return flops, None


scan_flops = {inst.getName() for inst in cells if inst.getMaster().getName().startswith("SDFH")}
plain_flops = [inst.getName() for inst in cells if re.match(r"DFFH", inst.getMaster().getName())]
if plain_flops:
    fail("scan", f"{len(plain_flops)} flops are not scan flops, e.g. {plain_flops[0]}")
on_chains = set()
lengths = {}
for clock, chains in limits["chains"].items():
    for chain in chains:
        start = block.findBTerm(f"scan_in[{chain}]")
        flops, end = follow(start.getNet() if start else None)
        lengths[chain] = len(flops)
        if end != f"scan_out[{chain}]":
            fail("scan", f"chain {chain} ends at {end}, not scan_out[{chain}]")
        if flops and SYNC_FIRST.search(flops[-1].getName()):
            fail("scan", f"chain {chain} ends on a synchronizer's first stage, {flops[-1].getName()}")
        clocks = {clock_root(inst) for inst in flops}
        if clocks != {clock} and flops:
            fail("scan", f"chain {chain} holds flops of {sorted(str(c) for c in clocks)}, not only {clock}")
        on_chains.update(inst.getName() for inst in flops)
    counts = [lengths[chain] for chain in chains]
    if len(counts) > 1 and max(counts) - min(counts) > max(2, 0.05 * max(counts)):
        fail("scan", f"{clock} chains are unbalanced: {counts}")
for chain in limits.get("through", []):
    start = block.findBTerm(f"scan_in[{chain}]")
    flops, end = follow(start.getNet() if start else None)
    if end != f"scan_out[{chain}]" or flops:
        fail("scan", f"chain {chain} should pass its partition straight to scan_out[{chain}], reaches {end}")
missing = scan_flops - on_chains
if missing:
    fail("scan", f"{len(missing)} scan flops on no chain, e.g. {sorted(missing)[0]}")
report("scan", f"{len(scan_flops)} scan flops, chains {' '.join(f'{chain}:{count}' for chain, count in sorted(lengths.items()))}")

for line in failures:
    print(f"FAIL {line}")
print(f"{level}: {'FAIL' if failures else 'PASS'} floorplan and scan targets, {len(failures)} failures")
sys.exit(1 if failures else 0)
