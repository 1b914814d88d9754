# Deliberate bad input for the floorplan and scan target check: one pool macro of the placed
# bank turned the wrong way, one lane pin moved to the south edge and one chain cut.
# Run as: openroad -python -no_init -exit tests/faults/bad_floorplan.py IN.odb OUT.odb
import sys

import odb

source, target = sys.argv[-2:]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()

macro = next(inst for inst in block.getInsts() if inst.getMaster().getName() == "fakeram7_256x32" and inst.getOrient() == "MY")
macro.setPlacementStatus("PLACED")
macro.setOrient("R0")

pin = next(iter(block.findBTerm("lane_valid").getBPins()))
box = pin.getBoxes()[0]
layer = box.getTechLayer()
x = box.xMin()
width = box.xMax() - box.xMin()
height = box.yMax() - box.yMin()
odb.dbBox.destroy(box)
odb.dbBox.create(pin, layer, x, 0, x + width, height)

scan_in = block.findBTerm("scan_in[0]").getNet()
for iterm in list(scan_in.getITerms()):
    iterm.disconnect()

odb.write_db(db, target)
