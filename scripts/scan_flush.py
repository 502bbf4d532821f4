#!/usr/bin/env python3
# Scan shift check of a netlist

import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist  # noqa: E402

SCAN_FLOP = re.compile(r"^SDFH\w*_ASAP7_75t_(L|R|SL)$")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_(L|R|SL)$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_(L|R|SL)$")
PLAIN_FLOP = re.compile(r"^(DFF|DHL|DLL|SDFL)\w*_ASAP7_75t_(L|R|SL)$")

# Spare flops for metal-only fixes, which stay off the chains
SPARE_PREFIX = "spare_"
VT_SUFFIX = re.compile(r"_ASAP7_75t_R\b")

# Cycles shifted beyond the longest chain, which are compared bit by bit
MARGIN = 64

start_time = time.monotonic()


def say(message):
    print(f"[{time.monotonic() - start_time:7.1f} s] {message}", flush=True)


class TraceError(Exception):
    pass


class Chain:
    def __init__(self, index):
        self.index = index
        self.length = 0
        self.own = 0
        self.inverters = 0
        self.parity = 0
        self.blocks = []
        self.error = None


class Level:
    def __init__(self, module, blocks):
        self.module = module
        self.spares = []
        self.blocks = blocks
        self.alias = {}
        for left, right in module.assigns:
            for target, source in zip(left, right):
                self.join(target, source)

        # Index the loads that can carry a chain, and the outputs they lead to
        self.loads = {}
        self.flops = []
        self.block_outputs = {}
        for instance in module.instances:
            master = instance.master
            if SCAN_FLOP.match(master):
                self.flops.append(instance)
                self.add_load(instance.pins.get("SI", []), ("flop", instance, 0))
            elif BUFFER.match(master) or INVERTER.match(master):
                inverting = 1 if INVERTER.match(master) else 0
                self.add_load(instance.pins.get("A", []), ("cell", instance, inverting))
            elif master in blocks:
                block = blocks[master]
                inputs = instance.pins.get("scan_in", [])
                outputs = instance.pins.get("scan_out", [])
                if len(inputs) != len(block.chains) or len(outputs) != len(block.chains):
                    raise TraceError(f"{instance.name}: scan ports do not match the {master} netlist")
                for order, bit in enumerate(netlist.port_bits(block.module, "scan_in")):
                    chain = int(re.search(r"\[(\d+)\]$", bit).group(1)) if "[" in bit else 0
                    self.add_load([inputs[order]], ("block", instance, chain))
                    self.block_outputs[(instance.name, chain)] = self.net(outputs[order])

        inputs = netlist.port_bits(module, "scan_in")
        outputs = netlist.port_bits(module, "scan_out")
        self.inputs = {}
        self.ends = {}
        for bit in inputs:
            self.inputs[int(re.search(r"(\d+)\]$", bit).group(1)) if "[" in bit else 0] = self.net(bit)
        for bit in outputs:
            self.ends[self.net(bit)] = int(re.search(r"(\d+)\]$", bit).group(1)) if "[" in bit else 0
        self.chains = []

    def join(self, first, second):
        first = self.net(first)
        second = self.net(second)
        if first != second:
            self.alias[first] = second

    def net(self, name):
        while name in self.alias:
            name = self.alias[name]
        return name

    def add_load(self, bits, load):
        if len(bits) == 1:
            self.loads.setdefault(self.net(bits[0]), []).append(load)

    # Find the chain loads reached from a net through buffers and inverters
    def follow(self, start):
        sinks = []
        stack = [(start, 0)]
        visited = set()
        while stack:
            net, inverted = stack.pop()
            if net in visited:
                continue
            visited.add(net)
            if net in self.ends:
                sinks.append(("port", self.ends[net], inverted))
            for kind, instance, detail in self.loads.get(net, []):
                if kind == "cell":
                    outputs = instance.pins.get("Y", [])
                    if len(outputs) == 1:
                        stack.append((self.net(outputs[0]), inverted ^ detail))
                else:
                    sinks.append((kind, (instance, detail), inverted))
        return sinks

    def trace(self, index):
        chain = Chain(index)
        net = self.inputs[index]
        visited = set()
        while True:
            sinks = self.follow(net)
            if len(sinks) != 1:
                names = ", ".join(describe(sink) for sink in sinks) or "nothing"
                raise TraceError(f"chain {index}: after {chain.length} flops the net {net} reaches {names}")
            kind, target, inverted = sinks[0]
            chain.inverters += inverted
            chain.parity ^= inverted
            if kind == "port":
                if target != index:
                    raise TraceError(f"chain {index} ends at scan_out[{target}]")
                break
            instance, detail = target
            if instance.name in visited and kind == "flop":
                raise TraceError(f"chain {index} passes {instance.name} twice")
            if kind == "flop":
                visited.add(instance.name)
                chain.length += 1
                chain.own += 1
                chain.parity ^= 1
                outputs = instance.pins.get("QN", [])
                if len(outputs) != 1:
                    raise TraceError(f"chain {index}: {instance.name} drives nothing")
                net = self.net(outputs[0])
            else:
                key = (instance.name, detail)
                if key in visited:
                    raise TraceError(f"chain {index} passes {instance.name} chain {detail} twice")
                visited.add(key)
                inner = self.blocks[instance.master].chains[detail]
                chain.length += inner.length
                chain.parity ^= inner.parity
                chain.blocks.append(f"{instance.name}:{detail}")
                net = self.block_outputs[key]
        chain.flops = visited
        return chain


def describe(sink):
    kind, target, inverted = sink
    if kind == "port":
        return f"scan_out[{target}]"
    instance, detail = target
    return f"{instance.name} ({instance.master})" if kind == "flop" else f"{instance.name} scan_in[{detail}]"


def trace_level(module, blocks):
    level = Level(module, blocks)
    failures = []
    for index in sorted(level.inputs):
        try:
            chain = level.trace(index)
        except TraceError as error:
            chain = Chain(index)
            chain.error = str(error)
            chain.flops = set()
            failures.append(chain.error)
        level.chains.append(chain)

    # Every scan flop and every block chain lies on exactly one chain
    reached = set()
    for chain in level.chains:
        reached |= chain.flops
    loose = [flop.name for flop in level.flops if flop.name not in reached]
    if loose and not failures:
        failures.append(f"{len(loose)} scan flops lie on no chain, for example {loose[0]}")
    for instance in module.instances:
        if instance.master in blocks:
            for detail in range(len(blocks[instance.master].chains)):
                if (instance.name, detail) not in reached and not failures:
                    failures.append(f"chain {detail} of {instance.name} is not on a chain of {module.name}")
    plain = [instance.name for instance in module.instances if PLAIN_FLOP.match(instance.master)]
    level.spares = [name for name in plain if name.startswith(SPARE_PREFIX)]
    plain = [name for name in plain if not name.startswith(SPARE_PREFIX)]
    if plain:
        failures.append(f"{len(plain)} registers have no scan twin, for example {plain[0]}")
    level.failures = failures
    return level


def report_trace(level):
    say(f"{level.module.name}: {len(level.flops)} scan flops of its own, {len(level.chains)} chains, "
        f"{len(level.spares)} spare flops off the chains")
    for chain in level.chains:
        if chain.error:
            say(f"  chain {chain.index}: broken, {chain.error}")
            continue
        inside = f", through {', '.join(chain.blocks)}" if chain.blocks else ""
        say(f"  chain {chain.index}: length {chain.length}, {chain.own} flops of its own, "
            f"{chain.inverters} inverters, parity {chain.parity}{inside}")
    for failure in level.failures:
        say(f"  ERROR {failure}")


def copy_netlist(source, target):
    target.parent.mkdir(parents=True, exist_ok=True)
    shutil.copyfile(source, target)
    say(f"copied {source} to {target}")
    return target


# Give every threshold flavour its own copy of the kit's models, which the kit ships for RVT only, with the
# project's own models in place of the kit's scan flops and clock gates
def cell_library(kit, models, folder):
    folder.mkdir(parents=True, exist_ok=True)
    sources = sorted(kit.glob("asap7sc7p5t_*.v")) + [kit / "empty.v"]
    if len(sources) < 6:
        raise SystemExit(f"scan: the kit's cell models are missing from {kit}")
    own = models.read_text()
    replaced = re.findall(r"^module\s+(\w+)", own, re.MULTILINE)
    kit_text = "\n".join(source.read_text() for source in sources)
    for name in replaced:
        kit_text, count = re.subn(rf"^module\s+{name}\b.*?^endmodule\b", "", kit_text, flags=re.MULTILINE | re.DOTALL)
        if count != 1:
            raise SystemExit(f"scan: the kit defines {name} {count} times")
    files = []
    for flavour in ("R", "L", "SL"):
        target = folder / f"cells_{flavour}.v"
        with open(target, "w") as out:
            out.write(f"// generated by scripts/scan_flush.py from {kit} and {models}, do not edit\n")
            out.write(VT_SUFFIX.sub(f"_ASAP7_75t_{flavour}", kit_text))
            out.write("\n`resetall\n")
            out.write(VT_SUFFIX.sub(f"_ASAP7_75t_{flavour}", own))
        files.append(target)
    return files


def run(command, log):
    say(f"running {command[0]}, log {log}")
    with open(log, "w") as handle:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        lines = []
        for line in process.stdout:
            handle.write(line)
            lines.append(line.rstrip("\n"))
            if line.startswith("scan:"):
                say(line.rstrip())
        process.wait()
    return process.returncode, lines


def main():
    parser = argparse.ArgumentParser(description="Shift patterns through every scan chain of a netlist.")
    parser.add_argument("level", choices=["ekf_lane", "ekf_tracker", "ekf_tracker8"])
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--lane-netlist", type=Path, help="the lane's netlist, for a top")
    parser.add_argument("--chains", type=int, help="the number of chains that the level must have")
    parser.add_argument("--build", type=Path, default=Path("build/checks"))
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--macro", type=Path, default=Path("rtl/macros/fakeregfile_64x64.v"))
    parser.add_argument("--bench", type=Path, default=Path("tests/scan/scan_flush_tb.sv"))
    parser.add_argument("--models", type=Path, default=Path("tests/scan/scan_cells.v"))
    arguments = parser.parse_args()

    kit = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
    folder = arguments.build / f"scan_{arguments.level}"
    say(f"scan-flush {arguments.level}: work in {folder}")

    # Copy the netlists so that a flow run can't change them underneath
    sources = []
    blocks = {}
    top = arguments.level != "ekf_lane"
    try:
        if top:
            if arguments.lane_netlist is None:
                raise SystemExit("scan: a top needs --lane-netlist")
            lane_copy = copy_netlist(arguments.lane_netlist, folder / "ekf_lane.v")
            lane_modules = netlist.read(lane_copy)
            if "ekf_lane" not in lane_modules:
                raise ValueError(f"{lane_copy} has no module ekf_lane")
            lane = trace_level(lane_modules["ekf_lane"], {})
            report_trace(lane)
            blocks["ekf_lane"] = lane
            sources.append(lane_copy)
        copy = copy_netlist(arguments.netlist, folder / f"{arguments.level}.v")
        modules = netlist.read(copy)
    except (OSError, ValueError) as error:
        say(f"ERROR {error}")
        say(f"scan-flush {arguments.level}: FAIL")
        return 1
    sources.append(copy)
    if arguments.level not in modules:
        say(f"ERROR {copy} has no module {arguments.level}")
        say(f"scan-flush {arguments.level}: FAIL")
        return 1

    # Trace each chain from scan_in to scan_out
    say("tracing the chains")
    level = trace_level(modules[arguments.level], blocks)
    report_trace(level)
    failures = [f"trace: {failure}" for block in blocks.values() for failure in block.failures]
    failures += [f"trace: {failure}" for failure in level.failures]
    if arguments.chains is not None and len(level.chains) != arguments.chains:
        failures.append(f"trace: {len(level.chains)} chains, {arguments.chains} expected")

    # Build the simulation
    total = len(level.flops)
    for instance in level.module.instances:
        if instance.master in blocks:
            total += len(blocks[instance.master].flops)
    longest = max((chain.length for chain in level.chains if not chain.error), default=total)
    cycles = longest + MARGIN if not failures else total + MARGIN
    libraries = cell_library(kit, arguments.models, folder / "cells")
    build = folder / "verilator"

    # Compile the model unoptimized, which takes a fifth of the time, because the run itself is short
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--x-assign", "unique", "--x-initial", "unique", "-j", str(arguments.threads),
               "--top-module", "scan_flush_tb", "-Mdir", str(build), "-o", "scan_flush_tb",
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0"]
    if top:
        command += [f"-DSCAN_TOP={arguments.level}", f"-DSCAN_CHAINS={len(level.chains)}"]
    command += [str(arguments.bench), str(arguments.macro)] + [str(source) for source in sources]
    for library in libraries:
        command += ["-v", str(library)]
    build.mkdir(parents=True, exist_ok=True)
    status, lines = run(command, folder / "build.log")
    if status != 0:
        say("\n".join(lines[-20:]))
        say(f"ERROR the simulation did not build (exit {status})")
        say(f"scan-flush {arguments.level}: FAIL")
        return 1

    # Shift the patterns
    say(f"shifting {cycles} cycles a pass through {len(level.chains)} chains")
    status, lines = run([str(build / "scan_flush_tb"), f"+cycles={cycles}", f"+seed={arguments.seed}",
                         "+verilator+rand+reset+2", f"+verilator+seed+{arguments.seed}"],
                        folder / "simulation.log")
    if status != 0:
        failures.append(f"simulation: exit {status}")
    if not any(line.startswith("scan: SIMULATION PASS") for line in lines):
        failures.append("simulation: no pass line")
    measured = {}
    for line in lines:
        match = re.match(r"scan: chain (\d+) length (\d+) parity (\d+) mismatches (\d+)", line)
        if match:
            measured[int(match.group(1))] = (int(match.group(2)), int(match.group(3)))

    # Hold the simulated chains to the traced ones
    print()
    print(f"{'chain':>5}  {'traced':>7}  {'parity':>6}  {'shifted':>7}  {'parity':>6}  result")
    for chain in level.chains:
        shifted = measured.get(chain.index)
        traced = (chain.length, chain.parity) if not chain.error else None
        result = "pass" if shifted is not None and shifted == traced else "FAIL"
        if result == "FAIL":
            failures.append(f"chain {chain.index}: traced {traced}, shifted {shifted}")
        print(f"{chain.index:>5}  {traced[0] if traced else '-':>7}  {traced[1] if traced else '-':>6}  "
              f"{shifted[0] if shifted else '-':>7}  {shifted[1] if shifted else '-':>6}  {result}")
    print()
    for failure in failures:
        say(f"ERROR {failure}")
    verdict = "PASS" if not failures else "FAIL"
    say(f"scan-flush {arguments.level}: {verdict}, {len(level.chains)} chains, longest {longest}")
    return 0 if not failures else 1


if __name__ == "__main__":
    sys.exit(main())
