"""Writes the back-end smoke problems from the bit-exact model into a build folder."""

import argparse
import importlib.util
import pathlib
import random
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

import drops  # noqa: E402
import fixed  # noqa: E402

spec = importlib.util.spec_from_file_location("unit_vectors", ROOT / "tests" / "unit" / "vectors.py")
unit = importlib.util.module_from_spec(spec)
spec.loader.exec_module(unit)

PORTS = drops.PORTS
GROUP = drops.GROUP
FLOOR = 0x400

# Phases of the bench, in the order it runs them
ROUND_ROBIN, ONE_LANE, UNBALANCED, TAGS_NOISE, DECISION_STALLS, THROUGHPUT = range(6)


def generated(seed, subband, count, floor=FLOOR, noise=0):
    """One problem of a model drop, cut to its first count candidates."""
    drop = drops.slot_drop(seed)[seed % 2]
    drop.valid = np.zeros(len(drop.priority), dtype=bool)
    drop.valid[:count] = True
    result = fixed.problem(drop, *drops.codebook(), subband, floor, noise)
    n = len(result.candidates)
    entries = {(i, j): (result.correlation_i[i, j], result.correlation_q[i, j])
               for i in range(n) for j in range(i, n)}
    selection = result.selection
    members = [(m, result.candidates[m], int(result.rebuilt.exponent[m])) for m in selection.members]
    weights = [[(result.solution.weight_i[port, layer], result.solution.weight_q[port, layer])
                for port in range(PORTS)] for layer in range(GROUP)]
    return dict(name="s%d_b%d_n%d" % (seed, subband, n), n=n, floor=floor, noise=noise,
                priority=[int(drop.priority[c]) for c in result.candidates],
                exponent=[int(e) for e in result.rebuilt.exponent], candidate=result.candidates,
                h_i=result.rebuilt.h_i, h_q=result.rebuilt.h_q, entries=entries,
                stop=unit.STOP_CODES[selection.stop], members=members, weights=weights,
                gains=list(result.solution.gain) + [0] * (GROUP - len(result.solution.gain)))


def committed():
    """The problems of tests/cases/unit with the model's expected groups, weights and gains."""
    problems = unit.committed_problems()
    noise_of = {record[0]: record[2] for record in unit.committed("solver_problems.txt")}
    gains_of = {}
    for record in unit.committed("solver_members.txt"):
        gains_of.setdefault(record[0], []).append(record[-1])
    rows_of = {}
    for record in unit.committed("solver_weights.txt"):
        rows_of.setdefault(record[0], {})[record[1]] = record[2:]

    result = {}
    for problem, content in problems.items():
        channels = content["channels"]
        rows = rows_of[problem]
        members = [tuple(member) for member in content["members"]]
        assert len(members) == content["count"], problem
        result[problem] = dict(
            name="case%d" % problem, n=content["n"], floor=content["floor"], noise=noise_of[problem],
            priority=list(channels.priority), exponent=list(channels.exponent), candidate=list(channels.candidate),
            h_i=channels.h_i, h_q=channels.h_q, entries=content["entries"], stop=content["stop"],
            members=members,
            weights=[[(unit.signed(rows[port][2 * layer], 16), unit.signed(rows[port][2 * layer + 1], 16))
                      for port in range(PORTS)] for layer in range(GROUP)],
            gains=gains_of.get(problem, []) + [0] * (GROUP - len(members)))
    return result


def schedule():
    """(phase, lane, problem) in the order each lane offers them."""
    case = committed()
    plan = []

    def add(phase, lane, problems):
        plan.extend((phase, lane, problem) for problem in problems)

    add(ROUND_ROBIN, 0, [case[0], case[2], case[4], case[6], generated(301, 2, 48), generated(302, 5, 17)])
    add(ROUND_ROBIN, 1, [case[1], case[3], case[7], generated(303, 9, 48), generated(304, 11, 9),
                         generated(305, 0, 1)])

    add(ONE_LANE, 1, [generated(311, 4, 48), generated(312, 7, 0), generated(313, 12, 24)])

    add(UNBALANCED, 0, [generated(321, 1, 48), generated(322, 3, 36), generated(323, 6, 48), generated(324, 8, 12)])
    add(UNBALANCED, 1, [generated(325, 10, 48), generated(326, 13, 5), generated(327, 2, 40)])

    # the same places of the two lanes hold different noise
    add(TAGS_NOISE, 0, [case[5], generated(331, 5, 48), generated(332, 9, 48, noise=1 << 20)])
    add(TAGS_NOISE, 1, [generated(333, 3, 48, noise=1 << 16), generated(334, 6, 48, noise=4096),
                        generated(335, 12, 48)])

    add(DECISION_STALLS, 0, [generated(341, 1, 8), generated(342, 4, 20), generated(343, 7, 48)])
    add(DECISION_STALLS, 1, [generated(344, 10, 48), generated(345, 13, 12), generated(346, 0, 30)])

    full = [generated(351 + index, index, 48) for index in range(14)]
    assert all(len(problem["members"]) == GROUP for problem in full), "throughput problem below K = 8"
    add(THROUGHPUT, 0, full[0::2])
    add(THROUGHPUT, 1, full[1::2])
    return plan


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=pathlib.Path)
    options = parser.parse_args()

    generator = random.Random(11)
    plan = schedule()
    lines = [str(len(plan))]
    for phase, lane, problem in plan:
        n = problem["n"]
        lines.append("%s %d %d %d %x %x %d %d" % (problem["name"], phase, lane, n, problem["floor"],
                                                  problem["noise"], len(problem["members"]), problem["stop"]))

        # matrix store half, unused words random
        store = [generator.getrandbits(36) for _ in range(unit.STORE_WORDS)]
        for i in range(n):
            for j in range(i, n):
                store[unit.matrix_address(i, j)] = unit.matrix_word(*problem["entries"][i, j])
            store[unit.MATRIX_ENTRIES + i] = unit.info_word(problem["priority"][i], problem["exponent"][i],
                                                            problem["candidate"][i])
        lines.extend("%x" % word for word in store)

        for c in range(n):
            for port in range(PORTS):
                lines.append("%x %x" % (unit.mask(problem["h_i"][c, port], 17), unit.mask(problem["h_q"][c, port], 17)))

        for layer in range(GROUP):
            for port in range(PORTS):
                weight_i, weight_q = problem["weights"][layer][port]
                lines.append("%x" % ((unit.mask(weight_i, 16) << 16) | unit.mask(weight_q, 16)))

        # the bench puts the problem number into word 0
        record = unit.decision_record(0, (problem["stop"], problem["members"], None), problem["gains"])
        lines.extend("%x" % word for word in record)
        print("phase %d lane %d %-14s n = %2d K = %d stop %d N = %d" % (
            phase, lane, problem["name"], n, len(problem["members"]), problem["stop"], problem["noise"]))

    options.folder.mkdir(parents=True, exist_ok=True)
    (options.folder / "vectors.txt").write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
