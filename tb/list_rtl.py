#!/usr/bin/env python3
"""Keep the RTL file lists of design.json and designs/attn_partition.json current."""

import argparse
import json
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PACKAGES = ["rtl/common/attn_pkg.sv", "rtl/common/fp_pkg.sv", "rtl/common/fp_tables_pkg.sv"]
FOLDERS = ["rtl/common", "rtl/partition", "rtl/top"]
TOP = "diamantina_attn"
PARTITION = "attn_partition"
BENCH = ["tb/attn_tb.sv"]
MODELS = "tb/models"


def code_of(path):
    text = (ROOT / path).read_text()
    return re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)


def is_package(path):
    return re.search(r"^\s*package\s+\w+", code_of(path), re.M) is not None


def every_file():
    """The named packages, any other package, then the modules folder by folder."""
    found = [path.relative_to(ROOT).as_posix() for folder in FOLDERS for path in sorted((ROOT / folder).glob("*.sv"))]
    packages = [name for name in PACKAGES if name in found]
    packages += [name for name in found if name not in packages and is_package(name)]
    return packages + [name for name in found if name not in packages]


def used_by(top, files):
    """Files of the modules that top instantiates, itself included, after every package."""
    packages = [name for name in files if is_package(name)]
    modules = {Path(name).stem: name for name in files if name not in packages}
    wanted, waiting = set(), [top]
    while waiting:
        module = waiting.pop()
        if module in wanted or module not in modules:
            continue
        wanted.add(module)
        code = code_of(modules[module])
        for other in modules:
            if other != module and re.search(rf"^\s*{other}\s*(#\s*\(|\w+\s*\()", code, re.M):
                waiting.append(other)
    return packages + [name for name in files if name not in packages and Path(name).stem in wanted]


def macros_of(files):
    """Models in tb/models of the macros that files instantiate."""
    models = {path.stem: path.relative_to(ROOT).as_posix() for path in sorted((ROOT / MODELS).glob("faker*.v"))}
    code = "\n".join(code_of(name) for name in files)
    return [path for name, path in models.items() if re.search(rf"^\s*{name}\b", code, re.M)]


def lists():
    files = every_file()
    partition = used_by(PARTITION, files)
    rest = [name for name in used_by(TOP, files) if name not in partition]
    # The partition's configuration names only its own macros, so the bench brings the top's.
    models = [name for name in macros_of(rest) if name not in macros_of(partition)]
    return {"design.json": {"files": files},
            "designs/attn_partition.json": {"files": partition, "bench": rest + models + BENCH}}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--write", action="store_true", help="rewrite the lists in the JSON files")
    parser.add_argument("--check", action="store_true", help="exit 1 when a JSON file is out of date")
    args = parser.parse_args()

    stale = []
    for name, wanted in lists().items():
        path = ROOT / name
        design = json.loads(path.read_text())
        current = {"files": design["files"]}
        if "bench" in wanted:
            current["bench"] = design["bench"]["files"]
        if current == wanted:
            continue
        stale.append(name)
        if args.write:
            design["files"] = wanted["files"]
            if "bench" in wanted:
                design["bench"]["files"] = wanted["bench"]
            path.write_text(json.dumps(design, indent=2) + "\n")
    if not args.write and not args.check:
        print(json.dumps(lists(), indent=2))
    for name in stale:
        print(f"{name}: {'rewritten' if args.write else 'out of date'}", file=sys.stderr)
    return 1 if stale and args.check else 0


if __name__ == "__main__":
    sys.exit(main())
