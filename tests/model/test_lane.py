import numpy as np
import pytest

import drops
import fixed
import floating

CODEBOOK = drops.codebook()
FLOOR = 1024


@pytest.fixture(scope="module")
def slot():
    return drops.slot_drop(11)


def test_codebook_scale():
    real, imag = CODEBOOK
    norm = np.sqrt((real.astype(float) ** 2 + imag ** 2).sum(axis=1))
    assert np.all(np.abs(norm / 2 ** 15 - 1) < 1e-3)
    assert real.max() <= 32767 and real.min() >= -32767


def test_drops_reproducible():
    first, second = drops.slot_drop(3), drops.slot_drop(3)
    for a, b in zip(first, second):
        assert np.array_equal(a.coefficient_i, b.coefficient_i)
        assert np.array_equal(a.priority, b.priority)
        assert np.array_equal(a.beams, b.beams)


def test_drops_shape_and_spread(slot):
    for carrier in slot:
        assert carrier.coefficient_i.shape == (48, 14, 8)
        assert np.abs(carrier.coefficient_i).max() <= 32767
        assert (carrier.priority == 0).any() and (carrier.priority < 65536).all()
        assert np.all(carrier.beams < 128)
        assert carrier.power_db.max() - carrier.power_db.min() >= 40


def test_rebuild_exponent_rule():
    # one beam, coefficient 1 + 0j: x = v, so L = bitlen of the largest entry
    coefficient_i = np.zeros((3, 8), dtype=np.int64)
    coefficient_q = np.zeros((3, 8), dtype=np.int64)
    coefficient_i[:, 0] = [1, 8, -4]
    beams = np.array([[5, 0x80, 0x80, 0x80]] * 3)
    rebuilt = fixed.rebuild_subband(coefficient_i, coefficient_q, beams, *CODEBOOK)
    largest = max(np.abs(CODEBOOK[0][5]).max(), np.abs(CODEBOOK[1][5]).max())
    assert int(largest).bit_length() <= 16 and rebuilt.exponent[0] == 0
    assert rebuilt.exponent[1] == max(0, int(largest * 8).bit_length() - 16)
    assert np.array_equal(rebuilt.h_i[2], rebuilt.x_i[2] >> rebuilt.exponent[2])
    assert np.all(rebuilt.h_i[:, 16:] == 0)


def test_rebuild_matches_float_and_range(slot):
    for subband in (0, 13):
        rebuilt = fixed.rebuild(slot[0], *CODEBOOK, subband)
        channel = floating.rebuild(slot[0], *CODEBOOK, subband)
        assert np.array_equal(rebuilt.x_i, channel.real.astype(np.int64))
        assert np.array_equal(rebuilt.x_q, channel.imag.astype(np.int64))
        assert rebuilt.h_i.max() <= 65535 and rebuilt.h_i.min() >= -65536
        top = np.maximum(np.abs(rebuilt.h_i ^ (rebuilt.h_i >> 63)), np.abs(rebuilt.h_q ^ (rebuilt.h_q >> 63)))
        assert np.all(top.max(axis=1)[rebuilt.exponent > 0] >= 1 << 15)


def test_unused_beam_slots_contribute_zero(slot):
    carrier = slot[1]
    beams = carrier.beams.copy()
    beams[:, 2:] |= 0x80
    first = fixed.rebuild_subband(carrier.coefficient_i[:, 4], carrier.coefficient_q[:, 4], beams, *CODEBOOK)
    coefficient_i = carrier.coefficient_i[:, 4].copy()
    coefficient_q = carrier.coefficient_q[:, 4].copy()
    coefficient_i[:, 4:] = 0
    coefficient_q[:, 4:] = 0
    second = fixed.rebuild_subband(coefficient_i, coefficient_q, carrier.beams, *CODEBOOK)
    assert np.array_equal(first.x_i, second.x_i) and np.array_equal(first.x_q, second.x_q)


def test_correlation_store(slot):
    rebuilt = fixed.rebuild(slot[0], *CODEBOOK, 5)
    stored_i, stored_q = fixed.correlate(rebuilt)
    h = rebuilt.h_i + 1j * rebuilt.h_q
    for i, j in [(0, 0), (0, 7), (3, 40), (47, 47), (12, 13)]:
        exact = sum(int(rebuilt.h_i[i, n]) * int(rebuilt.h_i[j, n]) + int(rebuilt.h_q[i, n]) * int(rebuilt.h_q[j, n])
                    for n in range(32))
        assert stored_i[i, j] == exact >> 22
        assert stored_i[j, i] == stored_i[i, j] and stored_q[j, i] == -stored_q[i, j]
    assert np.all(np.diag(stored_q) == 0)
    assert np.abs(stored_i - np.real(h @ h.conj().T) / 2 ** 22).max() <= 1


def float_score(channel, priority, chosen, candidate):
    correlation = channel @ channel.conj().T
    residual = correlation[candidate, candidate].real
    if chosen:
        block = correlation[np.ix_(chosen, chosen)]
        column = correlation[chosen, candidate]
        residual -= (column.conj() @ np.linalg.solve(block, column)).real
    return priority[candidate] * residual


def test_selector_matches_float(slot):
    # a group may differ only where the two models' winners are a near tie
    equal = 0
    for carrier in slot:
        for subband in range(14):
            result = fixed.problem(carrier, *CODEBOOK, subband, FLOOR)
            members, channel, *_ = floating.problem(carrier, *CODEBOOK, subband, FLOOR)
            if result.selection.members == members:
                equal += 1
                continue
            step = next(k for k, (a, b) in enumerate(zip(result.selection.members, members)) if a != b)
            priority = carrier.priority.astype(float)
            ours = float_score(channel, priority, members[:step], result.selection.members[step])
            theirs = float_score(channel, priority, members[:step], members[step])
            assert abs(ours / theirs - 1) < 1e-3
    assert equal >= 26


def selection_for(channel_i, channel_q, priority, floor=0):
    rebuilt = fixed.Rebuilt(channel_i, channel_q, np.zeros(len(priority), dtype=np.int64), channel_i, channel_q)
    correlation_i, correlation_q = fixed.correlate(rebuilt)
    return fixed.selector(correlation_i, correlation_q, priority, rebuilt.exponent, floor)


def test_selector_tie_goes_to_lowest_index():
    channel = np.zeros((4, 32), dtype=np.int64)
    channel[1, 0] = channel[3, 0] = 40000
    channel[0, 5] = channel[2, 5] = 30000
    result = selection_for(channel, np.zeros_like(channel), [7, 7, 7, 7])
    assert result.members[:2] == [1, 0]


def test_selector_skips_zero_priority_and_stops():
    channel = np.zeros((3, 32), dtype=np.int64)
    channel[0, 0], channel[1, 1], channel[2, 2] = 50000, 60000, 20000
    result = selection_for(channel, np.zeros_like(channel), [5, 0, 5])
    assert result.members == [0, 2] and result.stop == "none eligible"


def test_selector_floor_stop():
    channel = np.zeros((2, 32), dtype=np.int64)
    channel[0, :2] = [60000, 0]
    channel[1, :2] = [60000, 12000]
    # the second candidate keeps 3.8 % of its energy after the first
    assert selection_for(channel, np.zeros_like(channel), [9, 8], floor=1024).members == [0, 1]
    floored = selection_for(channel, np.zeros_like(channel), [9, 8], floor=4096)
    assert floored.members == [0] and floored.stop == "floor"
