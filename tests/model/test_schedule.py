"""Slot latency of the lane schedule against the 1.5 ms bound."""
import schedule

BOUND_US = 1500.0

# Cycles printed by the unit testbenches (make unit-<unit>), the largest of
# the timed pass for each n or K. The unit testbench solves with a load at
# K = 8 only, so the other loaded rows are those of the solver smoke test
# with +nostall (solver.rst).
REBUILD_MEASURED = {0: 14, 1: 118, 4: 310, 5: 374, 30: 1974, 45: 2934, 48: 3126}
CORRELATION_MEASURED = {0: 2, 1: 19, 2: 35, 4: 91, 5: 131, 8: 299, 12: 635, 47: 9035, 48: 9419}
SELECTOR_MEASURED = {0: 5, 1: 50, 4: 163, 5: 228, 16: 877, 48: 2525}
SOLVER_MEASURED = {0: 272, 1: 497, 3: 1023, 4: 1421, 7: 3210, 8: 4026}
SOLVER_LOADED_MEASURED = {1: 603, 2: 893, 4: 1779, 5: 2384, 7: 3937, 8: 4944}


def test_model_times_cover_measured_units():
    low = []
    for name, function, rows in (("rebuild", schedule.rebuild_cycles, REBUILD_MEASURED),
                                 ("correlation", schedule.correlation_cycles, CORRELATION_MEASURED),
                                 ("selector", schedule.selector_cycles, SELECTOR_MEASURED),
                                 ("solver", lambda k: schedule.solver_cycles(k, False), SOLVER_MEASURED),
                                 ("loaded solver", lambda k: schedule.solver_cycles(k, True),
                                  SOLVER_LOADED_MEASURED)):
        low += [(name, n, function(n), cycles) for n, cycles in rows.items() if function(n) < cycles]
    assert not low


def test_model_times_equal_measured_units():
    # rebuild and correlation exactly at every n, the solver at K = 0 and 8
    assert all(schedule.rebuild_cycles(n) == cycles for n, cycles in REBUILD_MEASURED.items())
    assert all(schedule.correlation_cycles(n) == cycles for n, cycles in CORRELATION_MEASURED.items())
    assert schedule.solver_cycles(0, False) == SOLVER_MEASURED[0]
    assert schedule.solver_cycles(8, False) == SOLVER_MEASURED[8]
    assert schedule.solver_cycles(8, True) == SOLVER_LOADED_MEASURED[8]


def test_shared_selectors_meet_bound_at_measured_times():
    assert schedule.worst("selector")[0] < BOUND_US


def test_shared_selectors_meet_bound_at_unit_limits():
    assert schedule.worst("selector", selector_limit=3700, solver_limit=5000)[0] < BOUND_US


def test_shared_solvers_break_bound():
    # one selector and one solver per carrier: a loaded solve paces the pair
    _, behind = schedule.latencies("carrier", (48, 0), True)
    assert behind > BOUND_US


def test_old_unit_limits_break_bound():
    # the limits of 7,000 and 9,408 cycles leave a slot behind a full one late
    assert schedule.worst("own", selector_limit=7000, solver_limit=9408)[0] > BOUND_US


def test_own_back_ends_match_long_run():
    # the long top-level run with one selector per lane measured 871.5 to 895.7 us
    isolated, _ = schedule.latencies("own")
    assert 865.0 < isolated < 900.0


# The load run at one slot per millisecond under NOISE0 = 2,048 and
# NOISE1 = 3,072 (runs/2026-12-22-top-load.md): candidates and measured
# latency of slots 10 to 25 in us. Slot 10 carries the codebook copy.
LOAD_RUN = [((48, 48), 937.5), ((48, 48), 912.4), ((48, 0), 884.7), ((48, 48), 913.8), ((0, 48), 880.0),
            ((48, 48), 913.7), ((48, 8), 880.1), ((8, 48), 887.5), ((48, 48), 916.4), ((0, 0), 333.5),
            ((48, 48), 911.9), ((48, 8), 881.4), ((48, 0), 881.4), ((48, 48), 915.1), ((48, 48), 911.8),
            ((8, 48), 892.4)]
PACE_US = 1000.0


def paced_latency(first, second, loaded):
    """The second slot's requests start one slot after the first's."""
    gap = PACE_US - schedule.request_time(first) + schedule.request_time(second)
    return schedule.slot_latency("selector", [first, second], [0.0, gap], loaded)


def test_model_above_load_run():
    first, measured = LOAD_RUN[0]
    below = []
    if schedule.slot_latency("selector", [first], [0.0], True, copy=True) < measured:
        below.append((10, measured))
    for number in range(1, len(LOAD_RUN)):
        (previous, _), (candidates, measured) = LOAD_RUN[number - 1], LOAD_RUN[number]
        model = paced_latency(previous, candidates, True)
        if model < measured:
            below.append((10 + number, measured, round(model, 1)))
    assert not below


def test_second_slot_delays_the_first():
    # 48 + 8 behind 48 + 8: the first slot's carrier 0 problems share their
    # selectors with the second slot's carrier 1 problems
    first, second = schedule.slot_latencies("selector", [(48, 8), (48, 8)], [0.0, schedule.request_time((48, 8))],
                                            True)
    alone = schedule.slot_latency("selector", [(48, 8)], [0.0], True)
    assert first > alone + 10.0
    assert second > first


def test_near_tie_takes_the_later_grant():
    # 48 + 8 right behind 48 + 8 without a load: lane 0's offer comes 0.63 us
    # before selector 0 is free, with lane 2 waiting, and the grant moves the
    # first slot's end
    slots, starts = [(48, 8), (48, 8)], [0.0, schedule.request_time((48, 8))]
    ties = {}
    schedule.solver_ends("selector", slots, starts, served_last=1, ties=ties)
    key = (0, (3, 11))
    assert key in ties
    ends = [schedule.solver_ends("selector", slots, starts, served_last=1, turns={key: lane}) for lane in ties[key]]
    assert abs(ends[0][0] - ends[1][0]) > 10.0
    latest = schedule.latest_ends("selector", slots, starts)
    assert all(latest[number] >= max(end[number] for end in ends) for number in range(2))


def test_slot_frames_follow_each_other(monkeypatch):
    slots, starts = [(48, 48), (0, 0)], [0.0, 0.0]
    first, second = schedule.slot_latencies("selector", slots, starts, True)
    monkeypatch.setattr(schedule, "SLOT_FRAME", 400.0)
    long_first, long_second = schedule.slot_latencies("selector", slots, starts, True)
    assert long_second - long_first >= 400.0 + schedule.HANDOFF - 1e-6
    assert second - first < 400.0


def test_latency_run_has_the_worst_pairs():
    import cases
    for loaded in (False, True):
        assert all(pair in cases.LATENCY_PAIRS for pair in cases.worst_pairs(loaded)), loaded
    slots = cases.latency_slots()
    assert sum(behind for _, _, behind in slots) == 2 * len(cases.LATENCY_PAIRS)
    rows = cases.latency_bounds(slots, True)
    assert max(row[3] for row in rows) == schedule.worst("selector")[0]


# The latency run (runs/2026-12-22-top-latency.md): each pair of the run,
# with the measured latency of its first and second slot in us, under the
# noise load and without. The second slot's requests followed the first's.
LATENCY_RUN = {
    True: [((48, 8), (48, 0), 880.1, 1399.0), ((48, 24), (48, 0), 879.5, 1404.6), ((48, 8), (48, 8), 890.8, 1372.9),
           ((48, 48), (48, 0), 913.8, 1405.4), ((48, 0), (48, 0), 882.0, 1404.9), ((8, 48), (0, 48), 884.4, 1402.7),
           ((24, 48), (0, 48), 885.2, 1404.6), ((8, 48), (8, 48), 884.4, 1385.6), ((48, 48), (0, 48), 909.3, 1405.4),
           ((0, 48), (0, 48), 883.8, 1405.4)],
    False: [((48, 8), (48, 0), 870.3, 1389.2), ((48, 24), (48, 0), 869.7, 1394.8), ((48, 8), (48, 8), 891.1, 1363.1),
            ((48, 48), (48, 0), 904.0, 1395.6), ((48, 0), (48, 0), 872.2, 1395.1), ((8, 48), (0, 48), 874.6, 1393.0),
            ((24, 48), (0, 48), 875.4, 1394.8), ((8, 48), (8, 48), 886.9, 1364.3), ((48, 48), (0, 48), 899.5, 1395.6),
            ((0, 48), (0, 48), 874.0, 1395.6)],
}


def below_model(run):
    below = []
    for loaded, rows in run.items():
        for first, second, measured_first, measured_second in rows:
            model = schedule.slot_latencies("selector", [first, second], [0.0, schedule.request_time(second)], loaded)
            if model[0] < measured_first or model[1] < measured_second:
                below.append((first, second, loaded, [round(value, 1) for value in model]))
    return below


def test_model_above_latency_run():
    assert all(max(row[2:]) <= BOUND_US for rows in LATENCY_RUN.values() for row in rows)
    assert not below_model(LATENCY_RUN)


def test_raised_latency_is_caught():
    # 48 + 0 behind 48 + 48 under a load, raised from 1,405.4 to 1,430 us
    raised = {True: [row[:3] + (1430.0,) if row[:2] == ((48, 48), (48, 0)) else row for row in LATENCY_RUN[True]]}
    assert [row[:3] for row in below_model(raised)] == [((48, 48), (48, 0), True)]
