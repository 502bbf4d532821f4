#!/usr/bin/env python3
# Issue table of the preview solver's shared multipliers

import argparse
import math
import random
import sys
from pathlib import Path

MULTIPLIERS = 6
# A result is written two cycles after its last issue, and is an operand from the third
RESULT_GAP = 3
STEP_BITS = 5

FRAME_INPUTS = ["pr", "pi", "qr", "qi"]
FRAME_TEMPS = ["a0r", "a0i", "a1r", "a1i", "a2r", "a2i", "gr", "gi"]
QUARTIC_NAMES = ["K0r", "K0i", "K1r", "K1i", "K2r", "K2i", "K3r", "K3i", "K4r", "K4i",
                 "L0r", "L0i", "L1r", "L1i", "L2r", "L2i", "L3r", "L3i", "L4r", "L4i"]
COVARIANCE_NAMES = ["C11", "C22", "C33", "C12", "C13"]
COVARIANCE_INDEX = [(0, 0), (1, 1), (2, 2), (0, 1), (0, 2)]
QUARTIC_SUMS = ["e1y", "e1x", "e2", "e3"]
STOKES_INDEX = {(0, 0): 0, (1, 1): 1, (2, 2): 2, (0, 1): 3, (0, 2): 4, (1, 2): 5}


def row(b, j):
    return f"r{b}{j}"


def term(coefficient, a, x, y=None, y_sign=1):
    return (coefficient, a, x, y, y_sign)


def frame_chains():
    """Chains of the frame program: Stokes rows and the y1 terms, then the quartic terms."""
    pr, pi, qr, qi = FRAME_INPUTS
    chains = {
        row(0, 0): [term(1, pr, pr), term(1, pi, pi), term(-1, qr, qr), term(-1, qi, qi)],
        row(0, 1): [term(-2, pr, qr), term(2, pi, qi)],
        row(0, 2): [term(-2, pr, qi), term(-2, pi, qr)],
        row(1, 0): [term(2, pr, qr), term(2, pi, qi)],
        row(1, 1): [term(1, pr, pr), term(-1, pi, pi), term(-1, qr, qr), term(1, qi, qi)],
        row(1, 2): [term(2, pr, pi), term(-2, qr, qi)],
        row(2, 0): [term(2, pr, qi), term(-2, pi, qr)],
        row(2, 1): [term(-2, pr, pi), term(-2, qr, qi)],
        row(2, 2): [term(1, pr, pr), term(-1, pi, pi), term(1, qr, qr), term(-1, qi, qi)],
        "a0r": [term(1, pr, pr), term(-1, pi, pi)],
        "a0i": [term(2, pr, pi)],
        "a1r": [term(-2, pr, qr), term(-2, pi, qi)],
        "a1i": [term(2, pr, qi), term(-2, pi, qr)],
        "a2r": [term(1, qr, qr), term(-1, qi, qi)],
        "a2i": [term(-2, qr, qi)],
        "gr": [term(-1, pr, qr), term(1, pi, qi)],
        "gi": [term(-1, pr, qi), term(-1, pi, qr)],
    }
    g1 = row(0, 0)
    chains.update({
        "K0r": [term(1, "a0r", "a0r"), term(-1, "a0i", "a0i")],
        "K0i": [term(2, "a0r", "a0i")],
        "K1r": [term(2, "a0r", "a1r"), term(-2, "a0i", "a1i")],
        "K1i": [term(2, "a0r", "a1i"), term(2, "a0i", "a1r")],
        "K2r": [term(1, "a1r", "a1r"), term(-1, "a1i", "a1i"), term(2, "a0r", "a2r"), term(-2, "a0i", "a2i")],
        "K2i": [term(2, "a1r", "a1i"), term(2, "a0r", "a2i"), term(2, "a0i", "a2r")],
        "K3r": [term(2, "a1r", "a2r"), term(-2, "a1i", "a2i")],
        "K3i": [term(2, "a1r", "a2i"), term(2, "a1i", "a2r")],
        "K4r": [term(1, "a2r", "a2r"), term(-1, "a2i", "a2i")],
        "K4i": [term(2, "a2r", "a2i")],
        "L0r": [term(-1, "a0r", "gr"), term(1, "a0i", "gi")],
        "L0i": [term(-1, "a0r", "gi"), term(-1, "a0i", "gr")],
        "L1r": [term(1, "a0r", g1), term(-1, "a1r", "gr"), term(1, "a1i", "gi")],
        "L1i": [term(1, "a0i", g1), term(-1, "a1r", "gi"), term(-1, "a1i", "gr")],
        "L2r": [term(1, "a0r", "gr"), term(1, "a0i", "gi"), term(1, "a1r", g1), term(-1, "a2r", "gr"),
                term(1, "a2i", "gi")],
        "L2i": [term(-1, "a0r", "gi"), term(1, "a0i", "gr"), term(1, "a1i", g1), term(-1, "a2r", "gi"),
                term(-1, "a2i", "gr")],
        "L3r": [term(1, "a1r", "gr"), term(1, "a1i", "gi"), term(1, "a2r", g1)],
        "L3i": [term(-1, "a1r", "gi"), term(1, "a1i", "gr"), term(1, "a2i", g1)],
        "L4r": [term(1, "a2r", "gr"), term(1, "a2i", "gi")],
        "L4i": [term(-1, "a2r", "gi"), term(1, "a2i", "gr")],
    })
    return chains


def block_chains():
    """Chains of the block program.

    The coefficient sums pair up, E_(4-n) = +-E_n and so on, so each quartic sum takes five
    products against the paired moments u1 = m4r + m0r, u2 = m3r - m1r, u3 = m4i - m0i,
    u4 = m3i + m1i and u5 = m2r. The coefficient is formed from two quartic terms.
    """
    chains = {}
    for b in range(3):
        for i in range(3):
            chains[f"v{b}{i}"] = [term(1, f"c{STOKES_INDEX[min(i, j), max(i, j)]}", row(b, j)) for j in range(3)]
    for name, (a, b) in zip(COVARIANCE_NAMES, COVARIANCE_INDEX):
        chains[name] = [term(1, f"v{b}{i}", row(a, i)) for i in range(3)]
    chains["e1x"] = [term(-1, "u1", "K0r", "K4r", 1), term(-1, "u2", "K1r", "K3r", -1), term(-2, "u5", "K2r"),
                     term(1, "u3", "K0i", "K4i", -1), term(1, "u4", "K1i", "K3i", 1)]
    chains["e1y"] = [term(-1, "u3", "K0r", "K4r", -1), term(-1, "u4", "K1r", "K3r", 1), term(-1, "u1", "K0i", "K4i", 1),
                     term(-1, "u2", "K1i", "K3i", -1), term(-2, "u5", "K2i")]
    chains["e2"] = [term(1, "u3", "L0r", "L4r", -1), term(1, "u4", "L1r", "L3r", 1), term(1, "u1", "L0i", "L4i", 1),
                    term(1, "u2", "L1i", "L3i", -1), term(2, "u5", "L2i")]
    chains["e3"] = [term(-1, "u1", "L0r", "L4r", 1), term(-1, "u2", "L1r", "L3r", -1), term(-2, "u5", "L2r"),
                    term(1, "u3", "L0i", "L4i", -1), term(1, "u4", "L1i", "L3i", 1)]
    return chains


def storage(name):
    """Register that holds a value, as it is named in the engine."""
    if name in FRAME_INPUTS:
        return f"frame_inputs[{FRAME_INPUTS.index(name)}]"
    if name in FRAME_TEMPS:
        return f"terms[{FRAME_TEMPS.index(name)}]"
    if name.startswith("v"):
        return f"terms[{3 * int(name[1]) + int(name[2])}]"
    if name.startswith("r"):
        return f"rows[{3 * int(name[1]) + int(name[2])}]"
    if name in QUARTIC_NAMES:
        return f"quartic[{QUARTIC_NAMES.index(name)}]"
    if name.startswith("c"):
        return f"stokes[{int(name[1])}]"
    if name.startswith("u"):
        return f"moments[{int(name[1]) - 1}]"
    if name in COVARIANCE_NAMES:
        return f"covariance[{COVARIANCE_NAMES.index(name)}]"
    if name in QUARTIC_SUMS:
        return f"sums[{QUARTIC_SUMS.index(name)}]"
    raise KeyError(name)


def simulate(chains, assign, priority, multipliers):
    """List-schedule one program; returns the issue table and the last step of each chain."""
    queues = {m: sorted((c for c in chains if assign[c] == m), key=lambda c: priority[c]) for m in range(multipliers)}
    current = {m: None for m in range(multipliers)}
    left = {}
    finish = {}
    table = {}
    step = 0

    def ready(t):
        return all(d not in chains or (d in finish and finish[d] + RESULT_GAP <= step) for d in (t[1], t[2], t[3]))

    # a chain starts only once every chain that it reads has issued its last product
    def scheduled(name):
        return all(d not in chains or d in finish for t in chains[name] for d in (t[1], t[2], t[3]))

    while any(queues.values()) or any(c is not None for c in current.values()):
        for m in range(multipliers):
            if current[m] is None or len(left[current[m]]) == len(chains[current[m]]):
                # take a queued chain that can start now in place of one that has not started
                waiting = ([current[m]] if current[m] is not None else []) + queues[m]
                for name in waiting:
                    if scheduled(name) and any(ready(t) for t in chains[name]):
                        if current[m] is not None and current[m] != name:
                            queues[m].append(current[m])
                        if name in queues[m]:
                            queues[m].remove(name)
                        current[m] = name
                        left.setdefault(name, list(chains[name]))
                        break
                else:
                    startable = [name for name in queues[m] if scheduled(name)]
                    if current[m] is None and startable:
                        current[m] = startable[0]
                        queues[m].remove(current[m])
                        left[current[m]] = list(chains[current[m]])
                queues[m].sort(key=lambda c: priority[c])
            name = current[m]
            if name is None:
                continue
            for t in left[name]:
                if ready(t):
                    first = len(left[name]) == len(chains[name])
                    left[name].remove(t)
                    last = not left[name]
                    table[step, m] = (name, t, first, last)
                    if last:
                        finish[name] = step
                        current[m] = None
                    break
        step += 1
        if step > 200:
            raise RuntimeError("schedule does not converge")
    return table, finish


def sources(tables, multipliers):
    """Distinct operand registers of each multiplier's three inputs."""
    used = [[set(), set(), set()] for _ in range(multipliers)]
    for table in tables:
        for (step, m), (name, t, first, last) in table.items():
            used[m][0].add(storage(t[1]))
            used[m][1].add(storage(t[2]))
            if t[3] is not None:
                used[m][2].add(storage(t[3]))
    return used


def cost(frame, block, multipliers, weights):
    frame_table, frame_finish = frame
    block_table, block_finish = block
    used = sources([frame_table, block_table], multipliers)
    inputs = sum(len(a) + len(x) + len(y) for a, x, y in used)
    return (weights[0] * max(frame_finish.values()) + weights[1] * max(block_finish.values())
            + weights[2] * inputs), inputs


def search(multipliers, iterations, seed, weights):
    rng = random.Random(seed)
    programs = [frame_chains(), block_chains()]
    assign = [{c: rng.randrange(multipliers) for c in p} for p in programs]
    priority = [{c: rng.random() for c in p} for p in programs]

    def evaluate():
        results = [simulate(p, a, q, multipliers) for p, a, q in zip(programs, assign, priority)]
        return results, cost(results[0], results[1], multipliers, weights)

    results, (best_cost, _) = evaluate()
    best = (results, [dict(a) for a in assign], [dict(q) for q in priority])
    current_cost = best_cost
    for k in range(iterations):
        temperature = 2.0 * (1 - k / iterations) + 0.01
        p = rng.randrange(2)
        chain = rng.choice(list(programs[p]))
        if rng.random() < 0.5:
            saved = ("assign", p, chain, assign[p][chain])
            assign[p][chain] = rng.randrange(multipliers)
        else:
            saved = ("priority", p, chain, priority[p][chain])
            priority[p][chain] = rng.random()
        results, (value, _) = evaluate()
        if value <= current_cost or rng.random() < math.exp((current_cost - value) / temperature):
            current_cost = value
            if value < best_cost:
                best_cost = value
                best = (results, [dict(a) for a in assign], [dict(q) for q in priority])
        else:
            kind, p, chain, old = saved
            (assign if kind == "assign" else priority)[p][chain] = old
    return best


def emit(results, multipliers, seed):
    frame_table, frame_finish = results[0]
    block_table, block_finish = results[1]
    frame_steps = max(frame_finish.values()) + 1
    block_steps = max(block_finish.values()) + 1
    lines = [
        f"// Preview issue table, written by scripts/preview_schedule.py (seed {seed})",
        "module preview_schedule (",
        "  input  logic               issue_valid,",
        "  input  logic               issue_block,",
        f"  input  logic [{STEP_BITS - 1}:0]         issue_step,",
        "  input  logic               write_valid,",
        "  input  logic               write_block,",
        f"  input  logic [{STEP_BITS - 1}:0]         write_step,",
        "  input  logic signed [15:0] frame_inputs [4],",
        "  input  logic signed [17:0] stokes [6],",
        "  input  logic signed [18:0] moments [5],",
        "  input  logic signed [17:0] rows [9],",
        "  input  logic signed [17:0] quartic [20],",
        "  input  logic signed [18:0] terms [9],",
        f"  output logic signed [18:0] operand_a [{multipliers}],",
        f"  output logic signed [17:0] operand_x [{multipliers}],",
        f"  output logic signed [17:0] operand_y [{multipliers}],",
        f"  output logic [4:0]         control [{multipliers}],",
        "  output logic [8:0]         load_rows,",
        "  output logic [19:0]        load_quartic,",
        "  output logic [8:0]         load_terms,",
        "  output logic [4:0]         load_covariance,",
        "  output logic [3:0]         load_sums,",
        f"  output logic [2:0]         source_rows [9],",
        f"  output logic [2:0]         source_quartic [20],",
        f"  output logic [2:0]         source_terms [9],",
        f"  output logic [2:0]         source_covariance [5],",
        f"  output logic [2:0]         source_sums [4],",
        f"  output logic [{STEP_BITS - 1}:0]         frame_last,",
        f"  output logic [{STEP_BITS - 1}:0]         block_last",
        ");",
        "",
        f"  assign frame_last = {STEP_BITS}'d{frame_steps - 1};",
        f"  assign block_last = {STEP_BITS}'d{block_steps - 1};",
        "",
        "  // Control holds valid, first, negate, double and subtract_y",
        "  always_comb begin",
        f"    for (int m = 0; m < {multipliers}; m++) begin",
        "      operand_a[m] = '0;",
        "      operand_x[m] = '0;",
        "      operand_y[m] = '0;",
        "      control[m] = '0;",
        "    end",
        "    if (issue_valid) begin",
        "      case ({issue_block, issue_step})",
    ]

    def width_a(name):
        return f"19'({storage(name)})"

    def width_x(name):
        text = storage(name)
        return f"18'({text})" if text.startswith(("frame_inputs", "terms")) else text

    for block, table, steps in ((0, frame_table, frame_steps), (1, block_table, block_steps)):
        for step in range(steps):
            lines.append(f"        {{1'b{block}, {STEP_BITS}'d{step}}}: begin")
            for m in range(multipliers):
                if (step, m) not in table:
                    continue
                name, (coefficient, a, x, y, y_sign), first, last = table[step, m]
                negate = int(coefficient < 0)
                double = int(abs(coefficient) == 2)
                subtract = int(y is not None and y_sign < 0)
                lines.append(f"          operand_a[{m}] = {width_a(a)};")
                lines.append(f"          operand_x[{m}] = {width_x(x)};")
                if y is not None:
                    lines.append(f"          operand_y[{m}] = {storage(y)};")
                lines.append(f"          control[{m}] = 5'b1{int(first)}{negate}{double}{subtract};")
            lines.append("        end")
    lines += ["        default: begin", "        end", "      endcase", "    end", "  end", ""]

    # loads, decoded from the step of the last issue two cycles before
    groups = {"rows": 9, "quartic": 20, "terms": 9, "covariance": 5, "sums": 4}
    loads = {g: [[] for _ in range(n)] for g, n in groups.items()}
    for block, (table, finish) in enumerate(results):
        for name, step in finish.items():
            m = next(mm for (s, mm), entry in table.items() if s == step and entry[0] == name)
            group, index = storage(name)[:-1].split("[")
            loads[group][int(index)].append((block, step, m))
    lines += ["  // Write each result from the multiplier that ends its chain"]
    for group, registers in loads.items():
        for index, entries in enumerate(registers):
            terms = [f"(write_block == 1'b{block} && write_step == {STEP_BITS}'d{step})" for block, step, m in entries]
            if not terms:
                lines.append(f"  assign load_{group}[{index}] = 1'b0;")
            else:
                lines.append(f"  assign load_{group}[{index}] = write_valid && {' || '.join(terms) if len(terms) == 1 else '(' + ' || '.join(terms) + ')'};")
            sources_used = sorted({(block, m) for block, step, m in entries})
            if len({m for block, m in sources_used}) > 1:
                frame_source = next(m for block, m in sources_used if block == 0)
                block_source = next(m for block, m in sources_used if block == 1)
                lines.append(f"  assign source_{group}[{index}] = write_block ? 3'd{block_source} : 3'd{frame_source};")
            else:
                lines.append(f"  assign source_{group}[{index}] = 3'd{sources_used[0][1] if sources_used else 0};")
    lines += ["", "endmodule"]
    return "\n".join(lines) + "\n", frame_steps, block_steps


def main():
    parser = argparse.ArgumentParser(description="Schedule the preview solve on shared multipliers.")
    parser.add_argument("--multipliers", type=int, default=MULTIPLIERS)
    parser.add_argument("--iterations", type=int, default=40000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--output", type=Path)
    arguments = parser.parse_args()

    weights = (1.0, 2.0, 0.05)
    print(f"schedule: {arguments.multipliers} multipliers, {arguments.iterations} trials, seed {arguments.seed}",
          file=sys.stderr)
    results, assign, priority = search(arguments.multipliers, arguments.iterations, arguments.seed, weights)
    text, frame_steps, block_steps = emit(results, arguments.multipliers, arguments.seed)
    used = sources([results[0][0], results[1][0]], arguments.multipliers)
    for m, (a, x, y) in enumerate(used):
        print(f"schedule: multiplier {m}: {len(a)} a, {len(x)} x, {len(y)} y inputs", file=sys.stderr)
    print(f"schedule: frame program {frame_steps} steps, block program {block_steps} steps", file=sys.stderr)
    if arguments.output:
        arguments.output.write_text(text)
        print(f"schedule: wrote {arguments.output}", file=sys.stderr)


if __name__ == "__main__":
    main()
