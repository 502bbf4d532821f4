# Reference model checks

import glob
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import ekf_model as model  # noqa: E402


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
    assert model.accept_spacing(16, 6) == 48
    assert model.accept_spacing(16, 7) == 49
    assert model.accept_spacing(1, 8) == 49
    assert model.accept_spacing(17, 6) == model.accept_spacing(17, 8) == 49
    assert model.accept_spacing(64, 8) == 96

    # short blocks 48 cycles apart pass at six lanes, and every second one is dropped at eight
    assert short_block_counts(6, 48) == (6, 0)
    assert short_block_counts(8, 48) == (3, 3)
    assert short_block_counts(8, 49) == (6, 0)
    assert short_block_counts(6, 47) == (3, 3)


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


def test_expected_words_match_model():
    for stim in sorted(glob.glob(os.path.join(ROOT, "tests", "cases", "*.stim"))):
        name = os.path.basename(stim)[:-5]
        print(f"test_model: {name}")
        words, _ = model.run(model.read_stim(stim), model.lanes_for_case(name))
        assert words == model.read_expect(stim[:-5] + ".expect"), name


if __name__ == "__main__":
    for test_name, test in sorted(globals().items()):
        if test_name.startswith("test_"):
            print(f"test_model: {test_name}", flush=True)
            test()
    print("test_model: all passed")
