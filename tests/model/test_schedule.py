"""Slot latency of the lane schedule against the 1.5 ms bound."""
import schedule

BOUND_US = 1500.0


def test_shared_back_end_meets_bound_at_unit_limits():
    isolated, behind = schedule.latencies(True, selector_cycles=3765, solver_cycles=5000)
    assert isolated < BOUND_US
    assert behind < BOUND_US


def test_shared_back_end_at_measured_times():
    isolated, behind = schedule.latencies(True)
    assert 900.0 < isolated < 940.0
    assert behind < BOUND_US


def test_old_solver_limit_breaks_bound_when_shared():
    # the 9,408-cycle solver limit of own back-ends is too loose once shared
    _, behind = schedule.latencies(True, selector_cycles=3765, solver_cycles=9408)
    assert behind > BOUND_US


def test_own_back_ends_match_long_run():
    # the long top-level run with own back-ends measured 871.5 to 895.7 us
    isolated, _ = schedule.latencies(False)
    assert 865.0 < isolated < 900.0
