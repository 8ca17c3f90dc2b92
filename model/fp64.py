# -----------------------------------------------------------------------------
# fp64.py    Bit-exact FP64 multiply-subtract and reciprocal
# -----------------------------------------------------------------------------
"""Lane arithmetic on 64-bit integers.

fms(c, a, b) is the fused c - a*b of the lane and recip(u) the pivot unit's
reciprocal, both with the flush, NaN and zero-sign rules of the specification,
Section 2. Run ``python3 model/fp64.py [count]`` for the self-test against an
exact rational reference built on Python floats and fractions.
"""

import math
import random
import struct
import sys
from fractions import Fraction

# -----------------------------------------------------------------------------
# Encodings
# -----------------------------------------------------------------------------

MASK64   = (1 << 64) - 1
SIGN     = 1 << 63
EXP_MASK = 0x7FF0000000000000
FRAC     = (1 << 52) - 1
HIDDEN   = 1 << 52
INF      = 0x7FF0000000000000
QNAN     = 0x7FF8000000000000
NEG_ZERO = SIGN


def bits(value):
    return struct.unpack("<Q", struct.pack("<d", value))[0]


def double(word):
    return struct.unpack("<d", struct.pack("<Q", word & MASK64))[0]


def is_nan(word):
    return (word & EXP_MASK) == EXP_MASK and (word & FRAC) != 0


def _split(word):
    return word >> 63, (word >> 52) & 0x7FF, word & FRAC


# -----------------------------------------------------------------------------
# Rounding
# -----------------------------------------------------------------------------

def _round(sign, magnitude, exponent):
    """Round magnitude * 2**exponent (magnitude > 0) to binary64.

    The mantissa is rounded to 53 bits first with an unbounded exponent, and
    only then checked against the normal range, so a value that rounds up to
    2**-1022 is kept and anything below it is flushed.
    """
    length = magnitude.bit_length()
    if length > 53:
        shift = length - 53
        top = magnitude >> shift
        rest = magnitude & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and (top & 1)):
            top += 1
            if top >> 53:
                top >>= 1
                shift += 1
        magnitude = top
        exponent += shift
    else:
        magnitude <<= 53 - length
        exponent -= 53 - length

    biased = exponent + 1075
    if biased <= 0:
        return sign << 63
    if biased >= 0x7FF:
        return (sign << 63) | INF
    return (sign << 63) | (biased << 52) | (magnitude & FRAC)


# -----------------------------------------------------------------------------
# Multiply-subtract
# -----------------------------------------------------------------------------

def fms(c, a, b):
    """Return c - a*b, one rounding, as the lane computes it."""
    if is_nan(a) or is_nan(b) or is_nan(c):
        return QNAN

    sign_a, exp_a, frac_a = _split(a)
    sign_b, exp_b, frac_b = _split(b)
    sign_c, exp_c, frac_c = _split(c)
    sign_y = sign_a ^ sign_b ^ 1

    # Subnormal inputs count as zeros
    zero_a = exp_a == 0
    zero_b = exp_b == 0
    zero_c = exp_c == 0
    inf_a = exp_a == 0x7FF
    inf_b = exp_b == 0x7FF
    inf_c = exp_c == 0x7FF

    # Infinities
    if inf_a or inf_b:
        if zero_a or zero_b:
            return QNAN
        if inf_c and sign_c != sign_y:
            return QNAN
        return (sign_y << 63) | INF
    if inf_c:
        return (sign_c << 63) | INF

    # Zero product
    if zero_a or zero_b:
        if zero_c:
            return (sign_c & sign_y) << 63
        return c

    product = (HIDDEN | frac_a) * (HIDDEN | frac_b)
    exp_p = exp_a + exp_b - 2150
    if zero_c:
        return _round(sign_y, product, exp_p)

    # Exact sum on a common exponent
    addend = HIDDEN | frac_c
    exp_q = exp_c - 1075
    low = min(exp_p, exp_q)
    x = addend << (exp_q - low)
    y = product << (exp_p - low)
    total = (-x if sign_c else x) + (-y if sign_y else y)
    if total == 0:
        return 0
    if total < 0:
        return _round(1, -total, low)
    return _round(0, total, low)


def scale(value, reciprocal):
    """The scale step: value * r issued as -0 - value * (-r)."""
    return fms(NEG_ZERO, value, reciprocal ^ SIGN)


# -----------------------------------------------------------------------------
# Reciprocal
# -----------------------------------------------------------------------------

def recip(u):
    """Correctly rounded 1/u with the pivot unit's special cases."""
    if is_nan(u):
        return QNAN
    sign, exponent, fraction = _split(u)
    if exponent == 0:
        return (sign << 63) | INF
    if exponent == 0x7FF:
        return sign << 63

    # 2**110 / m has 58 bits, and the remainder is kept as a sticky bit
    mantissa = HIDDEN | fraction
    quotient, remainder = divmod(1 << 110, mantissa)
    magnitude = (quotient << 1) | (remainder != 0)
    return _round(sign, magnitude, 1075 - exponent - 110 - 1)


# -----------------------------------------------------------------------------
# Reference on floats and fractions
# -----------------------------------------------------------------------------

def _daz(word):
    if (word & EXP_MASK) == 0:
        return -0.0 if word & SIGN else 0.0
    return double(word)


def _ref_round(value):
    numerator = abs(value.numerator)
    estimate = numerator.bit_length() - value.denominator.bit_length()
    mantissa = float(abs(value) / Fraction(2) ** estimate)
    fraction, power = math.frexp(mantissa)
    power += estimate
    negative = value < 0
    if power <= -1022:
        return bits(-0.0 if negative else 0.0)
    if power > 1024:
        return bits(-math.inf if negative else math.inf)
    result = math.ldexp(fraction, power)
    return bits(-result if negative else result)


def ref_fms(c, a, b):
    x, y, z = _daz(a), _daz(b), _daz(c)
    if math.isnan(x) or math.isnan(y) or math.isnan(z):
        return QNAN
    if math.isinf(x) or math.isinf(y):
        result = z - x * y
        return QNAN if math.isnan(result) else bits(result)
    if math.isinf(z):
        return bits(z)
    exact = Fraction(z) - Fraction(x) * Fraction(y)
    if exact == 0:
        if x * y == 0 and z == 0:
            return bits(z + -(x * y))
        return 0
    return _ref_round(exact)


def ref_recip(u):
    x = double(u)
    if math.isnan(x):
        return QNAN
    if (u & EXP_MASK) == 0:
        return bits(-math.inf if u & SIGN else math.inf)
    if math.isinf(x):
        return bits(-0.0 if x < 0 else 0.0)
    return _ref_round(1 / Fraction(x))


# -----------------------------------------------------------------------------
# Self-test
# -----------------------------------------------------------------------------

def _word(rng, exponent, sign=None, fraction=None):
    if sign is None:
        sign = rng.getrandbits(1)
    if fraction is None:
        fraction = rng.getrandbits(52)
    return (sign << 63) | ((exponent & 0x7FF) << 52) | fraction


def _specials():
    one = bits(1.0)
    return [0, NEG_ZERO, one, one | SIGN, INF, INF | SIGN, QNAN,
            0x7FF0000000000001, 0xFFF4000000000000, 1, SIGN | FRAC,
            0x0010000000000000, 0x8010000000000000, 0x7FEFFFFFFFFFFFFF,
            0xFFEFFFFFFFFFFFFF, bits(2.0), bits(0.5), bits(3.0)]


def _fms_vectors(rng, count):
    specials = _specials()
    for a in specials:
        for b in specials:
            for c in specials:
                yield c, a, b

    # Exact cancellation and zero signs
    for x, y in [(2.0, 3.0), (-2.0, 3.0), (1.5, -4.0), (-7.0, -0.25)]:
        yield bits(x * y), bits(x), bits(y)
        yield bits(-0.0), bits(0.0), bits(y)
        yield bits(-0.0), bits(-0.0), bits(y)
        yield bits(0.0), bits(-0.0), bits(-y)

    # Ties: c odd, a*b half an ulp of c
    for shift in range(0, 60):
        c = _word(rng, 1023 + rng.randint(-40, 40), fraction=rng.getrandbits(52) | 1)
        exponent = ((c >> 52) & 0x7FF) - 53 - rng.randint(0, 1)
        yield c, _word(rng, exponent, fraction=0), bits(1.0)
        yield c, _word(rng, exponent, fraction=0), bits(-1.0)

    for index in range(count):
        kind = index % 8
        if kind == 0:
            a, b, c = (rng.getrandbits(64) for _ in range(3))
        elif kind == 1:
            a = _word(rng, rng.randint(900, 1150))
            b = _word(rng, rng.randint(900, 1150))
            c = _word(rng, rng.randint(900, 1150))
        elif kind == 2:
            # Cancellation: c is a*b rounded, perturbed by a few ulps
            a = _word(rng, rng.randint(1, 2046))
            b = _word(rng, rng.randint(1, 2046))
            product = _daz(a) * _daz(b)
            if math.isinf(product) or product == 0 or math.isnan(product):
                c = rng.getrandbits(64)
            else:
                c = (bits(product) + rng.randint(-3, 3)) & MASK64
        elif kind == 3:
            # Short mantissas so that the exact result sits on rounding points
            a = _word(rng, rng.randint(1000, 1046), fraction=rng.getrandbits(26) << 26)
            b = _word(rng, rng.randint(1000, 1046), fraction=rng.getrandbits(26) << 26)
            c = _word(rng, rng.randint(1000, 1100), fraction=rng.getrandbits(8) << 44)
        elif kind == 4:
            # Products near the subnormal boundary
            e_a = rng.randint(1, 1022)
            e_b = 1023 + 1 - e_a + rng.randint(-3, 2)
            a = _word(rng, e_a)
            b = _word(rng, e_b)
            c = _word(rng, rng.choice([0, 1, 2, 3, rng.randint(0, 60)]))
        elif kind == 5:
            # Products near overflow
            e_a = rng.randint(1023, 2046)
            e_b = 1023 + 1023 - e_a + rng.randint(-1, 2)
            a = _word(rng, e_a, fraction=rng.choice([FRAC, rng.getrandbits(52)]))
            b = _word(rng, e_b, fraction=rng.choice([FRAC, rng.getrandbits(52)]))
            c = _word(rng, rng.choice([2046, 2045, 1023, 0]))
        elif kind == 6:
            # Subnormal and zero inputs
            a = _word(rng, rng.choice([0, 1, 1023]))
            b = _word(rng, rng.choice([0, 1, 1023]))
            c = _word(rng, rng.choice([0, 1, 1023]))
        else:
            # Sum crossing 2**-1022 after cancellation
            c = _word(rng, rng.randint(1, 4))
            a = _word(rng, rng.randint(1, 8))
            b = _word(rng, 1023 + rng.randint(-8, 3))
        yield c, a, b


def _recip_vectors(rng, count):
    yield from _specials()
    for exponent in (1, 2, 1021, 1022, 1023, 1024, 2045, 2046):
        yield _word(rng, exponent, fraction=0)
        yield _word(rng, exponent, fraction=FRAC)
        yield _word(rng, exponent, fraction=1)
    for index in range(count):
        if index % 3 == 0:
            yield rng.getrandbits(64)
        elif index % 3 == 1:
            yield _word(rng, rng.choice([2044, 2045, 2046, 1, 2, 3]))
        else:
            yield _word(rng, rng.randint(900, 1150))


def self_test(count=40000, seed=1, verbose=True):
    """Compare fms and recip with the reference; return the failure count."""
    rng = random.Random(seed)
    failures = 0
    checked = 0
    for c, a, b in _fms_vectors(rng, count):
        checked += 1
        got, want = fms(c, a, b), ref_fms(c, a, b)
        if got != want:
            failures += 1
            if verbose and failures <= 10:
                print(f"fms   c={c:016x} a={a:016x} b={b:016x} got {got:016x} want {want:016x}")
    for u in _recip_vectors(rng, count // 4):
        checked += 1
        got, want = recip(u), ref_recip(u)
        if got != want:
            failures += 1
            if verbose and failures <= 10:
                print(f"recip u={u:016x} got {got:016x} want {want:016x}")
    if verbose:
        print(f"fp64: {checked} vectors, {failures} mismatches")
    return failures


if __name__ == "__main__":
    total = int(sys.argv[1]) if len(sys.argv) > 1 else 40000
    sys.exit(1 if self_test(total) else 0)
