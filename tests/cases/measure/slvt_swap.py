"""Copies a database with every third LVT cell swapped for its SLVT twin, for the Vt-mix selftest."""

import os
import sys

import odb


def finish(code, message):
    # openroad's embedded Python turns sys.exit into a traceback and status 1
    print(message)
    sys.stdout.flush()
    os._exit(code)


if len(sys.argv) != 3 or not os.path.exists(sys.argv[1]):
    finish(1, "usage: openroad -python slvt_swap.py SOURCE.odb COPY.odb")

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()

swapped = 0
candidates = 0
for inst in block.getInsts():
    name = inst.getMaster().getName()
    # spare gates are dont_touch, and the database refuses to change them
    if not name.endswith("_ASAP7_75t_L") or name.startswith(("TAPCELL", "FILLER", "DECAP")) or inst.isDoNotTouch():
        continue
    candidates += 1
    twin = database.findMaster(name[:-1] + "SL")
    if twin is not None and candidates % 3 == 0:
        inst.swapMaster(twin)
        swapped += 1

odb.write_db(database, sys.argv[2])
finish(0, f"{os.path.basename(sys.argv[2])}: {swapped} of {candidates} LVT cells swapped to SLVT")
