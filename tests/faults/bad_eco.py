# Deliberate bad input for the ECO cell count: the start database with 301 standard cells
# moved one site to the right, one over the limit of 300 cells per partition.
# Run as: openroad -python -no_init -exit tests/faults/bad_eco.py START_ODB OUT_ODB
import re
import sys
from pathlib import Path

import odb

MOVED = 301

source, target = sys.argv[-2:]
if not Path(source).is_file():
    sys.exit(f"no database {source}")
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()

# Logic cells that the flow placed, not fill, decap, taps, ties or macros
cells = [inst for inst in block.getInsts() if inst.getMaster().getType() == "CORE"
         and inst.getPlacementStatus() == "PLACED"
         and not re.match(r"(TAPCELL|FILLER|DECAP)", inst.getMaster().getName())]
if len(cells) < MOVED:
    sys.exit(f"{source} has {len(cells)} placed logic cells, fewer than {MOVED}")

# The moved cells may overlap their neighbours. The count does not look at legality.
for inst in sorted(cells, key=lambda inst: inst.getName())[:MOVED]:
    x, y = inst.getLocation()
    inst.setLocation(x + inst.getMaster().getSite().getWidth(), y)
print(f"{MOVED} of {len(cells)} logic cells moved one site to the right")

Path(target).parent.mkdir(parents=True, exist_ok=True)
odb.write_db(db, target)
