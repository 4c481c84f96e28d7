"""Flat timing of the top with its four partitions at one corner, from both levels' netlists and parasitics."""

import argparse
import os
import subprocess
import sys

from sections import ReportError, read, summary

PATTERNS = {
    "summary": r"(corner|clocks|instances|unannotated|setup|hold) (.+)",
    "crossing": r"(setup|hold) (NUMBER) (\S+) (\S+)",
    "partition": r"(setup|hold) (NUMBER) (\S+) (\S+)",
}
# Nets that no SPEF reached, as a share of the instances. A wrong -path leaves a whole partition out.
UNANNOTATED = 0.01


def liberty(corner, folder):
    """The kit's views at one corner, the sequential ones as run-time copies."""
    kit = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lib/NLDM")
    os.makedirs(folder, exist_ok=True)
    files = []
    for vt in ("LVT", "SLVT"):
        for group in ("AO", "OA", "SIMPLE"):
            files.append(f"{kit}/asap7sc7p5t_{group}_{vt}_{corner}_nldm_211120.lib.gz")
        files.append(f"{kit}/asap7sc7p5t_INVBUF_{vt}_{corner}_nldm_220122.lib.gz")

        # The clock gate's CLK to GCLK arc has a when condition that stops the clock in OpenSTA once ENA or SE
        # is constant, so the copy leaves it out, as the sign-off does.
        name = f"asap7sc7p5t_SEQ_{vt}_{corner}_nldm_220123.lib"
        with open(f"{kit}/{name}") as handle:
            text = handle.read().replace('when : "(ENA) + (!ENA * SE)";', "")
        with open(os.path.join(folder, name), "w") as handle:
            handle.write(text)
        files.append(os.path.join(folder, name))
    for macro in ("fakeram_256x128", "fakeram7_256x256", "fakeregfile_64x64", "fakeram7_64x256", "fakeram_256x64"):
        files.append(f"{kit}/{macro}.lib")
    return files


def run(arguments):
    inputs = arguments.netlists + arguments.spefs + [arguments.sdc]
    missing = [path for path in inputs if not os.path.isfile(path)]
    if missing:
        raise ReportError(f"{', '.join(missing)} not found")
    os.makedirs(arguments.out, exist_ok=True)
    report = os.path.join(arguments.out, f"flat_{arguments.corner}.rpt")
    if os.path.exists(report):
        os.remove(report)
    environment = dict(os.environ,
                       FLAT_CORNER=arguments.corner,
                       FLAT_LIBERTY=" ".join(liberty(arguments.corner, os.path.join(arguments.out, "liberty"))),
                       FLAT_TOP_NETLIST=arguments.netlists[0], FLAT_PARTITION_NETLIST=arguments.netlists[1],
                       FLAT_TOP_SPEF=arguments.spefs[0], FLAT_PARTITION_SPEF=arguments.spefs[1],
                       FLAT_SDC=arguments.sdc, FLAT_IDEAL="1" if arguments.ideal else "0", FLAT_REPORT=report)
    log = os.path.join(arguments.out, f"flat_{arguments.corner}.log")
    with open(log, "w") as handle:
        status = subprocess.call(["sta", "-no_init", "-threads", str(arguments.threads), "-exit",
                                  os.path.join(os.path.dirname(__file__), "flat.tcl")],
                                 stdout=handle, stderr=subprocess.STDOUT, env=environment)
    if status != 0:
        raise ReportError(f"sta stopped with status {status}, see {log}")
    return report


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", choices=("SS", "FF"))
    parser.add_argument("--netlists", nargs=2, metavar=("TOP", "PARTITION"))
    parser.add_argument("--spefs", nargs=2, metavar=("TOP", "PARTITION"))
    parser.add_argument("--sdc", default="constraints/diamantina_attn.func.sdc")
    parser.add_argument("--ideal", action="store_true", help="ideal clocks, for a level without a clock tree")
    parser.add_argument("--out", default="build/reports")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--report", help="judge this report and run nothing")
    arguments = parser.parse_args()

    try:
        if arguments.report:
            report = arguments.report
        elif arguments.corner and arguments.netlists and arguments.spefs:
            report = run(arguments)
        else:
            parser.error("give --report, or --corner, --netlists and --spefs")
        rows = read(report, PATTERNS)
        head = rows["summary"]
        instances = summary(head, "instances")[0]
        unannotated = summary(head, "unannotated")[0]
        setup = summary(head, "setup", 2)
        hold = summary(head, "hold", 2)
    except ReportError as error:
        print(f"FAIL input: {error}")
        return 1
    corner = [row[1] for row in head if row[0] == "corner"]
    clocks = [row[1] for row in head if row[0] == "clocks"]

    print(f"flat timing at {' '.join(corner)}, clocks {' '.join(clocks)}, {instances:.0f} instances")
    print(f"{'check':<8} {'WNS ps':>9} {'TNS ps':>11}")
    print(f"{'setup':<8} {setup[0]:>9.2f} {setup[1]:>11.2f}")
    print(f"{'hold':<8} {hold[0]:>9.2f} {hold[1]:>11.2f}")

    # worst paths across a partition pin, and those that end inside a partition
    for section, title in (("crossing", "across a partition pin"), ("partition", "ending in a partition")):
        print(f"\nworst paths {title}")
        print(f"{'check':<6} {'slack ps':>9}  startpoint -> endpoint")
        for check in ("setup", "hold"):
            for row in [row for row in rows[section] if row[0] == check][:5]:
                print(f"{check:<6} {float(row[1]):>9.2f}  {row[2]} -> {row[3]}")

    failed = []
    if unannotated > UNANNOTATED * instances:
        failed.append(f"annotation: {unannotated:.0f} drivers without parasitics")
    if setup[0] < 0:
        failed.append(f"setup: worst slack {setup[0]:.2f} ps")
    if hold[0] < 0:
        failed.append(f"hold: worst slack {hold[0]:.2f} ps")
    print()
    for message in failed:
        print(f"FAIL {message}")
    print(f"flat timing: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


sys.exit(main())
