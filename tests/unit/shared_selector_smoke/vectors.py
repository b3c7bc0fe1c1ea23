"""Writes the shared selector smoke problems from the bit-exact model into a build folder."""

import argparse
import importlib.util
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

spec = importlib.util.spec_from_file_location("unit_vectors", ROOT / "tests" / "unit" / "vectors.py")
unit = importlib.util.module_from_spec(spec)
spec.loader.exec_module(unit)

GROUP = unit.GROUP
FLOOR = unit.FLOOR

# Phases of the bench, in the order it runs them
ROUND_ROBIN, ONE_LANE, UNBALANCED, FLOORS, STALLS, THROUGHPUT = range(6)


def problem(name, channels, floor, entries=None, result=None):
    """Matrix entries and the model's group (stop code, members, G) of one problem."""
    if result is None:
        entries, result = unit.model_selection(name, channels, floor)
    return dict(name=name, channels=channels, floor=floor, entries=entries, result=result)


def generated(seed, subband, count, floor=FLOOR):
    """One subband of a model drop, cut to its first count candidates."""
    channels = unit.from_drop(unit.slot_carrier(seed, seed % 2), subband).subset(range(count))
    return problem("s%d_b%d_n%d" % (seed, subband, count), channels, floor)


def committed(content, number, floor=None):
    """A problem of tests/cases/unit, with its committed group or the model's at another floor."""
    channels = content["channels"]
    if floor is None or floor == content["floor"]:
        members = [tuple(member) for member in content["members"]]
        assert len(members) == content["count"], number
        return problem("case%d" % number, channels, content["floor"], content["entries"],
                       (content["stop"], members, content["gram"]))
    return problem("case%d_f%x" % (number, floor), channels, floor)


def stopping_floor(channels, member):
    """The lowest floor that stops the growth at the given member, from the model's trace."""
    ratio, _ = unit.floor_between(channels, member)
    assert min(ratio[:member]) > ratio[member] + 1, ratio
    return ratio[member] + 1


def schedule():
    """(phase, lane, problem) in the order each lane offers them."""
    case = unit.committed_problems()
    plan = []

    def add(phase, lane, problems):
        plan.extend((phase, lane, problem) for problem in problems)

    add(ROUND_ROBIN, 0, [committed(case[0], 0), committed(case[2], 2), committed(case[4], 4),
                         generated(301, 2, 48), generated(302, 5, 17)])
    add(ROUND_ROBIN, 1, [committed(case[1], 1), committed(case[3], 3), committed(case[7], 7),
                         generated(303, 9, 48), generated(304, 11, 9), generated(305, 0, 1)])

    add(ONE_LANE, 1, [generated(311, 4, 48), generated(312, 7, 0), generated(313, 12, 24)])

    add(UNBALANCED, 0, [generated(321, 1, 48), generated(322, 3, 36), generated(323, 6, 48), generated(324, 8, 12)])
    add(UNBALANCED, 1, [generated(325, 10, 48), generated(326, 13, 5), generated(327, 2, 40)])

    # The two lanes hold the same matrix at each place with different floors,
    # so a floor taken from the wrong lane changes the group.
    stopping = unit.from_drop(unit.slot_carrier(12, 0), 3)
    second = unit.from_drop(unit.slot_carrier(336, 0), 8)
    pairs = [(problem("floor3_high", stopping, stopping_floor(stopping, 3)), problem("floor3_low", stopping, FLOOR)),
             (committed(case[6], 6, FLOOR), committed(case[6], 6)),
             (committed(case[5], 5), committed(case[5], 5, stopping_floor(case[5]["channels"], 5))),
             (problem("floor6_high", second, stopping_floor(second, 6)), problem("floor6_low", second, FLOOR))]
    for first, other in pairs:
        assert first["result"][:2] != other["result"][:2], (first["name"], other["name"])
    add(FLOORS, 0, [first for first, _ in pairs])
    add(FLOORS, 1, [other for _, other in pairs])

    add(STALLS, 0, [generated(341, 1, 8), generated(342, 4, 20), generated(343, 7, 48)])
    add(STALLS, 1, [generated(344, 10, 48), generated(345, 13, 12), generated(346, 0, 30)])

    full = [generated(351 + index, index, 48) for index in range(14)]
    assert all(len(problem["result"][1]) == GROUP for problem in full), "throughput problem below K = 8"
    add(THROUGHPUT, 0, full[0::2])
    add(THROUGHPUT, 1, full[1::2])
    return plan


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=pathlib.Path)
    parser.add_argument("--bad", action="store_true", help="flip the last G word of the first floor problem of lane 1")
    options = parser.parse_args()

    generator = random.Random(11)
    plan = schedule()
    lines = [str(len(plan))]
    flipped = False
    for phase, lane, problem in plan:
        channels = problem["channels"]
        n = channels.count
        stop, members, _ = problem["result"]

        # problem number and half are left zero, the bench fills them in
        stream = unit.group_stream(0, 0, problem["result"])
        if options.bad and not flipped and phase == FLOORS and lane == 1:
            stream[-1] ^= 1
            flipped = True
        lines.append("%s %d %d %d %x %d %d %d" % (problem["name"], phase, lane, n, problem["floor"], len(members),
                                                  stop, len(stream)))

        # matrix store half, unused words random
        store = [generator.getrandbits(36) for _ in range(unit.STORE_WORDS)]
        for i in range(n):
            for j in range(i, n):
                store[unit.matrix_address(i, j)] = unit.matrix_word(*problem["entries"][i, j])
            store[unit.MATRIX_ENTRIES + i] = unit.info_word(channels.priority[i], channels.exponent[i],
                                                            channels.candidate[i])
        lines.extend("%x" % word for word in store)
        lines.extend("%x" % word for word in stream)
        print("phase %d lane %d %-16s n = %2d floor %04x K = %d stop %d" % (
            phase, lane, problem["name"], n, problem["floor"], len(members), stop))

    options.folder.mkdir(parents=True, exist_ok=True)
    (options.folder / "vectors.txt").write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
