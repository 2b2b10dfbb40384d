import numpy as np

SAMPLES = 1024
OUTPUTS = 512
TERMS = 16
ENTRIES = 152
GRAM_ENTRIES = 136
MASK64 = (1 << 64) - 1

ID_VALUE = 0x44504441
DEFAULT_COEFS = [16384, 10276, -2931, 1266, -521, 178, -76]

# Revision A, the flag alone (the respin's overflow flag on revision A), and revision B (the flag and the
# skip of the capture's ends).
REVISIONS = ("A", "flag", "B")
SKIPPED_FIRST = 6           # decimated samples 0 to 5 are skipped in revision B
SKIPPED_LAST = 506          # and 506 to 511
STATUS_OVERFLOW = 1 << 7


# REGISTER FIELDS

def term_word(order, lag, env_lag, shift):
    return (order & 3) | (lag & 7) << 4 | (env_lag & 7) << 8 | (shift & 7) << 12


def term_fields(word):
    order = word & 3
    return {"p": 2 * order + 1, "l": (word >> 4) & 7, "m": (word >> 8) & 7, "s": (word >> 12) & 7}


def default_terms():
    terms = []
    for k in range(TERMS):
        if k < 8:
            terms.append(term_word(0, k % 8, 0, 0))
        else:
            terms.append(term_word(1, k - 8, k - 8, 0))
    return terms


def entry_index(a, b):
    return 16 * a - a * (a - 1) // 2 + (b - a)


# CAPTURE

def capture(stream, arm_cycle=0):
    """Samples stored by a capture armed before clk_smp cycle arm_cycle.

    stream is a list of (ref_valid, obs_valid, ref_i, ref_q, obs_i, obs_q), one
    entry per clk_smp edge. Returns x, y as int64 arrays of shape (N, 2) and the
    first and last cycles of the capture, or None if the stream runs out.
    """
    start = None
    for cycle in range(arm_cycle, len(stream)):
        if stream[cycle][0] and stream[cycle][1]:
            start = cycle
            break
    if start is None:
        return None

    x, y = [], []
    last = start
    for cycle in range(start, len(stream)):
        ref_valid, obs_valid, ref_i, ref_q, obs_i, obs_q = stream[cycle]
        if ref_valid and len(x) < SAMPLES:
            x.append((ref_i, ref_q))
            last = cycle
        if obs_valid and len(y) < OUTPUTS:
            y.append((obs_i, obs_q))
            last = cycle
        if len(x) == SAMPLES and len(y) == OUTPUTS:
            return np.array(x, dtype=np.int64), np.array(y, dtype=np.int64), start, last
    return None


# BASIS TERMS

def sat16(values):
    return np.clip(values, -32768, 32767)


def envelope(x):
    power = x[:, 0] * x[:, 0] + x[:, 1] * x[:, 1]
    return np.minimum(power >> 15, 65535)


def gain(e, p):
    if p == 1:
        return np.full_like(e, 32768)
    if p == 3:
        return e
    e2 = np.minimum((e * e) >> 15, 65535)
    if p == 5:
        return e2
    return np.minimum((e2 * e) >> 15, 65535)


def delayed(values, lag):
    if lag == 0:
        return values.copy()
    out = np.zeros_like(values)
    out[lag:] = values[:-lag]
    return out


def basis_term(x, word):
    f = term_fields(word)
    e = delayed(envelope(x), f["m"])
    g = gain(e, f["p"])
    xl = delayed(x, f["l"])
    shift = 15 - f["s"]
    return sat16((xl * g[:, None]) >> shift)


# HALF-BAND FILTER

def taps(coefs):
    h = np.zeros(23, dtype=np.int64)
    h[11] = coefs[0]
    for i in range(1, 7):
        h[11 + 2 * i - 1] = coefs[i]
        h[11 - (2 * i - 1)] = coefs[i]
    return h


def halfband(t, coefs):
    h = taps(coefs)
    padded = np.zeros((SAMPLES + 22, 2), dtype=np.int64)
    padded[11:11 + SAMPLES] = t
    acc = np.zeros((OUTPUTS, 2), dtype=np.int64)
    for index in range(23):
        if h[index]:
            acc += h[index] * padded[index:index + 2 * OUTPUTS:2]
    return sat16((acc + (1 << 14)) >> 15)


# SUMS AND STORE

def check_revision(revision):
    if revision not in REVISIONS:
        raise ValueError("unknown revision %r" % (revision,))


def accumulated_samples(revision):
    """Range of decimated samples that the lanes accumulate."""
    check_revision(revision)
    if revision == "B":
        return range(SKIPPED_FIRST, SKIPPED_LAST)
    return range(OUTPUTS)


def has_flag(revision):
    check_revision(revision)
    return revision != "A"


def conj_product_sum(a, b):
    real = int(np.sum(a[:, 0] * b[:, 0] + a[:, 1] * b[:, 1]))
    imag = int(np.sum(a[:, 0] * b[:, 1] - a[:, 1] * b[:, 0]))
    return real, imag


def decimated_terms(x, terms, coefs):
    return [halfband(basis_term(x, terms[k]), coefs) for k in range(TERMS)]


def capture_sums(x, y, terms, coefs, revision="A"):
    kept = accumulated_samples(revision)
    u = [term[kept.start:kept.stop] for term in decimated_terms(x, terms, coefs)]
    y = y[kept.start:kept.stop]
    sums = [None] * ENTRIES
    for a in range(TERMS):
        for b in range(a, TERMS):
            sums[entry_index(a, b)] = conj_product_sum(u[a], u[b])
    for k in range(TERMS):
        sums[GRAM_ENTRIES + k] = conj_product_sum(u[k], y)
    return sums


def store_update(store, sums, accumulate):
    updated = []
    for old, new in zip(store, sums):
        if accumulate:
            updated.append(((old[0] + new[0]) & MASK64, (old[1] + new[1]) & MASK64))
        else:
            updated.append((new[0] & MASK64, new[1] & MASK64))
    return updated


def signed64(value):
    value &= MASK64
    return value - (1 << 64) if value >> 63 else value


def add_overflows(old, new):
    """A 64-bit two's complement add of a capture's sum to a stored part leaves the range."""
    total = signed64(old) + new
    return not -(1 << 63) <= total < (1 << 63)


def store_overflow(store, sums, accumulate):
    """Some add of a capture into the store overflows, in a real or an imaginary part.

    With ACCUMULATE 0 the old entry is replaced by zero, so no add overflows.
    """
    if not accumulate:
        return False
    return any(add_overflows(old[0], new[0]) or add_overflows(old[1], new[1]) for old, new in zip(store, sums))


def overflow_after_capture(flag, store, sums, accumulate, revision):
    """STATUS.OVERFLOW after a capture's adds; it reads 0 in revision A."""
    if not has_flag(revision):
        return False
    return flag or store_overflow(store, sums, accumulate)


def status_word(busy, done, core_reset, smp_reset, overflow, revision):
    word = int(busy) | int(done) << 1 | int(core_reset) << 2 | int(smp_reset) << 3
    if has_flag(revision) and overflow:
        word |= STATUS_OVERFLOW
    return word


# SCALAR MODEL

def floor_div(value, divisor):
    return value // divisor


def sat16_scalar(value):
    return max(-32768, min(32767, value))


def scalar_capture_sums(x, y, terms, coefs, revision="A"):
    """Second model, written sample by sample with Python integers."""
    kept = accumulated_samples(revision)
    xs = [(int(i), int(q)) for i, q in x]
    ys = [(int(i), int(q)) for i, q in y]

    def sample(n):
        return xs[n] if 0 <= n < SAMPLES else (0, 0)

    def env(n):
        i, q = sample(n)
        return min(floor_div(i * i + q * q, 1 << 15), 65535)

    u = []
    for word in terms:
        f = term_fields(word)
        t = []
        for n in range(SAMPLES):
            e = env(n - f["m"])
            e2 = min(floor_div(e * e, 1 << 15), 65535)
            g = {1: 32768, 3: e, 5: e2, 7: min(floor_div(e2 * e, 1 << 15), 65535)}[f["p"]]
            i, q = sample(n - f["l"])
            scale = 1 << (15 - f["s"])
            t.append((sat16_scalar(floor_div(i * g, scale)), sat16_scalar(floor_div(q * g, scale))))

        h = {0: coefs[0]}
        for i in range(1, 7):
            h[2 * i - 1] = coefs[i]
            h[-(2 * i - 1)] = coefs[i]
        out = []
        for j in range(OUTPUTS):
            acc_i = acc_q = 0
            for d, c in h.items():
                n = 2 * j + d
                if 0 <= n < SAMPLES:
                    acc_i += c * t[n][0]
                    acc_q += c * t[n][1]
            out.append((sat16_scalar(floor_div(acc_i + (1 << 14), 1 << 15)),
                        sat16_scalar(floor_div(acc_q + (1 << 14), 1 << 15))))
        u.append(out)

    def csum(a, b):
        real = imag = 0
        for j in kept:
            (ai, aq), (bi, bq) = a[j], b[j]
            real += ai * bi + aq * bq
            imag += ai * bq - aq * bi
        return real, imag

    sums = []
    for a in range(TERMS):
        for b in range(a, TERMS):
            sums.append(csum(u[a], u[b]))
    for k in range(TERMS):
        sums.append(csum(u[k], ys))
    return sums


# SELF-TEST

def self_test(seed=7):
    rng = np.random.default_rng(seed)
    failures = []

    def expect(condition, text):
        if not condition:
            failures.append(text)

    expect(entry_index(0, 0) == 0 and entry_index(0, 15) == 15, "entry order of row 0")
    expect(entry_index(1, 1) == 16 and entry_index(15, 15) == 135, "entry order of the last rows")
    expect(sum(DEFAULT_COEFS[1:]) * 2 + DEFAULT_COEFS[0] == 32768, "default response has unity DC gain")

    x = rng.integers(-32768, 32768, size=(SAMPLES, 2))
    identity = basis_term(x, term_word(0, 0, 0, 0))
    expect(np.array_equal(identity, x), "p = 1, l = 0, s = 0 gives the sample")

    constant = np.tile(np.array([[12000, -7000]], dtype=np.int64), (SAMPLES, 1))
    u = halfband(constant, DEFAULT_COEFS)
    expect(np.array_equal(u[6:506], constant[6:506]), "interior outputs of a constant pass at unity")

    full = np.full((SAMPLES, 2), -32768, dtype=np.int64)
    expect(int(envelope(full)[0]) == 65535, "envelope clamps at full scale")
    expect(int(basis_term(full, term_word(3, 0, 0, 7)).min()) == -32768, "term saturates low")
    expect(int(basis_term(-full - 1, term_word(3, 0, 0, 7)).max()) == 32767, "term saturates high")

    y = rng.integers(-32768, 32768, size=(OUTPUTS, 2))
    terms = [term_word(int(rng.integers(4)), int(rng.integers(8)), int(rng.integers(8)),
                       int(rng.integers(8))) for _ in range(TERMS)]
    terms[3] = term_word(3, 7, 7, 7)
    coefs = [int(c) for c in rng.integers(-32768, 32768, size=7)]
    for pick in ([4000, 2000], [32767, 32767]):
        scaled = (x * pick[0]) >> 15
        vector = capture_sums(scaled, y, terms, coefs if pick[1] == 32767 else DEFAULT_COEFS)
        scalar = scalar_capture_sums(scaled, y, terms, coefs if pick[1] == 32767 else DEFAULT_COEFS)
        expect(vector == scalar, "vector and scalar models agree (scale %d)" % pick[0])
        for real, imag in vector:
            expect(-(1 << 41) <= real < (1 << 41) and -(1 << 41) <= imag < (1 << 41), "a sum fits in 42 bits")
        for k in range(TERMS):
            expect(vector[entry_index(k, k)][1] == 0, "diagonal entry %d is real" % k)

    stream = [(1, 0, 1, 1, 1, 1), (0, 1, 2, 2, 2, 2)] + [(1, (c % 2) == 0, c, -c, 3 * c, -3 * c) for c in range(2200)]
    x_stored, y_stored, start, last = capture(stream)
    expect(start == 2 and x_stored[0][0] == 0 and y_stored[1][0] == 6, "capture starts on both valid")
    expect(last == 2 + 1023, "capture ends on its last reference sample")

    store = store_update([((1 << 64) - 5, 3)] * 2, [(10, -4), (-2, 0)], True)
    expect(store == [(5, MASK64), ((1 << 64) - 7, 3)], "store wraps at 64 bits")
    expect(store_update(store, [(1, -1), (2, 2)], False) == [(1, MASK64), (2, 2)], "store overwrite")

    # revision B: the ends are left out, exactly as if their samples were zero
    scaled = (x * 4000) >> 15
    skipped = capture_sums(scaled, y, terms, DEFAULT_COEFS, "B")
    expect(skipped == scalar_capture_sums(scaled, y, terms, DEFAULT_COEFS, "B"), "vector and scalar models agree (B)")
    expect(capture_sums(scaled, y, terms, DEFAULT_COEFS, "flag") == capture_sums(scaled, y, terms, DEFAULT_COEFS),
           "the flag alone leaves the sums as in revision A")
    u = decimated_terms(scaled, terms, DEFAULT_COEFS)
    ends = np.r_[0:6, 506:512]
    for term in u:
        term[ends] = 0
    y_zeroed = y.copy()
    y_zeroed[ends] = 0
    zeroed = [conj_product_sum(u[a], u[b]) for a in range(TERMS) for b in range(a, TERMS)]
    zeroed += [conj_product_sum(u[k], y_zeroed) for k in range(TERMS)]
    expect(skipped == zeroed, "skip leaves out decimated samples 0 to 5 and 506 to 511")
    expect(skipped != capture_sums(scaled, y, terms, DEFAULT_COEFS), "the skip changes the sums")

    # overflow of the 64-bit add, in two's complement
    top = (1 << 63) - 1
    expect(not add_overflows(top - 5, 5) and add_overflows(top - 5, 6), "overflow at the positive limit")
    expect(not add_overflows(1 << 63, 0) and add_overflows(1 << 63, -1), "overflow at the negative limit")
    expect(not add_overflows((1 << 64) - 5, 10), "an unsigned wrap is no overflow")
    expect(not store_overflow([(top, top)], [(1, 1)], False), "no overflow when the entry is replaced")
    expect(store_overflow([(0, top)], [(0, 1)], True), "overflow of an imaginary part")
    expect(not overflow_after_capture(False, [(top, 0)], [(1, 0)], True, "A"), "revision A has no flag")
    expect(overflow_after_capture(True, [(0, 0)], [(1, 0)], True, "flag"), "the flag is sticky")
    expect(status_word(0, 1, 0, 0, True, "B") == 0x82 and status_word(0, 1, 0, 0, True, "A") == 0x02,
           "STATUS bit 7")
    return failures


if __name__ == "__main__":
    import sys
    problems = self_test()
    for problem in problems:
        print("FAIL", problem)
    print("model self-test", "failed" if problems else "passed")
    sys.exit(1 if problems else 0)
