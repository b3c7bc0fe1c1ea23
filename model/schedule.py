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
COPY = 3.36              # solver's copy of the members' channels
GROUP_SPACE = 64 + 8     # a lane's group FIFO and the selector's own output FIFO, in words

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
    """Cycle formula of selector.rst at its upper figures, above every measured row of the unit testbench."""
    members = min(LAYERS, n)
    if members == 0:
        return 4 * scale
    total = 2 * n + 20 + 16 * members + members * (members + 1) // 2 + members + 6 + 8
    for k in range(members - 1):
        total += math.ceil((n - k - 1) / 3) * (max(4 * k, 1) + 8) + 26
    return total * scale


def solver_cycles(n, loaded, full=4006, load=918):
    """Measured 4,006 cycles at K = 8 and 918 more with a noise load; the expansion is 256 K."""
    members = min(LAYERS, n)
    return full - 256 * (LAYERS - members) + (load if loaded and members else 0)


def group_words(n):
    members = min(LAYERS, n)
    return 1 + members + members * (members + 1) // 2


def last_solver(sharing, slots, starts, loaded=False, selector_limit=None, solver_limit=None):
    """Time of the last solver end, in us, for slots of the given candidate counts accepted at the given times.

    A lane rebuilds problem q once problem q - 2 has left its channel half
    (the solver's copy) and correlates it once problem q - 2 has left its
    matrix half (the selector's release). A selector takes problems in the
    order their correlations end, a solver in the order their selections end.
    The model iterates until the release times settle."""
    selector_of, solver_of = SHARING[sharing]
    total = PROBLEMS * len(starts)
    def per_problem(function):
        return [[function(slots[q // PROBLEMS][lane // 2]) for q in range(total)] for lane in range(4)]

    scale = selector_limit / selector_cycles(48) if selector_limit else 1.0
    rebuild = per_problem(lambda n: rebuild_cycles(n) / DP_MHZ)
    correlation = per_problem(lambda n: correlation_cycles(n) / DP_MHZ)
    select = per_problem(lambda n: selector_cycles(n, scale) / SEL_MHZ)
    solve = per_problem(lambda n: solver_cycles(n, loaded, full=solver_limit or 4006,
                                                load=0 if solver_limit else 918) / DP_MHZ)
    words = per_problem(group_words)
    channel_free = {}
    matrix_free = {}
    solver_start = {}
    for _ in range(500):
        correlation_end = {}
        for lane in range(4):
            rebuild_end = 0.0
            engine_end = 0.0
            for q in range(total):
                start = rebuild_end
                if q % PROBLEMS == 0:
                    start = max(start, starts[q // PROBLEMS])
                start = max(start, channel_free.get((lane, q - 2), 0.0))
                rebuild_end = start + rebuild[lane][q]
                begin = max(rebuild_end, engine_end, matrix_free.get((lane, q - 2), 0.0))
                engine_end = begin + correlation[lane][q]
                correlation_end[(lane, q)] = engine_end

        # A group is out of the selector once it fits behind the groups of
        # its lane that the solver has not yet taken.
        new_matrix = {}
        selection_end = {}
        for unit in set(selector_of):
            busy = 0.0
            for ready, lane, q in sorted((correlation_end[(lane, q)], lane, q)
                                         for lane in range(4) if selector_of[lane] == unit
                                         for q in range(total)):
                busy = max(ready, busy) + select[lane][q]
                waiting = words[lane][q]
                earlier = q - 1
                while earlier >= 0 and waiting + words[lane][earlier] <= GROUP_SPACE:
                    waiting += words[lane][earlier]
                    earlier -= 1
                if earlier >= 0:
                    busy = max(busy, solver_start.get((lane, earlier), 0.0))
                new_matrix[(lane, q)] = busy
                selection_end[(lane, q)] = busy

        new_channel = {}
        new_start = {}
        finish = 0.0
        for unit in set(solver_of):
            busy = 0.0
            for ready, lane, q in sorted((selection_end[(lane, q)], lane, q)
                                         for lane in range(4) if solver_of[lane] == unit
                                         for q in range(total)):
                begin = max(ready, busy)
                busy = begin + solve[lane][q]
                new_start[(lane, q)] = begin
                new_channel[(lane, q)] = begin + COPY
                finish = max(finish, busy)
        if new_channel == channel_free and new_matrix == matrix_free and new_start == solver_start:
            return finish
        channel_free, matrix_free, solver_start = new_channel, new_matrix, new_start
    raise RuntimeError("schedule did not settle")


def request_time(candidates):
    return ETHERNET_FULL * sum(candidates) / 96


def latencies(sharing, candidates=(48, 48), loaded=False, selector_limit=None, solver_limit=None, first=None):
    """Latency of an isolated slot and of a slot sent right behind another (of first's counts), in us."""
    first = first or candidates
    isolated = (BEFORE + last_solver(sharing, [candidates], [0.0], loaded, selector_limit, solver_limit)
                + AFTER)
    gap = request_time(candidates)
    behind = (BEFORE + last_solver(sharing, [first, candidates], [0.0, gap], loaded, selector_limit,
                                   solver_limit) + AFTER - gap)
    return isolated, behind


def worst(sharing, **limits):
    """Worst latency over every ordered pair of CASES, loaded or not, and the case that gives it."""
    result = (0.0, None)
    for first in CASES:
        for candidates in CASES:
            for loaded in (False, True):
                _, behind = latencies(sharing, candidates, loaded, first=first, **limits)
                isolated, _ = latencies(sharing, candidates, loaded, **limits) if first == candidates \
                    else (0.0, 0.0)
                for value in (isolated, behind):
                    if value > result[0]:
                        result = (value, (first, candidates, loaded))
    return result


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
    print()
    print("sharing   worst over ordered pairs of slots (us)  first slot  second slot  load")
    for sharing in SHARING:
        value, (first, second, loaded) = worst(sharing, selector_limit=args.selector_limit,
                                               solver_limit=args.solver_limit)
        print(f"{sharing:8}  {value:40.1f}  {str(first):10}  {str(second):11}  {'yes' if loaded else 'no'}")


if __name__ == "__main__":
    main()
