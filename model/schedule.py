#!/usr/bin/env python3
"""Event model of the lane schedule: slot latency for own or shared selectors and solvers."""
import argparse
import math

DP_MHZ = 93.75
SEL_MHZ = 75.0
PROBLEMS = 7
LAYERS = 8

# fixed parts of the latency table in doc/specification.rst, in us
BEFORE = 5.6 + 0.3
AFTER = 0.2 + 57.4
ETHERNET_FULL = 361.0    # requests of a slot at 48 + 48 candidates
COPY = 3.0               # solver's copy of the members' channels

# which selector and which solver each lane uses
CASES = ((48, 48), (48, 24), (48, 8), (48, 0), (24, 0), (8, 8), (8, 0))

SHARING = {
    "own": ([0, 1, 2, 3], [0, 1, 2, 3]),
    "selector": ([0, 1, 0, 1], [0, 1, 2, 3]),
    "carrier": ([0, 0, 1, 1], [0, 0, 1, 1]),
}


def rebuild_cycles(n):
    return 64 * n + 54


def correlation_cycles(n):
    return 8 * n * (n + 1) // 2 + 11


def selector_cycles(n, scale=1.0):
    """Formula of selector.rst, scaled so that n = 48 gives the unit's measured worst 2,524."""
    members = min(LAYERS, n)
    if members == 0:
        return 4
    passes = sum(math.ceil((n - k - 1) / 3) * (4 * k + 8) + 25 for k in range(members - 1))
    raw = n + passes + 15 * members + members * (members + 1) // 2 + members + 6
    return raw * scale


SELECTOR_SCALE = 2524 / selector_cycles(48)


def solver_cycles(n, loaded, full=3985, load=918):
    """Measured 3,985 cycles at K = 8 and 918 more with a noise load; the expansion is 256 K."""
    members = min(LAYERS, n)
    return full - 256 * (LAYERS - members) + (load if loaded and members else 0)


def last_solver(sharing, candidates, starts, loaded=False, selector_limit=None, solver_limit=None):
    """Time of the last solver end, in us, for slots accepted at the given times.

    A lane rebuilds problem q once problem q - 2 has left its channel half
    (the solver's copy) and correlates it once problem q - 2 has left its
    matrix half (the selector's release). A selector takes problems in the
    order their correlations end, a solver in the order their selections end.
    The model iterates until the release times settle."""
    selector_of, solver_of = SHARING[sharing]
    total = PROBLEMS * len(starts)
    lane_n = [candidates[lane // 2] for lane in range(4)]
    rebuild = [rebuild_cycles(n) / DP_MHZ for n in lane_n]
    correlation = [correlation_cycles(n) / DP_MHZ for n in lane_n]
    scale = selector_limit / selector_cycles(48) if selector_limit else SELECTOR_SCALE
    select = [selector_cycles(n, scale) / SEL_MHZ for n in lane_n]
    solve = [solver_cycles(n, loaded, full=solver_limit or 3985, load=0 if solver_limit else 918) / DP_MHZ
             for n in lane_n]

    channel_free = {}
    matrix_free = {}
    for _ in range(200):
        correlation_end = {}
        for lane in range(4):
            rebuild_end = 0.0
            engine_end = 0.0
            for q in range(total):
                start = rebuild_end
                if q % PROBLEMS == 0:
                    start = max(start, starts[q // PROBLEMS])
                start = max(start, channel_free.get((lane, q - 2), 0.0))
                rebuild_end = start + rebuild[lane]
                begin = max(rebuild_end, engine_end, matrix_free.get((lane, q - 2), 0.0))
                engine_end = begin + correlation[lane]
                correlation_end[(lane, q)] = engine_end

        new_matrix = {}
        selection_end = {}
        for unit in set(selector_of):
            busy = 0.0
            for ready, lane, q in sorted((correlation_end[(lane, q)], lane, q)
                                         for lane in range(4) if selector_of[lane] == unit
                                         for q in range(total)):
                busy = max(ready, busy) + select[lane]
                new_matrix[(lane, q)] = busy
                selection_end[(lane, q)] = busy

        new_channel = {}
        finish = 0.0
        for unit in set(solver_of):
            busy = 0.0
            for ready, lane, q in sorted((selection_end[(lane, q)], lane, q)
                                         for lane in range(4) if solver_of[lane] == unit
                                         for q in range(total)):
                begin = max(ready, busy)
                busy = begin + solve[lane]
                new_channel[(lane, q)] = begin + COPY
                finish = max(finish, busy)
        if new_channel == channel_free and new_matrix == matrix_free:
            return finish
        channel_free, matrix_free = new_channel, new_matrix
    raise RuntimeError("schedule did not settle")


def latencies(sharing, candidates=(48, 48), loaded=False, selector_limit=None, solver_limit=None):
    """Latency of an isolated slot and of a slot sent right behind another, in us."""
    gap = ETHERNET_FULL * sum(candidates) / 96
    isolated = BEFORE + last_solver(sharing, candidates, [0.0], loaded, selector_limit, solver_limit) + AFTER
    behind = (BEFORE + last_solver(sharing, candidates, [0.0, gap], loaded, selector_limit, solver_limit)
              + AFTER - gap)
    return isolated, behind


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--selector-limit", type=int, help="selector sel_clk cycles at n = 48, K = 8")
    parser.add_argument("--solver-limit", type=int,
                        help="solver dp_clk cycles at K = 8, with or without a load")
    args = parser.parse_args()

    print("sharing   carrier 0  carrier 1  load  isolated (us)  behind another (us)")
    for sharing in SHARING:
        for candidates in CASES:
            for loaded in (False, True):
                isolated, behind = latencies(sharing, candidates, loaded, args.selector_limit, args.solver_limit)
                print(f"{sharing:8}  {candidates[0]:9}  {candidates[1]:9}  {'yes' if loaded else 'no':4}"
                      f"  {isolated:13.1f}  {behind:19.1f}")


if __name__ == "__main__":
    main()
