#!/usr/bin/env python3
"""Event model of the lane schedule: slot latency with own or shared back-ends."""
import argparse

DP_MHZ = 93.75
SEL_MHZ = 75.0
PROBLEMS = 7

# measured unit times at n = 48 (doc/verification.rst), in us
REBUILD = 3126 / DP_MHZ
CORRELATION = 9419 / DP_MHZ
SELECTOR = 2524 / SEL_MHZ
SOLVER = 3985 / DP_MHZ
COPY = 3.0

# fixed parts of the latency table in doc/specification.rst, in us
BEFORE = 5.6 + 0.3
AFTER = 0.2 + 57.4
SECOND_SLOT_REQUESTS = 361.0


def last_solver(shared, starts, selector=SELECTOR, solver=SOLVER):
    """Time of the last solver end for slots accepted at the given times.

    A lane rebuilds problem q once problem q - 2 has left its channel half
    (the solver's copy) and correlates it once problem q - 2 has left its
    matrix half (the selector's release). A back-end takes problems in the
    order in which their correlations end. The model iterates the front and
    back ends until the release times settle."""
    total = PROBLEMS * len(starts)
    channel_free = {}
    matrix_free = {}
    groups = [[0, 1], [2, 3]] if shared else [[0], [1], [2], [3]]
    for _ in range(100):
        correlation_end = {}
        for lane in range(4):
            rebuild_end = 0.0
            engine_end = 0.0
            for q in range(total):
                start = rebuild_end
                if q % PROBLEMS == 0:
                    start = max(start, starts[q // PROBLEMS])
                start = max(start, channel_free.get((lane, q - 2), 0.0))
                rebuild_end = start + REBUILD
                begin = max(rebuild_end, engine_end, matrix_free.get((lane, q - 2), 0.0))
                engine_end = begin + CORRELATION
                correlation_end[(lane, q)] = engine_end

        new_channel = {}
        new_matrix = {}
        finish = 0.0
        for group in groups:
            queue = sorted((correlation_end[(lane, q)], lane, q) for lane in group for q in range(total))
            selector_end = 0.0
            solver_end = 0.0
            for ready, lane, q in queue:
                selector_end = max(ready, selector_end) + selector
                new_matrix[(lane, q)] = selector_end
                solver_start = max(selector_end, solver_end)
                solver_end = solver_start + solver
                new_channel[(lane, q)] = solver_start + COPY
                finish = max(finish, solver_end)
        if new_channel == channel_free and new_matrix == matrix_free:
            return finish
        channel_free, matrix_free = new_channel, new_matrix
    raise RuntimeError("schedule did not settle")


def latencies(shared, selector_cycles=2524, solver_cycles=3985):
    selector = selector_cycles / SEL_MHZ
    solver = solver_cycles / DP_MHZ
    isolated = BEFORE + last_solver(shared, [0.0], selector, solver) + AFTER
    behind = (BEFORE + last_solver(shared, [0.0, SECOND_SLOT_REQUESTS], selector, solver) + AFTER
              - SECOND_SLOT_REQUESTS)
    return isolated, behind


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--selector", type=int, action="append", help="selector sel_clk cycles")
    parser.add_argument("--solver", type=int, action="append", help="solver dp_clk cycles")
    args = parser.parse_args()
    selectors = args.selector or [2524, 2524, 3765]
    solvers = args.solver or [3985, 4858, 5000]
    if len(selectors) != len(solvers):
        parser.error("give as many --selector as --solver values")

    print("back-end  selector  solver   isolated (us)  behind another (us)")
    for shared in (False, True):
        for selector, solver in zip(selectors, solvers):
            isolated, behind = latencies(shared, selector, solver)
            print(f"{'shared' if shared else 'own':8}  {selector:8}  {solver:6}   {isolated:13.1f}  {behind:19.1f}")


if __name__ == "__main__":
    main()
