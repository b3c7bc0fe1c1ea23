"""Quality figures of one problem: leakage and column norms of the fixed weights on the true channels."""

import numpy as np


def dequantize(solution, layers):
    return (solution.weight_i[:, :layers] + 1j * solution.weight_q[:, :layers]) / 32768.0


def received(channel, weights):
    """Power that member i receives from layer k, (K, K)."""
    return np.abs(channel @ weights) ** 2


def leakage_db(channel, weights):
    """Per member i, the strongest other layer at member i relative to its own layer (dB).

    This is the bar statistic: member i's interference from one other layer
    against the wanted layer i, both at member i's own receiver."""
    power = received(channel, weights)
    layers = power.shape[0]
    if layers < 2:
        return np.zeros(0)
    others = power.copy()
    np.fill_diagonal(others, 0.0)
    return 10 * np.log10(others.max(axis=1) / np.diag(power))


def transmit_leakage_db(channel, weights):
    """Per layer k, the strongest other member's power from layer k relative to member k's (dB)."""
    power = received(channel, weights)
    layers = power.shape[0]
    if layers < 2:
        return np.zeros(0)
    others = power.copy()
    np.fill_diagonal(others, 0.0)
    return 10 * np.log10(others.max(axis=0) / np.diag(power))


def column_norms(weights):
    return np.linalg.norm(weights, axis=0)
