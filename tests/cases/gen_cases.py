#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gen_cases.py  Testbench stimulus and expected results
# ----------------------------------------------------------------------------
#
# Usage: python3 tests/cases/gen_cases.py   (rewrites tests/cases/*.hex)
#
# One file per bench run, named after its +test argument. Each word is
# {1'b0, fail, count[5:0], out_data[19:0], in_data[51:0]} for one beat, with
# the expected output of the reference model with correction enabled. With
# correction disabled the model gives the hard decisions of in_data with the
# same fail and count, which every case asserts. A codeword takes 229 words
# starting at word 229 * n.

import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))

import rsd_model as model  # noqa: E402

N = model.N_SYMBOLS
BEATS = model.N_BEATS
TEST = model.N_TEST
ROOT_SPLIT = model.N_VECTORS // 2
UNRELIABLE = model.N_UNRELIABLE
T_CORRECT = 24


# ============================================================================
# Systematic encoder of the 49-root code
# ============================================================================

# Own shift-and-add field arithmetic, so that the encoder shares nothing with
# the model that it checks.
def field_mul(a, b):
    product = 0
    while b:
        if b & 1:
            product ^= a
        b >>= 1
        a <<= 1
        if a & 0x400:
            a ^= 0x409
    return product


def generator_polynomial(roots=49):
    generator = [1]
    root = 1
    for _ in range(roots):
        root = field_mul(root, 2)
        shifted = [0] + generator
        scaled = [field_mul(root, c) for c in generator] + [0]
        generator = [s ^ t for s, t in zip(shifted, scaled)]
    return generator


GENERATOR = generator_polynomial()


def systematic_encode(message):
    """message in sending order (highest power first), 409 symbols.

    Returns the codeword in sending order: the message, then the 49 parity
    symbols of an LFSR division by the generator polynomial.
    """
    assert len(message) == N - 49
    parity = [0] * 49
    for symbol in message:
        feedback = symbol ^ parity[48]
        for i in range(48, 0, -1):
            parity[i] = parity[i - 1] ^ field_mul(feedback, GENERATOR[i])
        parity[0] = field_mul(feedback, GENERATOR[0])
    return list(message) + parity[::-1]


def sending_to_positions(sent):
    """Arrival symbol m is the coefficient of x^(457-m)."""
    codeword = [0] * N
    for m, symbol in enumerate(sent):
        codeword[model.position_of_arrival(m)] = symbol
    return codeword


# ============================================================================
# Received words
# ============================================================================

def other_value(rng, *avoid):
    while True:
        value = rng.randrange(1024)
        if value not in avoid:
            return value


def random_codeword(rng):
    return model.encode([rng.randrange(1024) for _ in range(N - 49)])


def profile(rng, weak=UNRELIABLE, weak_range=(0, 19), strong_range=(20, 63)):
    """Reliabilities with `weak` positions below every other one."""
    reliability = [rng.randint(*strong_range) for _ in range(N)]
    for i in rng.sample(range(N), weak):
        reliability[i] = rng.randint(*weak_range)
    return reliability


def received(rng, codeword, reliability, soft=(), hard_test=(), common=(), reliable=0,
             same_second=()):
    """Hard decisions and second choices around a codeword.

    soft, hard_test, common and same_second hold sorted indices k of the 48
    least reliable positions: soft has a wrong hard decision and the right
    second choice, hard_test and common wrong hard decisions and wrong second
    choices, same_second a right hard decision equal to the second choice.
    reliable is a count of errors outside the 48.
    """
    order = model.sort_unreliable(reliability)
    hard = list(codeword)
    second = [other_value(rng, c) for c in codeword]
    for k in soft:
        i = order[k]
        hard[i] = other_value(rng, codeword[i])
        second[i] = codeword[i]
    for k in list(hard_test) + list(common):
        i = order[k]
        hard[i] = other_value(rng, codeword[i])
        second[i] = other_value(rng, codeword[i], hard[i])
    for k in same_second:
        second[order[k]] = hard[order[k]]
    outside = sorted(set(range(N)) - set(order))
    for i in rng.sample(outside, reliable):
        hard[i] = other_value(rng, codeword[i])
    return hard, second, reliability


# ============================================================================
# Expected results
# ============================================================================

def reversed_ties(reliability):
    arrivals = sorted(range(N), key=lambda m: (reliability[model.position_of_arrival(m)], -m))
    return [model.position_of_arrival(m) for m in arrivals[:UNRELIABLE]]


def decode_with_reversed_ties(beats):
    normal = model.sort_unreliable
    model.sort_unreliable = reversed_ties
    try:
        return model.decode(beats)
    finally:
        model.sort_unreliable = normal


class Case:
    def __init__(self, note, codeword, hard, second, reliability):
        self.note = note
        self.codeword = codeword
        self.hard = hard
        self.beats = model.symbols_to_beats(hard, second, reliability)
        self.output, self.fail, self.count, info = model.decode(self.beats, trace=True)
        self.passing = info.get("stage2", {}).get("passing", [])
        self.candidates = info.get("stage2", {}).get("candidates", [])
        self.degrees = [model.poly_degree(b) for b in info.get("stage2", {}).get("lambdas", [])]
        self.kept = info.get("kept")
        self.errors = sum(1 for h, c in zip(hard, codeword) if h != c)
        self.positions = info["positions"]
        hard_only, fail_off, count_off = model.decode(self.beats, correction_enabled=False)
        assert hard_only == model.symbols_to_output_beats(hard)
        assert fail_off == self.fail and count_off == self.count
        assert self.count <= 32

    def corrected(self):
        return not self.fail and self.output == model.symbols_to_output_beats(self.codeword)

    def expect(self, corrected=None, count=None, kept=None, passing=None):
        if corrected is not None:
            assert self.corrected() == corrected, (self.note, self.fail, self.count)
        if corrected is False:
            assert self.fail, self.note
        if count is not None:
            assert self.count == count, (self.note, self.count, count)
        if kept is not None:
            assert self.kept == kept, (self.note, self.kept, kept)
        if passing is not None:
            assert len(self.passing) == passing, (self.note, self.passing)
        return self

    def differs_with_reversed_ties(self):
        return decode_with_reversed_ties(self.beats) != (self.output, self.fail, self.count)

    def summary(self):
        kept = "none" if self.kept is None else f"{self.kept}"
        return (f"{self.note}; {self.errors} errors, {len(self.passing)} passing vectors, "
                f"kept {kept}, fail {int(self.fail)}, count {self.count}")


def make(rng, note, codeword=None, reliability=None, **errors):
    codeword = codeword if codeword is not None else random_codeword(rng)
    reliability = reliability if reliability is not None else profile(rng)
    hard, second, reliability = received(rng, codeword, reliability, **errors)
    return Case(note, codeword, hard, second, reliability)


def search(rng, note, build, accept, attempts):
    for _ in range(attempts):
        case = build()
        if accept(case):
            case.note = note
            return case
    raise RuntimeError(f"no case found for: {note}")


# ============================================================================
# Case sets, one per run
# ============================================================================

def workload(rng):
    cases = [
        make(rng, "reliable and least reliable errors", soft=(0, 2, 5), hard_test=(1, 3),
             common=(9, 20), reliable=12).expect(corrected=True, count=19, kept=0),
        make(rng, "24 errors at t", soft=(4,), hard_test=(6,), common=(30, 47), reliable=20)
        .expect(corrected=True, count=24, kept=0),
        make(rng, "26 errors, two soft-corrected", soft=(1, 7), hard_test=(0,), common=(12,),
             reliable=22).expect(corrected=True, count=26, kept=0x82),
        make(rng, "20 errors", soft=(3,), common=(8, 15, 41), reliable=16).expect(corrected=True, count=20),
        make(rng, "31 errors", hard_test=(0, 5), common=(10, 11), reliable=27).expect(corrected=False),
        make(rng, "8 errors", same_second=(0, 1), common=(25,), reliable=7).expect(corrected=True, count=8),
    ]
    for k in range(len(cases) - 2):
        assert set(cases[k].positions) != set(cases[k + 2].positions)
        assert set(cases[k].positions[:TEST]) != set(cases[k + 2].positions[:TEST])
    return cases


def flips(rng):
    everything = tuple(range(TEST))
    cases = [
        make(rng, "one flip at the least reliable position plus 24 others", soft=(0,), reliable=24)
        .expect(corrected=True, count=25, kept=1),
        make(rng, "flips at k 3 and 6 plus 24 others", soft=(3, 6), hard_test=(1,), reliable=23)
        .expect(corrected=True, count=26, kept=0x48),
        make(rng, "every test position flipped plus 24 others", soft=everything, reliable=24)
        .expect(corrected=True, count=32, kept=0xFF),
        make(rng, "flip at k 7 with a neutral k 2", soft=(7,), hard_test=(2,), common=(44,), reliable=22)
        .expect(corrected=True, count=25, kept=0x80),
    ]
    cases.append(search(
        rng, "first candidate fails its root count, second kept",
        lambda: make(rng, "", soft=everything, reliable=24),
        lambda case: case.corrected() and len(case.candidates) == 2 and case.kept == case.candidates[1],
        400))
    # The first two vectors differ only at k 0, where both choices are wrong, so the
    # two candidates have locators of one degree and the second cannot hide a wrong
    # check of the first.
    case = make(rng, "6 errors, k 0 wrong in both choices", hard_test=(0,), reliable=5)
    case.expect(corrected=True, count=6, kept=0)
    assert case.candidates == [0, 1] and case.degrees == [6, 6]
    cases.append(case)
    # Both candidates below the root split come from EVU 0, so the kept one is
    # the unit's second discrepancy record.
    cases.append(search(
        rng, "EVU 0 gives both candidates, second kept",
        lambda: make(rng, "", soft=tuple(range(TEST - 1)), reliable=24),
        lambda case: (case.corrected() and len(case.candidates) == 2 and case.candidates[1] < ROOT_SPLIT
                      and case.kept == case.candidates[1]),
        400))
    return cases


def beyond_t(rng):
    cases = []
    for errors, soft_share in ((20, 0.0), (23, 0.5), (25, 0.8), (27, 0.8), (29, 0.6), (30, 1.0)):
        codeword = random_codeword(rng)
        reliability = profile(rng)
        order = model.sort_unreliable(reliability)
        at_test = rng.randint(3, TEST)
        soft = tuple(k for k in rng.sample(range(TEST), at_test) if rng.random() < soft_share)
        hard_test = tuple(k for k in range(TEST) if k not in soft and rng.random() < 0.3)
        common = tuple(rng.sample(range(TEST, UNRELIABLE), 4))
        reliable = max(0, errors - len(soft) - len(hard_test) - len(common))
        hard, second, reliability = received(rng, codeword, reliability, soft=soft, hard_test=hard_test,
                                             common=common, reliable=reliable)
        assert model.sort_unreliable(reliability) == order
        cases.append(Case(f"{errors} random errors, {len(soft)} soft", codeword, hard, second, reliability))
    assert any(case.corrected() and case.errors > T_CORRECT for case in cases)
    assert any(case.fail for case in cases)
    cases.append(search(
        rng, "no passing vector",
        lambda: make(rng, "", hard_test=(0, 1), reliable=28),
        lambda case: case.fail and not case.passing, 40))
    cases.append(search(
        rng, "two passing vectors, both fail their root count",
        lambda: make(rng, "", hard_test=(2,), reliable=29),
        lambda case: case.fail and len(case.candidates) == 2, 600))
    cases.append(search(
        rng, "one passing vector that fails its root count",
        lambda: make(rng, "", reliable=30),
        lambda case: case.fail and len(case.passing) == 1, 200))
    cases.append(make(rng, "24 errors after failures", soft=(5,), reliable=23).expect(corrected=True, count=24))
    return cases


def tie_profile(rng, tie_k, tie_count):
    """Reliabilities with tie_count positions of one value straddling sorted index tie_k."""
    positions = rng.sample(range(N), UNRELIABLE + tie_count)
    reliability = [rng.randint(50, 63) for _ in range(N)]
    below = positions[:tie_k]
    tied = positions[tie_k:tie_k + tie_count]
    after = positions[tie_k + tie_count:]
    value = tie_k if tie_k < 40 else 40
    for n, i in enumerate(below):
        reliability[i] = min(n, value - 1) if tie_k < 40 else rng.randint(0, value - 1)
    for i in tied:
        reliability[i] = value
    for i in after:
        reliability[i] = rng.randint(value + 1, 49)
    order = model.sort_unreliable(reliability)
    tied_in_arrival_order = sorted(tied, reverse=True)
    assert order[tie_k:tie_k + 2] == tied_in_arrival_order[:2] or tie_k + 2 > UNRELIABLE
    return reliability, tied_in_arrival_order


def ties(rng):
    cases = []

    reliability, tied = tie_profile(rng, TEST - 1, 3)
    case = make(rng, "tie at the 8th place, error at the earlier arrival", reliability=reliability,
                soft=(TEST - 1,), reliable=24).expect(corrected=True, count=25, kept=0x80)
    assert case.positions[TEST - 1] == tied[0] and case.differs_with_reversed_ties()
    cases.append(case)

    reliability, tied = tie_profile(rng, TEST - 1, 3)
    case = make(rng, "tie at the 8th place, error at the later arrival", reliability=reliability,
                soft=(TEST + 1,), reliable=24).expect(corrected=False)
    assert case.positions[TEST + 1] == tied[2] and case.differs_with_reversed_ties()
    cases.append(case)

    def tie48():
        reliability, _ = tie_profile(rng, UNRELIABLE - 2, 4)
        return make(rng, "", reliability=reliability, soft=tuple(range(TEST)), reliable=24)
    cases.append(search(rng, "tie at the 48th place", tie48, Case.differs_with_reversed_ties, 600))

    reliability = [33] * N
    case = make(rng, "every reliability equal", reliability=reliability, soft=(1, 4, 6), reliable=24)
    case.expect(corrected=True, count=27, kept=0x52)
    assert case.positions == [model.position_of_arrival(m) for m in range(UNRELIABLE)]
    assert case.differs_with_reversed_ties()
    cases.append(case)
    return cases


def known_codeword(rng):
    message = [(m + 1) & 0x3FF for m in range(N - 49)]
    sent = systematic_encode(message)
    codeword = sending_to_positions(sent)
    assert model.syndromes(codeword, 49) == [0] * 49
    other = sending_to_positions(systematic_encode([rng.randrange(1024) for _ in range(N - 49)]))
    assert model.syndromes(other, 49) == [0] * 49
    cases = [
        make(rng, "systematic codeword, no errors", codeword=codeword).expect(corrected=True, count=0),
        make(rng, "systematic codeword, 24 reliable errors", codeword=codeword, reliable=24)
        .expect(corrected=True, count=24, kept=0),
        make(rng, "systematic codeword, 27 errors, three soft", codeword=codeword, soft=(0, 3, 6),
             common=(8,), reliable=23).expect(corrected=True, count=27, kept=0x49),
        make(rng, "random systematic codeword, 12 errors", codeword=other, hard_test=(2,), reliable=11)
        .expect(corrected=True, count=12),
    ]
    assert model.symbols_to_output_beats(codeword)[0] == sent[0] | (sent[1] << 10)
    assert cases[0].beats[0] & 0x3FF == sent[0] and (cases[0].beats[-1] >> 26) & 0x3FF == sent[-1]
    return cases


def mode(rng):
    everything = tuple(range(TEST))
    cases = [
        make(rng, "corrected", soft=(2,), reliable=17).expect(corrected=True, count=18),
        make(rng, "correction disabled, 20 errors", soft=(1,), reliable=19).expect(corrected=True, count=20),
        make(rng, "correction disabled, failing pattern", reliable=30).expect(corrected=False),
        make(rng, "either mode", soft=(0,), reliable=14).expect(corrected=True, count=15),
        make(rng, "corrected again, failing pattern", reliable=31).expect(corrected=False),
        make(rng, "flips at k 3 and 6 plus 23 others", soft=(3, 6), hard_test=(1,), reliable=23)
        .expect(corrected=True, count=26, kept=0x48),
    ]
    cases.append(search(
        rng, "first candidate fails its root count, second kept",
        lambda: make(rng, "", soft=everything, reliable=24),
        lambda case: case.corrected() and len(case.candidates) == 2 and case.kept == case.candidates[1],
        400))
    cases.append(search(
        rng, "two passing vectors, both fail their root count",
        lambda: make(rng, "", hard_test=(2,), reliable=29),
        lambda case: case.fail and len(case.candidates) == 2, 600))
    cases += [
        make(rng, "no errors").expect(corrected=True, count=0, kept=0),
        make(rng, "every test position flipped plus 24 others", soft=everything, reliable=24)
        .expect(corrected=True, count=32, kept=0xFF),
    ]
    cases.append(search(
        rng, "one passing vector that fails its root count",
        lambda: make(rng, "", reliable=30),
        lambda case: case.fail and len(case.passing) == 1, 200))
    cases.append(make(rng, "24 errors at t", soft=(4,), hard_test=(6,), common=(30, 47), reliable=20)
                 .expect(corrected=True, count=24, kept=0))
    return cases


def core_reset(rng):
    cases = [
        make(rng, "in flight at the reset", reliable=10).expect(corrected=True),
        make(rng, "arriving at the reset", reliable=10).expect(corrected=True),
        make(rng, "stream without a gap", reliable=10).expect(corrected=True),
        make(rng, "first codeword after the gap", soft=(3,), reliable=21).expect(corrected=True, count=22),
        make(rng, "output cut by the stage-2 reset", soft=(2,), reliable=12).expect(corrected=True, count=13),
    ]
    # Stage 3 works on both candidates (the first fails its root count),
    # which keeps it busy for most of its window
    cases.append(search(
        rng, "in stage 3 at the stage-2 reset",
        lambda: make(rng, "", soft=tuple(range(TEST)), reliable=24),
        lambda case: case.kept == 0xFF and len(case.candidates) == 2, 400))
    # No vector below the root split passes, so EVU 0 walks its whole half and
    # stage 2 is at its longest
    longest = make(rng, "in stage 2 at both stage-2 resets", soft=tuple(range(TEST)), reliable=24)
    longest.expect(corrected=True, count=32, kept=0xFF)
    assert min(longest.passing) >= ROOT_SPLIT
    cases.append(longest)
    cases += [
        make(rng, "in stage 1 at the first stage-2 reset", reliable=10).expect(corrected=True),
        make(rng, "arriving at the first stage-2 reset", reliable=10).expect(corrected=True),
        make(rng, "in stage 1 at the second stage-2 reset", reliable=14).expect(corrected=True),
        make(rng, "first codeword after the stage-2 resets", soft=(1, 5), hard_test=(0,), reliable=23)
        .expect(corrected=True, count=26, kept=0x22),
        make(rng, "failing codeword after the stage-2 resets", reliable=30).expect(corrected=False),
    ]
    return cases


def core_reset_access(rng):
    return [
        make(rng, "preload", soft=(0,), reliable=12).expect(corrected=True, count=13),
        make(rng, "preload, failing", reliable=29).expect(corrected=False),
    ]


def reg_reset(rng):
    return [
        make(rng, "preload", reliable=6).expect(corrected=True, count=6),
        make(rng, "preload, failing", reliable=28).expect(corrected=False),
        make(rng, "in flight during the resets", reliable=9, soft=(2,)).expect(corrected=True, count=10),
    ]


def channel_restart(rng):
    return [
        make(rng, "before the restart", reliable=15).expect(corrected=True, count=15),
        make(rng, "cut after 100 beats", reliable=15).expect(corrected=True),
        make(rng, "new record", soft=(6,), reliable=20).expect(corrected=True, count=21),
    ]


def spacing(rng):
    return [
        make(rng, "before the error", reliable=11).expect(corrected=True, count=11),
        make(rng, "cut by the early beat", reliable=11).expect(corrected=True),
        make(rng, "after the gap", soft=(1,), reliable=16).expect(corrected=True, count=17),
        make(rng, "cut by the second early beat", reliable=5).expect(corrected=True),
    ]


def clears(rng):
    return [
        make(rng, "counted", reliable=9).expect(corrected=True, count=9),
        make(rng, "failing", reliable=29).expect(corrected=False),
        make(rng, "counted after the clear", soft=(4,), reliable=13).expect(corrected=True, count=14),
        make(rng, "counted near the second clear", reliable=21).expect(corrected=True, count=21),
        make(rng, "failing near the third clear", reliable=30).expect(corrected=False),
    ]


RUNS = [
    ("workload", workload, 101),
    ("flips", flips, 102),
    ("beyond_t", beyond_t, 103),
    ("ties", ties, 104),
    ("known_codeword", known_codeword, 105),
    ("mode", mode, 106),
    ("core_reset", core_reset, 107),
    ("core_reset_access", core_reset_access, 108),
    ("reg_reset", reg_reset, 109),
    ("channel_restart", channel_restart, 110),
    ("spacing", spacing, 111),
    ("clears", clears, 112),
]


# ============================================================================
# Output
# ============================================================================

def write(name, cases):
    lines = [
        "// Generated by tests/cases/gen_cases.py; edit the generator, not this file",
        "// word {1'b0, fail, count[5:0], out_data[19:0], in_data[51:0]}, 229 words a codeword",
    ]
    for n, case in enumerate(cases):
        lines.append(f"// codeword {n}: {case.summary()}")
        lines.append(f"@{n * BEATS:x}")
        for beat, output in zip(case.beats, case.output):
            word = (int(case.fail) << 78) | (case.count << 72) | (output << 52) | beat
            lines.append(f"{word:020x}")
    with open(os.path.join(HERE, f"{name}.hex"), "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    assert GENERATOR[49] == 1 and len(GENERATOR) == 50
    for name, build, seed in RUNS:
        cases = build(random.Random(seed))
        write(name, cases)
        print(f"{name}: {len(cases)} codewords")
        for n, case in enumerate(cases):
            print(f"  {n}: {case.summary()}")


if __name__ == "__main__":
    main()
