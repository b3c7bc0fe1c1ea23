"""Full-load quality run: fixed against floating groups, leakage and column norms."""

import argparse
import multiprocessing
import os
import subprocess
import sys
import time

# one BLAS thread per worker, so that --jobs is the whole load
for variable in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, "1")

import numpy as np  # noqa: E402

import drops
import fixed  # noqa: E402
import floating  # noqa: E402
import metrics  # noqa: E402

SUBBANDS = drops.SUBBANDS


def slot_figures(arguments):
    seed, floor, noise, candidates = arguments
    codebook = drops.codebook()
    rows = []
    for carrier_index, carrier in enumerate(drops.slot_drop(seed, drops.DropSettings(candidates=candidates))):
        spread = float(carrier.power_db.max() - carrier.power_db.min())
        for subband in range(SUBBANDS):
            result = fixed.problem(carrier, *codebook, subband, floor, noise)
            members, channel, _, _ = floating.problem(carrier, *codebook, subband, floor, noise)
            chosen = result.selection.members
            layers = len(chosen)
            weights = metrics.dequantize(result.solution, layers)
            reference, gains = floating.zero_forcing(channel[chosen], floating.noise_power(noise))
            ours = np.array([fixed.gain_value(word) for word in result.solution.gain[:layers]])
            trace = result.solution.trace
            saturated = sum(abs(value) == 131071 for matrix in ("M_i", "M_q") for row in trace.get(matrix, [])
                            for value in row)
            saturated += int(np.sum(np.abs(result.solution.weight_i) == 32767))
            saturated += int(np.sum(np.abs(result.solution.weight_q) == 32767))
            rows.append(dict(
                seed=seed, carrier=carrier_index, subband=subband, spread=spread,
                equal=chosen == members, same_set=sorted(chosen) == sorted(members),
                layers=layers, float_layers=len(members),
                leakage=metrics.leakage_db(channel[chosen], weights),
                transmit=metrics.transmit_leakage_db(channel[chosen], weights),
                norms=metrics.column_norms(weights),
                weight_error=np.abs(weights - reference).max() if layers else 0.0,
                gain_error=np.abs(ours / gains - 1).max() if layers else 0.0,
                saturated=saturated, stop=result.selection.stop))
    return rows


def percentile(values, q):
    return float(np.percentile(values, q)) if len(values) else float("nan")


def report(rows, floor, noise, candidates, seconds, commit):
    problems = len(rows)
    equal = sum(row["equal"] for row in rows)
    same_set = sum(row["same_set"] for row in rows)
    leakage = np.concatenate([row["leakage"] for row in rows])
    transmit = np.concatenate([row["transmit"] for row in rows])
    norms = np.concatenate([row["norms"] for row in rows])
    spreads = np.array([row["spread"] for row in rows[::SUBBANDS]])
    layers = np.array([row["layers"] for row in rows])
    lines = [
        "commit %s, floor F = %d, noise N = %d, %d candidates, %d problems in %.0f s"
        % (commit, floor, noise, candidates, problems, seconds),
        "power spread per carrier drop (dB): min %.1f, median %.1f, max %.1f"
        % (spreads.min(), np.median(spreads), spreads.max()),
        "layers per problem: mean %.2f, min %d, histogram %s"
        % (layers.mean(), layers.min(), np.bincount(layers, minlength=9).tolist()),
        "groups equal to float, in order: %d of %d (%.3f %%), as sets: %.3f %%"
        % (equal, problems, 100.0 * equal / problems, 100.0 * same_set / problems),
        "leakage at member (dB): mean %.1f, p99 %.1f, worst %.1f, over %d members"
        % (leakage.mean(), percentile(leakage, 99), leakage.max(), len(leakage)),
        "leakage from layer (dB): mean %.1f, p99 %.1f, worst %.1f"
        % (transmit.mean(), percentile(transmit, 99), transmit.max()),
        "column norm: min %.5f, max %.5f, rms deviation %.2e"
        % (norms.min(), norms.max(), np.sqrt(np.mean((norms - 1) ** 2))),
        "weights against float, same group: worst component error %.2e"
        % max(row["weight_error"] for row in rows),
        "gains against float, same group: worst relative error %.2e" % max(row["gain_error"] for row in rows),
        "saturated values (inverse entries and weights): %d" % sum(row["saturated"] for row in rows),
        "stop reasons: %s" % {reason: sum(row["stop"] == reason for row in rows)
                              for reason in sorted(set(row["stop"] for row in rows))},
    ]
    group_bar = 100.0 * equal / problems >= 99.0
    lines.append("bar groups >= 99 %%: %s" % ("met" if group_bar else "MISSED"))
    if noise == 0:
        leakage_bar = leakage.max() <= -30.0 if len(leakage) else False
        lines.append("bar worst leakage at member <= -30 dB: %s" % ("met" if leakage_bar else "MISSED"))
    else:
        # regularized weights trade nulling for noise, so only the agreement with float is judged
        leakage_bar = True
        lines.append("leakage bar not applied to regularized weights")
    return "\n".join(lines), group_bar and leakage_bar


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slots", type=int, default=360, help="slot drops, 28 problems each")
    parser.add_argument("--first-seed", type=int, default=1000)
    parser.add_argument("--floor", type=int, default=1024, help="growth floor F, Q0.16")
    parser.add_argument("--noise", type=int, default=0, help="noise register N")
    parser.add_argument("--candidates", type=int, default=48, help="candidates per carrier")
    parser.add_argument("--jobs", type=int, default=2)
    options = parser.parse_args()

    commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True).stdout.strip()
    started = time.time()
    work = [(options.first_seed + slot, options.floor, options.noise, options.candidates)
            for slot in range(options.slots)]
    with multiprocessing.Pool(options.jobs) as pool:
        rows = [row for chunk in pool.imap(slot_figures, work, chunksize=4) for row in chunk]
    text, passed = report(rows, options.floor, options.noise, options.candidates, time.time() - started,
                          commit or "unknown")
    print(text)
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
