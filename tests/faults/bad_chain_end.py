# Deliberate bad input for the scan target check of the top: the first stage of the bridge's
# request synchronizer taken out of its place on the core clock's chain and put at the
# chain's end, where it drives scan_out[12].
# Run as: openroad -python -no_init -exit tests/faults/bad_chain_end.py IN.odb OUT.odb
import re
import sys

import odb

source, target = sys.argv[-2:]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()

first = re.compile(r"u_bridge_core\.u_request_sync\.stage\\?\[0\\?\]\\?\[0\\?\]")
flop = next(inst for inst in block.getInsts() if first.match(inst.getName()))
scan_input = flop.findITerm("SI")
before = scan_input.getNet()
after = flop.findITerm("QN").getNet()

# The flop that follows it on the chain, through any buffers, takes the scan input from the
# flop before it
def scan_inputs(net, seen):
    found = []
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if not iterm.isInputSignal() or inst.getName() in seen:
            continue
        if iterm.getMTerm().getName() == "SI":
            found.append(iterm)
        elif re.match(r"(BUF|HB)", inst.getMaster().getName()):
            seen.add(inst.getName())
            found += scan_inputs(inst.findITerm("Y").getNet(), seen)
    return found


following = scan_inputs(after, set())
if len(following) != 1:
    sys.exit(f"bad_chain_end: {flop.getName()} is followed by {len(following)} scan inputs, not 1")
following[0].disconnect()
following[0].connect(before)

# The flop takes what scan_out[12] took, and drives the port itself
port = block.findBTerm("scan_out[12]")
end = port.getNet()
scan_input.disconnect()
scan_input.connect(end)
port.disconnect()
port.connect(after)

odb.write_db(db, target)
print(f"chain 12 now ends on {flop.getName()}")
