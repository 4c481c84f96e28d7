"""SLVT share of a level by cell count and by area, taps, fill and macros aside."""

import argparse
import os
import sys

import odb

LIMIT = 25.0
PHYSICAL = ("BLOCK", "CORE_WELLTAP", "CORE_SPACER", "CORE_ANTENNACELL", "ENDCAP")


def slvt(master):
    return master.getName().endswith("_SL")


def damage(db, block):
    """Turns two cells in five into their SLVT twins, which must take the share over the limit."""
    swapped = 0
    for index, inst in enumerate(block.getInsts()):
        name = inst.getMaster().getName()
        if index % 5 < 2 and name.endswith("_L"):
            twin = db.findMaster(name[:-2] + "_SL")
            if twin is not None and inst.swapMaster(twin):
                swapped += 1
    print(f"fault: {swapped} cells swapped to SLVT")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--fault", action="store_true")
    parser.add_argument("odb")
    arguments = parser.parse_args()

    if not os.path.isfile(arguments.odb):
        print(f"FAIL input: {arguments.odb} not found")
        return 1
    db = odb.dbDatabase.create()
    odb.read_db(db, arguments.odb)
    block = db.getChip().getBlock()
    if arguments.fault:
        damage(db, block)

    # count and area
    units = block.getDbUnitsPerMicron() ** 2
    cells = slvt_cells = 0
    area = slvt_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in PHYSICAL:
            continue
        size = master.getWidth() * master.getHeight() / units
        cells += 1
        area += size
        if slvt(master):
            slvt_cells += 1
            slvt_area += size
    if cells == 0:
        print(f"FAIL input: {arguments.odb} holds no standard cells")
        return 1

    by_count = 100.0 * slvt_cells / cells
    by_area = 100.0 * slvt_area / area
    print(f"{'level':<18} {'cells':>8} {'SLVT':>8} {'share':>7} {'area um2':>10} {'SLVT um2':>10} {'share':>7}")
    print(f"{block.getName():<18} {cells:>8} {slvt_cells:>8} {by_count:>6.1f}% {area:>10.1f} {slvt_area:>10.1f} {by_area:>6.1f}%")

    failed = False
    for label, share in (("count", by_count), ("area", by_area)):
        if share > LIMIT:
            print(f"FAIL slvt: {share:.1f}% of the {label} against at most {LIMIT:.0f}%")
            failed = True
    print(f"{block.getName()} SLVT share: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


sys.exit(main())
