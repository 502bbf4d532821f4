#!/usr/bin/env python3
# Banned instance count

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist  # noqa: E402
from kit_update import CLASSES, LIST, read_list  # noqa: E402

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")


def say(text):
    print(f"banned-cells: {text}", flush=True)


def def_masters(path):
    """Count the masters of a DEF's components."""
    counts = {}
    declared = None
    found = 0
    inside = False
    with open(path) as handle:
        for line in handle:
            if not inside:
                match = re.match(r"^\s*COMPONENTS\s+(\d+)\s*;", line)
                if match:
                    declared = int(match.group(1))
                    inside = True
                continue
            if re.match(r"^\s*END\s+COMPONENTS", line):
                break
            match = COMPONENT.match(line)
            if match:
                counts[match.group(2)] = counts.get(match.group(2), 0) + 1
                found += 1
                if declared >= 100000 and found % (declared // 4) == 0:
                    say(f"{path}: {found} of {declared} components read")
    if declared is None:
        raise ValueError(f"{path} has no COMPONENTS section")
    if found != declared:
        raise ValueError(f"{path} declares {declared} components and lists {found}")
    return counts


def verilog_masters(path):
    """Count the leaf masters under the netlist's top module, each submodule once per instance."""
    modules = netlist.read(path)
    used = {instance.master for module in modules.values() for instance in module.instances}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise ValueError(f"{path} has {len(tops)} top modules: {', '.join(tops)}")

    def walk(name, counts):
        for instance in modules[name].instances:
            if instance.master in modules:
                walk(instance.master, counts)
            else:
                counts[instance.master] = counts.get(instance.master, 0) + 1
        return counts

    return walk(tops[0], {})


def main():
    parser = argparse.ArgumentParser(description="Count the instances of banned cells in a DEF or Verilog netlist.")
    parser.add_argument("design", type=Path, help="a DEF or a structural Verilog netlist")
    parser.add_argument("--list", type=Path, default=LIST)
    arguments = parser.parse_args()

    try:
        banned = read_list(arguments.list)
        say(f"{arguments.list}: {len(banned)} banned cells")
        say(f"reading {arguments.design}")
        if arguments.design.suffix.lower() == ".def":
            counts = def_masters(arguments.design)
        else:
            counts = verilog_masters(arguments.design)
    except (OSError, ValueError) as error:
        say(f"ERROR {error}")
        return 1
    total = sum(counts.values())
    say(f"{arguments.design}: {total} instances of {len(counts)} masters")

    # Count by master and by class
    found = {master: number for master, number in counts.items() if master in banned}
    by_class = {name: 0 for name in CLASSES if name != "both"}
    for master, number in found.items():
        for name in banned[master]:
            by_class[name] += number
    for master in sorted(found, key=lambda name: (-found[name], name)):
        say(f"  {found[master]:>7}  {master}  ({', '.join(banned[master])})")
    for name, number in by_class.items():
        say(f"class {name}: {number} instances ({CLASSES[name]})")
    instances = sum(found.values())
    if instances:
        say(f"FAIL {instances} banned instances of {len(found)} masters in {arguments.design}" if instances > 1 else
            f"FAIL 1 banned instance in {arguments.design}")
        return 1
    say(f"PASS no banned instance in {arguments.design}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
