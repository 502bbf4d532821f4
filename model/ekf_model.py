#!/usr/bin/env python3
# Ambanja-EKF reference model

import argparse
import json
import math
import os
import sys

RESET_MIN_CYCLES = 8
READY_DELAY = 80
READ_GUARD = 16

# Issue timing at the pins. A block issues ISSUE_DELAY cycles after its last symbol, a previewed block
# PREVIEW_ISSUE_DELAY (P) cycles after it, or one cycle after the previous state word when that is later.
# Its state word follows the issue start by WORD_DELAY cycles plus its length. When a previewed block's two
# terms are equal and its preview fires, its preview pass takes the matrix update first, and the previous
# block's state word leaves one cycle late.
ISSUE_DELAY = 5
PREVIEW_ISSUE_DELAY = {6: 45, 7: 46, 8: 46}
WORD_DELAY = {6: 29, 7: 30, 8: 30}
ISSUE_LATENCY = {lanes: ISSUE_DELAY + delay for lanes, delay in WORD_DELAY.items()}
LOOP_LATENCY = {lanes: 1 + delay for lanes, delay in WORD_DELAY.items()}

# Acceptance floor F, from bank reuse behind a previewed block: 2F >= P + 59 + D + L
ACCEPT_MARGIN = 32
SHORT_BLOCK_FLOOR = {6: 68, 7: 69, 8: 69}

# Reads must wait for every counter of the blocks before them
SETTLE_CYCLES = 150 + PREVIEW_ISSUE_DELAY[8] - ISSUE_DELAY
WORD_SETTLE = 52

REG_BLOCK_LEN = 0x00
REG_LANE_EN = 0x01
REG_ALPHA = 0x02
REG_PROC_NOISE = 0x04
REG_DET_FLOOR = 0x05
REG_P_CLAMP = 0x06
REG_PREVIEW_LIMIT = 0x07
REG_STATUS = 0x10
REG_BLOCK_COUNT = 0x11
REG_DROP_COUNT = 0x12
REG_HOLD_COUNT = 0x13
REG_CLAMP_COUNT = 0x14
REG_PREVIEW_COUNT = 0x15
REG_LANE_BLOCKS = 0x20
REG_LANE_DROPS = 0x30

OP_WRITE = 0x01
OP_READ = 0x02

RESET_REGISTERS = {
    REG_BLOCK_LEN: 64,
    REG_LANE_EN: 0xFF,
    REG_ALPHA: 4,
    REG_PROC_NOISE: 0x001E_4000,
    REG_DET_FLOOR: 16,
    REG_P_CLAMP: 8,
    REG_PREVIEW_LIMIT: 16_137_600,
}

WEIGHT_MANTISSA = (14, 12, 10, 9)
VAR_INIT = 0x0001_0000
CONTRIBUTION_SHIFT = 6
LANE_SUM_BITS = 29
UNITY = 1 << 14


class ModelError(Exception):
    pass


# Integer helpers

def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return min(max(value, low), high)


def fits(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


def msb(value):
    return value.bit_length() - 1


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def shift(value, amount):
    return value << amount if amount >= 0 else value >> -amount


def rnd(value):
    return (value + 32) >> 6


def rnd16(value):
    return saturate((value + (1 << 15)) >> 16, 16)


# Lane datapath

def unpack_symbol(word):
    return tuple(signed(word >> (8 * index), 8) for index in range(4))


def jm_elements(p, q):
    pr, pi = p
    qr, qi = q
    return (pr, pi, saturate(-qr, 16), qi, qr, qi, pr, saturate(-pi, 16))


def jm_word(p, q):
    word = 0
    for index, element in enumerate(jm_elements(p, q)):
        word |= (element & 0xFFFF) << (16 * index)
    return word


def derotate(jm, x):
    j11r, j11i, j12r, j12i, j21r, j21i, j22r, j22i = jm
    x1r, x1i, x2r, x2i = x
    sums = (
        j11r * x1r - j11i * x1i + j12r * x2r - j12i * x2i,
        j11r * x1i + j11i * x1r + j12r * x2i + j12i * x2r,
        j21r * x1r - j21i * x1i + j22r * x2r - j22i * x2i,
        j21r * x1i + j21i * x1r + j22r * x2i + j22i * x2r,
    )
    return tuple(saturate((s + 2048) >> 12, 12) for s in sums)


def slice(component):
    level = min(max(component >> 6, -4), 3)
    return level, component - (64 * level + 32)


def point(level_real, level_imag):
    return 8 * (level_real + 4) + (level_imag + 4)


def weight(variance):
    log = msb(variance | 1)
    fraction = ((variance << 2) >> log) & 3
    return WEIGHT_MANTISSA[fraction], min(max(log - 12, 0), 15)


def variance_update(variance, error, alpha):
    return variance - (variance >> alpha) + (((error * error) << 8) >> alpha)


def jacobian_rows(y):
    a1, b1, a2, b2 = y
    return (
        (-b1, -b2, a2),
        (a1, a2, b2),
        (b2, -b1, -a1),
        (-a2, a1, -b1),
    )


def lane_symbol_contribution(y, errors, weights):
    """Nine contributions (A11, A22, A33, A12, A13, A23, B1, B2, B3) of one symbol."""
    total = [0] * 9
    pairs = ((0, 0), (1, 1), (2, 2), (0, 1), (0, 2), (1, 2))
    for row, error, (mantissa, weight_shift) in zip(jacobian_rows(y), errors, weights):
        total_shift = weight_shift + CONTRIBUTION_SHIFT
        for index, (j, k) in enumerate(pairs):
            total[index] += (row[j] * row[k] * mantissa) >> total_shift
        for k in range(3):
            total[6 + k] -= (row[k] * error * mantissa) >> total_shift
    return total


class Lane:
    def __init__(self, index):
        self.index = index
        self.stats = [[[VAR_INIT, VAR_INIT] for _ in range(64)] for _ in range(2)]
        self.blocks = 0
        self.drops = 0

    def count_block(self, accepted):
        if accepted:
            self.blocks = (self.blocks + 1) & 0xFFFF
        else:
            self.drops = min(self.drops + 1, 0xFFFF)

    def run_block(self, words, jm, alpha, symbol_log=None):
        acc = [0] * 9
        for number, word in enumerate(words):
            x = unpack_symbol(word)
            y = derotate(jm, x)
            levels, errors = zip(*(slice(c) for c in y))
            points = (point(levels[0], levels[1]), point(levels[2], levels[3]))

            # read, weigh and update the four variances
            weights = []
            variances = []
            for component in range(4):
                polarization = component >> 1
                half = component & 1
                entry = self.stats[polarization][points[polarization]]
                variance = entry[half]
                variances.append(variance)
                weights.append(weight(variance))
                entry[half] = variance_update(variance, errors[component], alpha)

            # accumulate; the sums are bounded, so none can leave 29 bits
            contribution = lane_symbol_contribution(y, errors, weights)
            for k in range(9):
                acc[k] += contribution[k]
                if not fits(acc[k], LANE_SUM_BITS):
                    raise ModelError(f"lane {self.index}: sum {k} left {LANE_SUM_BITS} bits")

            if symbol_log is not None:
                symbol_log.append({
                    "symbol": number, "x": list(x), "y": list(y),
                    "errors": list(errors), "points": list(points),
                    "variances": variances, "weights": [list(w) for w in weights],
                    "contribution": contribution, "acc": list(acc),
                })
        return acc


# Lane preview sums

PREVIEW_P_BITS = 18
PREVIEW_Q_BITS = 19


def round_shift(value, amount):
    return (value + (1 << (amount - 1))) >> amount


def preview_operands(x):
    """Stokes operands s1, s2, s3 and the complex squares z1, z2 and cross term w of one raw symbol."""
    a1, b1, a2, b2 = (saturate(round_shift(c, 2), 6) for c in x)
    a1a1, b1b1, a2a2, b2b2 = a1 * a1, b1 * b1, a2 * a2, b2 * b2
    a1b1, a2b2, a1a2, b1b2, a1b2, b1a2 = a1 * b1, a2 * b2, a1 * a2, b1 * b2, a1 * b2, b1 * a2

    def operand(value, amount):
        return saturate(round_shift(value, amount), 6)

    s = (operand(a1a1 + b1b1 - a2a2 - b2b2, 6), operand(2 * (a1a2 + b1b2), 6), operand(2 * (a1b2 - b1a2), 6))
    z1 = (operand(a1a1 - b1b1, 5), operand(2 * a1b1, 5))
    z2 = (operand(a2a2 - b2b2, 5), operand(2 * a2b2, 5))
    w = (operand(a1a2 - b1b2, 5), operand(a1b2 + b1a2, 5))
    return s, z1, z2, w


def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def conj(a):
    return (a[0], -a[1])


def preview_sums(words):
    """P11, P22, P33, P12, P13, P23 and the complex Q4, Q3, Q2, Q1, Q0 of a lane's symbols."""
    p = [0] * 6
    q = [(0, 0)] * 5
    pairs = ((0, 0), (1, 1), (2, 2), (0, 1), (0, 2), (1, 2))
    for word in words:
        s, z1, z2, w = preview_operands(unpack_symbol(word))
        for index, (j, k) in enumerate(pairs):
            p[index] += s[j] * s[k]
        terms = (cmul(z1, z1), cmul(z1, w), cmul(w, w), cmul(w, z2), cmul(z2, z2))
        q = [(total[0] + term[0], total[1] + term[1]) for total, term in zip(q, terms)]
    for value in p:
        if not fits(value, PREVIEW_P_BITS):
            raise ModelError(f"preview sum {value} left {PREVIEW_P_BITS} bits")
    for value in q:
        if not (fits(value[0], PREVIEW_Q_BITS) and fits(value[1], PREVIEW_Q_BITS)):
            raise ModelError(f"preview sum {value} left {PREVIEW_Q_BITS} bits")
    return {"P": p, "Q": [q[4 - i] for i in range(5)]}


def preview_beats(sums):
    """The two beats on acc_a11 ... acc_b3; Q is indexed so that Q[i] is Q_i."""
    p, q = sums["P"], sums["Q"]
    first = list(p) + [q[4][0], q[4][1], 0]
    second = [q[3][0], q[3][1], q[2][0], q[2][1], q[1][0], q[1][1], q[0][0], q[0][1], 0]
    return first, second


# Top datapath

def fit_shift(values, bits=18):
    amount = 0
    while not all(fits(v >> amount, bits) for v in values):
        amount += 1
    return amount


def cofactors(m):
    m11, m22, m33, m12, m13, m23 = m
    return [
        m22 * m33 - m23 * m23,
        m11 * m33 - m13 * m13,
        m11 * m22 - m12 * m12,
        m13 * m23 - m12 * m33,
        m12 * m23 - m13 * m22,
        m12 * m13 - m11 * m23,
    ]


def reciprocal(d):
    n = msb(d)
    dm = d >> (n - 17) if n >= 17 else d << (17 - n)
    i = dm >> 11
    x0 = (1 << 25) // (2 * i + 1)
    e0 = ((1 << 36) - dm * x0) >> 18
    return n, (x0 * e0) >> 17


def invert_core(m):
    """Steps 1, 2, 3 (determinant) and 5 of the solve for a symmetric matrix."""
    s_m = fit_shift(m)
    mm = [v >> s_m for v in m]
    c = cofactors(mm)
    s_c = fit_shift(c)
    cm = [v >> s_c for v in c]
    d = mm[0] * cm[0] + mm[3] * cm[3] + mm[4] * cm[4]
    return s_m, mm, s_c, cm, d


def solve(lam, b, det_floor):
    s_l, lm, s_c, cm, d = invert_core(lam)
    s_b = fit_shift(b)
    bm = [v >> s_b for v in b]
    c11, c22, c33, c12, c13, c23 = cm
    u = [
        c11 * bm[0] + c12 * bm[1] + c13 * bm[2],
        c12 * bm[0] + c22 * bm[1] + c23 * bm[2],
        c13 * bm[0] + c23 * bm[1] + c33 * bm[2],
    ]
    s_u = fit_shift(u)
    um = [v >> s_u for v in u]
    result = {
        "sL": s_l, "Lm": lm, "sB": s_b, "Bm": bm, "sC": s_c, "Cm": cm,
        "D": d, "U": u, "sU": s_u, "Um": um,
        "n": None, "R": None, "s": None, "delta": [0, 0, 0], "Pm": None, "eP": None,
    }
    held = d <= 0 or msb(d) + 3 * s_l + s_c < det_floor
    result["held"] = held
    if d <= 0:
        return result
    n, r = reciprocal(d)
    s = s_u + s_b - s_l - 18 - n + 16
    result.update(n=n, R=r, s=s)
    if held:
        return result
    result["delta"] = [min(max(shift(v * r, s), -8192), 8192) for v in um]
    result["Pm"] = [saturate((v * r) >> 18, 18) for v in cm]
    result["eP"] = -n - s_l
    return result


def jones_update(p, q, delta):
    pr, pi = p
    qr, qi = q
    norm = pr * pr + pi * pi + qr * qr + qi * qi
    scale = (3 * (1 << 28) - norm) >> 13
    d1, d2, d3 = delta
    n2 = d1 * d1 + d2 * d2 + d3 * d3
    rho_r, rho_i, sigma_r, sigma_i = (
        (v * scale) >> 16 for v in (65536 - (n2 >> 17), d1, -d3, d2))
    p_new = (
        rnd16(rho_r * pr - rho_i * pi - sigma_r * qr - sigma_i * qi),
        rnd16(rho_r * pi + rho_i * pr - sigma_r * qi + sigma_i * qr),
    )
    q_new = (
        rnd16(sigma_r * pr - sigma_i * pi + rho_r * qr + rho_i * qi),
        rnd16(sigma_r * pi + sigma_i * pr + rho_r * qi - rho_i * qr),
    )
    return p_new, q_new


# Preview solve

FRAME_BITS = 18
PREVIEW_BETA_LIMIT = 16384
PREVIEW_SYMBOLS_MIN = 256
PREVIEW_OFF = 0xFFFF_FFFF

# A block is previewed only after an accepted block of at least PREVIEW_AFTER symbols, or as the first block after
# reset, so that its verdict never waits past the loop increment of the block before
PREVIEW_AFTER = 21
CORDIC_STEPS = 14
CORDIC_QUARTER = round(math.pi / 2 * (1 << 18))
CORDIC_ANGLES = [round(math.atan(2.0 ** -i) * (1 << 18)) for i in range(CORDIC_STEPS)]

# Widths of the block terms, pairs and CORDIC registers, from the bounds in the specification
PREVIEW_BOUNDS = {"v": 19, "C": 20, "e": 22, "pair": 21, "cordic": 22}


def rnd14(value):
    return round_shift(value, 14)


def crnd14(value):
    return (rnd14(value[0]), rnd14(value[1]))


def check_width(name, values, bits):
    for value in values:
        if not fits(value, bits):
            raise ModelError(f"preview: {name} value {value} left {bits} bits")


def preview_normalize(p_sums, q_sums):
    """Aligns the P sums to the Q sums and shifts all 16 values into 18 bits."""
    aligned = [v << 2 for v in p_sums]
    flat = aligned + [part for value in q_sums for part in value]
    amount = fit_shift(flat)
    c = [v >> amount for v in aligned]
    m = [(value[0] >> amount, value[1] >> amount) for value in q_sums]
    return amount, c, m


def stokes_rows(p, q):
    """Rows r1..r3 of the Stokes rotation of M = (p, q), Q4.14."""
    pr, pi = p
    qr, qi = q
    prpr, pipi, qrqr, qiqi = pr * pr, pi * pi, qr * qr, qi * qi
    prpi, prqr, prqi, piqr, piqi, qrqi = pr * pi, pr * qr, pr * qi, pi * qr, pi * qi, qr * qi
    rows = [
        [prpr + pipi - qrqr - qiqi, -2 * (prqr - piqi), -2 * (prqi + piqr)],
        [2 * (prqr + piqi), prpr - pipi - qrqr + qiqi, 2 * (prpi - qrqi)],
        [2 * (prqi - piqr), -2 * (prpi + qrqi), prpr - pipi + qrqr - qiqi],
    ]
    return [[rnd14(v) for v in row] for row in rows]


def frame_terms(p, q):
    """Stokes rows and quartic coefficient sums E, F, G, H of the frame M = (p, q)."""
    a = p
    b = (-q[0], q[1])

    # squares of y1 and the product y1 y2 in z1, w, z2
    alpha = [crnd14(cmul(a, a)), crnd14(cmul((2 * a[0], 2 * a[1]), b)), crnd14(cmul(b, b))]
    g = crnd14(cmul(a, conj(b)))
    gamma1 = rnd14(p[0] * p[0] + p[1] * p[1] - q[0] * q[0] - q[1] * q[1])
    gamma = [(-g[0], -g[1]), (gamma1, 0), conj(g)]

    # quartic terms of y1^4 and y1^3 y2
    def twice(value):
        return (2 * value[0], 2 * value[1])

    def add(*values):
        return (sum(v[0] for v in values), sum(v[1] for v in values))

    def real_product(value, real):
        return (value[0] * real, value[1] * real)

    k = [
        crnd14(cmul(alpha[0], alpha[0])),
        crnd14(twice(cmul(alpha[0], alpha[1]))),
        crnd14(add(cmul(alpha[1], alpha[1]), twice(cmul(alpha[0], alpha[2])))),
        crnd14(twice(cmul(alpha[1], alpha[2]))),
        crnd14(cmul(alpha[2], alpha[2])),
    ]
    l = [
        crnd14(cmul(alpha[0], gamma[0])),
        crnd14(add(real_product(alpha[0], gamma1), cmul(alpha[1], gamma[0]))),
        crnd14(add(cmul(alpha[0], gamma[2]), real_product(alpha[1], gamma1), cmul(alpha[2], gamma[0]))),
        crnd14(add(cmul(alpha[1], gamma[2]), real_product(alpha[2], gamma1))),
        crnd14(cmul(alpha[2], gamma[2])),
    ]

    # mirrored terms of y2^4 and y1 y2^3
    kb = [((-1) ** n * k[4 - n][0], -((-1) ** n) * k[4 - n][1]) for n in range(5)]
    lb = [(-((-1) ** n) * l[4 - n][0], (-1) ** n * l[4 - n][1]) for n in range(5)]

    terms = {
        "r": stokes_rows(p, q), "alpha": alpha, "gamma": gamma, "K": k, "L": l, "Kb": kb, "Lb": lb,
        "E": [add(k[n], kb[n]) for n in range(5)],
        "F": [(k[n][0] - kb[n][0], k[n][1] - kb[n][1]) for n in range(5)],
        "G": [add(l[n], lb[n]) for n in range(5)],
        "H": [(lb[n][0] - l[n][0], lb[n][1] - l[n][1]) for n in range(5)],
    }
    for name in ("alpha", "K", "L", "E", "F", "G", "H"):
        check_width(name, [part for value in terms[name] for part in value], FRAME_BITS)
    check_width("r", [v for row in terms["r"] for v in row], FRAME_BITS)
    check_width("gamma1", [gamma1], FRAME_BITS)
    return terms


def block_terms(c, m, frame):
    """Stokes covariance terms C and quartic terms e of the block in the frame."""
    c11, c22, c33, c12, c13, c23 = c
    cm = [[c11, c12, c13], [c12, c22, c23], [c13, c23, c33]]
    r = frame["r"]
    v = [[rnd14(sum(cm[i][j] * r[b][j] for j in range(3))) for i in range(3)] for b in range(3)]
    check_width("v", [x for row in v for x in row], PREVIEW_BOUNDS["v"])

    def covariance(a, b):
        return rnd14(sum(r[a][i] * v[b][i] for i in range(3)))

    terms = {"v": v, "C11": covariance(0, 0), "C22": covariance(1, 1), "C33": covariance(2, 2),
             "C12": covariance(0, 1), "C13": covariance(0, 2)}
    check_width("C", [terms[name] for name in ("C11", "C22", "C33", "C12", "C13")], PREVIEW_BOUNDS["C"])

    # quartic sums against m_(4-n)
    def real_part(coefficients):
        return sum(x[0] * m[4 - n][0] - x[1] * m[4 - n][1] for n, x in enumerate(coefficients))

    def imaginary_part(coefficients):
        return sum(x[0] * m[4 - n][1] + x[1] * m[4 - n][0] for n, x in enumerate(coefficients))

    terms["e1y"] = rnd14(-imaginary_part(frame["F"]))
    terms["e1x"] = rnd14(-real_part(frame["E"]))
    terms["e2"] = rnd14(imaginary_part(frame["G"]))
    terms["e3"] = rnd14(real_part(frame["H"]))
    check_width("e", [terms[name] for name in ("e1y", "e1x", "e2", "e3")], PREVIEW_BOUNDS["e"])
    return terms


def preview_pairs(terms):
    """Sine and cosine terms (y, x) of the three axes."""
    pairs = [
        (terms["e1y"] >> 1, terms["e1x"] >> 1),
        ((terms["C13"] + terms["e2"]) >> 1, (terms["C33"] - terms["C11"]) >> 1),
        ((terms["e3"] - terms["C12"]) >> 1, (terms["C22"] - terms["C11"]) >> 1),
    ]
    check_width("pair", [value for pair in pairs for value in pair], PREVIEW_BOUNDS["pair"])
    return pairs


def cordic(y, x, steps=None):
    """atan2(y, x) in units of 2^-18 rad by vectoring; steps collects the x, y and angle of every step."""
    angle = 0
    if x < 0:
        x, y, angle = (y, -x, CORDIC_QUARTER) if y >= 0 else (-y, x, -CORDIC_QUARTER)
    if steps is not None:
        steps.append((x, y, angle))
    for i in range(CORDIC_STEPS):
        if y > 0:
            x, y, angle = x + (y >> i), y - (x >> i), angle + CORDIC_ANGLES[i]
        else:
            x, y, angle = x - (y >> i), y + (x >> i), angle - CORDIC_ANGLES[i]
        check_width("cordic", (x, y), PREVIEW_BOUNDS["cordic"])
        if steps is not None:
            steps.append((x, y, angle))
    return angle


def preview_angles(thetas):
    """beta in units of 2^-16 rad, clamped to 0.25 rad."""
    signs = (-1, 1, 1)
    return [min(max(sign * round_shift(theta, 4), -PREVIEW_BETA_LIMIT), PREVIEW_BETA_LIMIT)
            for sign, theta in zip(signs, thetas)]


def preview_test(beta, symbols, limit):
    """Fires when N |d|^2 exceeds PREVIEW_LIMIT, with d = sat12(beta >>> 4)."""
    d = [saturate(b >> 4, 12) for b in beta]
    product = symbols * sum(v * v for v in d)
    return d, product, product > limit


def preview_solve(p_sums, q_sums, p, q, symbols, limit):
    """Verdict of one previewed block from the reduced sums and the frame M_prev = (p, q)."""
    shift_p, c, m = preview_normalize(p_sums, q_sums)
    frame = frame_terms(p, q)
    terms = block_terms(c, m, frame)
    pairs = preview_pairs(terms)
    thetas = [cordic(y, x) for y, x in pairs]
    beta = preview_angles(thetas)
    d, product, fire = preview_test(beta, symbols, limit)
    return {"sP": shift_p, "c": c, "m": m, "frame": frame, "terms": terms, "pairs": pairs,
            "theta": thetas, "beta": beta, "d": d, "product": product, "fire": fire}


def previewed(length, enables, limit, length_before=None):
    after_long = length_before is None or length_before >= PREVIEW_AFTER
    return length * bin(enables).count("1") >= PREVIEW_SYMBOLS_MIN and limit != PREVIEW_OFF and after_long


def next_prior(pm, e_p, proc_noise, p_clamp, prior):
    """Returns the next prior, whether a diagonal was clamped, and the steps."""
    mantissa = proc_noise & 0xFFFF
    exponent = (proc_noise >> 16) & 0x3F
    t = -exponent - e_p
    q_p = min(mantissa << t, (1 << 31) - 1) if t >= 0 else mantissa >> -t
    s = [pm[0] + q_p, pm[1] + q_p, pm[2] + q_p, pm[3], pm[4], pm[5]]

    # clamp the diagonal
    clamped = False
    c = signed(p_clamp, 8) - e_p
    if c <= 31:
        limit = 1 << max(c, 0)
        off_diagonal = ((3, 4), (3, 5), (4, 5))
        for k in range(3):
            if s[k] >= limit:
                s[k] = limit
                for index in off_diagonal[k]:
                    s[index] = 0
                clamped = True

    # invert
    s_s, sm, s_cs, csm, ds = invert_core(s)
    steps = {"qP": q_p, "S": list(s), "sS": s_s, "sCS": s_cs, "DS": ds,
             "nS": None, "RS": None, "u": None}
    if ds <= 0:
        return list(prior), clamped, steps
    n_s, r_s = reciprocal(ds)
    u = -18 - n_s - s_s - e_p
    steps.update(nS=n_s, RS=r_s, u=u)
    return [saturate(shift(v * r_s, u), 35) for v in csm], clamped, steps


def state_word(number, held, clamped, enables, e_p, p, q, delta, pm):
    trace = saturate((pm[0] + pm[1] + pm[2]) >> 4, 16)
    fields = [
        (157, 12, number), (145, 1, held), (144, 1, clamped), (143, 8, enables),
        (135, 8, e_p), (127, 16, p[0]), (111, 16, p[1]), (95, 16, q[0]), (79, 16, q[1]),
        (63, 16, delta[0]), (47, 16, delta[1]), (31, 16, delta[2]), (15, 16, trace),
    ]
    word = 0
    for top, width, value in fields:
        word |= (int(value) & ((1 << width) - 1)) << (top - width + 1)
    return word


def readback_word(address, value):
    return (1 << 158) | ((address & 0xFF) << 150) | (value & 0xFFFF_FFFF)


def issue_delay(num_lanes, previewed_block):
    """Cycles from a block's last symbol to its issue start when it does not wait for the loop."""
    return PREVIEW_ISSUE_DELAY[num_lanes] if previewed_block else ISSUE_DELAY


def accept_spacing(length, num_lanes):
    """Fewest cycles from an accepted first symbol to the next one that is accepted."""
    return max(length + ACCEPT_MARGIN, SHORT_BLOCK_FLOOR[num_lanes])


# Tracker at its ports

class Tracker:
    def __init__(self, num_lanes=6, trace=False, symbol_trace=False):
        if num_lanes not in (6, 7, 8):
            raise ModelError("NUM_LANES must be 6, 7 or 8")
        self.num_lanes = num_lanes
        self.trace_enabled = trace
        self.symbol_trace = symbol_trace
        self.trace = []
        self.output = []
        self.started = False
        self.low_cycles = 0
        self.in_reset = True
        self.reset_events = []
        self.reset_state(0)

    def reset_state(self, cycle):
        self.registers = dict(RESET_REGISTERS)
        self.release = None
        self.block_count = 0
        self.drop_count = 0
        self.hold_count = 0
        self.clamp_count = 0
        self.preview_count = 0
        self.lanes = [Lane(i) for i in range(self.num_lanes)]
        self.prior = [1, 1, 1, 0, 0, 0]
        self.pm = [1 << 16, 1 << 16, 1 << 16, 0, 0, 0]
        self.e_p = -16
        self.p = (UNITY, 0)
        self.q = (0, 0)
        self.frame = (self.p, self.q)
        self.clamped_pending = False
        self.block = None
        self.accepted_starts = []
        self.completed = []
        self.last_read = None
        self.last_first = None
        self.last_due = None
        self.last_word = None
        self.read_cycles = []

    def ready(self, cycle):
        return self.release is not None and cycle >= self.release + READY_DELAY

    # configuration

    def write(self, address, data):
        if address == REG_BLOCK_LEN:
            value = data & 0x7F
            self.registers[address] = min(max(value, 1), 64)
        elif address == REG_LANE_EN:
            self.registers[address] = data & 0xFF
        elif address == REG_ALPHA:
            value = data & 0xF
            self.registers[address] = min(max(value, 1), 8)
        elif address == REG_PROC_NOISE:
            self.registers[address] = data & 0x3F_FFFF
        elif address == REG_DET_FLOOR:
            self.registers[address] = data & 0x7F
        elif address == REG_P_CLAMP:
            self.registers[address] = data & 0xFF
        elif address == REG_PREVIEW_LIMIT:
            self.registers[address] = data & 0xFFFF_FFFF

    def read(self, address, cycle):
        if address in self.registers:
            return self.registers[address]
        if address == REG_STATUS:
            return (self.num_lanes << 8) | int(self.ready(cycle))
        if address == REG_BLOCK_COUNT:
            return self.block_count
        if address == REG_DROP_COUNT:
            return self.drop_count
        if address == REG_HOLD_COUNT:
            return self.hold_count
        if address == REG_CLAMP_COUNT:
            return self.clamp_count
        if address == REG_PREVIEW_COUNT:
            return self.preview_count
        base, lane = address & 0xF0, address & 0x0F
        if lane < self.num_lanes:
            if base == REG_LANE_BLOCKS:
                return self.lanes[lane].blocks
            if base == REG_LANE_DROPS:
                return self.lanes[lane].drops
        return 0

    def check_quiet(self, cycle, what):
        if self.block is not None and self.block["accepted"]:
            raise ModelError(f"cycle {cycle}: {what} while block {self.block['number']} is arriving")
        for entry in self.completed:
            if cycle - entry["last"] < SETTLE_CYCLES:
                raise ModelError(
                    f"cycle {cycle}: {what} only {cycle - entry['last']} cycles after the last "
                    f"symbol of block {entry['number']}")
        if self.last_first is not None and cycle - self.last_first <= READ_GUARD:
            raise ModelError(f"cycle {cycle}: {what} {READ_GUARD} cycles or less after a first symbol")
        if self.release is not None and abs(cycle - (self.release + READY_DELAY)) <= READ_GUARD:
            raise ModelError(f"cycle {cycle}: {what} next to the ready transition")
        if self.last_due is not None and cycle - self.last_due < WORD_SETTLE:
            raise ModelError(f"cycle {cycle}: {what} only {cycle - self.last_due} cycles after a state word")

    def packet(self, cycle, data):
        opcode = data & 0xFF
        address = (data >> 8) & 0xFF
        value = (data >> 16) & 0xFFFF_FFFF
        if opcode == OP_WRITE:
            if self.last_read is not None and cycle - self.last_read <= READ_GUARD:
                raise ModelError(f"cycle {cycle}: write {READ_GUARD} cycles or less after a read")
            self.write(address, value)
        elif opcode == OP_READ:
            self.check_quiet(cycle, "read")
            self.last_read = cycle
            self.read_cycles.append(cycle)
            self.output.append({"kind": "read", "cycle": cycle,
                                "word": readback_word(address, self.read(address, cycle))})

    # blocks

    def first_symbol(self, cycle):
        if self.last_read is not None and cycle - self.last_read <= READ_GUARD:
            raise ModelError(f"cycle {cycle}: first symbol {READ_GUARD} cycles or less after a read")
        self.last_first = cycle
        length = self.registers[REG_BLOCK_LEN]
        accepted = all(cycle - start >= accept_spacing(size, self.num_lanes) for start, size in self.accepted_starts)
        lane_mask = (1 << self.num_lanes) - 1
        enables = self.registers[REG_LANE_EN] & lane_mask
        limit = self.registers[REG_PREVIEW_LIMIT]
        length_before = self.accepted_starts[0][1] if self.accepted_starts else None
        self.block = {
            "number": self.block_count, "first": cycle, "length": length, "accepted": accepted,
            "enables": enables, "preview_limit": limit, "previewed": previewed(length, enables, limit, length_before),
            "alpha": self.registers[REG_ALPHA],
            "proc_noise": self.registers[REG_PROC_NOISE],
            "det_floor": self.registers[REG_DET_FLOOR],
            "p_clamp": self.registers[REG_P_CLAMP],
            "words": [],
        }
        for lane in self.lanes:
            lane.count_block(accepted)
        if accepted:
            self.accepted_starts = [(cycle, length)] + self.accepted_starts[:3]
            self.block_count = (self.block_count + 1) & 0xFFFF_FFFF
        else:
            self.drop_count = min(self.drop_count + 1, 0xFFFF_FFFF)

    def symbol(self, cycle, data):
        if self.block is None:
            self.first_symbol(cycle)
        block = self.block
        block["words"].append(data)
        if len(block["words"]) == block["length"]:
            block["last"] = cycle
            if block["accepted"]:
                self.run_block(block)
            self.block = None

    def preview(self, block, record):
        """Replaces the block's matrix and prior when its preview fires."""
        symbols = block["length"] * bin(block["enables"]).count("1")
        p_sums = [0] * 6
        q_sums = [(0, 0)] * 5
        beats = []
        for lane in self.lanes:
            enabled = block["enables"] >> lane.index & 1
            words = [(word >> (32 * lane.index)) & 0xFFFF_FFFF for word in block["words"]] if enabled else []
            sums = preview_sums(words)
            beats.append(preview_beats(sums))
            p_sums = [total + value for total, value in zip(p_sums, sums["P"])]
            q_sums = [(total[0] + value[0], total[1] + value[1]) for total, value in zip(q_sums, sums["Q"])]
        frame_p, frame_q = self.frame
        result = preview_solve(p_sums, q_sums, frame_p, frame_q, symbols, block["preview_limit"])
        if result["fire"]:
            self.p, self.q = jones_update(frame_p, frame_q, result["beta"])
            self.prior = [1, 1, 1, 0, 0, 0]
            self.preview_count = min(self.preview_count + 1, 0xFFFF_FFFF)
        record.update({"frame": [list(frame_p), list(frame_q)], "symbols": symbols, "P": p_sums, "Q": q_sums,
                       "beats": beats, "preview": result, "fired": result["fire"]})

    def run_block(self, block):
        record = {"block": block["number"], "first": block["first"], "last": block["last"],
                  "length": block["length"], "enables": block["enables"], "previewed": block["previewed"],
                  "fired": False, "alpha": block["alpha"]}
        if block["previewed"]:
            self.preview(block, record)
        jm = jm_elements(self.p, self.q)
        self.frame = (self.p, self.q)
        record.update({"prior": list(self.prior), "jm": list(jm), "jm_data": f"{jm_word(self.p, self.q):032x}",
                       "lanes": []})

        # lanes
        lam = list(self.prior)
        b = [0, 0, 0]
        for lane in self.lanes:
            if not block["enables"] >> lane.index & 1:
                record["lanes"].append(None)
                continue
            symbols = [(word >> (32 * lane.index)) & 0xFFFF_FFFF for word in block["words"]]
            log = [] if self.symbol_trace else None
            acc = lane.run_block(symbols, jm, block["alpha"], log)
            for k in range(6):
                lam[k] += acc[k]
            for k in range(3):
                b[k] += acc[6 + k]
            lane_record = {"lane": lane.index, "sums": acc}
            if log is not None:
                lane_record["symbols"] = log
            record["lanes"].append(lane_record)

        # solve and update
        result = solve(lam, b, block["det_floor"])
        if result["held"]:
            self.hold_count = min(self.hold_count + 1, 0xFFFF_FFFF)
        else:
            self.pm = result["Pm"]
            self.e_p = result["eP"]
        self.p, self.q = jones_update(self.p, self.q, result["delta"])
        word = state_word(block["number"], result["held"], self.clamped_pending, block["enables"],
                          self.e_p, self.p, self.q, result["delta"], self.pm)

        # next prior
        self.prior, clamped, prior_steps = next_prior(
            self.pm, self.e_p, block["proc_noise"], block["p_clamp"], self.prior)
        record.update({
            "Lambda": lam, "B": b, "clamped": self.clamped_pending,
            "solve": result, "held": result["held"], "delta": result["delta"],
            "Pm": list(self.pm), "eP": self.e_p, "p": list(self.p), "q": list(self.q),
            "next_prior": list(self.prior), "next_prior_steps": prior_steps,
            "next_clamped": clamped, "word": f"{word:040x}",
        })
        self.clamped_pending = clamped
        if clamped:
            self.clamp_count = min(self.clamp_count + 1, 0xFFFF_FFFF)
        self.completed.append({"number": block["number"], "last": block["last"],
                               "length": block["length"]})
        self.completed = self.completed[-8:]

        # cycle of the state word
        issue = block["last"] + issue_delay(self.num_lanes, block["previewed"])
        if self.last_due is not None:
            loop_issue = self.last_due + 1
            if loop_issue == issue and record["fired"] and self.last_word is not None:
                self.last_word["due"] += 1
            issue = max(issue, loop_issue)
        due = issue + WORD_DELAY[self.num_lanes] + block["length"]
        self.last_due = due
        record.update({"issue": issue, "due": due})
        self.last_word = {"kind": "state", "cycle": block["last"], "length": block["length"],
                          "previewed": block["previewed"], "fired": record["fired"],
                          "due": due, "word": word, "block": block["number"]}
        self.output.append(self.last_word)
        if self.trace_enabled:
            self.trace.append(record)

    # reset

    def enter_reset(self, cycle):
        if self.last_read is not None and cycle - self.last_read <= READ_GUARD:
            raise ModelError(f"cycle {cycle}: reset {READ_GUARD} cycles or less after a read")
        # Keep a state word due in the cycle after the reset's first cycle, and lose every later one
        kept = []
        for entry in self.output:
            if entry["kind"] == "state" and entry["due"] > cycle + 1:
                continue
            kept.append(entry)
        self.output = kept
        self.reset_events.append(cycle)

    def step(self, cycle, rst_n, valid, sb_cfg, data):
        if not rst_n:
            if not self.in_reset:
                self.enter_reset(cycle)
            self.in_reset = True
            self.started = True
            self.low_cycles += 1
            self.reset_state(cycle)
            return
        if not self.started:
            raise ModelError("the stimulus must begin in reset")
        if self.in_reset:
            if self.low_cycles < RESET_MIN_CYCLES:
                raise ModelError(f"cycle {cycle}: reset of {self.low_cycles} cycles is too short")
            self.in_reset = False
            self.low_cycles = 0
            self.release = cycle
        if not valid:
            return
        if sb_cfg:
            self.packet(cycle, data)
        elif self.ready(cycle):
            self.symbol(cycle, data)

    def run(self, cycles):
        for cycle, entry in enumerate(cycles):
            self.step(cycle, *entry[:4])
        return [entry["word"] for entry in self.output]


def run(cycles, num_lanes=6, trace=False, symbol_trace=False):
    tracker = Tracker(num_lanes, trace, symbol_trace)
    words = tracker.run(cycles)
    return words, tracker


# Files

def read_stim(path):
    cycles = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith("//"):
                continue
            value = int(line, 16)
            cycles.append((value >> 258 & 1, value >> 257 & 1, value >> 256 & 1,
                           value & ((1 << 256) - 1)))
            if value >> 259 & 1:
                break
    return cycles


def read_expect(path):
    words = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith("//"):
                continue
            value = int(line, 16)
            if value >> 158 == 3:
                break
            words.append(value)
    return words


def preview_report(record):
    """Intermediate values of one previewed block, one step a line."""
    if not record["previewed"]:
        return [f"block {record['block']}: not previewed"]
    result = record["preview"]
    frame = result["frame"]
    terms = result["terms"]
    lines = [
        f"block {record['block']}: N {record['symbols']}, frame p {record['frame'][0]} q {record['frame'][1]}",
        "lane beats: " + "; ".join(f"lane {index} {beats[0]} {beats[1]}" for index, beats in enumerate(record["beats"])),
        f"sums: P {record['P']} Q4..Q0 {[list(record['Q'][4 - i]) for i in range(5)]}",
        f"normalize: sP {result['sP']} c {result['c']} m0..m4 {[list(v) for v in result['m']]}",
        f"frame rows: {frame['r']}",
    ]
    for name in ("alpha", "gamma", "K", "L", "Kb", "Lb", "E", "F", "G", "H"):
        lines.append(f"frame {name}: {[list(v) for v in frame[name]]}")
    lines += [
        f"block terms: v {terms['v']} C11 {terms['C11']} C22 {terms['C22']} C33 {terms['C33']} "
        f"C12 {terms['C12']} C13 {terms['C13']}",
        f"block terms: e1y {terms['e1y']} e1x {terms['e1x']} e2 {terms['e2']} e3 {terms['e3']}",
        f"pairs (y, x): {[list(pair) for pair in result['pairs']]}",
        f"angles: theta {result['theta']} beta {result['beta']}",
        f"test: d {result['d']} N |d|^2 {result['product']} fire {int(result['fire'])}",
    ]
    return lines


def lanes_for_case(name):
    for suffix, lanes in (("_l7", 7), ("_l8", 8)):
        if name.endswith(suffix):
            return lanes
    return 6


def main():
    parser = argparse.ArgumentParser(description="Run the reference model on a test case.")
    parser.add_argument("--trace", metavar="CASE", required=True,
                        help="case name in tests/cases, or a path to a .stim file")
    parser.add_argument("--symbols", action="store_true", help="add every lane symbol to the trace")
    parser.add_argument("--lanes", type=int, help="NUM_LANES (default from the case name)")
    parser.add_argument("--out", help="trace file (default build/model/CASE.trace.json)")
    parser.add_argument("--block", type=int, action="append", default=[],
                        help="print the preview steps of this block (repeatable)")
    args = parser.parse_args()

    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    if args.trace.endswith(".stim"):
        stim = args.trace
        name = os.path.basename(stim)[:-5]
    else:
        name = args.trace
        stim = os.path.join(root, "tests", "cases", name + ".stim")
    lanes = args.lanes or lanes_for_case(name)

    # run the case
    print(f"model: {name}, NUM_LANES = {lanes}")
    cycles = read_stim(stim)
    words, tracker = run(cycles, lanes, trace=True, symbol_trace=args.symbols)
    print(f"model: {len(cycles)} cycles, {len(words)} words, {len(tracker.trace)} blocks traced")

    # compare with the expected words
    expect = stim[:-5] + ".expect"
    if os.path.exists(expect):
        expected = read_expect(expect)
        mismatches = sum(1 for a, b in zip(words, expected) if a != b) + abs(len(words) - len(expected))
        print(f"model: {mismatches} mismatches against {os.path.basename(expect)}")

    # print the preview steps
    for number in args.block:
        records = [record for record in tracker.trace if record["block"] == number]
        if not records:
            print(f"model: no block {number} after the last reset")
        for line in preview_report(records[-1]) if records else []:
            print(line)

    # write the trace
    out = args.out or os.path.join(root, "build", "model", name + ".trace.json")
    os.makedirs(os.path.dirname(out), exist_ok=True)
    with open(out, "w") as handle:
        json.dump({"case": name, "num_lanes": lanes, "words": [f"{w:040x}" for w in words],
                   "blocks": tracker.trace}, handle, indent=1)
    print(f"model: trace written to {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
