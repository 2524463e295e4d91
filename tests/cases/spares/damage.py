import os
import sys

import odb

# a copy of a final database with one spare output put to use, or one
# spare group taken out, for the spare check's selftest
kind, source, target = sys.argv[1:4]
database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()

if kind == "loaded":
    driver = block.findInst("spare_g00_nand2_1")
    load = block.findInst("spare_g00_inv_1")
    driver.setDoNotTouch(False)
    load.setDoNotTouch(False)
    net = odb.dbNet.create(block, "spare_g00_nand2_1_used")
    driver.findITerm("Y").connect(net)
    load.findITerm("A").disconnect()
    load.findITerm("A").connect(net)
elif kind == "removed":
    for inst in list(block.getInsts()):
        if inst.getName().startswith("spare_g05_"):
            inst.setDoNotTouch(False)
            odb.dbInst.destroy(inst)
else:
    print(f"unknown damage {kind}")
    os._exit(1)

odb.write_db(database, target)
os._exit(0)
