# Deliberate bad inputs for the scan shift simulation of the bank: a database in which
# one flop of chain 1 is bypassed, and a chain list that leaves the last flop of chain 0 out.
# Run as: openroad -python -no_init -exit tests/faults/bad_scan_chain.py IN.odb scan_chains.txt OUT_FOLDER
import os
import re
import sys

import odb

source, chains_file, out = sys.argv[-3:]
os.makedirs(out, exist_ok=True)

chains = {}
clocks = {}
current = None
for line in open(chains_file):
    match = re.match(r"chain (\d+) clock (\S+) length \d+$", line)
    if match:
        current = int(match.group(1))
        clocks[current] = match.group(2)
        chains[current] = []
    elif line.startswith("  "):
        chains[current].append(line.strip())

# Chain 1: the flop after the middle one takes its scan input from the middle one's
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
middle = len(chains[1]) // 2
skipped = block.findInst(chains[1][middle])
following = block.findInst(chains[1][middle + 1])
scan_input = following.findITerm("SI")
scan_input.disconnect()
scan_input.connect(skipped.findITerm("SI").getNet())
odb.write_db(db, os.path.join(out, "oit_bank.odb"))
print(f"chain 1: {chains[1][middle]} bypassed")

# Chain 0: its last flop left out of the list
with open(os.path.join(out, "scan_chains.txt"), "w") as handle:
    for chain, flops in sorted(chains.items()):
        listed = flops[:-1] if chain == 0 else flops
        handle.write(f"chain {chain} clock {clocks[chain]} length {len(listed)}\n")
        handle.writelines(f"  {flop}\n" for flop in listed)
print(f"chain 0: {chains[0][-1]} left out of the list")
