# Reference model checks

import glob
import math
import multiprocessing
import os
import sys

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import channel  # noqa: E402
import ekf_model as model  # noqa: E402

CASE_THREADS = 4


def test_derotate_identity():
    jm = model.jm_elements((model.UNITY, 0), (0, 0))
    assert model.derotate(jm, (8, -24, 56, -128)) == (32, -96, 224, -512)


def test_slice_levels():
    for level in range(-4, 4):
        centre = 64 * level + 32
        assert model.slice(centre) == (level, 0)
    assert model.slice(2047) == (3, 2047 - 224)
    assert model.slice(-2048) == (-4, -2048 + 224)


def test_weight_table():
    assert model.weight(1 << 16) == (14, 4)
    assert model.weight(3 << 15) == (10, 4)
    assert model.weight(0) == (14, 0)
    assert model.weight((1 << 32) - 1) == (9, 15)


def test_reciprocal_accuracy():
    for dm in range(1 << 17, 1 << 18, 97):
        n, r = model.reciprocal(dm)
        assert n == 17
        assert abs(r * dm / (1 << 35) - 1) < 1e-4, dm


def test_jones_update_keeps_norm():
    p, q = (model.UNITY, 0), (0, 0)
    assert model.jones_update(p, q, (0, 0, 0)) == (p, q)
    for _ in range(200):
        p, q = model.jones_update(p, q, (3000, -2000, 1500))
    norm = p[0] ** 2 + p[1] ** 2 + q[0] ** 2 + q[1] ** 2
    assert abs(norm - (1 << 28)) < (1 << 28) // 1000


def test_solve_diagonal():
    result = model.solve([1 << 20, 1 << 20, 1 << 20, 0, 0, 0], [1 << 12, -(1 << 11), 0], 16)
    assert not result["held"]
    assert result["delta"] == [255, -128, 0]
    assert abs(result["Pm"][0] * 2.0 ** (result["eP"] + 20) - 1) < 1e-3


def test_next_prior_diagonal():
    pm = [1 << 16] * 3 + [0] * 3
    prior, clamped, steps = model.next_prior(pm, -36, 0x001E_4000, 8, [1, 1, 1, 0, 0, 0])
    assert not clamped
    assert steps["qP"] == 1 << 20
    expected = (1 << 36) / ((1 << 16) + (1 << 20))
    assert all(abs(p / expected - 1) < 1e-3 for p in prior[:3])
    assert prior[3:] == [0, 0, 0]


def test_next_prior_clamp():
    pm = [1 << 16] * 3 + [100, -50, 25]
    prior, clamped, steps = model.next_prior(pm, -16, 0x0010_0001, 0xFF, [1, 1, 1, 0, 0, 0])
    assert clamped
    assert steps["S"] == [1 << 15] * 3 + [0, 0, 0]

    # check the floor of 1.99996, since the reciprocal of a power of two comes out low
    assert prior[:3] == [1, 1, 1]


def short_block_counts(num_lanes, spacing, blocks=6):
    """Accepted and dropped counts of 16-symbol blocks whose first symbols are spacing cycles apart."""
    cycles = [(0, 0, 0, 0)] * model.RESET_MIN_CYCLES
    cycles.append((1, 1, 1, model.OP_WRITE | (model.REG_BLOCK_LEN << 8) | (16 << 16)))
    first = len(cycles) + model.READY_DELAY + 4
    for block in range(blocks):
        start = first + block * spacing
        cycles.extend([(1, 0, 0, 0)] * (start - len(cycles)))
        for index in range(16):
            cycles.append((1, 1, 0, 0x0808_0808))
            if index % 2 == 1:
                cycles.append((1, 0, 0, 0))
    tracker = model.Tracker(num_lanes)
    tracker.run(cycles)
    return tracker.block_count, tracker.drop_count


def test_acceptance_floor():
    floor6, floor8 = model.SHORT_BLOCK_FLOOR[6], model.SHORT_BLOCK_FLOOR[8]
    assert floor8 == model.SHORT_BLOCK_FLOOR[7] == floor6 + 1
    assert model.accept_spacing(16, 6) == floor6
    assert model.accept_spacing(1, 8) == floor8
    assert model.accept_spacing(64, 8) == 96

    # short blocks at the six-lane floor pass at six lanes, and every second one is dropped at eight
    assert short_block_counts(6, floor6) == (6, 0)
    assert short_block_counts(8, floor6) == (3, 3)
    assert short_block_counts(8, floor8) == (6, 0)
    assert short_block_counts(6, floor6 - 1) == (3, 3)


def test_floor_covers_bank_reuse():
    # 2F >= P + 59 + D + L, with D + L = 31 at six lanes and 32 at seven or eight
    for lanes, loop in ((6, 31), (7, 32), (8, 32)):
        assert 2 * model.SHORT_BLOCK_FLOOR[lanes] >= model.PREVIEW_ISSUE_DELAY[lanes] + 59 + loop
        assert model.LOOP_LATENCY[lanes] + model.ISSUE_DELAY - 1 == model.ISSUE_LATENCY[lanes]


def words_after_reset(num_lanes, lead):
    """Words of a one-symbol block whose word is due lead cycles after a reset's first cycle."""
    cycles = [(0, 0, 0, 0)] * model.RESET_MIN_CYCLES
    cycles.append((1, 1, 1, model.OP_WRITE | (model.REG_BLOCK_LEN << 8) | (1 << 16)))
    cycles.extend([(1, 0, 0, 0)] * (model.READY_DELAY + 4))
    last = len(cycles)
    cycles.append((1, 1, 0, 0x0808_0808))
    due = last + model.ISSUE_LATENCY[num_lanes] + 1
    cycles.extend([(1, 0, 0, 0)] * (due - lead - len(cycles)))
    cycles.extend([(0, 0, 0, 0)] * model.RESET_MIN_CYCLES)
    words, _ = model.run(cycles, num_lanes)
    return words


def test_reset_before_word():
    # a word due in the cycle after the reset's first cycle is sent, and a later one is lost
    for num_lanes in (6, 8):
        assert len(words_after_reset(num_lanes, 1)) == 1
        for lead in (2, 12, 19):
            assert words_after_reset(num_lanes, lead) == []


# Preview

def qam_block(rng, jones, count, noise=1.5):
    """Raw lane words of 64-QAM symbols through a channel, and the received samples."""
    symbols = channel.qam64(rng, count)
    received = symbols @ jones.T
    received = received + rng.normal(scale=noise, size=(count, 2)) + 1j * rng.normal(scale=noise, size=(count, 2))
    real, imag = channel.quantize(received)
    words = [channel.pack_symbols(real[k:k + 1], imag[k:k + 1]) for k in range(count)]
    return words, real[:, 0] + 1j * imag[:, 0], real[:, 1] + 1j * imag[:, 1]


def random_unitary(rng):
    return channel.jones_exponential(rng.uniform(-1.5, 1.5, size=3))


def state_of(jones):
    """Q2.14 p and q of a unitary matrix of the form [[p, -conj(q)], [q, conj(p)]]."""
    p = (round(jones[0, 0].real * model.UNITY), round(jones[0, 0].imag * model.UNITY))
    q = (round(jones[1, 0].real * model.UNITY), round(jones[1, 0].imag * model.UNITY))
    return p, q


def block_sums(words_per_lane):
    p_sums = [0] * 6
    q_sums = [(0, 0)] * 5
    for words in words_per_lane:
        sums = model.preview_sums(words)
        p_sums = [a + b for a, b in zip(p_sums, sums["P"])]
        q_sums = [(a[0] + b[0], a[1] + b[1]) for a, b in zip(q_sums, sums["Q"])]
    return p_sums, q_sums


def test_preview_sums_float():
    rng = np.random.default_rng(11)
    words, x1, x2 = qam_block(rng, random_unitary(rng), 64)
    sums = model.preview_sums(words)

    # compare with the unrounded Stokes and quartic sums, scaled to the same units; the 6-bit operands of
    # 64-QAM are a few LSBs in size, so the rounding moves a sum by several percent
    x1, x2 = x1 / 4, x2 / 4
    stokes = np.stack([(abs(x1) ** 2 - abs(x2) ** 2) / 64, 2 * (np.conj(x1) * x2).real / 64,
                       2 * (np.conj(x1) * x2).imag / 64])
    covariance = stokes @ stokes.T
    expected_p = [covariance[j, k] for j, k in ((0, 0), (1, 1), (2, 2), (0, 1), (0, 2), (1, 2))]
    expected_q = [np.sum(x1 ** i * x2 ** (4 - i)) / 1024 for i in range(5)]
    scale_p = max(abs(v) for v in expected_p)
    scale_q = max(abs(v) for v in expected_q)
    for got, want in zip(sums["P"], expected_p):
        assert abs(got - want) < 0.1 * scale_p, (got, want)
    for got, want in zip(sums["Q"], expected_q):
        assert abs(complex(*got) - want) < 0.1 * scale_q, (got, want)

    # beats carry the sums in the listed order
    first, second = model.preview_beats(sums)
    assert first[:6] == sums["P"] and first[6:] == [sums["Q"][4][0], sums["Q"][4][1], 0]
    assert second == [sums["Q"][3][0], sums["Q"][3][1], sums["Q"][2][0], sums["Q"][2][1],
                      sums["Q"][1][0], sums["Q"][1][1], sums["Q"][0][0], sums["Q"][0][1], 0]
    assert model.preview_sums([]) == {"P": [0] * 6, "Q": [(0, 0)] * 5}


def test_preview_sums_extremes():
    # constant full-scale symbols give the largest sums that a 64-symbol lane can reach
    for pattern in ((0, 0, -128, -128), (-128, -128, 0, 0), (-128, 127, -128, 127), (127, 127, 127, 127)):
        word = sum((value & 0xFF) << (8 * index) for index, value in enumerate(pattern))
        sums = model.preview_sums([word] * 64)
        assert max(abs(v) for v in sums["P"]) <= 65536
        assert max(abs(part) for value in sums["Q"] for part in value) <= 126976


def preview_error(rng, error, lanes=6, length=64):
    """Residual of the frame before and after the preview, for a channel error of the given vector (rad)."""
    channel_matrix = random_unitary(rng)
    frame = channel.jones_exponential(error) @ np.linalg.inv(channel_matrix)
    p, q = state_of(frame)
    words = [qam_block(rng, channel_matrix, length)[0] for _ in range(lanes)]
    p_sums, q_sums = block_sums(words)
    result = model.preview_solve(p_sums, q_sums, p, q, lanes * length, model.RESET_REGISTERS[model.REG_PREVIEW_LIMIT])
    before = channel.symmetry_residual(channel.jones_from_state(p, q), channel_matrix)
    p_new, q_new = model.jones_update(p, q, result["beta"])
    after = channel.symmetry_residual(channel.jones_from_state(p_new, q_new), channel_matrix)
    return before, after, result


def test_preview_recovers_rotation():
    # The blind estimate lands within the decision-directed capture, about 0.04 rad from the channel on
    # average at 384 symbols, and the block's own solve removes the rest.
    rng = np.random.default_rng(12)
    landings = []
    for trial in range(12):
        axis = rng.normal(size=3)
        error = axis / np.linalg.norm(axis) * 0.2225
        before, after, result = preview_error(rng, error)
        print(f"test_model:   rotation of {before:.4f} rad, {after:.4f} rad after the preview, fire {result['fire']}")
        assert abs(before - 0.2225) < 0.01
        assert after < 0.1
        assert result["fire"]
        landings.append(after)
    assert np.mean(landings) < 0.06


def test_preview_rotation_invariance():
    # rotating the symbols by U and the frame by U^-1 leaves the verdict within the rounding of the
    # samples and of the 6-bit operands
    rng = np.random.default_rng(13)
    for trial in range(6):
        channel_matrix = random_unitary(rng)
        turn = random_unitary(rng)
        frame = channel.jones_exponential(rng.uniform(-0.1, 0.1, size=3)) @ np.linalg.inv(channel_matrix)
        symbols = [channel.qam64(rng, 64) for _ in range(6)]
        noise = [rng.normal(scale=1.0, size=(64, 2)) + 1j * rng.normal(scale=1.0, size=(64, 2)) for _ in range(6)]
        betas = []
        for extra in (np.eye(2), turn):
            words = []
            for lane_symbols, lane_noise in zip(symbols, noise):
                received = (lane_symbols @ channel_matrix.T + lane_noise) @ extra.T
                real, imag = channel.quantize(received)
                words.append([channel.pack_symbols(real[k:k + 1], imag[k:k + 1]) for k in range(64)])
            p, q = state_of(frame @ np.linalg.inv(extra))
            p_sums, q_sums = block_sums(words)
            betas.append(model.preview_solve(p_sums, q_sums, p, q, 384, 0)["beta"])
        difference = max(abs(a - b) for a, b in zip(*betas)) / 65536
        print(f"test_model:   beta {betas[0]} and {betas[1]}, {difference * 1000:.2f} mrad apart")
        assert difference < 0.015


def test_cordic_against_atan2():
    rng = np.random.default_rng(14)
    # take the pairs within their bounds: both terms of axis 1 within 757,000, and the sine of axes 2 and 3
    # within 957,000 with the cosine within 401,000
    full = 1 << 19
    points = [(0, full), (full, 0), (0, -full), (-full, 0), (full, -full), (-full, -full), (-1, -full),
              (757_000, -757_000), (-957_000, -401_000), (957_000, 401_000)]
    points += [(int(rng.integers(-757_000, 757_001)), int(rng.integers(-757_000, 757_001))) for _ in range(1000)]
    points += [(int(rng.integers(-957_000, 957_001)), int(rng.integers(-401_000, 401_001))) for _ in range(1000)]
    worst = 0
    for y, x in points:
        got = model.cordic(y, x) / (1 << 18)
        error = abs(math.remainder(got - math.atan2(y, x), 2 * math.pi))
        worst = max(worst, error)
        assert error < 2.5e-4, (y, x, got)
    print(f"test_model:   worst error {worst * 1e6:.1f} urad over {len(points)} points")


def test_preview_test_and_clamp():
    assert model.preview_angles([1 << 30, -(1 << 30), 160]) == [-16384, -16384, 10]
    d, product, fire = model.preview_test([16384, -16384, 16384], 512, 0xFFFF_FFFE)
    assert d == [1024, -1024, 1024] and product == 512 * 3 * 1024 * 1024 and product < 1 << 32
    assert not model.preview_test([0, 0, 3280], 384, 16_137_600)[2]
    assert model.preview_test([0, 0, 3296], 384, 16_137_600)[2]
    assert model.previewed(64, 0x0F, 0) and not model.previewed(63, 0x0F, 0)
    assert not model.previewed(64, 0xFF, model.PREVIEW_OFF)
    assert model.previewed(64, 0x0F, 0, 21) and not model.previewed(64, 0x0F, 0, 20)


def test_preview_widths():
    # frame and block terms at the corners of their inputs stay within the stated widths
    rng = np.random.default_rng(15)
    top = (1 << 17) - 1
    for trial in range(200):
        p, q = state_of(random_unitary(rng))
        frame = model.frame_terms(p, q)
        for sign in (1, -1):
            c = [sign * top * (1 if v >= 0 else -1) for v in (frame["r"][0][0], frame["r"][1][1], frame["r"][2][2],
                                                              frame["r"][0][1], frame["r"][0][2], frame["r"][1][2])]
            m = [(sign * top, -sign * top)] * 5
            terms = model.block_terms(c, m, frame)
            for y, x in model.preview_pairs(terms):
                model.cordic(y, x)


def loop_without_preview(tracker_trace, num_lanes):
    """Words of the blocks in the trace, from the functions of the loop without a preview."""
    words = []
    prior = [1, 1, 1, 0, 0, 0]
    p, q = (model.UNITY, 0), (0, 0)
    pm, e_p = [1 << 16, 1 << 16, 1 << 16, 0, 0, 0], -16
    clamped = False
    for record in tracker_trace:
        lam = list(prior)
        b = [0, 0, 0]
        for lane in record["lanes"]:
            if lane:
                lam = [x + y for x, y in zip(lam, lane["sums"][:6])] + lam[6:]
                b = [x + y for x, y in zip(b, lane["sums"][6:])]
        result = model.solve(lam, b, 16)
        if not result["held"]:
            pm, e_p = result["Pm"], result["eP"]
        p, q = model.jones_update(p, q, result["delta"])
        words.append(model.state_word(record["block"], result["held"], clamped, record["enables"], e_p, p, q,
                                      result["delta"], pm))
        prior, clamped, _ = model.next_prior(pm, e_p, 0x001E_4000, 8, prior)
    return words


def lightning_stimulus(limit, blocks=40):
    """Full-rate 64-symbol blocks through a channel that turns by 0.2225 rad a block from block 10."""
    rng = np.random.default_rng(16)
    axis = rng.normal(size=3)
    axis /= np.linalg.norm(axis)
    cycles = [(0, 0, 0, 0)] * model.RESET_MIN_CYCLES
    if limit is not None:
        cycles.append((1, 1, 1, model.OP_WRITE | (model.REG_PREVIEW_LIMIT << 8) | (limit << 16)))
    cycles.extend([(1, 0, 0, 0)] * (model.READY_DELAY + 4))
    for block in range(blocks):
        jones = channel.jones_exponential(axis * 0.2225 * min(max(block - 9, 0), 5))
        words = [qam_block(rng, jones, 64)[0] for _ in range(8)]
        for index in range(64):
            cycles.append((1, 1, 0, sum(lane[index] << (32 * k) for k, lane in enumerate(words))))
            if index % 2 == 1:
                cycles.append((1, 0, 0, 0))
    cycles.extend([(1, 0, 0, 0)] * 400)
    return cycles


def test_preview_off_is_the_plain_loop():
    # PREVIEW_LIMIT 0xFFFF_FFFF: no block is previewed, and words and cycles follow the loop alone
    tracker = model.Tracker(6, trace=True)
    words = tracker.run(lightning_stimulus(model.PREVIEW_OFF))
    assert not any(record["previewed"] for record in tracker.trace)
    assert words == loop_without_preview(tracker.trace, 6)
    previous = None
    for entry in tracker.output:
        due = entry["cycle"] + model.ISSUE_LATENCY[6]
        if previous is not None:
            due = max(due, previous + model.LOOP_LATENCY[6])
        previous = due + entry["length"]
        assert entry["due"] == previous

    # at the reset limit the same blocks are previewed, the preview fires and the words leave later
    tracker = model.Tracker(6, trace=True)
    previewed = tracker.run(lightning_stimulus(None))
    assert all(record["previewed"] for record in tracker.trace)
    assert tracker.preview_count > 0 and previewed != words
    assert all(entry["due"] - entry["cycle"] - entry["length"] >= model.PREVIEW_ISSUE_DELAY[6]
               for entry in tracker.output)


def test_preview_count_saturates():
    cycles = lightning_stimulus(0, blocks=14)
    tracker = model.Tracker(6)
    tracker.run(cycles[:model.RESET_MIN_CYCLES + 2])
    tracker.preview_count = 0xFFFF_FFFD
    for cycle, entry in enumerate(cycles[model.RESET_MIN_CYCLES + 2:], model.RESET_MIN_CYCLES + 2):
        tracker.step(cycle, *entry)
    assert tracker.preview_count == 0xFFFF_FFFF
    assert tracker.read(model.REG_PREVIEW_COUNT, 0) == 0xFFFF_FFFF


def test_preview_registers():
    tracker = model.Tracker(6)
    assert tracker.read(model.REG_PREVIEW_LIMIT, 0) == 16_137_600
    tracker.write(model.REG_PREVIEW_LIMIT, 0x1_2345_6789)
    assert tracker.read(model.REG_PREVIEW_LIMIT, 0) == 0x2345_6789
    tracker.write(model.REG_PREVIEW_COUNT, 5)
    assert tracker.read(model.REG_PREVIEW_COUNT, 0) == 0


def steady_rotation(num_lanes, length, step, seed, limit=None, still=10, turning=50):
    """Residual of each state word while the channel turns by step (rad) a block along a random axis."""
    rng = np.random.default_rng(seed)
    axis = rng.normal(size=3)
    axis /= np.linalg.norm(axis)
    matrices = [channel.jones_exponential(axis * step * max(block - still + 1, 0)) for block in range(still + turning)]
    cycles = [(0, 0, 0, 0)] * model.RESET_MIN_CYCLES
    cycles.append((1, 1, 1, model.OP_WRITE | (model.REG_BLOCK_LEN << 8) | (length << 16)))
    if limit is not None:
        cycles.append((1, 1, 1, model.OP_WRITE | (model.REG_PREVIEW_LIMIT << 8) | (limit << 16)))
    cycles.extend([(1, 0, 0, 0)] * (model.READY_DELAY + 4))

    # send each block at the full rate, its first symbol at the acceptance spacing
    spacing = model.accept_spacing(length, num_lanes)
    for matrix in matrices:
        first = len(cycles)
        for index in range(length):
            symbols = channel.qam64(rng, num_lanes)
            noise = rng.normal(scale=1.5, size=(num_lanes, 2, 2))
            received = symbols @ matrix.T + noise[..., 0] + 1j * noise[..., 1]
            cycles.append((1, 1, 0, channel.pack_symbols(*channel.quantize(received))))
            if index % 2 == 1:
                cycles.append((1, 0, 0, 0))
        cycles.extend([(1, 0, 0, 0)] * (first + spacing - len(cycles)))
    cycles.extend([(1, 0, 0, 0)] * 400)

    tracker = model.Tracker(num_lanes, trace=True)
    tracker.run(cycles)
    assert tracker.drop_count == 0 and len(tracker.trace) == len(matrices)
    residuals = [channel.symmetry_residual(channel.jones_from_state(record["p"], record["q"]), matrices[record["block"]])
                 for record in tracker.trace]
    fired = [record["fired"] for record in tracker.trace]
    return residuals[still:], fired[still:]


def test_steady_rotation_with_preview():
    # 0.25 rad a block for 50 blocks along six random axes: at six lanes one block of the 300 leaves 0.05 rad
    # (0.131 rad, which the next block removes), and at eight lanes none does
    for num_lanes, worst_limit, blocks_over in ((6, 0.15, 1), (8, 0.05, 0)):
        worst = 0.0
        over = 0
        for seed in range(100, 106):
            residuals, fired = steady_rotation(num_lanes, 64, 0.25, seed)
            print(f"test_model:   {num_lanes} lanes, seed {seed}: worst residual {max(residuals):.4f} rad, "
                  f"{sum(fired)} of {len(fired)} blocks fired")
            assert all(fired)
            worst = max(worst, max(residuals))
            over += sum(residual > 0.05 for residual in residuals)
        print(f"test_model:   {num_lanes} lanes: worst residual {worst:.4f} rad, {over} blocks over 0.05 rad")
        assert worst < worst_limit
        assert over <= blocks_over


def test_loop_follows_without_preview():
    # the loop alone, in blocks too short for the preview or with the preview off, follows 0.06 rad a block with
    # 32, 40 and 64 symbols and 0.05 rad with 16, and loses lock at 0.07 rad with 32 (the residual passes 0.5 rad)
    for length, step, limit in ((32, 0.06, None), (40, 0.06, None), (16, 0.05, None), (64, 0.06, model.PREVIEW_OFF)):
        worst = 0.0
        for seed in range(100, 106):
            residuals, fired = steady_rotation(6, length, step, seed, limit)
            assert not any(fired)
            worst = max(worst, max(residuals))
        print(f"test_model:   {length}-symbol blocks at {step} rad a block: worst residual {worst:.4f} rad")
        assert worst < 0.05
    for seed in range(100, 106):
        residuals, _ = steady_rotation(6, 32, 0.07, seed)
        print(f"test_model:   32-symbol blocks at 0.07 rad a block, seed {seed}: worst residual {max(residuals):.4f} rad")
        assert max(residuals) > 0.5


def run_case(stim):
    name = os.path.basename(stim)[:-5]
    words, _ = model.run(model.read_stim(stim), model.lanes_for_case(name))
    return name, words == model.read_expect(stim[:-5] + ".expect")


def test_expected_words_match_model():
    stims = sorted(glob.glob(os.path.join(ROOT, "tests", "cases", "*.stim")))
    with multiprocessing.Pool(CASE_THREADS) as pool:
        for name, match in pool.imap(run_case, stims):
            print(f"test_model:   {name} {'matches' if match else 'DIFFERS'}", flush=True)
            assert match, name


if __name__ == "__main__":
    for test_name, test in sorted(globals().items()):
        if test_name.startswith("test_"):
            print(f"test_model: {test_name}", flush=True)
            test()
    print("test_model: all passed")
