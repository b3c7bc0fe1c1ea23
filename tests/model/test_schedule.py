"""Slot latency of the lane schedule against the 1.5 ms bound."""
import schedule

BOUND_US = 1500.0

# cycles measured by the unit testbenches (doc/verification.rst, doc/selector.rst)
SELECTOR_MEASURED = {0: 4, 1: 49, 4: 162, 5: 227, 16: 891, 48: 2540}
SOLVER_MEASURED = 4006
SOLVER_LOADED_MEASURED = 4903


def test_model_times_cover_measured_units():
    for n, cycles in SELECTOR_MEASURED.items():
        assert schedule.selector_cycles(n) >= cycles, n
    assert schedule.solver_cycles(48, False) >= SOLVER_MEASURED
    assert schedule.solver_cycles(48, True) >= SOLVER_LOADED_MEASURED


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
