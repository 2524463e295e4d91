"""Copies a routed database with the SE pin of one scan flop cut from the scan_en tree, for the selftest of the scan-enable measurement."""

import os
import sys

import odb


def finish(code, message):
    # openroad's embedded Python turns sys.exit into a traceback and status 1
    print(message)
    sys.stdout.flush()
    os._exit(code)


if len(sys.argv) != 3 or not os.path.exists(sys.argv[1]):
    finish(1, "usage: openroad -python scan_enable_cut.py SOURCE.odb COPY.odb")

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()

for inst in block.getInsts():
    if inst.getMaster().getName().startswith("SDF"):
        pin = inst.findITerm("SE")
        if pin is not None and pin.getNet() is not None:
            net = pin.getNet().getName()
            pin.disconnect()
            odb.write_db(database, sys.argv[2])
            finish(0, f"{os.path.basename(sys.argv[2])}: {inst.getName()}/SE cut from {net}")

finish(1, f"{sys.argv[1]} holds no scan flop with a connected SE pin")
