"""Floating-point twin: the same inputs and greedy rule in float64 and complex128."""

import numpy as np

from drops import GROUP, PORTS


def rebuild(drop, codebook_i, codebook_q, subband):
    """Exact 32-port channels of the valid candidates, (n, 32) complex."""
    beam = codebook_i.astype(float) + 1j * codebook_q
    coefficient = drop.coefficient_i[:, subband, :].astype(float) + 1j * drop.coefficient_q[:, subband, :]
    count = len(drop.priority)
    channel = np.zeros((count, PORTS), dtype=complex)
    for slot in range(4):
        index = drop.beams[:, slot]
        used = (index & 0x80) == 0
        vectors = beam[index & 0x7F]
        for pol in range(2):
            term = coefficient[:, 2 * slot + pol, None] * vectors
            channel[used, 16 * pol:16 * pol + 16] += term[used]
    return channel[drop.valid]


def select(channel, priority, floor):
    """Greedy growth on true residual energy. Returns compact member indices in order."""
    correlation = channel @ channel.conj().T
    energy = np.real(np.diag(correlation)).copy()
    initial = energy.copy()
    count = len(energy)
    factor = np.zeros((count, GROUP), dtype=complex)
    members = []
    for k in range(GROUP):
        score = priority * energy
        eligible = (priority > 0) & (energy > 0)
        eligible[members] = False
        if not eligible.any():
            break
        score = np.where(eligible, score, -1.0)
        winner = int(np.argmax(score))
        if energy[winner] * 65536 < floor * initial[winner]:
            break
        members.append(winner)
        pivot = np.sqrt(energy[winner])
        others = np.ones(count, dtype=bool)
        others[members] = False
        column = (correlation[:, winner] - factor[:, :k] @ factor[winner, :k].conj()) / pivot
        factor[others, k] = column[others]
        energy[others] = np.maximum(0.0, energy[others] - np.abs(column[others]) ** 2)
    return members


def zero_forcing(channel, noise=0.0):
    """Per-layer normalized (regularized) zero-forcing weights, (32, K), and gains."""
    count = channel.shape[0]
    if count == 0:
        return np.zeros((PORTS, 0), dtype=complex), np.zeros(0)
    gram = channel @ channel.conj().T + noise * np.eye(count)
    weights = channel.conj().T @ np.linalg.inv(gram)
    norm = np.linalg.norm(weights, axis=0)
    return weights / norm, 1.0 / norm


def noise_power(noise):
    """sigma^2 in squared raw-channel units for the noise register value N."""
    return float(noise) * 2.0 ** 38


def problem(drop, codebook_i, codebook_q, subband, floor, noise=0):
    """Compact members, true channels of all valid candidates, weights and gains."""
    channel = rebuild(drop, codebook_i, codebook_q, subband)
    priority = drop.priority[drop.valid].astype(float)
    members = select(channel, priority, floor)
    weights, gains = zero_forcing(channel[members], noise_power(noise))
    return members, channel, weights, gains
