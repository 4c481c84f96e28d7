"""Pins of revision B against the base: west and east unchanged, north in the same order and at the same x."""

import argparse
import csv
import sys


def read(path):
    try:
        with open(path, newline="") as handle:
            rows = list(csv.DictReader(handle))
    except OSError as error:
        sys.exit(f"FAIL cannot read {path}: {error}")
    if not rows or "port" not in rows[0]:
        sys.exit(f"FAIL {path} holds no pin table")
    return rows


def damage(rows, fault):
    """The faults that the check must catch, made in revision B's table."""
    if fault == "west":
        pin = next(row for row in rows if row["edge"] == "west")
        pin["y_um"] = f"{float(pin['y_um']) + 0.048:.3f}"
    elif fault == "order":
        north = [row for row in rows if row["edge"] == "north"]
        north[0]["port"], north[1]["port"] = north[1]["port"], north[0]["port"]
    elif fault == "missing":
        rows.remove(next(row for row in rows if row["edge"] == "east"))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base")
    parser.add_argument("revision")
    parser.add_argument("--fault", choices=["west", "order", "missing"])
    args = parser.parse_args()

    base = read(args.base)
    revision = read(args.revision)
    if args.fault:
        damage(revision, args.fault)

    failures = []
    by_port = {row["port"]: row for row in revision}
    for edge in ("west", "east"):
        pins = [row for row in base if row["edge"] == edge]
        moved = 0
        for pin in pins:
            other = by_port.get(pin["port"])
            if other is None or other["edge"] != edge:
                failures.append(f"FAIL {edge} {pin['port']} is not on the {edge} edge of revision B")
            elif (other["x_um"], other["y_um"], other["layer"]) != (pin["x_um"], pin["y_um"], pin["layer"]):
                failures.append(f"FAIL {edge} {pin['port']} at ({other['x_um']}, {other['y_um']}) um on "
                                f"{other['layer']}, base ({pin['x_um']}, {pin['y_um']}) um on {pin['layer']}")
                moved += 1
        print(f"{edge:<6} {len(pins):>4} pins, {moved} moved")

    base_north = [row for row in base if row["edge"] == "north"]
    revision_north = [row for row in revision if row["edge"] == "north"]
    order = [row["port"] for row in base_north] == [row["port"] for row in revision_north]
    same_x = [row["x_um"] for row in base_north] == [row["x_um"] for row in revision_north]
    drops = {round(float(a["y_um"]) - float(b["y_um"]), 3) for a, b in zip(base_north, revision_north)}
    if not order:
        failures.append("FAIL north pins are not in the base's order")
    if not same_x:
        failures.append("FAIL north pins are not at the base's x")
    if len(drops) != 1:
        failures.append(f"FAIL north pins come down by different amounts: {sorted(drops)} um")
    print(f"north  {len(revision_north):>4} pins, order {'kept' if order else 'changed'}, "
          f"down by {', '.join(f'{drop:.3f}' for drop in sorted(drops))} um")

    for row in revision:
        if row["edge"] == "south":
            failures.append(f"FAIL south {row['port']} lies on the south edge")
    if len(revision) != len(base):
        failures.append(f"FAIL revision B has {len(revision)} pins, the base {len(base)}")

    for failure in failures[:20]:
        print(failure)
    if failures:
        print(f"FAIL {len(failures)} pin differences")
        return 1
    print("PASS pins of revision B")
    return 0


if __name__ == "__main__":
    sys.exit(main())
