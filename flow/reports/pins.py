"""West and east pin coordinates of each level, and the top's pin times from flat timing reports."""

import argparse
import os
import re
import sys

from sections import ReportError, read

PATTERNS = {
    "summary": r"(corner|clocks|instances|unannotated|setup|hold) (.+)",
    "ports": r"(input|output) (\S+) (max|min) (NUMBER) (NUMBER)(?: (NUMBER))?",
}

# abutted tiles, ps
PERIOD = 909.0
SETUP_UNCERTAINTY = 27.0
HOLD_UNCERTAINTY = 8.0

# each tile's forward feeds its east neighbour's west stream, whose ready comes back
ABUTTED = (("east to west", ("fwd_valid", "fwd_data"), ("in_valid", "in_data")),
           ("west to east", ("in_ready",), ("fwd_ready",)))


def bus(name):
    return re.sub(r"\[\d+\]$", "", name)


def coordinates(path, folder):
    """The table of west and east pins by bus, and a file with every pin. Returns the level and its pin names."""
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    units = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    level = block.getName()

    pins = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        if not bterm.getBPins():
            raise ReportError(f"{level}: {bterm.getName()} has no pin")
        box = bterm.getBPins()[0].getBBox()
        if box.xMin() <= die.xMin():
            edge = "west"
        elif box.xMax() >= die.xMax():
            edge = "east"
        else:
            continue
        layer = bterm.getBPins()[0].getBoxes()[0].getTechLayer().getName()
        x = ((box.xMin() + box.xMax()) / 2 - die.xMin()) / units
        y = ((box.yMin() + box.yMax()) / 2 - die.yMin()) / units
        pins.append((bterm.getName(), bterm.getIoType().lower(), edge, layer, x, y))
    if not pins:
        raise ReportError(f"{level}: no pin on the west or east edge")

    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, f"pins_{level}.csv"), "w") as handle:
        handle.write("port,direction,edge,layer,x_um,y_um\n")
        for name, direction, edge, layer, x, y in sorted(pins, key=lambda pin: (pin[2], pin[5])):
            handle.write(f"{name},{direction},{edge},{layer},{x:.3f},{y:.3f}\n")

    # one row a bus, from the die's south-west corner
    groups = {}
    for name, direction, edge, layer, x, y in pins:
        groups.setdefault((edge, bus(name), direction, layer), []).append((x, y))
    print(f"\n{level}: die {die.dx() / units:.3f} x {die.dy() / units:.3f} um")
    print(f"{'edge':<5} {'port':<12} {'dir':<6} {'layer':<5} {'bits':>4} {'x um':>8} {'y from':>8} {'y to':>8}")
    for (edge, name, direction, layer), points in sorted(groups.items(), key=lambda item: (item[0][0], -min(p[1] for p in item[1]))):
        ys = [y for _, y in points]
        print(f"{edge:<5} {name:<12} {direction:<6} {layer:<5} {len(points):>4} {points[0][0]:>8.3f} "
              f"{min(ys):>8.3f} {max(ys):>8.3f}")
    return level, {name for name, *_ in pins}


def times(path, corner, side):
    """Pin times of one corner: clock to pin at outputs, and at inputs the time the pin must be ahead of the clock
    (setup) or hold after it."""
    rows = read(path, PATTERNS)
    found = " ".join(row[1] for row in rows["summary"] if row[0] == "corner")
    if found != corner:
        raise ReportError(f"{path} is at corner '{found}', not {corner}")
    result = {}
    for direction, name, row_side, first, second, third in rows["ports"]:
        if row_side != side:
            continue
        if (direction == "input") != (third is not None):
            raise ReportError(f"{path}: {name} has the wrong number of values")
        if direction == "output":
            result[name] = ("output", float(first), float(second))
        elif side == "max":
            # pin to register, plus setup, less the clock's arrival at the register
            result[name] = ("input", float(first) + float(second) - float(third), float(third))
        else:
            # clock at the register plus hold, less pin to register
            result[name] = ("input", float(third) + float(second) - float(first), float(third))
    if not result:
        raise ReportError(f"{path} has no {side} pin times")
    return result


def worst(values, names):
    chosen = [value[1] for name, value in values.items() if bus(name) in names]
    if not chosen:
        raise ReportError(f"no pin times for {', '.join(names)}")
    return max(chosen), min(chosen)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", action="append", default=[], help="a level's database, once for each level")
    parser.add_argument("--timing", nargs=2, metavar=("SS", "FF"), help="flat timing reports of the top")
    parser.add_argument("--out", default="build/reports")
    arguments = parser.parse_args()
    if not arguments.odb and not arguments.timing:
        parser.error("give --odb, --timing or both")

    failed = []
    try:
        top_pins = None
        for path in arguments.odb:
            if not os.path.isfile(path):
                raise ReportError(f"{path} not found")
            level, names = coordinates(path, arguments.out)
            if level == "diamantina_attn":
                top_pins = names

        if arguments.timing:
            slow = times(arguments.timing[0], "SS", "max")
            fast = times(arguments.timing[1], "FF", "min")
            if top_pins is not None:
                missing = sorted(top_pins - set(slow)) + sorted(top_pins - set(fast))
                if missing:
                    raise ReportError(f"no pin times for {len(missing)} pins, {missing[0]} first")

            # one row a bus
            if {bus(name) for name in slow} != {bus(name) for name in fast}:
                raise ReportError("the SS and FF reports hold different ports")
            print("\ndiamantina_attn pin times (ps)")
            print("outputs: clock to pin, the latest at SS and the earliest at FF")
            print("inputs: setup time at the pin at SS, hold time at FF")
            print("clock: arrival at the register behind the pin")
            print(f"{'port':<12} {'dir':<7} {'SS':>8} {'FF':>8} {'clock SS':>9} {'clock FF':>9}")
            for name in sorted({bus(name) for name in slow}):
                direction = next(value[0] for port, value in slow.items() if bus(port) == name)
                ss_value = max(value[1] for port, value in slow.items() if bus(port) == name)
                ff_value = (min if direction == "output" else max)(
                    value[1] for port, value in fast.items() if bus(port) == name)
                ss_clock = max(value[2] for port, value in slow.items() if bus(port) == name)
                ff_clock = min(value[2] for port, value in fast.items() if bus(port) == name)
                print(f"{name:<12} {direction:<7} {ss_value:>8.1f} {ff_value:>8.1f} {ss_clock:>9.1f} {ff_clock:>9.1f}")

            # abutted tiles, both ends registered
            print(f"\nabutted tiles (ps): setup against {PERIOD - SETUP_UNCERTAINTY:.0f}, hold against {HOLD_UNCERTAINTY:.0f}")
            print(f"{'path':<14} {'out SS':>7} {'in SS':>7} {'setup slack':>12} {'out FF':>7} {'in FF':>7} {'hold slack':>11}")
            for label, outputs, inputs in ABUTTED:
                launch_slow = worst(slow, outputs)[0]
                capture_slow = worst(slow, inputs)[0]
                launch_fast = worst(fast, outputs)[1]
                capture_fast = worst(fast, inputs)[0]
                setup = PERIOD - SETUP_UNCERTAINTY - launch_slow - capture_slow
                hold = launch_fast - capture_fast - HOLD_UNCERTAINTY
                print(f"{label:<14} {launch_slow:>7.1f} {capture_slow:>7.1f} {setup:>12.1f} "
                      f"{launch_fast:>7.1f} {capture_fast:>7.1f} {hold:>11.1f}")
                if setup < 0:
                    failed.append(f"abutted setup {label}: {setup:.1f} ps")
                if hold < 0:
                    failed.append(f"abutted hold {label}: {hold:.1f} ps")
    except ReportError as error:
        failed.append(f"input: {error}")

    print()
    for message in failed:
        print(f"FAIL {message}")
    print(f"pins: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


sys.exit(main())
