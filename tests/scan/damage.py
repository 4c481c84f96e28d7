"""Breaks the scan chains of a gate netlist in place: one chain cut, or the scan inputs of two flops exchanged."""

import re
import sys

FLOP = re.compile(r"^ *(SDFHx\d_ASAP7_75t_\w+) +(\S+) +\((.*?)\);", re.MULTILINE | re.DOTALL)
PIN = re.compile(r"\.(\w+)\((.*?)\)(?=,|$)", re.DOTALL)


def main(arguments):
    if len(arguments) != 2 or arguments[0] not in ("cut", "swap"):
        print("usage: damage.py cut|swap NETLIST")
        return 2
    fault, path = arguments
    text = open(path).read()

    flops = []
    for match in FLOP.finditer(text):
        pins = dict(PIN.findall(match.group(3)))
        flops.append((match, pins))
    outputs = {pins["QN"] for _, pins in flops if "QN" in pins}

    # flops in the middle of a chain, whose scan input comes straight from another flop
    middle = sorted((match.group(2), match, pins) for match, pins in flops if pins.get("SI") in outputs)
    if len(middle) < 3:
        print(f"damage.py: only {len(middle)} flops fed by another flop in {path}")
        return 1

    if fault == "cut":
        chosen = [middle[len(middle) // 2]]
        nets = ["1'b0"]
    else:
        chosen = [middle[len(middle) // 3], middle[2 * len(middle) // 3]]
        nets = [chosen[1][2]["SI"], chosen[0][2]["SI"]]

    # edits from the end of the file, so that earlier offsets stay valid
    for (name, match, pins), net in sorted(zip(chosen, nets), key=lambda item: -item[0][1].start()):
        body = re.sub(r"\.SI\(.*?\)(?=\);?$|,)", lambda _: f".SI({net})", match.group(0), flags=re.DOTALL)
        text = text[:match.start()] + body + text[match.end():]
        print(f"{fault}: {name} now takes SI from {net}")
    open(path, "w").write(text)
    return 0


sys.exit(main(sys.argv[1:]))
