import numpy as np
import pytest

import drops
import fixed
import floating
import metrics

CODEBOOK = drops.codebook()
FLOOR = 1024


@pytest.fixture(scope="module")
def problems():
    result = []
    for carrier in drops.slot_drop(21):
        for subband in (0, 5, 9, 13):
            fixed_problem = fixed.problem(carrier, *CODEBOOK, subband, FLOOR)
            members, channel, weights, gains = floating.problem(carrier, *CODEBOOK, subband, FLOOR)
            result.append((carrier, subband, fixed_problem, channel))
    return result


def test_weights_against_true_channels(problems):
    for _, _, problem, channel in problems:
        members = problem.selection.members
        layers = len(members)
        assert layers == 8
        weights = metrics.dequantize(problem.solution, layers)
        assert np.all(np.abs(metrics.column_norms(weights) - 1) < 2e-3)
        assert metrics.leakage_db(channel[members], weights).max() < -40
        assert np.all(problem.solution.weight_i >= -32767) and np.all(problem.solution.weight_q >= -32767)


def test_gains_against_float(problems):
    for _, _, problem, channel in problems:
        members = problem.selection.members
        _, reference = floating.zero_forcing(channel[members])
        gains = np.array([fixed.gain_value(word) for word in problem.solution.gain[:len(members)]])
        assert np.all(np.abs(gains / reference - 1) < 2e-3)
        for word in problem.solution.gain:
            assert word >> 24 == 0 and (word & 0x8000)


def test_weights_against_float(problems):
    for _, _, problem, channel in problems:
        members = problem.selection.members
        reference, _ = floating.zero_forcing(channel[members])
        weights = metrics.dequantize(problem.solution, len(members))
        assert np.abs(weights - reference).max() < 2e-3


@pytest.mark.parametrize("noise", [1 << 8, 1 << 12, 1 << 16])
def test_regularized_against_float(problems, noise):
    for carrier, subband, _, _ in problems[::2]:
        problem = fixed.problem(carrier, *CODEBOOK, subband, FLOOR, noise)
        members, channel, reference, gains = floating.problem(carrier, *CODEBOOK, subband, FLOOR, noise)
        weights = metrics.dequantize(problem.solution, len(members))
        assert np.abs(weights - reference).max() < 3e-3
        ours = np.array([fixed.gain_value(word) for word in problem.solution.gain[:len(members)]])
        assert np.all(np.abs(ours / gains - 1) < 3e-3)
        assert max(problem.solution.trace["load"]) > 0


def test_noise_load_reference():
    assert fixed.noise_load(0, 3) == 0
    assert fixed.noise_load(5, 9) == 5
    assert fixed.noise_load(5, 8) == 20
    assert fixed.noise_load(1 << 20, 12) == (1 << 20) >> 6
    assert fixed.noise_load(1 << 30, 0) == (1 << 18) - 1


def single(channel_i, channel_q, exponent=3):
    selection = fixed.Selection([0], [exponent], [[int((channel_i ** 2 + channel_q ** 2).sum()) >> 22]], [[0]])
    return fixed.solver(selection, channel_i[None, :], channel_q[None, :])


def test_single_member_is_matched_filter():
    generator = np.random.default_rng(2)
    channel_i = generator.integers(-60000, 60000, 32)
    channel_q = generator.integers(-60000, 60000, 32)
    solution = single(channel_i, channel_q)
    channel = channel_i + 1j * channel_q
    expected = channel.conj() / np.linalg.norm(channel) * 32768
    assert np.abs(solution.weight_i[:, 0] - expected.real).max() <= 2
    assert np.abs(solution.weight_q[:, 0] - expected.imag).max() <= 2
    assert np.all(solution.weight_i[:, 1:] == 0) and solution.gain[1:] == [0] * 7
    gain = fixed.gain_value(solution.gain[0])
    assert abs(gain / (np.linalg.norm(channel) * 2 ** 3) - 1) < 1e-3


def test_empty_group():
    solution = fixed.solver(fixed.Selection([], [], [], []), np.zeros((0, 32), dtype=np.int64),
                            np.zeros((0, 32), dtype=np.int64))
    assert not solution.weight_i.any() and not solution.weight_q.any() and solution.gain == [0] * 8


def test_dependent_members_saturate_without_overflow():
    # two nearly equal channels, as a zero floor can let through
    generator = np.random.default_rng(4)
    base = generator.integers(-50000, 50000, (2, 32))
    channel_i = np.stack([base[0], base[0] + 2000])
    channel_q = np.stack([base[1], base[1]])
    rebuilt = fixed.Rebuilt(channel_i, channel_q, np.zeros(2, dtype=np.int64), channel_i, channel_q)
    correlation_i, correlation_q = fixed.correlate(rebuilt)
    selection = fixed.selector(correlation_i, correlation_q, [3, 2], rebuilt.exponent, 0)
    assert len(selection.members) == 2
    solution = fixed.solver(selection, channel_i, channel_q)
    assert np.abs(solution.weight_i).max() <= 32767


def test_gain_word_packing():
    assert fixed.gain_word(1 << 16, 3) == (4 << 16) | 0x8000
    assert fixed.gain_value((0xFE << 16) | 0xC000) == 0xC000 * 2.0 ** -2
