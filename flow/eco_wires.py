"""Reads every signal wire of a database through odb's wire decoder.

    openroad -python -exit eco_wires.py DATABASE

The ECO stage runs it on its edited database before routing, in a process of
its own, since a corrupt wire stops the decoder with a segmentation fault.
"""
import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
decoder = odb.dbWireDecoder()
wires = 0
for net in block.getNets():
    wire = net.getWire()
    if wire is None:
        continue
    decoder.begin(wire)
    while decoder.next() != odb.dbWireDecoder.END_DECODE:
        pass
    wires += 1
print(f"eco_wires: {wires} wires read in {sys.argv[1]}")
