# ============================================================================
# spare_share.py   spare cells' share and the die's utilisation with and
#                  without them, for the specification (section 13.2)
# ============================================================================
#
# openroad -exit -no_init -python scripts/spare_share.py --odb <6_final.odb>
#
# Design cells are the standard cells other than the spares (spare_*), taps,
# fill and decaps, and the SRAMs, as scripts/spare_reach.py counts them.
# Utilisation is the area of standard cells and SRAMs over the core area;
# taps, fill and decaps are left out of it. The script prints figures and
# judges nothing.

import argparse
import re
import sys

import odb

PREFIX = "spare_"
PHYSICAL = re.compile(r"tapvpwrvgnd|fill|decap")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    args = parser.parse_args()

    db = odb.read_db(odb.dbDatabase.create(), args.odb)
    if db is None or db.getChip() is None:
        print(f"SHARE FAIL: {args.odb} not readable")
        sys.exit(1)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    def area(inst):
        master = inst.getMaster()
        return master.getWidth() * master.getHeight() / dbu / dbu

    spares = spare_area = design = design_area = 0
    for inst in block.getInsts():
        if inst.getName().startswith(PREFIX):
            spares += 1
            spare_area += area(inst)
        elif not PHYSICAL.search(inst.getMaster().getName()):
            design += 1
            design_area += area(inst)
    core = block.getCoreArea()
    core_area = core.dx() * core.dy() / dbu / dbu
    if not spares or not design or not core_area:
        print("SHARE FAIL: no spares, no design cells or no core")
        sys.exit(1)

    print(f"SHARE spares {spares} cells {spare_area:.0f} um2, design {design} cells {design_area:.0f} um2, "
          f"core {core_area:.0f} um2")
    print(f"SHARE spares {100.0 * spares / design:.2f}% of the design cells")
    print(f"SHARE utilisation {100.0 * (design_area + spare_area) / core_area:.2f}% with the spares, "
          f"{100.0 * design_area / core_area:.2f}% without")


if __name__ == "__main__":
    main()
