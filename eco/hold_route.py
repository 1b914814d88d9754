# Routing of an ECO's changed nets that holds every other wire as it is.
#
# The ECO stage (eco/eco_stage.tcl) runs this when ECO_HOLD_WIRES is 1, after its edits:
#   openroad -python -no_init eco/hold_route.py
# detailed_route on a whole routed database routes every net again from its guides, and moved
# clock vias that no edit touched. Here a scratch session reads the edited design from its DEF
# (ECO_UNROUTED.def), turns every net that has wires into a special net whose shapes are
# special wires, so that the router keeps them as they are, and routes the nets left without
# wires: those whose pins the edits changed. Their wires are then copied, path by path, into the
# edited database (ECO_UNROUTED.odb), which is written as ECO_OUT_ODB. No other net's wiring
# changes in that database, since it is never routed.
# With ECO_FREE_OVER_NEW = 1, the nets whose wires on M1 or M2 lie over a cell that the edits
# placed lose those wires first and are routed with the changed nets: held, they left the new
# cells' pins without room (the top's closure stalled at 4 markers so).
#
# Environment: ECO_UNROUTED (path without .odb or .def), ECO_OUT_ODB, TECH_LEF, SC_LEF,
# ADDITIONAL_LEFS, MIN_ROUTING_LAYER, MAX_ROUTING_LAYER, ECO_THREADS, ECO_RESULTS,
# ECO_FREE_OVER_NEW, ECO_FREE_NETS, ECO_HOLD_LEFS, and the
# flow's detailed route settings that eco_stage.tcl also reads (OR_SEED, VIA_IN_PIN_*, ...).
import os
import re
import sys

import odb
import openroad
from openroad import Design, Tech


def fail(message):
    print(f"[ERROR FLW-0986] hold route: {message}", flush=True)
    sys.exit(1)


def info(number, message):
    print(f"[INFO FLW-{number:04d}] {message}", flush=True)


env = os.environ
unrouted = env["ECO_UNROUTED"]
openroad.set_thread_count(int(env.get("ECO_THREADS", "4")))

# The LEFs in ECO_HOLD_LEFS take the place of those in ADDITIONAL_LEFS that define the same
# macros: an ECO that gives a partition a new pin names the partition's new abstract there


def macros(path):
    with open(path) as handle:
        return set(re.findall(r"^MACRO\s+(\S+)", handle.read(), re.M))


replacements = env.get("ECO_HOLD_LEFS", "").split()
replaced = set().union(*(macros(lef) for lef in replacements)) if replacements else set()
lefs = env["SC_LEF"].split()
for lef in env.get("ADDITIONAL_LEFS", "").split():
    defined = macros(lef)
    if defined and defined <= replaced:
        info(927, f"{lef} gives way to ECO_HOLD_LEFS")
        continue
    lefs.append(lef)
tech = Tech()
tech.readLef(env["TECH_LEF"])
for lef in lefs + replacements:
    tech.readLef(lef)
design = Design(tech)
# The thread count set before the design exists does not reach its router
design.evalTclString(f"set_thread_count {int(env.get('ECO_THREADS', '4'))}")
design.readDef(unrouted + ".def")
block = design.getBlock()


def signal_terms(net):
    return len(net.getITerms()) + len(net.getBTerms())


# The nets to route: signal nets with two or more pins and no wires
changed = []
held = 0
SUPPLY = ("POWER", "GROUND")
for net in block.getNets():
    if not net.isSpecial() and net.getSigType() not in SUPPLY and net.getWire() is None \
            and signal_terms(net) >= 2:
        changed.append(net.getName())

# With ECO_FREE_OVER_NEW = 1, a net whose wires on M1 or M2, or vias onto them, lie over a
# cell that the edits placed is routed again too: those wires block the new cell's pin
# access, and a held wire cannot give way. A new cell is one whose every signal pin is on a
# net to route. Its nets' old wires are gone, so only other nets' wires lie over it.
freed = set()
if env.get("ECO_FREE_OVER_NEW") == "1":
    to_route = set(changed)
    boxes = []
    for inst in block.getInsts():
        pins = [iterm for iterm in inst.getITerms()
                if iterm.getSigType() not in SUPPLY and iterm.getNet() is not None]
        if pins and all(iterm.getNet().getName() in to_route for iterm in pins):
            box = inst.getBBox()
            boxes.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    low_layers = ("M1", "M2")
    for net in block.getNets():
        if net.isSpecial() or net.getSigType() in SUPPLY or net.getWire() is None:
            continue
        itr = odb.dbWirePathItr()
        itr.begin(net.getWire())
        path = odb.dbWirePath()
        part = odb.dbWirePathShape()
        over = False
        while not over and itr.getNextPath(path):
            while not over and itr.getNextShape(part):
                shape = part.shape
                if shape.isVia():
                    via = shape.getTechVia() or shape.getVia()
                    if via.getBottomLayer().getName() not in low_layers:
                        continue
                    x, y = shape.getViaXY()
                    area = (x, y, x, y)
                else:
                    if shape.getTechLayer().getName() not in low_layers:
                        continue
                    area = (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
                over = any(area[0] <= b[2] and area[2] >= b[0] and area[1] <= b[3] and area[3] >= b[1]
                           for b in boxes)
        if over:
            freed.add(net.getName())
            odb.dbWire_destroy(net.getWire())
            changed.append(net.getName())
    info(926, f"{len(boxes)} new cells; {len(freed)} nets with wires over them are routed again: "
         + " ".join(sorted(freed)[:20]) + (" ..." if len(freed) > 20 else ""))

# ECO_FREE_NETS names a file of nets that a check of an earlier round found in a marker
# beside a routed net (eco/eco_stage.tcl): they lose their wires and are routed too
listed = []
if env.get("ECO_FREE_NETS") and os.path.exists(env["ECO_FREE_NETS"]):
    with open(env["ECO_FREE_NETS"]) as handle:
        listed = [line.strip() for line in handle if line.strip()]
for name in listed:
    net = block.findNet(name)
    if net is None:
        fail(f"net {name} of ECO_FREE_NETS is missing")
    if net.getWire() is None or name in freed:
        continue
    freed.add(name)
    odb.dbWire_destroy(net.getWire())
    changed.append(name)
if listed:
    info(928, f"{len(listed)} nets of an earlier round's markers are routed again too")

for net in block.getNets():
    if net.isSpecial() or net.getSigType() in SUPPLY:
        continue
    wire = net.getWire()
    if wire is None:
        continue
    # Every shape of the wire becomes a special wire shape
    swire = odb.dbSWire_create(net, "ROUTED")
    itr = odb.dbWirePathItr()
    itr.begin(wire)
    path = odb.dbWirePath()
    part = odb.dbWirePathShape()
    shapes = 0
    while itr.getNextPath(path):
        while itr.getNextShape(part):
            shape = part.shape
            if shape.isVia():
                x, y = shape.getViaXY()
                via = shape.getTechVia() or shape.getVia()
                if via is None:
                    fail(f"{net.getName()}: a via without a definition")
                odb.dbSBox_create(swire, via, x, y, "NONE")
            else:
                odb.dbSBox_create(swire, shape.getTechLayer(), shape.xMin(), shape.yMin(),
                                  shape.xMax(), shape.yMax(), "NONE")
            shapes += 1
    if shapes == 0:
        fail(f"{net.getName()} has a wire with no shapes")
    odb.dbWire_destroy(wire)
    net.setSpecial()
    held += 1

if not changed:
    fail("no net is left to route")
info(980, f"{held} nets held as special wires, {len(changed)} nets to route: "
     + " ".join(sorted(changed)[:20]) + (" ..." if len(changed) > 20 else ""))

low, high = env["MIN_ROUTING_LAYER"], env["MAX_ROUTING_LAYER"]
design.evalTclString(f"set_routing_layers -signal {low}-{high}")
design.evalTclString("global_route -verbose")

route_args = []
for var, flag in (("dbProcessNode", "-db_process_node"), ("OR_SEED", "-or_seed"),
                  ("OR_K", "-or_k"), ("VIA_IN_PIN_MIN_LAYER", "-via_in_pin_bottom_layer"),
                  ("VIA_IN_PIN_MAX_LAYER", "-via_in_pin_top_layer")):
    if env.get(var):
        route_args += [flag, env[var]]
report = os.path.join(env["ECO_RESULTS"], "eco_route_drc.rpt")
design.evalTclString(f"detailed_route -output_drc {report} -verbose 1 " + " ".join(route_args))
markers = int(design.evalTclString("detailed_route_num_drvs"))
info(970, f"{markers} routing markers after the ECO")
if markers > 0:
    print(f"[ERROR FLW-0971] the ECO's routing left {markers} markers", flush=True)
    sys.exit(1)

# The routed nets' wires, copied into the edited database
target_db = odb.dbDatabase.create()
odb.read_db(target_db, unrouted + ".odb")
target = target_db.getChip().getBlock()
target_tech = target_db.getTech()
D = odb.dbWireDecoder
# ECO_HOLD_FAULT = 1 moves each copied wire's points by one database unit, so that the
# shape check below is seen to fail on a wrong copy
fault = env.get("ECO_HOLD_FAULT") == "1"


def copy_wire(source_net, target_net):
    if target_net.getWire() is not None:
        fail(f"{target_net.getName()} already has wires in the edited database")
    source = source_net.getWire()
    if source is None:
        fail(f"{source_net.getName()} was not routed")
    decoder = odb.dbWireDecoder()
    decoder.begin(source)
    encoder = odb.dbWireEncoder()
    encoder.begin(odb.dbWire_create(target_net))
    junctions = {}
    ops = 0
    # Entries of the wire that open a patch (opcode 14, WOP_RECT, in the low five bits)
    rects = [n for n in range(source.length()) if source.getOpcode(n) & 0x1F == 14]

    def layer_of():
        layer = target_tech.findLayer(decoder.getLayer().getName())
        if layer is None:
            fail(f"layer {decoder.getLayer().getName()} is missing")
        return layer

    def remember(new_id):
        junctions[decoder.getJunctionId()] = new_id

    # A path opens with PATH, JUNCTION, SHORT or VWIRE; a non-default rule, if the path has
    # one, follows as a RULE entry, and the encoder takes it with the path. So each opening
    # waits for the next entry.
    opening = None

    def open_path(rule=None):
        kind, arguments = opening
        extra = [] if rule is None else [rule]
        getattr(encoder, kind)(*arguments, *extra)

    def target_rule():
        rule = decoder.getRule()
        ndr = rule.getNonDefaultRule()
        target_ndr = target.findNonDefaultRule(ndr.getName()) if ndr else None
        layer = target_tech.findLayer(rule.getLayer().getName())
        found = target_ndr.getLayerRule(layer) if target_ndr and layer else None
        if found is None:
            fail(f"{source_net.getName()}: rule {ndr.getName() if ndr else '?'} on "
                 f"{rule.getLayer().getName()} is missing in the edited database")
        return found

    while True:
        op = decoder.next()
        if opening is not None:
            if op == D.RULE:
                open_path(target_rule())
                opening = None
                ops += 1
                continue
            open_path()
            opening = None
        if op == D.END_DECODE:
            break
        ops += 1
        if op == D.PATH:
            opening = ("newPath", [layer_of(), decoder.getWireType()])
        elif op == D.JUNCTION:
            opening = ("newPath", [junctions[decoder.getJunctionValue()], decoder.getWireType()])
        elif op == D.SHORT:
            opening = ("newPathShort", [junctions[decoder.getJunctionValue()], layer_of(),
                                        decoder.getWireType()])
        elif op == D.VWIRE:
            opening = ("newPathVirtualWire", [junctions[decoder.getJunctionValue()], layer_of(),
                                              decoder.getWireType()])
        elif op == D.POINT:
            x, y = decoder.getPoint()
            if fault:
                x += 1
            remember(encoder.addPoint(x, y))
        elif op == D.POINT_EXT:
            x, y, ext = decoder.getPoint_ext()
            remember(encoder.addPoint(x, y, ext))
        elif op == D.TECH_VIA:
            via = target_tech.findVia(decoder.getTechVia().getName())
            if via is None:
                fail(f"via {decoder.getTechVia().getName()} is missing")
            remember(encoder.addTechVia(via))
        elif op == D.VIA:
            via = target.findVia(decoder.getVia().getName())
            if via is None:
                fail(f"block via {decoder.getVia().getName()} is missing")
            remember(encoder.addVia(via))
        elif op == D.RECT:
            # The decoder's getRect has no Python binding: the k-th RECT is read from the
            # wire's own entries, an opcode that holds the first delta and three operands
            if not rects:
                fail(f"{source_net.getName()}: more patches decoded than the wire holds")
            index = rects.pop(0)
            encoder.addRect(*(source.getData(index + k) for k in range(4)))
        elif op == D.ITERM:
            iterm = decoder.getITerm()
            inst = target.findInst(iterm.getInst().getName())
            term = inst.findITerm(iterm.getMTerm().getName()) if inst else None
            if term is None:
                fail(f"pin {iterm.getInst().getName()}/{iterm.getMTerm().getName()} is missing")
            encoder.addITerm(term)
        elif op == D.BTERM:
            term = target.findBTerm(decoder.getBTerm().getName())
            if term is None:
                fail(f"port {decoder.getBTerm().getName()} is missing")
            encoder.addBTerm(term)
        elif op == D.RULE:
            fail(f"{source_net.getName()}: a non-default rule that opens no path")
        else:
            fail(f"{source_net.getName()}: wire opcode {op} not handled")
    encoder.end()
    if rects:
        fail(f"{source_net.getName()}: {len(rects)} patches of the wire were not decoded")
    return ops


def wire_shapes(net):
    """Every shape of a net's wire, as layer or via name and box, in a sorted list"""
    found = []
    itr = odb.dbWirePathItr()
    itr.begin(net.getWire())
    path = odb.dbWirePath()
    part = odb.dbWirePathShape()
    while itr.getNextPath(path):
        while itr.getNextShape(part):
            shape = part.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                found.append((via.getName(),) + tuple(shape.getViaXY()))
            else:
                found.append((shape.getTechLayer().getName(), shape.xMin(), shape.yMin(),
                              shape.xMax(), shape.yMax()))
    return sorted(found)


for name in changed:
    target_net = target.findNet(name)
    if target_net is None:
        fail(f"net {name} is missing in the edited database")
    if name in freed:
        odb.dbWire_destroy(target_net.getWire())
    copy_wire(block.findNet(name), target_net)
    # The copy must hold the same shapes as the route
    routed, copied = wire_shapes(block.findNet(name)), wire_shapes(target_net)
    if routed != copied or not routed:
        fail(f"{name}: the copied wire has {len(copied)} shapes against {len(routed)} routed, "
             "or they differ")

odb.write_db(target_db, env["ECO_OUT_ODB"])
# The nets that this route made, for the stage's check (eco/eco_stage.tcl)
with open(env["ECO_OUT_ODB"] + ".routed", "w") as handle:
    handle.write("\n".join(sorted(changed)) + "\n")
info(981, f"{len(changed)} nets routed and copied, other wiring as it was; "
     f"written {env['ECO_OUT_ODB']}")
