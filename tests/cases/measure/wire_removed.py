"""Copies a routed database with the wires of one clock leaf net removed, for the selftest of the extraction's annotation."""

import os
import sys

import odb


def finish(code, message):
    # openroad's embedded Python turns sys.exit into a traceback and status 1
    print(message)
    sys.stdout.flush()
    os._exit(code)


if len(sys.argv) != 3 or not os.path.exists(sys.argv[1]):
    finish(1, "usage: openroad -python wire_removed.py SOURCE.odb COPY.odb")

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()

for net in block.getNets():
    if net.getName().startswith("clknet_leaf") and net.getWire() is not None and len(net.getITerms()) > 2:
        odb.dbWire.destroy(net.getWire())
        odb.write_db(database, sys.argv[2])
        finish(0, f"{os.path.basename(sys.argv[2])}: wires of {net.getName()} removed")

finish(1, f"{sys.argv[1]} holds no routed clock leaf net")
