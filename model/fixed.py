"""Bit-exact fixed-point model of the lane arithmetic: rebuild, correlation, rsqrt, selector and solver.

Every value is an integer. Scalars are Python integers and vectors are NumPy
int64 arrays whose bounds are asserted, so no step can wrap or round."""

from dataclasses import dataclass, field

import numpy as np

from drops import GROUP, PORTS
from gen_tables import seed_table

SEED = seed_table()
CORRELATION_SHIFT = 22
WEIGHT_LIMIT = 32767
LOAD_LIMIT = (1 << 18) - 1


def bitlen(value):
    return int(value).bit_length()


def saturate(value, bits):
    limit = (1 << (bits - 1)) - 1
    return np.clip(value, -limit, limit) if isinstance(value, np.ndarray) else max(-limit, min(limit, value))


def _fits(value, bits, what):
    if not -(1 << (bits - 1)) <= value < (1 << (bits - 1)):
        raise OverflowError("%s exceeds %d bits" % (what, bits))
    return value


def _check(array, bits, what):
    limit = 1 << (bits - 1)
    if array.size and (array.max() >= limit or array.min() < -limit):
        raise OverflowError("%s exceeds %d bits" % (what, bits))


# Reciprocal square root

def rsqrt(x):
    """(y1, a) with rsqrt(x) ~ y1 * 2^(a - 33)."""
    x = int(x)
    if x <= 0:
        raise ValueError("rsqrt of a non-positive value")
    b = bitlen(x) - 1
    a = (33 - b) // 2
    z = x << (2 * a) if a >= 0 else x >> (-2 * a)
    y0 = SEED[(z >> 27) - 32]
    sq = (y0 * y0) >> 17
    t = (sq * (z >> 16)) >> 16
    h = (3 * (1 << 17) - t) >> 1
    y1 = min(1 << 17, (y0 * h) >> 17)
    return y1, a


# Channel rebuild

@dataclass
class Rebuilt:
    h_i: np.ndarray       # (n, 32) stored channel, 17-bit
    h_q: np.ndarray
    exponent: np.ndarray  # (n,) channel exponent s
    x_i: np.ndarray       # (n, 32) raw channel, 35-bit
    x_q: np.ndarray


def rebuild_subband(coefficient_i, coefficient_q, beams, codebook_i, codebook_q):
    """One subband of n candidates: coefficients (n, 8), beam bytes (n, 4)."""
    count = coefficient_i.shape[0]
    x_i = np.zeros((count, PORTS), dtype=np.int64)
    x_q = np.zeros((count, PORTS), dtype=np.int64)
    for slot in range(4):
        index = beams[:, slot]
        used = (index & 0x80) == 0
        v_i = codebook_i[index & 0x7F]
        v_q = codebook_q[index & 0x7F]
        for pol in range(2):
            c_i = coefficient_i[:, 2 * slot + pol, None]
            c_q = coefficient_q[:, 2 * slot + pol, None]
            part = slice(16 * pol, 16 * pol + 16)
            x_i[used, part] += (c_i * v_i - c_q * v_q)[used]
            x_q[used, part] += (c_i * v_q + c_q * v_i)[used]
    _check(x_i, 35, "raw channel")
    _check(x_q, 35, "raw channel")

    magnitude = np.maximum(np.abs(x_i ^ (x_i >> 63)), np.abs(x_q ^ (x_q >> 63)))
    largest = magnitude.max(axis=1) if count else np.zeros(0, dtype=np.int64)
    exponent = np.array([max(0, bitlen(value) - 16) for value in largest], dtype=np.int64)
    h_i = x_i >> exponent[:, None]
    h_q = x_q >> exponent[:, None]
    _check(h_i, 17, "stored channel")
    _check(h_q, 17, "stored channel")
    return Rebuilt(h_i, h_q, exponent, x_i, x_q)


def rebuild(drop, codebook_i, codebook_q, subband):
    """Rebuilt channels of the valid candidates of one carrier drop, in compact order."""
    valid = drop.valid
    return rebuild_subband(drop.coefficient_i[valid, subband], drop.coefficient_q[valid, subband],
                           drop.beams[valid], codebook_i, codebook_q)


# Correlation

def correlate(rebuilt):
    """Stored correlation (n, n) I and Q. Only i <= j is stored; the lower half is the conjugate."""
    h_i, h_q = rebuilt.h_i, rebuilt.h_q
    exact_i = h_i @ h_i.T + h_q @ h_q.T
    exact_q = h_q @ h_i.T - h_i @ h_q.T
    # exact_q[i, j] = im(h_i conj(h_j)) = sum q_i i_j - i_i q_j
    stored_i = exact_i >> CORRELATION_SHIFT
    stored_q = exact_q >> CORRELATION_SHIFT
    _check(stored_i, 18, "correlation")
    _check(stored_q, 18, "correlation")
    upper = np.triu(np.ones(stored_i.shape, dtype=bool))
    full_i = np.where(upper, stored_i, stored_i.T)
    full_q = np.where(upper, stored_q, -stored_q.T)
    return full_i, full_q


# Greedy selector

def score_key(priority, energy, exponent):
    p = int(priority) * int(energy)
    b = bitlen(p)
    top = p >> (b - 24) if b >= 24 else p << (24 - b)
    return ((b + 2 * int(exponent)) << 23) | (top & 0x7FFFFF)


@dataclass
class Selection:
    members: list                 # compact indices in order of choice
    exponent: list
    gram_i: list                  # K x K, member order
    gram_q: list
    trace: list = field(default_factory=list)
    stop: str = ""


def selector(correlation_i, correlation_q, priority, exponent, floor):
    """Greedy group growth. priority and exponent are per compact candidate."""
    count = correlation_i.shape[0]
    diagonal = np.diag(correlation_i).astype(np.int64)
    energy = diagonal << 8
    factor_i = np.zeros((count, GROUP), dtype=np.int64)
    factor_q = np.zeros((count, GROUP), dtype=np.int64)
    members = []
    trace = []
    stop = "full"
    for k in range(GROUP):
        keys = []
        best = None
        for i in range(count):
            if i in members or priority[i] == 0 or energy[i] <= 0:
                keys.append(None)
                continue
            key = score_key(priority[i], energy[i], exponent[i])
            keys.append(key)
            if best is None or key > keys[best]:
                best = i
        step = {"iteration": k, "energy": energy.copy(), "keys": keys, "winner": best}
        if best is None:
            trace.append(step)
            stop = "none eligible"
            break
        w = best
        if (int(energy[w]) << 8) < floor * int(diagonal[w]):
            step["floor_stop"] = True
            trace.append(step)
            stop = "floor"
            break

        members.append(w)
        y1, a = rsqrt(int(energy[w]))
        step.update(y1=y1, a=a)
        others = np.ones(count, dtype=bool)
        others[members] = False
        # sum over j < k of r_i[j] * conj(r_w[j])
        dot_i = factor_i[:, :k] @ factor_i[w, :k] + factor_q[:, :k] @ factor_q[w, :k]
        dot_q = factor_q[:, :k] @ factor_i[w, :k] - factor_i[:, :k] @ factor_q[w, :k]
        num_i = (correlation_i[:, w] << 16) - dot_i
        num_q = (correlation_q[:, w] << 16) - dot_q
        column_i = saturate((num_i * y1) >> (37 - a), 18)
        column_q = saturate((num_q * y1) >> (37 - a), 18)
        factor_i[others, k] = column_i[others]
        factor_q[others, k] = column_q[others]
        drop = (column_i * column_i + column_q * column_q) >> 8
        energy = np.where(others, np.maximum(0, energy - drop), energy)
        step.update(factor_i=factor_i[:, k].copy(), factor_q=factor_q[:, k].copy())
        trace.append(step)

    gram_i = [[int(correlation_i[m, n]) for n in members] for m in members]
    gram_q = [[int(correlation_q[m, n]) for n in members] for m in members]
    return Selection(members, [int(exponent[m]) for m in members], gram_i, gram_q, trace, stop)


# Zero-forcing solver

def noise_load(noise, exponent):
    """Diagonal load of one member in quarter LSBs of the stored correlation."""
    if noise == 0:
        return 0
    shift = 18 - 2 * exponent
    load = noise << shift if shift >= 0 else noise >> -shift
    return min(LOAD_LIMIT, load)


def _shift(value, amount):
    """Floor shift right by amount, or left when amount is negative."""
    return value >> amount if amount >= 0 else value << -amount


@dataclass
class Solution:
    weight_i: np.ndarray          # (32, 8) saturated 16-bit
    weight_q: np.ndarray
    gain: list                    # 8 gain words
    trace: dict = field(default_factory=dict)


def gain_word(mantissa_source, exponent):
    """Pack a positive gain g * 2^exponent as 16-bit mantissa and 8-bit exponent."""
    b = bitlen(mantissa_source)
    mantissa = mantissa_source >> (b - 16) if b >= 16 else mantissa_source << (16 - b)
    exponent += b - 16
    if not -128 <= exponent <= 127:
        raise OverflowError("gain exponent out of range")
    return ((exponent & 0xFF) << 16) | mantissa


def solver(selection, h_i, h_q, noise=0):
    """Weights and gains of one problem. h_i, h_q are the members' stored channels (K, 32)."""
    members = len(selection.members)
    weight_i = np.zeros((PORTS, GROUP), dtype=np.int64)
    weight_q = np.zeros((PORTS, GROUP), dtype=np.int64)
    gains = [0] * GROUP
    if members == 0:
        return Solution(weight_i, weight_q, gains, {})
    G_i, G_q, s = selection.gram_i, selection.gram_q, selection.exponent
    K = members

    # loaded diagonal and equilibration
    load = [noise_load(noise, s[k]) for k in range(K)]
    P = [4 * G_i[k][k] + 2 + load[k] for k in range(K)]
    assert all(0 < p < (1 << 19) for p in P)
    y, a = zip(*[rsqrt(p) for p in P])
    Gt_i = [[0] * K for _ in range(K)]
    Gt_q = [[0] * K for _ in range(K)]
    for k in range(K):
        Gt_i[k][k] = (P[k] * ((y[k] * y[k]) >> 17)) >> (32 - 2 * a[k])
    for i in range(K):
        for k in range(i):
            yy = (y[i] * y[k]) >> 17
            shift = 30 - a[i] - a[k]
            Gt_i[i][k] = saturate((G_i[i][k] * yy) >> shift, 18)
            Gt_q[i][k] = saturate((G_q[i][k] * yy) >> shift, 18)

    # Cholesky with inverse pivots
    L_i = [[0] * K for _ in range(K)]
    L_q = [[0] * K for _ in range(K)]
    u = [0] * K
    b = [0] * K
    pivot = [0] * K
    for k in range(K):
        d = (Gt_i[k][k] << 17) - sum(L_i[k][j] ** 2 + L_q[k][j] ** 2 for j in range(k))
        pivot[k] = d
        u[k], b[k] = rsqrt(max(d, 1))
        for i in range(k + 1, K):
            num_i = (Gt_i[i][k] << 17) - sum(L_i[i][j] * L_i[k][j] + L_q[i][j] * L_q[k][j] for j in range(k))
            num_q = (Gt_q[i][k] << 17) - sum(L_q[i][j] * L_i[k][j] - L_i[i][j] * L_q[k][j] for j in range(k))
            _fits(num_i, 39, "factor sum")
            _fits(num_q, 39, "factor sum")
            L_i[i][k] = saturate((num_i * u[k]) >> (33 - b[k]), 18)
            L_q[i][k] = saturate((num_q * u[k]) >> (33 - b[k]), 18)

    # triangular inverse, Q.14
    M_i = [[0] * K for _ in range(K)]
    M_q = [[0] * K for _ in range(K)]
    for k in range(K):
        M_i[k][k] = saturate(_shift(u[k], 2 - b[k]), 18)
        for i in range(k + 1, K):
            acc_i = sum(L_i[i][j] * M_i[j][k] - L_q[i][j] * M_q[j][k] for j in range(k, i))
            acc_q = sum(L_i[i][j] * M_q[j][k] + L_q[i][j] * M_i[j][k] for j in range(k, i))
            _fits(acc_i >> 17, 22, "inverse sum")
            _fits(acc_q >> 17, 22, "inverse sum")
            t_i = u[i] * (acc_i >> 17)
            t_q = u[i] * (acc_q >> 17)
            M_i[i][k] = saturate((-t_i) >> (16 - b[i]), 18)
            M_q[i][k] = saturate((-t_q) >> (16 - b[i]), 18)

    # unit columns of the inverse
    c = [sum(M_i[i][k] ** 2 + M_q[i][k] ** 2 for i in range(k, K)) for k in range(K)]
    v, e = zip(*[rsqrt(value) for value in c])
    U_i = [[0] * K for _ in range(K)]
    U_q = [[0] * K for _ in range(K)]
    for k in range(K):
        for i in range(k, K):
            U_i[i][k] = saturate((M_i[i][k] * v[k]) >> (16 - e[k]), 18)
            U_q[i][k] = saturate((M_q[i][k] * v[k]) >> (16 - e[k]), 18)

    # combining matrix B = M^H U, one block exponent per column
    B_i = [[0] * K for _ in range(K)]
    B_q = [[0] * K for _ in range(K)]
    beta = [0] * K
    for k in range(K):
        column = []
        for j in range(K):
            start = max(j, k)
            acc_i = sum(M_i[i][j] * U_i[i][k] + M_q[i][j] * U_q[i][k] for i in range(start, K))
            acc_q = sum(M_i[i][j] * U_q[i][k] - M_q[i][j] * U_i[i][k] for i in range(start, K))
            _fits(acc_i, 39, "combining sum")
            _fits(acc_q, 39, "combining sum")
            column.append((acc_i, acc_q))
        size = max(max(bitlen(x ^ (x >> 63)), bitlen(z ^ (z >> 63))) for x, z in column)
        beta[k] = max(0, size - 17)
        for j in range(K):
            B_i[j][k] = saturate(column[j][0] >> beta[k], 18)
            B_q[j][k] = saturate(column[j][1] >> beta[k], 18)

    # regularized normalization
    kappa = [None] * K
    gamma = [0] * K
    if noise != 0:
        lam = [(load[j] * ((y[j] * y[j]) >> 17)) >> (32 - 2 * a[j]) for j in range(K)]
        for k in range(K):
            total = sum(lam[j] * (B_i[j][k] ** 2 + B_q[j][k] ** 2) for j in range(K))
            q = (1 << 34) - _shift(total, 45 - 2 * beta[k])
            kappa[k] = rsqrt(max(q, 1))
            factor, f = kappa[k]
            gamma[k] = f + 1
            for j in range(K):
                B_i[j][k] = saturate((B_i[j][k] * factor) >> 17, 18)
                B_q[j][k] = saturate((B_q[j][k] * factor) >> 17, 18)

    # combining coefficients of the stored channels
    alpha = max(a)
    C_i = np.zeros((K, K), dtype=np.int64)
    C_q = np.zeros((K, K), dtype=np.int64)
    for j in range(K):
        shift = 17 + alpha - a[j]
        for k in range(K):
            C_i[j, k] = saturate((B_i[j][k] * y[j]) >> shift, 18)
            C_q[j, k] = saturate((B_q[j][k] * y[j]) >> shift, 18)

    # expansion at 32 ports, w[n, k] = sum_j conj(h_j[n]) C[j, k]
    acc_i = h_i.T @ C_i + h_q.T @ C_q
    acc_q = h_i.T @ C_q - h_q.T @ C_i
    _check(acc_i, 38, "expansion")
    _check(acc_q, 38, "expansion")
    for k in range(K):
        shift = 42 - alpha - beta[k] - gamma[k]
        weight_i[:, k] = saturate(_shift(acc_i[:, k], shift), 16)
        weight_q[:, k] = saturate(_shift(acc_q[:, k], shift), 16)

    # per-layer gains
    for k in range(K):
        g1 = (P[k] * y[k]) >> (33 - 2 * a[k])
        g2 = (g1 * v[k]) >> 16
        exponent = 7 + s[k] - a[k] + e[k]
        if kappa[k] is not None:
            g2 = (g2 * kappa[k][0]) >> 17
            exponent += 1 + kappa[k][1]
        gains[k] = gain_word(g2, exponent)

    trace = dict(load=load, P=P, y=list(y), a=list(a), Gt_i=Gt_i, Gt_q=Gt_q, L_i=L_i, L_q=L_q,
                 pivot=pivot, u=u, b=b, M_i=M_i, M_q=M_q, c=c, v=list(v), e=list(e), U_i=U_i, U_q=U_q,
                 B_i=B_i, B_q=B_q, beta=beta, kappa=kappa, gamma=gamma, alpha=alpha, C_i=C_i.tolist(), C_q=C_q.tolist())
    return Solution(weight_i, weight_q, gains, trace)


def gain_value(word):
    """Real value of a gain word, for reports and tests."""
    if word == 0:
        return 0.0
    exponent = (word >> 16) & 0xFF
    exponent -= 256 if exponent >= 128 else 0
    return (word & 0xFFFF) * 2.0 ** exponent


# One subband problem through the whole lane

@dataclass
class Problem:
    rebuilt: Rebuilt
    correlation_i: np.ndarray
    correlation_q: np.ndarray
    selection: Selection
    solution: Solution
    candidates: list              # candidate index of each compact index


def problem(drop, codebook_i, codebook_q, subband, floor, noise=0):
    candidates = [int(index) for index in np.flatnonzero(drop.valid)]
    rebuilt = rebuild(drop, codebook_i, codebook_q, subband)
    correlation_i, correlation_q = correlate(rebuilt)
    priority = [int(drop.priority[index]) for index in candidates]
    selection = selector(correlation_i, correlation_q, priority, rebuilt.exponent, floor)
    chosen = selection.members
    solution = solver(selection, rebuilt.h_i[chosen], rebuilt.h_q[chosen], noise)
    return Problem(rebuilt, correlation_i, correlation_q, selection, solution, candidates)
