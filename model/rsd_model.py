# ----------------------------------------------------------------------------
# rsd_model.py  Bit-exact reference model of the decoder
# ----------------------------------------------------------------------------

# ============================================================================
# Field and code
# ============================================================================

N_SYMBOLS    = 458
N_PARITY     = 48
N_UNRELIABLE = 48
N_TEST       = 8
N_VECTORS    = 1 << N_TEST
N_BEATS      = 229
A_SIZE       = 24
B_SIZE       = 25
FIELD_POLY   = 0x409
LATENCY      = 10950
BEAT_SPACING = 16

EXP = [0] * 2046
LOG = [0] * 1024
_value = 1
for _power in range(1023):
    EXP[_power] = _value
    EXP[_power + 1023] = _value
    LOG[_value] = _power
    _value <<= 1
    if _value & 0x400:
        _value ^= FIELD_POLY


def gf_mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def gf_inv(a):
    if a == 0:
        raise ZeroDivisionError("inverse of zero")
    return EXP[(1023 - LOG[a]) % 1023]


def gf_pow(a, n):
    if a == 0:
        return 0 if n else 1
    return EXP[(LOG[a] * n) % 1023]


def alpha_pow(n):
    return EXP[n % 1023]


def poly_eval(coefficients, x):
    result = 0
    for coefficient in reversed(coefficients):
        result = gf_mul(result, x) ^ coefficient
    return result


def poly_mul(p, q):
    result = [0] * (len(p) + len(q) - 1)
    for i, a in enumerate(p):
        if a:
            for j, b in enumerate(q):
                result[i + j] ^= gf_mul(a, b)
    return result


def poly_degree(p):
    for index in range(len(p) - 1, -1, -1):
        if p[index]:
            return index
    return -1


def syndromes(word, count=49):
    """S_j = sum_i word[i] alpha^(i*j), j = 1..count; word indexed by position i."""
    result = []
    for j in range(1, count + 1):
        total = 0
        for i, symbol in enumerate(word):
            if symbol:
                total ^= gf_mul(symbol, alpha_pow(i * j))
        result.append(total)
    return result


# ============================================================================
# Write-path encoder: evaluation map, points x_i = alpha^-i, f(0) preset to 0
# ============================================================================

_POINTS = [alpha_pow(-i) for i in range(N_SYMBOLS)]
_MULTIPLIERS = None


def _column_multipliers():
    global _MULTIPLIERS
    if _MULTIPLIERS is None:
        multipliers = []
        for i, xi in enumerate(_POINTS):
            product = 1
            for l, xl in enumerate(_POINTS):
                if l != i:
                    product = gf_mul(product, xi ^ xl)
            multipliers.append(gf_mul(gf_pow(xi, 48), gf_inv(product)))
        _MULTIPLIERS = multipliers
    return _MULTIPLIERS


def encode(message):
    """message: 409 symbols f_1..f_409; f_0 is the preset zero. Returns c_0..c_457."""
    assert len(message) == 409
    coefficients = [0] + list(message)
    multipliers = _column_multipliers()
    return [gf_mul(multipliers[i], poly_eval(coefficients, _POINTS[i])) for i in range(N_SYMBOLS)]


# ============================================================================
# Port packing
# ============================================================================

def position_of_arrival(m):
    return N_SYMBOLS - 1 - m


def symbols_to_beats(hard, second, reliability):
    """Arguments indexed by position i. Returns 229 integers of 52 bits."""
    beats = []
    for b in range(N_BEATS):
        word = 0
        for half in range(2):
            i = position_of_arrival(2 * b + half)
            field = hard[i] | (second[i] << 10) | (reliability[i] << 20)
            word |= field << (26 * half)
        beats.append(word)
    return beats


def beats_to_symbols(beats):
    hard = [0] * N_SYMBOLS
    second = [0] * N_SYMBOLS
    reliability = [0] * N_SYMBOLS
    for b, word in enumerate(beats):
        for half in range(2):
            field = (word >> (26 * half)) & 0x3FFFFFF
            i = position_of_arrival(2 * b + half)
            hard[i] = field & 0x3FF
            second[i] = (field >> 10) & 0x3FF
            reliability[i] = (field >> 20) & 0x3F
    return hard, second, reliability


def symbols_to_output_beats(symbols):
    beats = []
    for b in range(N_BEATS):
        word = 0
        for half in range(2):
            word |= symbols[position_of_arrival(2 * b + half)] << (10 * half)
        beats.append(word)
    return beats


# ============================================================================
# Input stage: reliability order
# ============================================================================

def sort_unreliable(reliability):
    """48 positions, least reliable first; ties go to the earlier arrival."""
    arrivals = sorted(range(N_SYMBOLS), key=lambda m: (reliability[position_of_arrival(m)], m))
    return [position_of_arrival(m) for m in arrivals[:N_UNRELIABLE]]


# ============================================================================
# S1: re-encoding and coordinate transform
# ============================================================================

def reencode(synd, positions, hard, second):
    gamma = [1]
    for i in positions:
        gamma = poly_mul(gamma, [1, alpha_pow(i)])
    product = poly_mul(synd[:48], gamma)
    omega = product[:48]
    preset = 0
    for l in range(49):
        preset ^= gf_mul(gamma[l], synd[48 - l])
    points = []
    for k, i in enumerate(positions):
        big_x = alpha_pow(i)
        omega_rev = 0
        for m in range(48):
            omega_rev = gf_mul(omega_rev, big_x) ^ omega[m]
        y_hard = gf_mul(big_x, omega_rev)
        derivative_rev = 0
        for m in range(49):
            derivative_rev = gf_mul(derivative_rev, big_x) ^ (gamma[m] if m & 1 else 0)
        g = gf_mul(big_x, derivative_rev)
        delta = hard[i] ^ second[i]
        y_second = y_hard ^ gf_mul(delta, g)
        points.append({"pos": i, "X": big_x, "x": gf_inv(big_x), "y_hard": y_hard,
                       "y_second": y_second, "delta": delta, "g": g})
    return {"gamma": gamma, "omega": omega, "preset": preset, "points": points}


# ============================================================================
# S2: Koetter iterations, evaluation-value tracking, test-vector tree
# ============================================================================

class Interpolation:
    def __init__(self):
        self.a = [[1] + [0] * (A_SIZE - 1), [0] * A_SIZE]
        self.b = [[0] * B_SIZE, [1] + [0] * (B_SIZE - 1)]
        self.w = [1, 0]

    def copy(self):
        other = Interpolation()
        other.a = [list(p) for p in self.a]
        other.b = [list(p) for p in self.b]
        other.w = list(self.w)
        return other

    def discrepancies(self, xp, yp):
        return [poly_eval(self.a[j], xp) ^ gf_mul(poly_eval(self.b[j], xp), yp) for j in range(2)]

    def iterate(self, xp, d):
        choice = select(d, self.w)
        if choice is None:
            return None
        s, o = choice
        for poly in (self.a, self.b):
            poly[o] = [gf_mul(d[s], poly[o][m]) ^ gf_mul(d[o], poly[s][m]) for m in range(len(poly[o]))]
            shifted = [0] + poly[s][:-1]
            poly[s] = [shifted[m] ^ gf_mul(xp, poly[s][m]) for m in range(len(poly[s]))]
        self.w[s] += 1
        return choice

    def output(self):
        index = 0 if self.w[0] <= self.w[1] else 1
        return index


def select(d, w):
    if d[0] == 0 and d[1] == 0:
        return None
    if d[0] != 0 and (d[1] == 0 or w[0] <= w[1]):
        return 0, 1
    return 1, 0


def update_values(values, d, choice, x_point, xp):
    """values: [V0, V1] of Q0, Q1 at a point whose x is x_point."""
    if choice is None:
        return list(values)
    s, o = choice
    result = [0, 0]
    result[o] = gf_mul(d[s], values[o]) ^ gf_mul(d[o], values[s])
    result[s] = gf_mul(x_point ^ xp, values[s])
    return result


def stage2(reencoded):
    points = reencoded["points"]
    preset = reencoded["preset"]
    interpolation = Interpolation()
    tracked = {}
    for k in range(N_TEST):
        tracked[(k, 0)] = [1, points[k]["y_hard"]]
        tracked[(k, 1)] = [1, points[k]["y_second"]]
    tracked["preset"] = [1, preset]
    for k in range(N_TEST, N_UNRELIABLE):
        p = points[k]
        d = interpolation.discrepancies(p["x"], p["y_hard"])
        choice = interpolation.iterate(p["x"], d)
        for key in tracked:
            x_point = 0 if key == "preset" else points[key[0]]["x"]
            tracked[key] = update_values(tracked[key], d, choice, x_point, p["x"])
    b1_state = interpolation.copy()
    b1_weights = list(interpolation.w)

    passing = []
    paths = {}
    for v in range(N_VECTORS):
        values = dict(tracked)
        weights = list(b1_weights)
        path = []
        for level in range(N_TEST):
            k = N_TEST - 1 - level
            bit = (v >> k) & 1
            d = values[(k, bit)]
            choice = select(d, weights)
            path.append((bit, d[0], d[1]))
            xp = points[k]["x"]
            new_values = {}
            for key in values:
                if key == "preset":
                    new_values[key] = update_values(values[key], d, choice, 0, xp)
                elif key[0] < k:
                    new_values[key] = update_values(values[key], d, choice, points[key[0]]["x"], xp)
            values = new_values
            if choice is not None:
                weights[choice[0]] += 1
        output = 0 if weights[0] <= weights[1] else 1
        if values["preset"][output] == 0:
            passing.append(v)
            paths[v] = path
    candidates = passing[:2]
    lambdas = []
    for v in candidates:
        interpolation = b1_state.copy()
        for level, (bit, d0, d1) in enumerate(paths[v]):
            k = N_TEST - 1 - level
            interpolation.iterate(points[k]["x"], [d0, d1])
        lambdas.append(list(interpolation.b[interpolation.output()]))
    return {"b1": b1_state, "tracked": tracked, "passing": passing, "candidates": candidates,
            "lambdas": lambdas, "paths": paths}


# ============================================================================
# S3: codeword recovery
# ============================================================================

def roots_of(locator):
    return [i for i in range(N_SYMBOLS) if poly_eval(locator, alpha_pow(-i)) == 0]


def recover(hard, second, synd, reencoded, stage2_result):
    points = reencoded["points"]
    kept = None
    for v, locator in zip(stage2_result["candidates"], stage2_result["lambdas"]):
        degree = poly_degree(locator)
        if degree < 0:
            continue
        roots = roots_of(locator)
        if len(roots) == degree:
            kept = (v, locator, roots)
            break
    if kept is None:
        return list(hard), True, 0, None
    v, locator, roots = kept

    # S3 writes nothing with correction disabled, which leaves the count
    # exact only while no root lies on a flipped position of the kept vector
    # (specification, section 3.7).
    flipped = {points[k]["pos"] for k in range(N_TEST) if (v >> k) & 1}
    if flipped & set(roots):
        raise AssertionError(f"kept vector {v} has a root on its flipped positions {sorted(flipped & set(roots))}")

    test_vector = list(hard)
    test_synd = list(synd[:48])
    for k in range(N_TEST):
        if (v >> k) & 1:
            p = points[k]
            test_vector[p["pos"]] = second[p["pos"]]
            for j in range(48):
                test_synd[j] ^= gf_mul(p["delta"], gf_pow(p["X"], j + 1))
    omega = poly_mul(test_synd, locator)[:48]
    derivative = [locator[m] if m & 1 else 0 for m in range(1, len(locator))]
    output = list(test_vector)
    for i in roots:
        xi = alpha_pow(-i)
        value = gf_mul(poly_eval(omega, xi), gf_inv(poly_eval(derivative, xi)))
        output[i] ^= value
    count = sum(1 for i in range(N_SYMBOLS) if output[i] != hard[i])
    return output, False, count, v


# ============================================================================
# Whole decoder
# ============================================================================

def decode(beats, correction_enabled=True, trace=False):
    """beats: 229 input words of 52 bits. Returns (output beats, fail, count[, trace])."""
    hard, second, reliability = beats_to_symbols(beats)
    synd = syndromes(hard, 49)
    positions = sort_unreliable(reliability)
    reencoded = reencode(synd, positions, hard, second)
    stage2_result = stage2(reencoded)
    output, fail, count, kept = recover(hard, second, synd, reencoded, stage2_result)

    # Correction disabled delivers the hard decisions with the same verdict and count
    delivered = output if correction_enabled else hard
    result = (symbols_to_output_beats(delivered), fail, count)
    if trace:
        info = {"syndromes": synd, "positions": positions, "reencoded": reencoded,
                "stage2": stage2_result, "kept": kept, "output": output}
        return result + (info,)
    return result


# ============================================================================
# Memory images of the specified layouts, for unit tests
# ============================================================================

def buffer_words_from_s1(info):
    """Codeword-buffer words 229..240 written by S1."""
    synd = info["syndromes"]
    points = info["reencoded"]["points"]
    words = {}
    for q in range(8):
        word = 0
        for n in range(6):
            word |= synd[6 * q + n] << (10 * n)
        words[229 + q] = word
    for w in range(4):
        word = 0
        for half in range(2):
            p = points[2 * w + half]
            field = p["pos"] | (p["X"] << 9) | (p["delta"] << 19)
            word |= field << (32 * half)
        words[237 + w] = word
    return words


def reencoded_words(info):
    """Words 0..24 of one half of the 128x64 written by S1."""
    points = info["reencoded"]["points"]
    words = {}
    for w in range(20):
        word = 0
        for half in range(2):
            p = points[8 + 2 * w + half]
            word |= (p["x"] | (p["y_hard"] << 10)) << (30 * half)
        words[w] = word
    for w in range(4):
        word = 0
        for half in range(2):
            p = points[2 * w + half]
            word |= (p["x"] | (p["y_hard"] << 10) | (p["y_second"] << 20)) << (30 * half)
        words[20 + w] = word
    words[24] = info["reencoded"]["preset"]
    return words
