#!/usr/bin/env python3
# Threshold flavour shares of a level's netlists

import argparse
import re
import shutil
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist  # noqa: E402

FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
LIMIT = 25.0


def count(path, level):
    modules = netlist.read(path)
    if level not in modules:
        raise ValueError(f"{path} has no module {level}")
    counts = {"L": 0, "R": 0, "SL": 0}
    physical = 0
    others = {}
    for instance in modules[level].instances:
        match = FLAVOUR.search(instance.master)
        if match is None:
            others[instance.master] = others.get(instance.master, 0) + 1
        elif PHYSICAL.match(instance.master):
            physical += 1
        else:
            counts[match.group(1)] += 1
    return counts, physical, others


def main():
    parser = argparse.ArgumentParser(description="Count a level's cells by threshold flavour.")
    parser.add_argument("level")
    parser.add_argument("netlists", type=Path, nargs="+")
    parser.add_argument("--build", type=Path, default=Path("build/checks"))
    parser.add_argument("--limit", type=float, default=LIMIT)
    arguments = parser.parse_args()

    folder = arguments.build / f"slvt_{arguments.level}"
    folder.mkdir(parents=True, exist_ok=True)
    failures = []
    rows = []
    for source in arguments.netlists:
        # Copy the netlist so that a flow run can't change it underneath
        copy = folder / source.name
        try:
            shutil.copyfile(source, copy)
            print(f"slvt {arguments.level}: copied {source} to {copy}", flush=True)
            counts, physical, others = count(copy, arguments.level)
        except (OSError, ValueError) as error:
            print(f"slvt {arguments.level}: ERROR {error}", flush=True)
            failures.append(str(source))
            continue
        cells = sum(counts.values())
        if cells == 0:
            print(f"slvt {arguments.level}: ERROR {source} has no kit cells", flush=True)
            failures.append(str(source))
            continue
        share = 100.0 * counts["SL"] / cells
        with_physical = 100.0 * counts["SL"] / (cells + physical)
        blocks = ", ".join(f"{number} {name}" for name, number in sorted(others.items())) or "none"
        print(f"slvt {arguments.level}: {source.name}: {cells} cells, {physical} tap and filler cells, "
              f"blocks and macros: {blocks}", flush=True)
        rows.append((source.name, counts, cells, share, with_physical))
        if share > arguments.limit:
            failures.append(f"{source.name}: SLVT is {share:.1f}% of the cells, over {arguments.limit:.0f}%")

    # Print the shares
    print()
    print(f"{'netlist':<12} {'cells':>7} {'LVT':>7} {'RVT':>7} {'SLVT':>7} {'LVT %':>6} {'RVT %':>6} "
          f"{'SLVT %':>6} {'with taps':>9}")
    for name, counts, cells, share, with_physical in rows:
        print(f"{name:<12} {cells:>7} {counts['L']:>7} {counts['R']:>7} {counts['SL']:>7} "
              f"{100.0 * counts['L'] / cells:>6.1f} {100.0 * counts['R'] / cells:>6.1f} {share:>6.1f} "
              f"{with_physical:>9.1f}")
    print()
    for failure in failures:
        print(f"slvt {arguments.level}: ERROR {failure}")
    verdict = "PASS" if not failures else "FAIL"
    print(f"slvt {arguments.level}: {verdict}, limit {arguments.limit:.0f}% of the cells without taps and fillers")
    return 0 if not failures else 1


if __name__ == "__main__":
    sys.exit(main())
