#!/usr/bin/env python3
# Clock gate fault runs

import argparse
import concurrent.futures
import pathlib
import re
import subprocess
import sys

LABEL = re.compile(r"^\s*(\w+_(?:edge|reset|hold))\s*:\s*assert\s+property")
MODULE = re.compile(r"^\s*module\s+(\w+)")
INSTANCE = re.compile(r"^\s*(\w+)\s+(u_\w+)\s*\(")
PARAMETERS = re.compile(r"^\s*(\w+)\s+#\s*\(\s*$")
NAMED = re.compile(r"^\s*\)\s*(u_\w+)\s*\(")
BLOCK = re.compile(r"\b(begin|end)\b(?:\s*:\s*(\w+))?")
FAILED = re.compile(r"Assertion failed in \S*?\bdut\.(\S+?):")
FORCED = re.compile(r"^gate-fault: \S*?\bdut\.(\S+) held (\w+)", re.MULTILINE)
LANES = re.compile(r"_l(\d+)$")


def read_cases(path):
    cases = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        fields = line.split()
        if len(fields) != 4 or fields[0] not in ("open", "shut", "none"):
            sys.exit(f"gate-faults: {path}:{number}: expected 'FAULT TEST GATES LABELS', got '{line}'")
        fault, test, gates, labels = fields
        cases.append({
            "line": number,
            "fault": fault,
            "test": test,
            "gates": [] if gates == "-" else gates.split(","),
            "labels": [] if labels == "-" else labels.split(","),
        })
    return cases


def read_rtl(files):
    """Return the gate assertions as (module, generate block, label) and the modules that each module's instance
    names may hold."""
    declared = set()
    children = {}
    for path in files:
        module = None
        pending = None
        blocks = []
        for line in pathlib.Path(path).read_text().splitlines():
            code = line.split("//", 1)[0]
            for keyword, name in BLOCK.findall(code):
                if keyword == "begin":
                    blocks.append(name)
                elif blocks:
                    blocks.pop()
            match = MODULE.match(line)
            if match:
                module = match.group(1)
                continue
            match = PARAMETERS.match(line)
            if match:
                pending = match.group(1)
                continue
            match = NAMED.match(line)
            if match and pending:
                children.setdefault((module, match.group(1)), set()).add(pending)
                pending = None
                continue
            match = LABEL.match(line)
            if match:
                generate = next((name for name in reversed(blocks) if name.startswith("g_")), "")
                declared.add((module, generate, match.group(1)))
                continue
            match = INSTANCE.match(line)
            if match and match.group(1) not in ("module", "clock_gate", "assert"):
                children.setdefault((module, match.group(2)), set()).add(match.group(1))
    return declared, children


def module_of(scope, top, children):
    """Name the module and the innermost generate block that hold a scope below the bench's design instance,
    following each instance name from the module that holds it."""
    module = top
    generate = ""
    for part in scope.split(".") if scope else []:
        name = part.split("[", 1)[0]
        if name.startswith("u_"):
            candidates = children.get((module, name), set())
            if len(candidates) != 1:
                return None, ""
            module = next(iter(candidates))
            generate = ""
        elif name.startswith("g_"):
            generate = name
    return module, generate


def bench_of(test, benches):
    """Choose the bench built for the lane count that a case's name ends in, else the default one."""
    match = LANES.search(test)
    return benches.get(int(match.group(1)) if match else None)


def run_case(bench, case, out, period_ns, timeout):
    log = out / f"line{case['line']:03d}.log"
    if bench is None:
        text = f"gate-faults: no bench for the lane count of {case['test']}"
        log.write_text(text + "\n")
        return case, "no bench", text, set(), set(), log
    command = [str(bench), f"+test={case['test']}", f"+period_ns={period_ns}", "+verilator+error+limit+1000000"]
    if case["gates"]:
        command += [f"+gate={','.join(case['gates'])}", f"+fault={case['fault']}"]
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=timeout)
        text = result.stdout
        status = result.returncode
    except subprocess.TimeoutExpired as expired:
        text = (expired.stdout or b"").decode(errors="replace") if isinstance(expired.stdout, bytes) \
            else (expired.stdout or "")
        status = "timeout"
    log.write_text(text)
    fired = set(FAILED.findall(text))
    forced = {gate for gate, fault in FORCED.findall(text) if fault == case["fault"]}
    return case, status, text, fired, forced, log


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bench", required=True, type=pathlib.Path)
    parser.add_argument("--lane-bench", action="append", default=[], metavar="LANES=PATH",
                        help="bench built with another lane count, for the cases whose names end in _lLANES")
    parser.add_argument("--cases", required=True, type=pathlib.Path)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--top", default="ekf_tracker")
    parser.add_argument("--period-ns", default="0.909")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=300)
    parser.add_argument("rtl", nargs="+")
    args = parser.parse_args()

    benches = {None: args.bench}
    for entry in args.lane_bench:
        lanes, _, path = entry.partition("=")
        if not lanes.isdigit() or not path:
            sys.exit(f"gate-faults: expected --lane-bench LANES=PATH, got '{entry}'")
        benches[int(lanes)] = pathlib.Path(path)
    for bench in benches.values():
        if not bench.is_file():
            sys.exit(f"gate-faults: no bench at {bench}")
    cases = read_cases(args.cases)
    declared, children = read_rtl(args.rtl)
    args.out.mkdir(parents=True, exist_ok=True)
    print(f"gate-faults: {len(cases)} runs from {args.cases}, {len(declared)} gate assertions in the RTL")

    # Run every case and judge it
    failures = 0
    shown = set()
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(run_case, bench_of(case["test"], benches), case, args.out, args.period_ns,
                               args.timeout)
                   for case in cases]
        for future in futures:
            case, status, text, fired, forced, log = future.result()
            problems = []
            if status == "timeout":
                problems.append("timed out")
            elif status == "no bench":
                problems.append("no bench was built for its lane count")
            for gate in case["gates"]:
                if gate not in forced:
                    problems.append(f"no instance matched {gate}")
            if case["fault"] == "none":
                if fired:
                    problems.append(f"assertions failed without a fault: {', '.join(sorted(fired))}")
                if status != 0 or "BENCH PASS" not in text:
                    problems.append("the clean run did not pass")
            else:
                for label in case["labels"]:
                    if label not in fired:
                        problems.append(f"{label} did not fail")
            for label in case["labels"]:
                if label in fired:
                    scope, _, name = label.rpartition(".")
                    module, generate = module_of(scope, args.top, children)
                    if module is None:
                        problems.append(f"no single module holds {label}")
                    else:
                        shown.add((module, generate, name))
            where = ",".join(case["gates"]) or "no gate"
            if problems:
                failures += 1
                print(f"FAIL line {case['line']}: {case['fault']} {where} in {case['test']}: {'; '.join(problems)}"
                      f" ({log})")
            else:
                print(f"pass line {case['line']}: {case['fault']} {where} in {case['test']}: "
                      f"{len(case['labels'])} expected, {len(fired)} failed")

    # Require a failing run for every gate assertion
    missing = sorted(declared - shown)
    for module, generate, name in missing:
        print(f"FAIL {'.'.join(part for part in (module, generate, name) if part)} failed in no run")
    print(f"gate-faults: {len(shown & declared)} of {len(declared)} gate assertions seen to fail, "
          f"{failures} of {len(cases)} runs wrong")
    if failures or missing:
        print("gate-faults: FAIL")
        return 1
    print("gate-faults: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
