# Floorplan, scan, cell and wiring targets of a level that signoff does not measure.
# Run as: openroad -python -no_init -exit scripts/check_targets.py LEVEL ODB VARS
import re
import sys

import odb

LIMITS = {
    "oit_bank": {"utilization": (43.0, 49.0), "aspect": (0.90, 1.10), "top_layer": "M6", "chains": {"core_clk": [0, 1]}},
    "oit_sort": {"utilization": (47.0, 53.0), "aspect": (1.30, 1.50), "top_layer": "M6", "chains": {"core_clk": [0, 1, 2, 3]}},
    "oit_resolver": {"utilization": None, "aspect": None, "top_layer": "M7", "chains": {"core_clk": [12], "ring_clk": [13]}, "through": list(range(12))},
}

# Supply grid layers of the power plan, and where a partition's supply pins stand
SUPPLY_LAYERS = {
    "oit_bank": ["M1", "M2", "M5", "M6"],
    "oit_sort": ["M1", "M2", "M5", "M6"],
    "oit_resolver": ["M1", "M2", "M5", "M6", "M7", "M8", "M9"],
}
SUPPLY_PIN_LAYER = {"oit_bank": "M6", "oit_sort": "M6"}
SUPPLY = ("POWER", "GROUND")
SLVT_MAX_PCT = 32.0
VT_SUFFIX = {"L": "LVT", "R": "RVT", "SL": "SLVT"}

# Pin sides, by name prefix; the first match decides
SIDES = {
    "oit_bank": [("ret_", "east"), ("", "north")],
    "oit_sort": [("ret0_", "west"), ("ret1_", "west"), ("ret2_", "east"), ("ret3_", "east"), ("pix_", "east"), ("", "north")],
    "oit_resolver": [("quad_", "west"), ("pix_", "east"), ("", "north")],
}

PARTITION_ORDER = ["u_bank0", "u_bank1", "u_sort", "u_bank2", "u_bank3"]
MIRRORED = {"u_bank2", "u_bank3"}
CHANNEL_MAX_UM = 12.0
# A synchronizer's first stage: the netlist names oit_sync's flop of stage i, bit b, as
# stage[b][i], so the first stage is stage[b][0]; the reset synchronizers' is resample_first
SYNC_FIRST = re.compile(r"stage\\?\[\d+\\?\]\\?\[0\\?\]|resample_first")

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
routed = any(net.getWire() is not None for net in block.getNets() if net.getSigType() not in SUPPLY)
print(f"{level}: {odb_path} ({'routed' if routed else 'placed'})")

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

# Utilization is defined before the clock tree, so a routed database only reports it
if routed:
    report("", "utilization is judged on the placed database only")
elif limits["utilization"] and not limits["utilization"][0] <= utilization <= limits["utilization"][1]:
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


def vt_of(master):
    match = re.search(r"_ASAP7_75t_(L|R|SL)$", master.getName())
    return VT_SUFFIX[match.group(1)] if match else None


def wire_shapes(wire):
    """The layers of a net's wire segments, and the bottom and top layers of its vias."""
    segments, vias = set(), set()
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            if shape.shape.isVia():
                via = shape.shape.getTechVia() or shape.shape.getVia()
                vias.add((via.getBottomLayer().getName(), via.getTopLayer().getName()))
            else:
                segments.add(shape.shape.getTechLayer().getName())
    return segments, vias


def overlap(one, other):
    return one[0] < other[2] and other[0] < one[2] and one[1] < other[3] and other[1] < one[3]


def level_of(name):
    return layers.index(name) if name in layers else -1


if routed:
    # Vt share of the logic cells, clock tree and repair buffers included, taps and fill not
    counted = [inst for inst in cells if (inst.getMaster().getType() == "CORE" or inst.getMaster().getType().startswith("CORE_TIE"))
               and not re.match(r"(TAPCELL|FILLER|DECAP)", inst.getMaster().getName())]
    flavors = {name: 0 for name in VT_SUFFIX.values()}
    unknown = sorted({inst.getMaster().getName() for inst in counted if vt_of(inst.getMaster()) is None})
    for inst in counted:
        if vt_of(inst.getMaster()):
            flavors[vt_of(inst.getMaster())] += 1
    if unknown:
        fail("slvt", f"cells of no known Vt: {' '.join(unknown[:5])}")
    if not counted:
        fail("slvt", "no logic cells found")
    share = 100.0 * flavors["SLVT"] / max(1, len(counted))
    report("slvt", f"{share:.1f}% of {len(counted)} logic cells (LVT {flavors['LVT']}, RVT {flavors['RVT']}, SLVT {flavors['SLVT']})")
    if share > SLVT_MAX_PCT:
        fail("slvt", f"{share:.1f}% of the logic cells are SLVT, above {SLVT_MAX_PCT:.0f}%")

    # Signal wires from M2 up to the level's top layer; a via may reach down to M1 pins
    lowest, highest = level_of("M2"), level_of(limits["top_layer"])
    signal_nets = wired = 0
    used = set()
    for net in block.getNets():
        if net.getSigType() in SUPPLY:
            continue
        signal_nets += 1
        segments, vias = set(), set()
        if net.getWire() is not None:
            wired += 1
            segments, vias = wire_shapes(net.getWire())
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    vias.add((via.getBottomLayer().getName(), via.getTopLayer().getName()))
                else:
                    segments.add(box.getTechLayer().getName())
        used |= segments
        wrong = sorted(name for name in segments if not lowest <= level_of(name) <= highest)
        wrong += sorted(f"{bottom}-{top} via" for bottom, top in vias if level_of(top) > highest)
        if wrong:
            fail("wires", f"{net.getName()} has wires on {' '.join(wrong)}, outside M2 to {limits['top_layer']}")
    report("wires", f"{wired} of {signal_nets} signal nets routed, on {' '.join(sorted(used, key=level_of))}")

    # Supply wires on the plan's layers; via stacks and their fill patches may pass the layers between
    plan = SUPPLY_LAYERS[level]
    span = (level_of(plan[0]), level_of(plan[-1]))
    supply_used = set()
    for net in block.getNets():
        if net.getSigType() not in SUPPLY:
            continue
        wrong = set()
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    if not (span[0] <= level_of(via.getBottomLayer().getName()) and level_of(via.getTopLayer().getName()) <= span[1]):
                        wrong.add(f"{via.getBottomLayer().getName()}-{via.getTopLayer().getName()} via")
                    continue
                name = box.getTechLayer().getName()
                if box.getWireShapeType() == "DRCFILL":
                    if not span[0] <= level_of(name) <= span[1]:
                        wrong.add(f"{name} patch")
                    continue
                supply_used.add(name)
                if name not in plan:
                    wrong.add(name)
        if net.getWire() is not None:
            segments, vias = wire_shapes(net.getWire())
            wrong |= {name for name in segments if name not in plan}
        if wrong:
            fail("supply", f"{net.getName()} has supply wires on {' '.join(sorted(wrong))}, not only {' '.join(plan)}")
        if level in SUPPLY_PIN_LAYER:
            for bterm in net.getBTerms():
                for pin in bterm.getBPins():
                    for box in pin.getBoxes():
                        if box.getTechLayer().getName() != SUPPLY_PIN_LAYER[level]:
                            fail("supply", f"{bterm.getName()} has a pin on {box.getTechLayer().getName()}, not {SUPPLY_PIN_LAYER[level]}")
    report("supply", f"straps and rails on {' '.join(sorted(supply_used, key=level_of))}")

    # Partition M6 supply pins joined to the top's M7 straps
    if level == "oit_resolver":
        joins = {}
        for net in block.getNets():
            if net.getSigType() not in SUPPLY:
                continue
            joins[net.getName()] = []
            for swire in net.getSWires():
                for box in swire.getWires():
                    via = box.isVia() and (box.getTechVia() or box.getBlockVia())
                    if via and (via.getBottomLayer().getName(), via.getTopLayer().getName()) == ("M6", "M7"):
                        joins[net.getName()].append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        pins = reached = landed = 0
        counts = []
        for inst in partitions:
            rails = []
            for iterm in sorted((iterm for iterm in inst.getITerms() if iterm.getSigType() in SUPPLY), key=lambda iterm: iterm.getMTerm().getName()):
                vias = joins.get(iterm.getNet().getName(), []) if iterm.getNet() else []
                straps = [(rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()) for layer, rect in iterm.getGeometries() if layer.getName() == "M6"]
                hits = [sum(overlap(strap, via) for via in vias) for strap in straps]
                joined = sum(1 for count in hits if count)
                pins, reached, landed = pins + len(straps), reached + joined, landed + sum(hits)
                rails.append(f"{iterm.getMTerm().getName()} {joined}/{len(straps)}")
                if not straps or joined < len(straps):
                    fail("vias", f"{joined} of the {len(straps)} M6 {iterm.getMTerm().getName()} pins of {inst.getName()} take an M7 via")
            counts.append(f"{inst.getName()} {' '.join(rails)}")
        report("vias", f"{reached} of {pins} partition M6 supply pins take an M7 via, {landed} vias on them")
        report("", ", ".join(counts))

for line in failures:
    print(f"FAIL {line}")
targets = "floorplan, scan, cell and wiring targets" if routed else "floorplan and scan targets"
print(f"{level}: {'FAIL' if failures else 'PASS'} {targets}, {len(failures)} failures")
sys.exit(1 if failures else 0)
