# Deliberate bad input for the target check of a routed level
# Run as: openroad -python -no_init -exit tests/faults/bad_routing.py IN.odb OUT.odb
import re
import sys
from pathlib import Path

import odb

source, target = sys.argv[-2:]
if not Path(source).is_file():
    sys.exit(f"no database {source}")
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
tech = db.getTech()

# A signal wire on M8, appended to a routed net
net = next(net for net in block.getNets() if net.getSigType() == "SIGNAL" and net.getWire() is not None)
x, y = net.getITerms()[0].getAvgXY()[1:] if net.getITerms() else (block.getCoreArea().xMin(), block.getCoreArea().yMin())
encoder = odb.dbWireEncoder()
encoder.append(net.getWire())
encoder.newPath(tech.findLayer("M8"), "ROUTED")
encoder.addPoint(x, y)
encoder.addPoint(x + 5 * block.getDbUnitsPerMicron(), y)
encoder.end()
print(f"M8 wire on {net.getName()}")

# An M4 strap on VDD
power = block.findNet("VDD")
core = block.getCoreArea()
strap = odb.dbSWire.create(power, "ROUTED")
odb.dbSBox.create(strap, tech.findLayer("M4"), core.xMin(), core.yMin(), core.xMin() + 200, core.yMax(), "STRIPE")

# SLVT swaps, to 34% of the logic cells
masters = {master.getName(): master for lib in db.getLibs() for master in lib.getMasters()}
logic = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()
         and (inst.getMaster().getType() == "CORE" or inst.getMaster().getType().startswith("CORE_TIE"))
         and not re.match(r"(TAPCELL|FILLER|DECAP)", inst.getMaster().getName())]
slvt = sum(1 for inst in logic if inst.getMaster().getName().endswith("_ASAP7_75t_SL"))
for inst in logic:
    if slvt > 0.34 * len(logic):
        break
    twin = re.sub(r"_ASAP7_75t_[LR]$", "_ASAP7_75t_SL", inst.getMaster().getName())
    if twin != inst.getMaster().getName() and twin in masters and inst.swapMaster(masters[twin]):
        slvt += 1
print(f"{slvt} of {len(logic)} logic cells SLVT")

# No M7 via on one M6 power pin of u_bank0
bank = block.findInst("u_bank0")
if bank is not None:
    pins = [rect for layer, rect in bank.findITerm("VDD").getGeometries() if layer.getName() == "M6"]
    pin = pins[len(pins) // 2]
    removed = 0
    for swire in power.getSWires():
        for box in list(swire.getWires()):
            via = box.isVia() and (box.getTechVia() or box.getBlockVia())
            if via and via.getBottomLayer().getName() == "M6" and via.getTopLayer().getName() == "M7" \
                    and box.xMin() < pin.xMax() and pin.xMin() < box.xMax() and box.yMin() < pin.yMax() and pin.yMin() < box.yMax():
                odb.dbSBox.destroy(box)
                removed += 1
    print(f"{removed} M6-M7 vias taken off u_bank0/VDD")

odb.write_db(db, target)
