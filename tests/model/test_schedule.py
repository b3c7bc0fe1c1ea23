"""Slot latency of the lane schedule against the 1.5 ms bound."""
import schedule

BOUND_US = 1500.0


def worst(sharing, **limits):
    return max(max(schedule.latencies(sharing, candidates, loaded, **limits))
               for candidates in schedule.CASES for loaded in (False, True))


def test_shared_selectors_meet_bound_at_measured_times():
    assert worst("selector") < BOUND_US


def test_shared_selectors_meet_bound_at_unit_limits():
    assert worst("selector", selector_limit=3765, solver_limit=5000) < BOUND_US


def test_shared_solvers_break_bound():
    # one back-end per carrier: a loaded solve paces the pair (48 + 0, slots back to back)
    _, behind = schedule.latencies("carrier", (48, 0), True)
    assert behind > BOUND_US


def test_old_unit_limits_break_bound():
    # the limits of 7,000 and 9,408 cycles leave a slot behind a full one late
    assert worst("own", selector_limit=7000, solver_limit=9408) > BOUND_US


def test_own_back_ends_match_long_run():
    # the long top-level run with own back-ends measured 871.5 to 895.7 us
    isolated, _ = schedule.latencies("own")
    assert 865.0 < isolated < 900.0
