"""Clock skew between the top's boundary registers and the partitions' registers, from flat timing reports."""

import argparse
import sys

from sections import ReportError, read

PATTERNS = {
    "summary": r"(corner|clocks|instances|unannotated|setup|hold) (.+)",
    "arrival": r"(u_partition_\d) (NUMBER) (\d+)",
    "boundary": r"(\S+) (u_partition_\d) (drives|reads) (NUMBER)",
}
LIMIT = 30.0


def judge(path):
    rows = read(path, PATTERNS)
    corner = " ".join(row[1] for row in rows["summary"] if row[0] == "corner")
    clocks = " ".join(row[1] for row in rows["summary"] if row[0] == "clocks")
    if clocks != "propagated":
        raise ReportError(f"{path}: clocks are {clocks or 'not given'}, so there is no insertion delay to compare")
    mean = {}
    for instance, time, count in rows["arrival"]:
        if int(count) == 0:
            raise ReportError(f"{path}: no registers found in {instance}")
        mean[instance] = float(time)

    print(f"\n{corner}: mean clock arrival at the partitions' registers")
    print(f"{'partition':<16} {'mean ps':>9} {'registers':>10} {'top registers':>14} {'skew ps':>17}")
    offsets = []
    for instance in sorted(mean):
        own = [(float(time) - mean[instance], register, kind)
               for register, partition, kind, time in rows["boundary"] if partition == instance]
        offsets += [(offset, register, instance, kind) for offset, register, kind in own]
        spread = f"{min(own)[0]:.1f} to {max(own)[0]:.1f}" if own else "-"
        registers = [count for name, _, count in rows["arrival"] if name == instance][0]
        print(f"{instance:<16} {mean[instance]:>9.1f} {registers:>10} {len(own):>14} {spread:>17}")
    if not offsets:
        raise ReportError(f"{path}: no top register is on a path across a partition pin")

    worst = sorted(offsets, key=lambda item: -abs(item[0]))
    print(f"{'skew ps':>8}  top register, partition")
    for offset, register, instance, kind in worst[:5]:
        print(f"{offset:>8.1f}  {register} {kind} {instance}")
    over = [item for item in worst if abs(item[0]) > LIMIT]
    for offset, register, instance, kind in over[:10]:
        print(f"FAIL skew: {register} ({kind} {instance}) at {offset:.1f} ps from the partition's mean, "
              f"limit {LIMIT:.0f} ps")
    if len(over) > 10:
        print(f"FAIL skew: ... {len(over) - 10} more")
    return not over


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+", help="flat timing reports, one a corner")
    arguments = parser.parse_args()

    ok = True
    for path in arguments.reports:
        try:
            ok = judge(path) and ok
        except ReportError as error:
            print(f"FAIL input: {error}")
            ok = False
    print(f"boundary skew: {'PASS' if ok else 'FAIL'}")
    return 0 if ok else 1


sys.exit(main())
