# ============================================================================
# slvt_share.py : SLVT share of standard cells
# ============================================================================
#
# Run inside OpenROAD's Python:
#   openroad -python -exit scripts/slvt_share.py DATABASE [--limit 35]

import argparse
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("database")
parser.add_argument("--limit", type=float, default=35.0)
args = parser.parse_args()

database = odb.dbDatabase.create()
odb.read_db(database, args.database)
block = database.getChip().getBlock()

# Count standard cells by threshold flavour, fill, taps and macros aside
counts = {"R": 0, "L": 0, "SL": 0, "SRAM": 0}
for instance in block.getInsts():
    master = instance.getMaster()
    if master.isBlock() or master.isFiller() or master.getType() in ("CORE_WELLTAP", "ENDCAP"):
        continue
    name = master.getName()
    if "_ASAP7_75t_" not in name:
        continue
    flavour = name.rsplit("_ASAP7_75t_", 1)[1]
    if flavour not in counts:
        print(f"slvt_share: FAIL, unknown flavour in {name}")
        sys.exit(1)
    counts[flavour] += 1

total = sum(counts.values())
if total == 0:
    print("slvt_share: FAIL, no standard cells found")
    sys.exit(1)

share = 100.0 * counts["SL"] / total
print(f"slvt_share: {total} cells, RVT {counts['R']}, LVT {counts['L']}, SLVT {counts['SL']} ({share:.2f}%), limit {args.limit}%")
if share > args.limit:
    print("slvt_share: FAIL")
    sys.exit(1)
print("slvt_share: PASS")
