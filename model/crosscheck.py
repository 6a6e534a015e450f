#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# crosscheck.py  Model against a plain errors-only decoder
# ----------------------------------------------------------------------------
"""Checks the reference model against a straightforward decoder of the same
test vectors (Berlekamp-Massey, Chien search, Forney, all written here with
bitwise field arithmetic), and the two preset-point checks:

  1. every word of the write-path encoder has S_49 = 0;
  2. for every test vector that the plain decoder corrects, the model's
     selection test passes exactly when the corrected word has S_49 = 0.

Exits non-zero on any disagreement. Usage: crosscheck.py [cases] [seed]
"""

import random
import sys

import rsd_model as model


# ============================================================================
# Field arithmetic, bitwise
# ============================================================================

def mul(a, b):
    product = 0
    while b:
        if b & 1:
            product ^= a
        b >>= 1
        a <<= 1
        if a & 0x400:
            a ^= 0x409
    return product


def power(a, n):
    n %= 1023
    result = 1
    while n:
        if n & 1:
            result = mul(result, a)
        a = mul(a, a)
        n >>= 1
    return result


def inverse(a):
    return power(a, 1022)


ALPHA = 2
ALPHA_POWERS = [power(ALPHA, n) for n in range(1023)]
LOGARITHM = {value: n for n, value in enumerate(ALPHA_POWERS)}


def fast_mul(a, b):
    if a == 0 or b == 0:
        return 0
    return ALPHA_POWERS[(LOGARITHM[a] + LOGARITHM[b]) % 1023]


def evaluate(coefficients, x):
    result = 0
    for coefficient in reversed(coefficients):
        result = fast_mul(result, x) ^ coefficient
    return result


def syndrome_list(word, first, last):
    result = []
    for j in range(first, last + 1):
        root = ALPHA_POWERS[j % 1023]
        total = 0
        for symbol in reversed(word):
            total = fast_mul(total, root) ^ symbol
        result.append(total)
    return result


# ============================================================================
# Plain decoder: Berlekamp-Massey, Chien, Forney
# ============================================================================

def berlekamp_massey(synd):
    locator = [1]
    previous = [1]
    length = 0
    shift = 1
    previous_discrepancy = 1
    for n in range(len(synd)):
        discrepancy = synd[n]
        for i in range(1, length + 1):
            if i < len(locator):
                discrepancy ^= mul(locator[i], synd[n - i])
        if discrepancy == 0:
            shift += 1
            continue
        scale = mul(discrepancy, inverse(previous_discrepancy))
        candidate = list(locator) + [0] * max(0, len(previous) + shift - len(locator))
        for i, coefficient in enumerate(previous):
            candidate[i + shift] ^= mul(scale, coefficient)
        if 2 * length <= n:
            previous = list(locator)
            length = n + 1 - length
            previous_discrepancy = discrepancy
            shift = 1
        else:
            shift += 1
        locator = candidate
    while len(locator) > 1 and locator[-1] == 0:
        locator.pop()
    return locator, length


def plain_decode(word):
    """Returns the corrected word, or None when the decoder gives up."""
    synd = syndrome_list(word, 1, 48)
    if not any(synd):
        return list(word)
    locator, length = berlekamp_massey(synd)
    if len(locator) - 1 != length or length > 24:
        return None
    roots = [i for i in range(len(word)) if evaluate(locator, ALPHA_POWERS[(-i) % 1023]) == 0]
    if len(roots) != length:
        return None
    evaluator = [0] * 48
    for i, s in enumerate(synd):
        for j, l in enumerate(locator):
            if i + j < 48:
                evaluator[i + j] ^= mul(s, l)
    derivative = [locator[m] if m & 1 else 0 for m in range(1, len(locator))]
    corrected = list(word)
    for i in roots:
        x = ALPHA_POWERS[(-i) % 1023]
        corrected[i] ^= mul(evaluate(evaluator, x), inverse(evaluate(derivative, x)))
    if any(syndrome_list(corrected, 1, 48)):
        return None
    return corrected


# ============================================================================
# Cases
# ============================================================================

def make_case(rng, errors, flips):
    message = [rng.randrange(1024) for _ in range(409)]
    codeword = model.encode(message)
    hard = list(codeword)
    second = [rng.randrange(1024) for _ in range(458)]
    reliability = [rng.randrange(8, 64) for _ in range(458)]
    positions = rng.sample(range(458), errors)
    for n, i in enumerate(positions):
        hard[i] ^= rng.randrange(1, 1024)
        if n < flips:
            reliability[i] = rng.randrange(0, 4)
            second[i] = codeword[i]
        elif rng.random() < 0.5:
            reliability[i] = rng.randrange(0, 12)
    return codeword, hard, second, reliability


def check_case(codeword, hard, second, reliability):
    problems = []
    if any(syndrome_list(codeword, 1, 49)):
        problems.append("encoded word has a nonzero syndrome among S_1..S_49")
    beats = model.symbols_to_beats(hard, second, reliability)
    out_beats, fail, count, info = model.decode(beats, trace=True)
    positions = info["positions"]
    passing = set(info["stage2"]["passing"])
    plain_candidates = []
    compared = 0
    for v in range(model.N_VECTORS):
        vector = list(hard)
        for k in range(model.N_TEST):
            if (v >> k) & 1:
                vector[positions[k]] = second[positions[k]]
        corrected = plain_decode(vector)
        if corrected is None:
            continue
        compared += 1
        selected = syndrome_list(corrected, 49, 49)[0] == 0
        if selected != (v in passing):
            problems.append("vector %d: plain selection %s, model %s" % (v, selected, v in passing))
        if selected and len(plain_candidates) < 2:
            plain_candidates.append((v, corrected))
    model_candidates = info["stage2"]["candidates"]
    plain_indices = [v for v, _ in plain_candidates]
    if plain_indices == model_candidates[:len(plain_indices)] and plain_candidates:
        expected = plain_candidates[0][1]
        if fail or info["output"] != expected:
            problems.append("kept output differs from the plain decoder's first selected vector")
    elif not plain_candidates and not fail:
        problems.append("model corrected a case that no plain test vector decodes")
    return problems, compared, fail, info["output"] == codeword


def main():
    cases = int(sys.argv[1]) if len(sys.argv) > 1 else 12
    seed = int(sys.argv[2]) if len(sys.argv) > 2 else 7
    rng = random.Random(seed)
    failed_cases = 0
    for case in range(cases):
        errors = [0, 8, 20, 24, 25, 26, 27, 28, 30, 34][case % 10]
        flips = 0 if errors <= 24 else min(errors - 24 + case % 2, 8)
        problems, compared, fail, right = check_case(*make_case(rng, errors, flips))
        print("case %2d errors %2d flips %d: %3d vectors compared, fail %d, right %d, %s"
              % (case, errors, flips, compared, fail, right, "ok" if not problems else "MISMATCH"))
        for problem in problems[:4]:
            print("    " + problem)
        if len(problems) > 4:
            print("    and %d more" % (len(problems) - 4))
        failed_cases += 1 if problems else 0
    print("%d passed, %d failed" % (cases - failed_cases, failed_cases))
    return 1 if failed_cases else 0


if __name__ == "__main__":
    sys.exit(main())
