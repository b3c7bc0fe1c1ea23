#!/usr/bin/env python3
"""Event model of the lane schedule: slot latency for own or shared selectors and solvers, the later of
both grant orders wherever two offers to a shared selector nearly tie."""
import argparse
import math

DP_MHZ = 93.75
SEL_MHZ = 75.0
PROBLEMS = 7
LAYERS = 8

# fixed parts of the latency table in doc/specification.rst, in us
BEFORE = 5.6 + 0.3
FRAMER_START = 0.2
SLOT_FRAME = 57.4
AFTER = FRAMER_START + SLOT_FRAME
ETHERNET_FULL = 361.0    # requests of a slot at 48 + 48 candidates
COPY = 3.36              # solver's copy of the members' channels
# A lane's group FIFO takes words while five or more of its 64 are free, and
# the selector has its own output FIFO of eight words.
GROUP_SPACE = 64 - 5 + 8
# Every handoff between units passes a crossing or a register stage. We
# charge 0.1 us (7.5 sel_clk or 9.4 dp_clk cycles) for each, more than the
# synchronizer and register cycles of any of them.
HANDOFF = 0.1
# The codebook copy ahead of the first slot after a commit
CODEBOOK_COPY = 2048 / 93.75

# which selector and which solver each lane uses
CASES = ((48, 48), (48, 24), (24, 48), (48, 8), (8, 48), (48, 0), (0, 48), (24, 0), (0, 24), (8, 8), (8, 0),
         (0, 8), (0, 0))

SHARING = {
    "own": ([0, 1, 2, 3], [0, 1, 2, 3]),
    "selector": ([0, 1, 0, 1], [0, 1, 2, 3]),
    "carrier": ([0, 0, 1, 1], [0, 0, 1, 1]),
}


# Unit times as the unit testbenches measure them (make unit-<unit>), each
# with the line of the testbench's log that gives it

# channel_rebuild "spaced n48_subband0 n = 48: 3126 cycles", "n1 n = 1 : 118
# cycles" and "n0 n = 0 : 14 cycles", dp_clk
REBUILD_PER_CANDIDATE = 64
REBUILD_FILL = 54
REBUILD_EMPTY = 14

# correlation_engine "n48 n = 48: 1176 entries, 9419 cycles", "n1 n = 1 : 1
# entries, 19 cycles" and "n0 n = 0 : 0 entries, 2 cycles", dp_clk
CORRELATION_PER_ENTRY = 8
CORRELATION_FILL = 11
CORRELATION_EMPTY = 2

# zf_solver "timed k8_n48 n = 48 K = 8 N = 0: 4026 cycles", "timed noise_4096
# n = 48 K = 8 N = 4096: 4944 cycles" and "timed n0 n = 0 K = 0 N = 0: 272
# cycles", dp_clk. Every load phase has one op per member, so a group
# without members takes as long with a load.
SOLVER_FULL = 4026
SOLVER_LOADED = 4944
SOLVER_EMPTY = 272
# The expansion takes 256 cycles per member, so a smaller group saves at
# least that much for each member missing.
EXPANSION_PER_MEMBER = 256

# The solver's smoke test with +nostall counts "problem 3: K = 8, 3984
# cycles" on the unit testbench's case3, 42 cycles fewer, and the top level
# is not timed per solve. A lane's offers in the image can therefore run
# ahead of the model's by 42 cycles per solve, and two offers may reach a
# selector in the other order when the model puts them less than one slot's
# seven solves of that apart (7 x 42 dp_clk cycles, 3.14 us).
SOLVER_SMOKE = 3984
TIE = PROBLEMS * (SOLVER_FULL - SOLVER_SMOKE) / DP_MHZ


def rebuild_cycles(n):
    return REBUILD_PER_CANDIDATE * n + REBUILD_FILL if n else REBUILD_EMPTY


def correlation_cycles(n):
    return CORRELATION_PER_ENTRY * n * (n + 1) // 2 + CORRELATION_FILL if n else CORRELATION_EMPTY


# greedy_selector "timed extreme n = 48 K = 8: 2525 cycles" is the largest
# row at n = 48, sel_clk
def selector_cycles(n, scale=1.0):
    """Cycle formula of selector.rst at its upper figures, above every measured row of the unit testbench."""
    members = min(LAYERS, n)
    if members == 0:
        return 5 * scale
    total = 2 * n + 20 + 16 * members + members * (members + 1) // 2 + members + 7 + 8
    for k in range(members - 1):
        total += math.ceil((n - k - 1) / 3) * (max(4 * k, 1) + 8) + 26
    return total * scale


def solver_cycles(n, loaded, limit=None):
    """The measured K = 8 time less the expansion of each member missing, K = min(8, n). A group
    without members takes its measured time with a load or without. With a limit, the limit stands
    for the K = 8 time whether loaded or not."""
    members = min(LAYERS, n)
    if limit:
        return limit - EXPANSION_PER_MEMBER * (LAYERS - members)
    if members == 0:
        return SOLVER_EMPTY
    return (SOLVER_LOADED if loaded else SOLVER_FULL) - EXPANSION_PER_MEMBER * (LAYERS - members)


def group_words(n):
    members = min(LAYERS, n)
    return 1 + members + members * (members + 1) // 2


def solver_ends(sharing, slots, starts, loaded=False, selector_limit=None, solver_limit=None, served_last=None,
                turns=None, ties=None):
    """Time of each slot's last solver end, in us, for slots of the given candidate counts accepted at the
    given times, with one grant at each open decision of the selectors.

    A lane rebuilds problem q once problem q - 2 has left its channel half
    (the solver's copy) and correlates it once problem q - 2 has left its
    matrix half (the selector's release). A shared selector takes the
    problem at the head of each lane's matrix store, the earlier offer
    first, and when both lanes offer as it comes free, the lane that it did
    not serve last. A solver takes its groups in the order their selections
    end. A group's words leave the lane's FIFO at the latest when its solve
    ends, and the model frees them only then. The model iterates until the
    release times settle.

    Near ties. A selector's decision is open when the later of two unequal
    offers comes within TIE of the moment the selector takes the earlier
    one (its own end or the earlier offer), because the image may see them
    in the other order, and when both offer while the turn is not known.
    Offers that are exactly equal arrive together in the image as well.
    turns gives the lane granted at an open decision, keyed by (unit, heads
    of its lanes), and the model's own grant stands elsewhere. A grant to
    the later offer waits for it. Where one of the two passes takes no
    longer than TIE (a problem without candidates), both are served back to
    back and both end with the second pass and any FIFO wait, which is at
    or after their ends in either order, and the turn is then not known.
    Two lanes with their own solvers and the same work, which the selector
    has served alike so far, are mirror images, and their decision is not
    open. The open decisions of the settled pass go into ties, each as the
    lane granted and the other. served_last names the lane of each selector
    pair (0 or 1) served before the first slot, or None when not known."""
    selector_of, solver_of = SHARING[sharing]
    total = PROBLEMS * len(starts)
    turns = turns or {}
    def per_problem(function):
        return [[function(slots[q // PROBLEMS][lane // 2]) for q in range(total)] for lane in range(4)]

    scale = selector_limit / selector_cycles(48) if selector_limit else 1.0
    rebuild = per_problem(lambda n: rebuild_cycles(n) / DP_MHZ)
    correlation = per_problem(lambda n: correlation_cycles(n) / DP_MHZ)
    select = per_problem(lambda n: selector_cycles(n, scale) / SEL_MHZ)
    solve = per_problem(lambda n: solver_cycles(n, loaded, solver_limit) / DP_MHZ)
    words = per_problem(group_words)
    channel_free = {}
    matrix_free = {}
    group_taken = {}

    # A group is out of the selector once it fits behind the groups of its
    # lane still in the FIFO.
    def fifo_free(lane, q):
        words_waiting = words[lane][q]
        earlier = q - 1
        while earlier >= 0 and words_waiting + words[lane][earlier] <= GROUP_SPACE:
            words_waiting += words[lane][earlier]
            earlier -= 1
        return group_taken.get((lane, earlier), 0.0) if earlier >= 0 else 0.0

    def mirrored(pair, head, selection_end):
        first, second = pair
        return (solver_of[first] != solver_of[second] and head[first] == head[second]
                and rebuild[first] == rebuild[second]
                and all(selection_end[(first, q)] == selection_end[(second, q)] for q in range(head[first])))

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

        # selector decisions
        selection_end = {}
        open_turns = {}
        for unit in sorted(set(selector_of)):
            lanes = [lane for lane in range(4) if selector_of[lane] == unit]
            head = {lane: 0 for lane in lanes}
            last = None if served_last is None else lanes[served_last]
            busy = 0.0
            while any(head[lane] < total for lane in lanes):
                waiting = [lane for lane in lanes if head[lane] < total]
                offer = {lane: correlation_end[(lane, head[lane])] + HANDOFF for lane in waiting}
                passes = {lane: select[lane][head[lane]] for lane in waiting}
                now = max(busy, min(offer.values()))
                offering = [lane for lane in waiting if offer[lane] <= now]
                near = (len(waiting) > 1 and min(offer.values()) != max(offer.values())
                        and abs(max(offer.values()) - now) <= TIE)

                # short pass at a near tie
                if near and min(passes.values()) <= TIE:
                    both = sum(passes.values())
                    end = max([max(offer.values()) + both, now + both]
                              + [fifo_free(lane, head[lane]) + both - passes[lane] for lane in waiting])
                    for lane in waiting:
                        selection_end[(lane, head[lane])] = end
                        head[lane] += 1
                    busy = end
                    last = None
                    continue

                lane = offering[0]
                if len(offering) > 1:
                    lane = next((other for other in offering if other != last), lane)
                if (near or (len(offering) > 1 and last is None)) and not mirrored(waiting, head, selection_end):
                    key = (unit, tuple(head[lane] for lane in lanes))
                    lane = turns.get(key, lane)
                    open_turns[key] = (lane, next(other for other in waiting if other != lane))
                    now = max(now, offer[lane])
                last = lane
                q = head[lane]
                head[lane] += 1
                busy = max(now + passes[lane], fifo_free(lane, q))
                selection_end[(lane, q)] = busy

        new_channel = {}
        new_taken = {}
        finish = [0.0] * len(starts)
        for unit in sorted(set(solver_of)):
            busy = 0.0
            for ready, lane, q in sorted((selection_end[(lane, q)] + HANDOFF, lane, q)
                                         for lane in range(4) if solver_of[lane] == unit
                                         for q in range(total)):
                begin = max(ready, busy)
                busy = begin + solve[lane][q]
                new_taken[(lane, q)] = busy
                new_channel[(lane, q)] = begin + COPY
                finish[q // PROBLEMS] = max(finish[q // PROBLEMS], busy)
        if new_channel == channel_free and selection_end == matrix_free and new_taken == group_taken:
            if ties is not None:
                ties.update(open_turns)
            return finish
        channel_free, matrix_free, group_taken = new_channel, selection_end, new_taken
    raise RuntimeError("schedule did not settle")


def latest_ends(sharing, slots, starts, loaded=False, selector_limit=None, solver_limit=None):
    """Latest time of each slot's last solver end over every grant at the selectors' open decisions,
    with the turn before the first slot not known, in us.

    The grants form a tree. A run follows the grants it is given and the
    model's own after them, and each open decision after its last given one
    starts a branch with the other grant. A decision depends only on the
    decisions of its selector before it, so every order is run once. The
    lanes of one selector share no unit with those of another, so each
    selector's tree is searched with the others at the model's own grants,
    and a slot's latest end is the latest over both searches."""
    arguments = (sharing, slots, starts, loaded, selector_limit, solver_limit, None)

    def branches(turns, ties, unit):
        decisions = [(key, granted, other) for key, (granted, other) in ties.items() if key[0] == unit]
        given = [index for index, (key, _, _) in enumerate(decisions) if key in turns]
        for index in range(given[-1] + 1 if given else 0, len(decisions)):
            branch = {key: granted for key, granted, _ in decisions[:index]}
            branch[decisions[index][0]] = decisions[index][2]
            yield branch

    root = {}
    latest = solver_ends(*arguments, None, root)
    for unit in sorted(set(SHARING[sharing][0])):
        pending = list(branches({}, root, unit))
        while pending:
            turns = pending.pop()
            ties = {}
            ends = solver_ends(*arguments, turns, ties)
            latest = [max(old, new) for old, new in zip(latest, ends)]
            pending += branches(turns, ties, unit)
    return latest


def last_solver(sharing, slots, starts, loaded=False, selector_limit=None, solver_limit=None):
    """Time of the last solver end over every slot and every grant order, in us."""
    return max(latest_ends(sharing, slots, starts, loaded, selector_limit, solver_limit))


def request_time(candidates):
    return ETHERNET_FULL * sum(candidates) / 96


def slot_latencies(sharing, slots, starts, loaded=False, selector_limit=None, solver_limit=None, copy=False):
    """Latency of each of the slots, accepted at the given times, from its own last request byte, in us.
    Each slot takes its latest end over the selectors' open decisions (latest_ends), and copy puts a
    codebook copy ahead of the first slot. A slot frame starts on the links only once the frame before it
    has ended."""
    offset = CODEBOOK_COPY if copy else 0.0
    ends = latest_ends(sharing, slots, [start + offset for start in starts], loaded, selector_limit, solver_limit)
    rows = []
    frame_end = None
    for number, start in enumerate(starts):
        done = BEFORE + ends[number] + FRAMER_START
        if frame_end is not None:
            done = max(done, frame_end + HANDOFF)
        frame_end = done + SLOT_FRAME
        rows.append(frame_end - start)
    return rows


def slot_latency(sharing, slots, starts, loaded=False, selector_limit=None, solver_limit=None, copy=False):
    """Latency of the last of the slots from its last request byte, in us."""
    return slot_latencies(sharing, slots, starts, loaded, selector_limit, solver_limit, copy)[-1]


def latencies(sharing, candidates=(48, 48), loaded=False, selector_limit=None, solver_limit=None, first=None):
    """Latency of an isolated slot and of a slot sent right behind another (of first's counts), in us."""
    first = first or candidates
    isolated = slot_latency(sharing, [candidates], [0.0], loaded, selector_limit, solver_limit)
    behind = slot_latency(sharing, [first, candidates], [0.0, request_time(candidates)], loaded,
                          selector_limit, solver_limit)
    return isolated, behind


def pairs(sharing, **limits):
    """Every ordered pair of CASES, loaded or not, with the latency of the second slot sent right behind
    the first, worst first."""
    rows = []
    for first in CASES:
        for candidates in CASES:
            for loaded in (False, True):
                _, behind = latencies(sharing, candidates, loaded, first=first, **limits)
                rows.append((behind, first, candidates, loaded))
    return sorted(rows, key=lambda row: -row[0])


def worst(sharing, **limits):
    """Worst latency over every ordered pair of CASES and every isolated slot, loaded or not, and the
    case that gives it."""
    behind, first, candidates, loaded = pairs(sharing, **limits)[0]
    result = (behind, (first, candidates, loaded))
    for candidates in CASES:
        for loaded in (False, True):
            isolated, _ = latencies(sharing, candidates, loaded, **limits)
            if isolated > result[0]:
                result = (isolated, (candidates, candidates, loaded))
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
