"""Writes the unit testbench vectors from the bit-exact model into a build folder."""

import argparse
import pathlib
import random
import sys
from dataclasses import dataclass

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases" / "unit"
sys.path.insert(0, str(ROOT / "model"))

import drops  # noqa: E402
import fixed  # noqa: E402

CODEBOOK = drops.codebook()
CANDIDATES = drops.CANDIDATES
PORTS = drops.PORTS
GROUP = drops.GROUP
MATRIX_ENTRIES = CANDIDATES * (CANDIDATES + 1) // 2
STORE_WORDS = MATRIX_ENTRIES + CANDIDATES
FLOOR = 1024
NEAR_FAR_DB = 40.0
NEAR_FAR_EXPONENT = 7
STOP_CODES = {"full": 0, "none eligible": 1, "floor": 2}
FIRST_EXTRA_SEED = 100
extra_drops = 0


def mask(value, bits):
    return int(value) & ((1 << bits) - 1)


def matrix_address(i, j):
    return i * CANDIDATES - i * (i - 1) // 2 + (j - i)


def matrix_word(value_i, value_q):
    return (mask(value_i, 18) << 18) | mask(value_q, 18)


def info_word(priority, exponent, candidate):
    return (int(candidate) << 21) | (int(exponent) << 16) | int(priority)


class Output:
    """Lines of hex tokens. Expected words are remembered so that one can be flipped."""

    def __init__(self):
        self.lines = []
        self.expected = []
        self.marks = {}

    def line(self, *tokens):
        self.lines.append(" ".join(str(token) for token in tokens))

    def hex(self, *values):
        self.line(*("%x" % int(value) for value in values))

    def expect(self, value):
        self.expected.append(len(self.lines))
        self.hex(value)

    def mark(self, name):
        self.marks[name] = len(self.expected)

    def flip(self, name, offset=0):
        index = self.expected[self.marks[name] + offset]
        self.lines[index] = "%x" % (int(self.lines[index], 16) ^ 1)

    def write(self, path):
        path.write_text("\n".join(self.lines) + "\n")


def committed(name):
    """Records of a committed case file, each a list of integers."""
    lines = (CASES / name).read_text().splitlines()
    assert lines[0].startswith("//"), name
    return [[int(field, 16) for field in line.split()] for line in lines[1:] if line.strip()]


def signed(value, bits):
    return value - (1 << bits) if value >> (bits - 1) else value


# Problems in compact order

@dataclass
class Channels:
    h_i: np.ndarray
    h_q: np.ndarray
    exponent: np.ndarray
    priority: np.ndarray
    candidate: np.ndarray
    power_db: np.ndarray

    @property
    def count(self):
        return len(self.priority)

    def subset(self, compact):
        compact = list(compact)
        return Channels(self.h_i[compact], self.h_q[compact], self.exponent[compact],
                        self.priority[compact], self.candidate[compact], self.power_db[compact])

    def correlation(self):
        rebuilt = fixed.Rebuilt(self.h_i, self.h_q, self.exponent, self.h_i, self.h_q)
        return fixed.correlate(rebuilt)


def from_drop(drop, subband, invalid=()):
    drop.valid = np.ones(len(drop.priority), dtype=bool)
    drop.valid[list(invalid)] = False
    rebuilt = fixed.rebuild(drop, *CODEBOOK, subband)
    energy = (rebuilt.x_i.astype(float) ** 2 + rebuilt.x_q.astype(float) ** 2).sum(axis=1)
    candidate = np.flatnonzero(drop.valid)
    return Channels(rebuilt.h_i, rebuilt.h_q, rebuilt.exponent.copy(), drop.priority[candidate].copy(),
                    candidate, 10 * np.log10(np.maximum(energy, 1.0)))


def near_far_pairs(channels, compact=None):
    """Pairs (strong, weak) at least 40 dB and 7 exponent steps apart."""
    compact = range(channels.count) if compact is None else compact
    return [(i, j) for i in compact for j in compact
            if channels.power_db[i] - channels.power_db[j] >= NEAR_FAR_DB
            and channels.exponent[i] - channels.exponent[j] >= NEAR_FAR_EXPONENT]


def slot_carrier(seed, carrier):
    return drops.slot_drop(seed)[carrier]


def extra(index):
    """Seed, carrier and subband of the index-th additional random drop."""
    return FIRST_EXTRA_SEED + index, index % 2, index % 14


def extreme_channels(count, seed):
    """Components at the ends of the 17-bit range, mixed with random ones."""
    generator = np.random.default_rng(seed)
    choices = np.array([-65536, 65535, -65535, 0, 1, -1])
    h_i = generator.choice(choices, size=(count, PORTS))
    h_q = generator.choice(choices, size=(count, PORTS))
    h_i[1] = -65536
    h_q[1] = -65536
    h_i[2] = 65535
    h_q[2] = -65536
    mixed = generator.random((count, PORTS)) < 0.3
    h_i[mixed] = generator.integers(-65536, 65536, mixed.sum())
    exponent = generator.integers(0, 19, count)
    priority = generator.integers(1, 1 << 16, count)
    priority[0] = 65535
    return Channels(h_i.astype(np.int64), h_q.astype(np.int64), exponent, priority,
                    np.arange(count) * 5 % CANDIDATES, np.zeros(count))


# Correlation engine

def correlation_cases():
    cases = []

    full = from_drop(slot_carrier(11, 0), 3)
    assert near_far_pairs(full), "no near-far pair at n = 48"
    cases.append(("n48", full))
    cases.append(("n47", from_drop(slot_carrier(12, 1), 9, invalid=[20])))

    wide = from_drop(slot_carrier(13, 0), 0)
    strong, weak = max(near_far_pairs(wide), key=lambda pair: wide.power_db[pair[0]] - wide.power_db[pair[1]])
    cases.append(("n2_near_far", wide.subset(sorted([strong, weak]))))
    cases.append(("n1", wide.subset([wide.count - 1])))
    cases.append(("n0", wide.subset([])))

    spread = np.argsort(wide.power_db)
    mixed = sorted(set(spread[:6]) | set(spread[-6:]))
    subset = wide.subset(mixed)
    assert len(near_far_pairs(subset)) >= 6, "near-far case too weak"
    cases.append(("n12_near_far", subset))
    cases.append(("n8_extreme", extreme_channels(8, 21)))
    cases.append(("n48_second", from_drop(slot_carrier(14, 1), 13)))
    for index in range(extra_drops):
        seed, carrier, subband = extra(index)
        cases.append(("drop%d" % index, from_drop(slot_carrier(seed, carrier), subband)))
    return cases


def committed_problems():
    """Channels, correlation and selector results of the problems in tests/cases/unit."""
    problems = {}
    for problem, name in ((int(line.split()[0], 16), " ".join(line.split()[1:]))
                          for line in (CASES / "problems.txt").read_text().splitlines()[1:]):
        problems[problem] = dict(name=name, rows=[], candidates=[], entries={}, members=[], gram={})
    for record in committed("rebuild.txt"):
        problems[record[0]]["rows"].append(record)
    for record in committed("selector_candidates.txt"):
        problems[record[0]]["candidates"].append(record)
    for problem, i, j, value_i, value_q in committed("correlation.txt"):
        problems[problem]["entries"][i, j] = (signed(value_i, 18), signed(value_q, 18))
    for problem, n, floor, count, stop in committed("selector_problems.txt"):
        problems[problem].update(n=n, floor=floor, count=count, stop=stop)
    for record in committed("selector_members.txt"):
        problems[record[0]]["members"].append(record[2:])
    for problem, k, l, value_i, value_q in committed("selector_gram.txt"):
        problems[problem]["gram"][k, l] = (signed(value_i, 18), signed(value_q, 18))

    for problem, content in problems.items():
        rows, candidates = content["rows"], content["candidates"]
        assert len(rows) == len(candidates) == content["n"], problem
        channel = np.array([[signed(value, 17) for value in row[23:87]] for row in rows], dtype=np.int64)
        channel = channel.reshape(len(rows), PORTS, 2)
        content["channels"] = Channels(
            channel[:, :, 0].copy(), channel[:, :, 1].copy(),
            np.array([row[22] for row in rows], dtype=np.int64),
            np.array([record[3] for record in candidates], dtype=np.int64),
            np.array([row[1] for row in rows], dtype=np.int64), np.zeros(len(rows)))
    return problems


def write_correlation(output, name, channels, entries=None):
    n = channels.count
    if entries is None:
        correlation_i, correlation_q = channels.correlation()
        entries = {(i, j): (correlation_i[i, j], correlation_q[i, j]) for i in range(n) for j in range(i, n)}
    output.line(name, n)
    for c in range(n):
        output.hex(channels.candidate[c], channels.exponent[c], channels.priority[c])
    for c in range(n):
        for port in range(PORTS):
            output.hex(mask(channels.h_i[c, port], 17), mask(channels.h_q[c, port], 17))
    output.mark(name)
    for i in range(n):
        for j in range(i, n):
            output.expect(matrix_word(*entries[i, j]))
    for c in range(n):
        output.expect(info_word(channels.priority[c], channels.exponent[c], channels.candidate[c]))


def correlation(folder, bad):
    output = Output()
    cases = correlation_cases()
    problems = committed_problems()
    summary = {}
    output.line(len(cases) + len(problems))
    for name, channels in cases:
        write_correlation(output, name, channels)
        pairs = near_far_pairs(channels)
        if pairs:
            strong, weak = max(pairs, key=lambda pair: channels.power_db[pair[0]] - channels.power_db[pair[1]])
            summary[name] = "%d near-far pairs, widest %.1f dB and %d exponent steps" % (
                len(pairs), channels.power_db[strong] - channels.power_db[weak],
                channels.exponent[strong] - channels.exponent[weak])
    for problem, content in sorted(problems.items()):
        name = "case%d" % problem
        write_correlation(output, name, content["channels"], content["entries"])
        cases.append((name, content["channels"]))
    if bad:
        output.flip("n48", matrix_address(5, 30))
    output.write(folder / "vectors.txt")
    return [(name, channels.count, summary.get(name, "")) for name, channels in cases]


# Greedy selector

def floor_between(channels, stop_at):
    """A floor that passes iterations before stop_at and stops at it, from the model's own trace."""
    correlation_i, correlation_q = channels.correlation()
    selection = fixed.selector(correlation_i, correlation_q, channels.priority, channels.exponent, 0)
    diagonal = np.diag(correlation_i)
    ratio = [(int(step["energy"][step["winner"]]) << 8) // int(diagonal[step["winner"]])
             for step in selection.trace if step["winner"] is not None]
    return ratio, selection


def tie_channels():
    """Compact 3 and 9 share one channel. Returns the base set; the cases set priorities."""
    channels = from_drop(slot_carrier(15, 0), 6).subset(range(16))
    channels.h_i[9] = channels.h_i[3]
    channels.h_q[9] = channels.h_q[3]
    channels.exponent[9] = channels.exponent[3]
    channels.priority[:] = np.minimum(channels.priority, 200)
    return channels


def truncated_tie(channels, low, high):
    """Priorities whose products with the energies differ only below the key's 24-bit mantissa,
    with the larger product on the higher compact index."""
    correlation_i, _ = channels.correlation()
    energy_low = int(correlation_i[low, low]) << 8
    energy_high = int(correlation_i[high, high]) << 8
    for priority_high in range(65535, 30000, -1):
        priority_low = (priority_high * energy_high) // energy_low
        if not 0 < priority_low < 65536:
            continue
        product_low, product_high = priority_low * energy_low, priority_high * energy_high
        key_low = fixed.score_key(priority_low, energy_low, channels.exponent[low])
        key_high = fixed.score_key(priority_high, energy_high, channels.exponent[high])
        if product_low < product_high and key_low == key_high:
            return priority_low, priority_high
    raise RuntimeError("no truncated tie found")


def selector_cases():
    cases = []

    full = from_drop(slot_carrier(11, 0), 3)
    cases.append(("k8_n48", full, FLOOR, 3))

    stopping = from_drop(slot_carrier(12, 0), 3)
    ratio, _ = floor_between(stopping, 3)
    assert min(ratio[:3]) > ratio[3] + 1, ratio
    cases.append(("floor_stop", stopping, ratio[3] + 1, 17))
    cases.append(("floor_equal", stopping, ratio[3], 18))

    zero = from_drop(slot_carrier(11, 1), 5)
    zero.priority[:] = 0
    cases.append(("all_zero_priority", zero, FLOOR, 5))

    few = from_drop(slot_carrier(13, 1), 8)
    keep = [2, 11, 30, 31, 47]
    few.priority[[c for c in range(few.count) if c not in keep]] = 0
    few.h_i[11] = 0
    few.h_q[11] = 0
    cases.append(("five_eligible", few, FLOOR, 8))

    exact = tie_channels()
    exact.priority[3] = exact.priority[9] = 60000
    cases.append(("tie_equal", exact, FLOOR, 20))

    shifted = tie_channels()
    shifted.exponent[3] = shifted.exponent[9] + 1
    shifted.priority[9] = 64000
    shifted.priority[3] = 16000
    cases.append(("tie_exponent", shifted, FLOOR, 21))

    truncated = tie_channels()
    truncated.h_i[9, 0] -= np.sign(truncated.h_i[9, 0]) * 4000
    low, high = truncated_tie(truncated, 3, 9)
    truncated.priority[3], truncated.priority[9] = low, high
    cases.append(("tie_truncated", truncated, FLOOR, 22))

    single = from_drop(slot_carrier(14, 0), 2).subset([17])
    cases.append(("n1", single, FLOOR, 27))
    cases.append(("n0", single.subset([]), FLOOR, 26))

    wide = from_drop(slot_carrier(13, 0), 0)
    strong, weak = max(near_far_pairs(wide), key=lambda pair: wide.power_db[pair[0]] - wide.power_db[pair[1]])
    # the weak user's priority makes up for its power, so both ends join the group
    wide.priority[:] = np.minimum(wide.priority, 1)
    wide.priority[strong] = 1
    wide.priority[weak] = 65535
    cases.append(("near_far", wide, FLOOR, 0))

    extreme = extreme_channels(48, 22)
    cases.append(("extreme", extreme, 0, 9))
    cases.append(("k8_n48_second", from_drop(slot_carrier(14, 1), 13), 4096, 13))
    for index in range(extra_drops):
        seed, carrier, subband = extra(index)
        cases.append(("drop%d" % index, from_drop(slot_carrier(seed, carrier), subband), FLOOR, 14 * carrier + subband))
    return cases


def selection_of(channels, floor):
    correlation_i, correlation_q = channels.correlation()
    selection = fixed.selector(correlation_i, correlation_q, channels.priority, channels.exponent, floor)
    return correlation_i, correlation_q, selection


def check_selector_case(name, channels, selection):
    members = selection.members
    if name.startswith("k8"):
        assert len(members) == 8
    if name == "floor_stop":
        assert selection.stop == "floor" and len(members) == 3
    if name == "floor_equal":
        assert len(members) > 3
    if name == "all_zero_priority":
        assert members == []
    if name == "five_eligible":
        assert len(members) == 4 and selection.stop == "none eligible"
    if name in ("tie_equal", "tie_exponent", "tie_truncated"):
        assert members[0] == 3, members
    if name == "near_far":
        pairs = near_far_pairs(channels, members)
        assert pairs, "near-far pair not in the group"


def group_stream(problem, half, result):
    stop, members, gram = result
    count = len(members)
    stream = [(stop << 10) | (half << 9) | (count << 5) | problem]
    for compact, candidate, exponent in members:
        stream.append((exponent << 12) | (candidate << 6) | compact)
    for a in range(count):
        for b in range(a, count):
            stream.append(matrix_word(*gram[a, b]))
    return stream
    return stream


def write_selector(output, name, channels, entries, floor, problem, half, result, generator):
    """result: stop code, members as (compact, candidate, exponent) and G by member pair."""
    n = channels.count
    store = [generator.getrandbits(36) for _ in range(STORE_WORDS)]
    for i in range(n):
        for j in range(i, n):
            store[matrix_address(i, j)] = matrix_word(*entries[i, j])
        store[MATRIX_ENTRIES + i] = info_word(channels.priority[i], channels.exponent[i], channels.candidate[i])

    output.line(name, n, "%x" % floor, problem, half)
    for word in store:
        output.hex(word)

    stream = group_stream(problem, half, result)
    output.line(len(stream))
    output.mark(name)
    for word in stream:
        output.expect(word)


def model_selection(name, channels, floor):
    correlation_i, correlation_q, selection = selection_of(channels, floor)
    check_selector_case(name, channels, selection)
    n = channels.count
    entries = {(i, j): (correlation_i[i, j], correlation_q[i, j]) for i in range(n) for j in range(i, n)}
    members = [(m, int(channels.candidate[m]), int(channels.exponent[m])) for m in selection.members]
    gram = {(a, b): (selection.gram_i[a][b], selection.gram_q[a][b])
            for a in range(len(members)) for b in range(len(members))}
    return entries, (STOP_CODES[selection.stop], members, gram)


def selector(folder, bad):
    output = Output()
    generator = random.Random(7)
    cases = selector_cases()
    problems = committed_problems()
    output.line(len(cases) + len(problems))
    summary = []
    for number, (name, channels, floor, problem) in enumerate(cases):
        entries, result = model_selection(name, channels, floor)
        write_selector(output, name, channels, entries, floor, problem, number % 2, result, generator)
        summary.append((name, channels.count, len(result[1]), result[0]))
    for number, (problem, content) in enumerate(sorted(problems.items()), len(cases)):
        name = "case%d" % problem
        members = [tuple(member) for member in content["members"]]
        assert len(members) == content["count"]
        result = (content["stop"], members, content["gram"])
        write_selector(output, name, content["channels"], content["entries"], content["floor"], problem,
                       number % 2, result, generator)
        summary.append((name, content["n"], len(members), content["stop"]))
    if bad:
        # last G word of the full group
        output.flip("k8_n48", 8 + 36)
    output.write(folder / "vectors.txt")
    return summary


# Zero-forcing solver

def decision_record(problem, result, gains):
    stop, members, _ = result
    record = [(problem << 8) | (stop << 4) | len(members)]
    record += [members[layer][1] if layer < len(members) else 0xFF for layer in range(GROUP)]
    return record + list(gains)


def write_solver(output, name, channels, noise, problem, half, result, weights, gains):
    """weights[layer][port] is the (I, Q) pair of one weight."""
    n = channels.count
    output.line(name, n, "%x" % noise, problem, half)
    for c in range(n):
        for port in range(PORTS):
            output.hex(mask(channels.h_i[c, port], 17), mask(channels.h_q[c, port], 17))
    stream = group_stream(problem, half, result)
    output.line(len(stream))
    for word in stream:
        output.hex(word)
    output.mark(name)
    for layer in range(GROUP):
        for port in range(PORTS):
            output.expect((mask(weights[layer][port][0], 16) << 16) | mask(weights[layer][port][1], 16))
    for word in decision_record(problem, result, gains):
        output.expect(word)


def solver_cases():
    cases = [(name, channels, floor, problem, 0) for name, channels, floor, problem in selector_cases()]
    loaded = from_drop(slot_carrier(11, 0), 3)
    cases += [("noise_4096", loaded, FLOOR, 1, 4096), ("noise_2p16", loaded, FLOOR, 2, 1 << 16),
              ("noise_2p22", loaded, FLOOR, 4, 1 << 22)]
    near_far = next(case for case in cases if case[0] == "near_far")
    cases.append(("near_far_noise", near_far[1], FLOOR, 6, 1 << 12))
    for index in range(extra_drops):
        seed, carrier, subband = extra(index)
        cases.append(("drop%d_noise" % index, from_drop(slot_carrier(seed, carrier), subband), FLOOR,
                      14 * carrier + subband, 1 << (10 + index % 8)))
    return cases


def solver(folder, bad):
    output = Output()
    cases = solver_cases()
    problems = committed_problems()
    noise_of = {record[0]: record[2] for record in committed("solver_problems.txt")}
    gains_of = {}
    for record in committed("solver_members.txt"):
        gains_of.setdefault(record[0], []).append(record[-1])
    weights_of = {}
    for record in committed("solver_weights.txt"):
        weights_of.setdefault(record[0], {})[record[1]] = record[2:]

    output.line(len(cases) + len(problems))
    summary = []
    for number, (name, channels, floor, problem, noise) in enumerate(cases):
        _, result = model_selection(name, channels, floor)
        members = [member[0] for member in result[1]]
        selection = fixed.selector(*channels.correlation(), channels.priority, channels.exponent, floor)
        solution = fixed.solver(selection, channels.h_i[members], channels.h_q[members], noise)
        weights = [[(solution.weight_i[port, layer], solution.weight_q[port, layer]) for port in range(PORTS)]
                   for layer in range(GROUP)]
        write_solver(output, name, channels, noise, problem, number % 2, result, weights, solution.gain)
        summary.append((name, channels.count, len(members), noise))
    for number, (problem, content) in enumerate(sorted(problems.items()), len(cases)):
        name = "case%d" % problem
        members = [tuple(member) for member in content["members"]]
        result = (content["stop"], members, content["gram"])
        gains = gains_of.get(problem, []) + [0] * (GROUP - len(members))
        rows = weights_of[problem]
        weights = [[(rows[port][2 * layer], rows[port][2 * layer + 1]) for port in range(PORTS)]
                   for layer in range(GROUP)]
        write_solver(output, name, content["channels"], noise_of[problem], problem, number % 2, result,
                     weights, gains)
        summary.append((name, content["n"], len(members), noise_of[problem]))
    if bad:
        # layer 2, port 17 of the full group
        output.flip("k8_n48", 2 * PORTS + 17)
    output.write(folder / "vectors.txt")
    return summary


# Channel rebuild

LANE_SUBBANDS = 7


def coefficient_word(value_i, value_q):
    return (mask(value_i, 16) << 16) | mask(value_q, 16)


def beams_word(beams):
    return (int(beams[0]) << 24) | (int(beams[1]) << 16) | (int(beams[2]) << 8) | int(beams[3])


def codebook_words(codebook_i, codebook_q):
    return [coefficient_word(codebook_i[b, q], codebook_q[b, q]) for b in range(drops.BEAMS) for q in range(16)]


def extreme_codebook(seed):
    generator = np.random.default_rng(seed)
    choices = np.array([-32768, 32767, -32767, 0, 1, -1])
    codebook_i = generator.choice(choices, size=(drops.BEAMS, 16))
    codebook_q = generator.choice(choices, size=(drops.BEAMS, 16))
    mixed = generator.random((drops.BEAMS, 16)) < 0.4
    codebook_i[mixed] = generator.integers(-32768, 32768, mixed.sum())
    # Beam 0 at -32768 in both I and Q would take the Q sum of a candidate that
    # uses it four times with -32768 coefficients to 2^33, past the 34 bits of
    # the raw channel, so Q stays one step short of full scale.
    codebook_i[0] = -32768
    codebook_q[0] = -32767
    return codebook_i.astype(np.int64), codebook_q.astype(np.int64)


def lane_drop(drop, first_subband):
    """The seven subbands of one lane as a drop of its own, subband s of the lane at s."""
    part = slice(first_subband, first_subband + LANE_SUBBANDS)
    return drops.CarrierDrop(drop.priority.copy(), drop.beams.copy(), drop.coefficient_i[:, part].copy(),
                             drop.coefficient_q[:, part].copy(), drop.power_db, drop.valid.copy())


def extreme_drop(seed, count):
    generator = np.random.default_rng(seed)
    shape = (CANDIDATES, LANE_SUBBANDS, 8)
    choices = np.array([-32768, 32767, 0, -1])
    coefficient_i = generator.choice(choices, size=shape)
    coefficient_q = generator.choice(choices, size=shape)
    mixed = generator.random(shape) < 0.5
    coefficient_i[mixed] = generator.integers(-32768, 32768, mixed.sum())
    beams = generator.integers(0, 128, (CANDIDATES, 4))
    beams[1] = 0
    beams[2] = [0x80, 0x85, 0xFF, 0x80]
    beams[3, 1:] = 0x80
    coefficient_i[1] = coefficient_q[1] = -32768
    valid = np.zeros(CANDIDATES, dtype=bool)
    valid[generator.choice(np.arange(4, CANDIDATES - 1), count - 5, replace=False)] = True
    valid[[0, 1, 2, 3, CANDIDATES - 1]] = True
    priority = generator.integers(0, 1 << 16, CANDIDATES)
    return drops.CarrierDrop(priority, beams, coefficient_i.astype(np.int64), coefficient_q.astype(np.int64),
                             np.zeros(CANDIDATES), valid)


def write_load(output, buffer, drop):
    indices = np.flatnonzero(drop.valid)
    output.line("load", buffer, len(indices))
    for index in indices:
        output.hex(index, drop.priority[index], beams_word(drop.beams[index]))
    for index in indices:
        for subband in range(LANE_SUBBANDS):
            output.hex(*(coefficient_word(drop.coefficient_i[index, subband, m], drop.coefficient_q[index, subband, m])
                         for m in range(8)))


def write_rebuild_problem(output, name, buffer, subband, problem, rows):
    """rows: per compact candidate (candidate index, exponent, priority, h_i, h_q)."""
    output.line("problem", name, buffer, subband, problem, len(rows))
    for candidate, exponent, priority, _, _ in rows:
        output.hex(candidate, exponent, priority)
    output.mark(name)
    for _, _, _, h_i, h_q in rows:
        for port in range(PORTS):
            output.expect((mask(h_i[port], 17) << 17) | mask(h_q[port], 17))


def model_rows(drop, codebook, subband):
    rebuilt = fixed.rebuild(drop, *codebook, subband)
    indices = np.flatnonzero(drop.valid)
    return [(int(index), int(rebuilt.exponent[c]), int(drop.priority[index]), rebuilt.h_i[c], rebuilt.h_q[c])
            for c, index in enumerate(indices)]


def rebuild(folder, bad):
    output = Output()
    summary = []

    def run(name, buffer, drop, codebook, subband, problem):
        rows = model_rows(drop, codebook, subband)
        write_rebuild_problem(output, name, buffer, subband, problem, rows)
        exponents = [row[1] for row in rows]
        summary.append((name, len(rows), "exponents %d to %d" % (min(exponents), max(exponents)) if rows else ""))

    # drops of one lane, with unused beam slots, a silent and a full-scale candidate
    codebook = drops.codebook()
    output.line("codebook")
    for word in codebook_words(*codebook):
        output.hex(word)
    full = lane_drop(slot_carrier(11, 0), 0)
    full.beams[3, 2:] |= 0x80
    full.beams[10, 0] |= 0x80
    full.coefficient_i[20] = full.coefficient_q[20] = 0
    full.coefficient_i[47] = full.coefficient_q[47] = -32768
    write_load(output, 0, full)
    for subband in range(LANE_SUBBANDS):
        run("n48_subband%d" % subband, 0, full, codebook, subband, subband)

    second = lane_drop(slot_carrier(12, 1), 7)
    second.valid[[0, 9, 33]] = False
    write_load(output, 1, second)
    run("n45_buffer1", 1, second, codebook, 6, 20)

    # committed problems, each in its own lane subband
    problems = committed_problems()
    for problem, content in sorted(problems.items()):
        rows = content["rows"]
        drop = drops.CarrierDrop(np.zeros(CANDIDATES, dtype=np.int64), np.zeros((CANDIDATES, 4), dtype=np.int64),
                                 np.zeros((CANDIDATES, LANE_SUBBANDS, 8), dtype=np.int64),
                                 np.zeros((CANDIDATES, LANE_SUBBANDS, 8), dtype=np.int64), np.zeros(CANDIDATES),
                                 np.zeros(CANDIDATES, dtype=bool))
        subband = problem % LANE_SUBBANDS
        expected = []
        for row, candidate in zip(rows, content["candidates"]):
            index = row[1]
            drop.valid[index] = True
            drop.priority[index] = candidate[3]
            drop.beams[index] = row[2:6]
            drop.coefficient_i[index, subband] = [signed(value, 16) for value in row[6:22:2]]
            drop.coefficient_q[index, subband] = [signed(value, 16) for value in row[7:22:2]]
            channel = [signed(value, 17) for value in row[23:87]]
            expected.append((index, row[22], candidate[3], channel[0::2], channel[1::2]))
        write_load(output, problem % 2, drop)
        write_rebuild_problem(output, "case%d" % problem, problem % 2, subband, problem, expected)
        summary.append(("case%d" % problem, len(expected), ""))

    # full-scale codebook and coefficients
    wide = extreme_codebook(31)
    output.line("codebook")
    for word in codebook_words(*wide):
        output.hex(word)
    extreme = extreme_drop(32, 30)
    write_load(output, 0, extreme)
    for subband in (0, 3, 6):
        run("extreme_subband%d" % subband, 0, extreme, wide, subband, 8 + subband)

    single = extreme_drop(33, 5)
    single.valid[:] = False
    single.valid[CANDIDATES - 1] = True
    write_load(output, 1, single)
    run("n1", 1, single, wide, 2, 27)
    empty = extreme_drop(34, 5)
    empty.valid[:] = False
    write_load(output, 0, empty)
    run("n0", 0, empty, wide, 5, 26)

    if extra_drops:
        output.line("codebook")
        for word in codebook_words(*codebook):
            output.hex(word)
    for index in range(extra_drops):
        seed, carrier, _ = extra(index)
        drop = lane_drop(slot_carrier(seed, carrier), 7 * carrier)
        write_load(output, index % 2, drop)
        run("drop%d" % index, index % 2, drop, codebook, index % LANE_SUBBANDS, 14 * carrier + index % 7)

    output.line("end")
    if bad:
        output.flip("n48_subband0", 5 * PORTS + 9)
    output.write(folder / "vectors.txt")
    return summary


# Reciprocal square root

def rsqrt_inputs(width):
    values = [1, 2, 3, (1 << 32) - 1, 1 << 32, 1 << 33, (1 << 34) - 1, (1 << 34), (1 << 40) - 1]
    for power in range(width):
        values += [1 << power, (1 << power) + 1, (1 << (power + 1)) - 1]
    # both ends of every seed interval of z
    for k in range(96):
        z = (k + 32) << 27
        values += [z, z - 1, z + (1 << 27) - 1]
    generator = random.Random(3)
    for _ in range(3000):
        values.append(generator.randrange(1, 1 << generator.randrange(1, width + 1)))
    limit = 1 << width
    return sorted({value for value in values if 0 < value < limit})


def rsqrt(folder, bad, width):
    output = Output()
    values = rsqrt_inputs(width)
    records = [(x, *fixed.rsqrt(x)) for x in values]
    records += [(x, y1, a) for x, y1, a in committed("rsqrt.txt") if x < 1 << width]
    output.line(len(records))
    output.mark("all")
    for x, y1, a in records:
        output.hex(x)
        output.expect(y1)
        output.expect(mask(a, 8))
    if bad:
        output.flip("all", 2 * values.index((1 << 34) - 1))
    output.write(folder / "vectors.txt")
    return len(records)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("unit", choices=["channel_rebuild", "correlation_engine", "greedy_selector", "rsqrt_unit",
                                         "zf_solver"])
    parser.add_argument("folder", type=pathlib.Path)
    parser.add_argument("--bad", action="store_true", help="flip one expected bit")
    parser.add_argument("--width", type=int, default=40, help="rsqrt input width")
    parser.add_argument("--drops", type=int, default=0, help="additional random drops")
    arguments = parser.parse_args()
    global extra_drops
    extra_drops = arguments.drops
    arguments.folder.mkdir(parents=True, exist_ok=True)
    if arguments.unit == "channel_rebuild":
        for name, count, note in rebuild(arguments.folder, arguments.bad):
            print("%-18s n = %2d %s" % (name, count, note))
    elif arguments.unit == "correlation_engine":
        for name, count, note in correlation(arguments.folder, arguments.bad):
            print("%-16s n = %2d %s" % (name, count, note))
    elif arguments.unit == "greedy_selector":
        for name, count, members, stop in selector(arguments.folder, arguments.bad):
            print("%-18s n = %2d, K = %d, stop %d" % (name, count, members, stop))
    elif arguments.unit == "zf_solver":
        for name, count, members, noise in solver(arguments.folder, arguments.bad):
            print("%-18s n = %2d, K = %d, N = %d" % (name, count, members, noise))
    else:
        print("%d values" % rsqrt(arguments.folder, arguments.bad, arguments.width))


if __name__ == "__main__":
    main()
