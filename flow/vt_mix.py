import os
import re
import sys

import odb

SLVT_LIMIT_PCT = 25.0
FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT", "SRAM": "SRAM"}


def finish(code, message):
    # openroad's embedded Python turns sys.exit into a traceback and status 1
    print(message)
    sys.stdout.flush()
    os._exit(code)


if len(sys.argv) != 2 or not os.path.exists(sys.argv[1]):
    finish(1, "vt mix: FAIL, usage: openroad -python flow/vt_mix.py DATABASE.odb")

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()

# standard cells by flavour, with fill, taps, decap and macros left out
counts = {name: 0 for name in FLAVOURS.values()}
unknown = set()
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or master.getType() in ("CORE_SPACER", "CORE_WELLTAP"):
        continue
    if master.getName().startswith("DECAP"):
        continue
    found = re.search(r"_ASAP7_75t_(SL|L|R|SRAM)$", master.getName())
    if found:
        counts[FLAVOURS[found[1]]] += 1
    else:
        unknown.add(master.getName())

if unknown:
    finish(1, f"vt mix: FAIL, masters of no known flavour: {' '.join(sorted(unknown))}")
total = sum(counts.values())
if total == 0:
    finish(1, "vt mix: FAIL, no standard cells in the database")

share = 100.0 * counts["SLVT"] / total
verdict = "PASS" if share <= SLVT_LIMIT_PCT else "FAIL"
finish(0 if verdict == "PASS" else 1,
       f"vt mix: SLVT {counts['SLVT']} of {total} cells ({share:.2f}%, limit {SLVT_LIMIT_PCT:g}%), "
       f"LVT {counts['LVT']}, RVT {counts['RVT']}, SRAM {counts['SRAM']}: {verdict}")
