import numpy as np

import metrics


def zero_forcing(channel):
    weights = np.linalg.pinv(channel)
    return weights / np.linalg.norm(weights, axis=0)


def test_leakage_flags_wrong_weights():
    generator = np.random.default_rng(8)
    channel = generator.normal(size=(4, 32)) + 1j * generator.normal(size=(4, 32))
    weights = zero_forcing(channel)
    assert metrics.leakage_db(channel, weights).max() < -200
    # a planted error: layer 2 steered with the matched filter of member 1
    bad = weights.copy()
    bad[:, 2] = channel[1].conj() / np.linalg.norm(channel[1])
    assert metrics.leakage_db(channel, bad).max() > -30
    assert metrics.transmit_leakage_db(channel, bad).max() > -30


def test_norms_flag_scaled_column():
    generator = np.random.default_rng(9)
    channel = generator.normal(size=(3, 32)) + 1j * generator.normal(size=(3, 32))
    weights = zero_forcing(channel)
    weights[:, 1] *= 1.01
    norms = metrics.column_norms(weights)
    assert abs(norms[0] - 1) < 1e-12 and abs(norms[1] - 1.01) < 1e-12
