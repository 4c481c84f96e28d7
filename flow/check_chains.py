"""Scan chain rules of a stitched level, traced in its database."""

import re
import sys

import odb

PARTITION = "attn_partition"
LEVELS = {
    "attn_partition": {"chains": {"clk": range(8)}, "asynchronous": ()},
    "diamantina_attn": {"chains": {"clk": range(4), "apb_clk": [4]}, "asynchronous": ("rst_n", "apb_rst_n")},
}
REPEATER = re.compile(r"(BUF|INV|HB)")


class Report:
    def __init__(self):
        self.failed = {}

    def check(self, name, ok, message):
        if not ok:
            self.failed.setdefault(name, []).append(message)

    def print(self):
        for name, messages in sorted(self.failed.items()):
            for message in messages[:5]:
                print(f"FAIL {name}: {message}")
            if len(messages) > 5:
                print(f"FAIL {name}: ... {len(messages) - 5} more")


def read(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db, db.getChip().getBlock()


def is_flop(inst):
    return inst.getMaster().getName().startswith("SDFH")


def is_repeater(inst):
    return REPEATER.match(inst.getMaster().getName()) is not None


def output_of(inst):
    return [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()][0]


def input_of(inst):
    return [iterm for iterm in inst.getITerms() if iterm.isInputSignal()][0]


def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def back_through_repeaters(net):
    driver = driver_of(net)
    while driver is not None and is_repeater(driver.getInst()):
        net = input_of(driver.getInst()).getNet()
        driver = driver_of(net) if net else None
    return net, driver


CLOCK_PORTS = {}


def clock_port(net):
    start = net.getName() if net else ""
    if start in CLOCK_PORTS:
        return CLOCK_PORTS[start]
    port = ""
    while net is not None:
        if net.getBTerms():
            port = net.getBTerms()[0].getName()
            break
        driver = driver_of(net)
        if driver is None:
            break
        inst = driver.getInst()
        if inst.getMaster().getName().startswith("ICG"):
            net = inst.findITerm("CLK").getNet()
        elif is_repeater(inst):
            net = input_of(inst).getNet()
        else:
            break
    CLOCK_PORTS[start] = port
    return port


def domain_of(inst):
    return clock_port(inst.findITerm("clk" if inst.getMaster().isBlock() else "CLK").getNet())


def next_stages(net):
    """Scan inputs and scan outputs that a net reaches through repeaters, with the inverters on the way."""
    stages, ports = [], []
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, inversions = pending.pop()
        if net is None or net.getName() in seen:
            continue
        seen.add(net.getName())
        ports += [(bterm.getName(), inversions) for bterm in net.getBTerms()
                  if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out")]
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            pin = iterm.getMTerm().getName()
            if is_repeater(inst):
                inverting = inst.getMaster().getName().startswith("INV")
                pending.append((output_of(inst).getNet(), inversions + inverting))
            elif is_flop(inst) and pin == "SI":
                stages.append((iterm, inversions))
            elif inst.getMaster().getName() == PARTITION and pin.startswith("scan_in"):
                stages.append((iterm, inversions))
    return stages, ports


def trace(block, index, partition_chains):
    """Follows chain INDEX from scan_in to scan_out: its elements, flop count, inversion and any break."""
    chain = {"index": index, "elements": [], "flops": 0, "inside": 0, "inversions": 0, "problem": None}
    bterm = block.findBTerm(f"scan_in[{index}]")
    net = bterm.getNet() if bterm else None
    if net is None:
        chain["problem"] = f"scan_in[{index}] has no net"
        return chain
    visited = set()
    while True:
        stages, ports = next_stages(net)
        if not stages and [name for name, _ in ports] == [f"scan_out[{index}]"]:
            chain["inversions"] += ports[0][1]
            return chain
        if len(stages) != 1 or ports:
            reached = [f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}" for iterm, _ in stages]
            reached += [name for name, _ in ports]
            where = chain["elements"][-1][0].getName() if chain["elements"] else f"scan_in[{index}]"
            chain["problem"] = f"after {where} the chain reaches {reached[:3] or 'nothing'}"
            return chain
        iterm, inversions = stages[0]
        inst = iterm.getInst()
        key = (inst.getName(), iterm.getMTerm().getName())
        if key in visited:
            chain["problem"] = f"the chain loops at {inst.getName()}"
            return chain
        visited.add(key)
        chain["inversions"] += inversions
        if is_flop(inst):
            chain["elements"].append((inst, None))
            chain["flops"] += 1
            chain["inversions"] += 1
            net = inst.findITerm("QN").getNet()
        else:
            part = int(re.search(r"\[(\d+)\]", iterm.getMTerm().getName()).group(1))
            length, inversions = partition_chains[part]
            chain["elements"].append((inst, part))
            chain["flops"] += length
            chain["inside"] += length
            chain["inversions"] += inversions
            net = inst.findITerm(f"scan_out[{part}]").getNet()
        if net is None:
            chain["problem"] = f"{inst.getName()} drives no net"
            return chain


def first_stage(inst, level):
    """A synchroniser's first stage takes an asynchronous pin or a register of another domain."""
    net, driver = back_through_repeaters(inst.findITerm("D").getNet())
    if net is None:
        return False
    if any(bterm.getName() in LEVELS[level]["asynchronous"] for bterm in net.getBTerms()):
        return True
    if driver is None:
        return False
    source = driver.getInst()
    if not (is_flop(source) or source.getMaster().isBlock()):
        return False
    return domain_of(source) != domain_of(inst)


def check(block, level, partition_chains, report):
    chains = []
    for domain, indexes in LEVELS[level]["chains"].items():
        for index in indexes:
            chain = trace(block, index, partition_chains)
            chain["domain"] = domain
            chains.append(chain)
            report.check("complete", chain["problem"] is None, f"chain {index}: {chain['problem']}")

            # every element on the chain's own clock
            for inst, part in chain["elements"]:
                report.check("domain", domain_of(inst) == domain,
                             f"chain {index} ({domain}) holds {inst.getName()} clocked from '{domain_of(inst)}'")

            last = chain["elements"][-1][0] if chain["elements"] else None
            if last is not None and is_flop(last) and chain["problem"] is None:
                report.check("synchroniser", not first_stage(last, level),
                             f"chain {index} ends on {last.getName()}, a synchroniser's first stage")

    # each flop and each partition chain exactly once
    count = {}
    for chain in chains:
        for inst, part in chain["elements"]:
            key = inst.getName() if part is None else f"{inst.getName()} chain {part}"
            count[key] = count.get(key, 0) + 1
    flops = [inst for inst in block.getInsts() if is_flop(inst)]
    missing = [inst.getName() for inst in flops if count.get(inst.getName(), 0) == 0]
    report.check("once", not missing, f"{len(missing)} scan flops on no chain, {missing[:2]}")
    for key, number in count.items():
        report.check("once", number == 1, f"{key} is on {number} chains")
    for inst in block.getInsts():
        if inst.getMaster().getName() != PARTITION:
            continue
        for part in partition_chains:
            report.check("partitions", count.get(f"{inst.getName()} chain {part}", 0) == 1,
                         f"{inst.getName()} chain {part} is on no chain of the top")

    # scan enable to every flop, each net traced once
    enabled = {}
    for inst in flops:
        net = inst.findITerm("SE").getNet()
        if net is None:
            report.check("enable", False, f"{inst.getName()} SE is open")
            continue
        if net.getName() not in enabled:
            source = net if net.getBTerms() else back_through_repeaters(net)[0]
            enabled[net.getName()] = "scan_en" in [bterm.getName() for bterm in source.getBTerms()]
        report.check("enable", enabled[net.getName()], f"{inst.getName()} SE is not driven from scan_en")
    return chains


def partition_chains_of(path, report):
    db, block = read(path)
    chains = {}
    for index in LEVELS[PARTITION]["chains"]["clk"]:
        chain = trace(block, index, {})
        report.check("partitions", chain["problem"] is None, f"partition chain {index}: {chain['problem']}")
        chains[index] = (chain["flops"], chain["inversions"])
    CLOCK_PORTS.clear()
    odb.dbDatabase.destroy(db)
    return chains


def reconnect(iterm, net):
    iterm.disconnect()
    if net is not None:
        iterm.connect(net)


def flop_elements(chain):
    return [inst for inst, part in chain["elements"] if part is None]


def damage_cut(block, level, chains):
    flops = flop_elements(chains[0])
    flops[len(flops) // 2].findITerm("SI").disconnect()
    return "SI of a flop in the middle of chain 0 left open"


def damage_swap(block, level, chains):
    flops = flop_elements(chains[1])
    first, second = flops[len(flops) // 3], flops[2 * len(flops) // 3]
    first_net, second_net = first.findITerm("SI").getNet(), second.findITerm("SI").getNet()
    reconnect(first.findITerm("SI"), second_net)
    reconnect(second.findITerm("SI"), first_net)
    return f"scan inputs of {first.getName()} and {second.getName()} exchanged"


def damage_clock(block, level, chains):
    flop = flop_elements(chains[0])[5]
    net = odb.dbNet_create(block, "fault_clock")
    odb.dbBTerm_create(net, "fault_clock").setIoType("INPUT")
    reconnect(flop.findITerm("CLK"), net)
    return f"{flop.getName()} clocked from a new port"


def damage_enable(block, level, chains):
    flop = flop_elements(chains[0])[7]
    flop.findITerm("SE").disconnect()
    return f"SE of {flop.getName()} left open"


def damage_synchroniser(block, level, chains):
    for chain in chains:
        flops = flop_elements(chain)
        for position, flop in enumerate(flops[:-1]):
            if not first_stage(flop, level):
                continue
            # The first stage moves behind the chain's last flop and takes over its scan_out path.
            last = flops[-1]
            following = flops[position + 1]
            reconnect(following.findITerm("SI"), flop.findITerm("SI").getNet())
            out = last.findITerm("QN").getNet()
            tail = [iterm for iterm in out.getITerms() if iterm.isInputSignal() and is_repeater(iterm.getInst())
                    and any(name.startswith("scan_out") for name, _ in next_stages(output_of(iterm.getInst()).getNet())[1])]
            reconnect(tail[0], flop.findITerm("QN").getNet())
            reconnect(flop.findITerm("SI"), out)
            return f"{flop.getName()} moved to the end of chain {chain['index']}"
    raise RuntimeError("no synchroniser first stage on any chain")


def damage_partition(block, level, chains):
    for chain in chains:
        parts = [(inst, part) for inst, part in chain["elements"] if part is not None]
        if not parts:
            continue
        inst, part = parts[0]
        entry = inst.findITerm(f"scan_in[{part}]")
        following = flop_elements(chain)[0]
        reconnect(following.findITerm("SI"), entry.getNet())
        entry.disconnect()
        return f"chain {chain['index']} bypasses {inst.getName()}"
    raise RuntimeError("no partition on any chain")


FAULTS = {
    "attn_partition": [("cut", "complete", damage_cut), ("swap", "once", damage_swap),
                       ("clock", "domain", damage_clock), ("enable", "enable", damage_enable)],
    "diamantina_attn": [("cut", "complete", damage_cut), ("swap", "once", damage_swap),
                        ("clock", "domain", damage_clock), ("enable", "enable", damage_enable),
                        ("synchroniser", "synchroniser", damage_synchroniser),
                        ("partition", "partitions", damage_partition)],
}


def main(arguments):
    usage = "usage: check_chains.py [--faults] [--lengths FILE] LEVEL ODB [PARTITION_ODB]"
    faults = "--faults" in arguments
    arguments = [argument for argument in arguments if argument != "--faults"]
    lengths = None
    if "--lengths" in arguments:
        at = arguments.index("--lengths")
        lengths = arguments[at + 1] if at + 1 < len(arguments) else None
        del arguments[at:at + 2]
    if len(arguments) not in (2, 3) or arguments[0] not in LEVELS or (arguments[0] == "diamantina_attn") != (len(arguments) == 3):
        print(usage)
        return 2
    level, path = arguments[:2]

    report = Report()
    partition_chains = partition_chains_of(arguments[2], report) if level == "diamantina_attn" else {}
    db, block = read(path)
    chains = check(block, level, partition_chains, report)

    if faults:
        report.print()
        caught = 0
        for name, expected, damage in FAULTS[level]:
            # a fresh copy for each fault
            odb.dbDatabase.destroy(db)
            CLOCK_PORTS.clear()
            db, block = read(path)
            chains = check(block, level, partition_chains, Report())
            CLOCK_PORTS.clear()
            what = damage(block, level, chains)
            damaged = Report()
            check(block, level, partition_chains, damaged)
            hit = expected in damaged.failed
            caught += hit
            print(f"fault {name} ({what}): {'caught by ' + expected if hit else 'MISSED by ' + expected}")
        print(f"faults: {caught} of {len(FAULTS[level])} caught")
        return 0 if caught == len(FAULTS[level]) and not report.failed else 1

    for chain in chains:
        inside = f", {chain['inside']} of them in partitions" if chain["inside"] else ""
        parity = "inverting" if chain["inversions"] % 2 else "not inverting"
        print(f"chain {chain['index']} ({chain['domain']}): {chain['flops']} flops{inside}, {parity}")
    report.print()
    if lengths:
        with open(lengths, "w") as handle:
            for chain in chains:
                handle.write(f"{chain['index']} {chain['domain']} {chain['flops']} {chain['inversions'] % 2}\n")
    print(f"{level} chains: {'FAIL' if report.failed else 'PASS'}")
    return 1 if report.failed else 0


sys.exit(main(sys.argv[1:]))
