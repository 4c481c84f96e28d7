"""Reader for the section reports that flat.tcl writes."""

import os
import re

NUMBER = r"-?\d+(?:\.\d+)?"


class ReportError(Exception):
    pass


def read(path, patterns):
    """Rows of each wanted section as tuples of strings, every line matched against its section's pattern."""
    if not os.path.isfile(path):
        raise ReportError(f"{path} not found")
    compiled = {name: re.compile(pattern.replace("NUMBER", NUMBER) + "$") for name, pattern in patterns.items()}
    rows = {}
    section = None
    ended = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            if line.startswith("== "):
                section = line[3:]
                if section == "end":
                    ended = True
                    break
                if section in compiled:
                    rows.setdefault(section, [])
                continue
            if section not in compiled:
                continue
            match = compiled[section].match(line)
            if match is None:
                raise ReportError(f"{path}:{number}: cannot read '{line}' in section {section}")
            rows[section].append(match.groups())

    # a session that stopped early leaves no end line
    if not ended:
        raise ReportError(f"{path} ends without '== end'")
    for name in patterns:
        if not rows.get(name):
            raise ReportError(f"{path} has no section '{name}', or it is empty")
    return rows


def summary(rows, key, count=1):
    """The numbers on the summary line named key."""
    found = [row[1].split() for row in rows if row[0] == key]
    if len(found) != 1 or len(found[0]) != count:
        raise ReportError(f"summary line '{key}' missing, repeated or of the wrong length")
    if not all(re.fullmatch(NUMBER, field) for field in found[0]):
        raise ReportError(f"summary line '{key}' holds a value that is not a number: {' '.join(found[0])}")
    return [float(field) for field in found[0]]
