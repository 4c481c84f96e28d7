"""Utilisation of a level, and at the top the channels around the partitions."""

import argparse
import os
import sys

import odb

# The outline was derived for 53% with scan and repair counted, and the floorplan check allows 3 points.
UTILISATION = 53.0
TOLERANCE = 3.0
CHANNEL = 12.0


def damage(db, block):
    """Adds cells to the partition, or widens the top's vertical channel by 5 um."""
    partition = block.findInst("u_partition_1")
    if partition is not None:
        partition.setPlacementStatus("PLACED")
        x, y = partition.getLocation()
        partition.setLocation(x + 5 * block.getDbUnitsPerMicron(), y)
        print("fault: u_partition_1 moved 5 um east")
        return
    master = db.findMaster("DFFHQNx2_ASAP7_75t_L")
    for index in range(4000):
        odb.dbInst_create(block, master, f"fault_{index}")
    print("fault: 4000 flops added")


def utilisation(block):
    units = block.getDbUnitsPerMicron() ** 2
    area = {"cells": 0.0, "taps": 0.0, "macros": 0.0}
    for inst in block.getInsts():
        master = inst.getMaster()
        kind = master.getType()
        if kind == "CORE_SPACER":
            continue
        size = master.getWidth() * master.getHeight() / units
        area["macros" if master.isBlock() else "taps" if kind == "CORE_WELLTAP" else "cells"] += size
    core = block.getCoreArea().area() / units
    if area["cells"] == 0:
        return None

    # utilisation as report_design_area counts it, and the placer's density without macros
    percent = 100.0 * sum(area.values()) / core
    density = 100.0 * area["cells"] / (core - area["macros"])
    print(f"{'core um2':>10} {'macros':>9} {'cells':>9} {'taps':>7} {'utilisation':>12} {'cell density':>13}")
    print(f"{core:>10.0f} {area['macros']:>9.0f} {area['cells']:>9.0f} {area['taps']:>7.0f} "
          f"{percent:>11.1f}% {density:>12.1f}%")
    return percent


def facing(block, inst, other):
    """Width of the gap between two blocks that face each other, and the side of inst it lies on."""
    box, far = inst.getBBox(), other.getBBox()
    units = block.getDbUnitsPerMicron()
    if box.yMin() < far.yMax() and far.yMin() < box.yMax():
        if far.xMin() >= box.xMax():
            return "east", (far.xMin() - box.xMax()) / units
        if far.xMax() <= box.xMin():
            return "west", (box.xMin() - far.xMax()) / units
    if box.xMin() < far.xMax() and far.xMin() < box.xMax():
        if far.yMin() >= box.yMax():
            return "north", (far.yMin() - box.yMax()) / units
        if far.yMax() <= box.yMin():
            return "south", (box.yMin() - far.yMax()) / units
    return None, None


def channels(block):
    blocks = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    partitions = [inst for inst in blocks if inst.getMaster().getName() == "attn_partition"]
    if len(partitions) != 4:
        print(f"FAIL input: {len(partitions)} partitions, not 4")
        return False

    # nearest block on each side of every partition, each pair once
    rows = {}
    for inst in partitions:
        nearest = {}
        for other in blocks:
            if other is inst:
                continue
            side, width = facing(block, inst, other)
            if side is not None and (side not in nearest or width < nearest[side][1]):
                nearest[side] = (other, width)
        for side, (other, width) in nearest.items():
            pair = tuple(sorted((inst.getName(), other.getName())))
            rows.setdefault(pair, (inst.getName(), side, other, width))

    ok = True
    print(f"{'partition':<16} {'side':<6} {'block':<42} {'width um':>9} {'limit':>6}")
    for name, side, other, width in sorted(rows.values(), key=lambda row: (row[0], row[1])):
        between_partitions = other.getMaster().getName() == "attn_partition"
        limit = f"{CHANNEL:.0f}" if between_partitions else "-"
        print(f"{name:<16} {side:<6} {other.getName():<42} {width:>9.2f} {limit:>6}")
        if between_partitions and width > CHANNEL:
            print(f"FAIL channel: {name} to {other.getName()} is {width:.2f} um, over {CHANNEL:.0f} um")
            ok = False
    return ok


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

    name = block.getName()
    percent = utilisation(block)
    if percent is None:
        print(f"FAIL input: {arguments.odb} holds no standard cells")
        return 1
    ok = True
    if name == "attn_partition":
        if percent > UTILISATION + TOLERANCE:
            print(f"FAIL utilisation: {percent:.1f}%, over {UTILISATION:.0f}% + {TOLERANCE:.0f}")
            ok = False
    else:
        ok = channels(block)
    print(f"{name} utilisation and channels: {'PASS' if ok else 'FAIL'}")
    return 0 if ok else 1


sys.exit(main())
