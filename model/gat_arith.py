from decimal import Decimal, getcontext
from fractions import Fraction

# NUMBER FORMAT

NAN = "nan"
INF = "inf"
FIN = "fin"

FP32_QNAN = 0x7FC00000
BF16_QNAN = 0x7FC0
FP32_PINF = 0x7F800000
BF16_PINF = 0x7F80
EMIN = -126                      # smallest normal exponent
EMAX = 127


class Num:
    """An exact value: NaN, infinity of a sign, or m * 2^e with a signed
    integer m, so that no step depends on the host's floating point."""

    __slots__ = ("kind", "neg", "m", "e")

    def __init__(self, kind, neg=False, m=0, e=0):
        self.kind = kind
        self.neg = neg
        self.m = m
        self.e = e

    def is_zero(self):
        return self.kind == FIN and self.m == 0

    def fraction(self):
        if self.kind != FIN:
            raise ValueError("not finite")
        if self.e >= 0:
            return Fraction(self.m << self.e)
        return Fraction(self.m, 1 << -self.e)

    def __repr__(self):
        if self.kind == NAN:
            return "Num(nan)"
        if self.kind == INF:
            return "Num(-inf)" if self.neg else "Num(+inf)"
        if self.m == 0:
            return "Num(-0)" if self.neg else "Num(+0)"
        return "Num(%d*2^%d)" % (self.m, self.e)


def nan():
    return Num(NAN)


def inf(neg=False):
    return Num(INF, neg)


def zero(neg=False):
    return Num(FIN, neg, 0, 0)


def finite(m, e):
    return Num(FIN, m < 0, m, e)


# DECODE

def decode(bits, exp_bits, frac_bits):
    sign = (bits >> (exp_bits + frac_bits)) & 1
    exponent = (bits >> frac_bits) & ((1 << exp_bits) - 1)
    fraction = bits & ((1 << frac_bits) - 1)
    top = (1 << exp_bits) - 1
    bias = (1 << (exp_bits - 1)) - 1
    if exponent == top:
        return nan() if fraction else inf(bool(sign))
    if exponent == 0:
        return zero(bool(sign))       # subnormal inputs are taken as zero
    m = (1 << frac_bits) | fraction
    return finite(-m if sign else m, exponent - bias - frac_bits)


def bf16(bits):
    return decode(bits & 0xFFFF, 8, 7)


def fp32(bits):
    return decode(bits & 0xFFFFFFFF, 8, 23)


def is_nan_bf16(bits):
    return (bits & 0x7F80) == 0x7F80 and (bits & 0x7F) != 0


def is_nan_fp32(bits):
    return (bits & 0x7F800000) == 0x7F800000 and (bits & 0x7FFFFF) != 0


# ROUNDING

def round_bits(value, exp_bits, frac_bits):
    """Round to nearest even, flush below 2^-126, infinity from 2^128."""
    sign_shift = exp_bits + frac_bits
    top = (1 << exp_bits) - 1
    bias = (1 << (exp_bits - 1)) - 1
    if value.kind == NAN:
        return (top << frac_bits) | (1 << (frac_bits - 1))
    sign = (1 << sign_shift) if value.neg else 0
    if value.kind == INF:
        return sign | (top << frac_bits)
    if value.m == 0:
        return sign
    prec = frac_bits + 1
    mag = abs(value.m)
    shift = mag.bit_length() - prec
    if shift > 0:
        q = mag >> shift
        rest = mag & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and (q & 1)):
            q += 1
            if q == (1 << prec):
                q >>= 1
                shift += 1
    else:
        q = mag << -shift
    exponent = value.e + shift + frac_bits          # unbiased, of the leading bit
    if exponent < EMIN:
        return sign
    if exponent > bias:
        return sign | (top << frac_bits)
    return sign | ((exponent + bias) << frac_bits) | (q - (1 << frac_bits))


def to_fp32(value):
    return round_bits(value, 8, 23)


def to_bf16(value):
    return round_bits(value, 8, 7)


# EXACT ADD AND MULTIPLY

def add(a, b):
    if a.kind == NAN or b.kind == NAN:
        return nan()
    if a.kind == INF and b.kind == INF:
        return a if a.neg == b.neg else nan()
    if a.kind == INF:
        return a
    if b.kind == INF:
        return b
    if a.m == 0 and b.m == 0:
        return zero(a.neg and b.neg)
    if a.m == 0:
        return b
    if b.m == 0:
        return a
    e = min(a.e, b.e)
    m = (a.m << (a.e - e)) + (b.m << (b.e - e))
    if m == 0:
        return zero(False)                          # exact cancellation is +0
    return finite(m, e)


def multiply(a, b):
    if a.kind == NAN or b.kind == NAN:
        return nan()
    neg = a.neg != b.neg
    if a.kind == INF or b.kind == INF:
        if a.is_zero() or b.is_zero():
            return nan()
        return inf(neg)
    if a.m == 0 or b.m == 0:
        return zero(neg)
    return finite(a.m * b.m, a.e + b.e)


# TABLES

def _exp2_table():
    getcontext().prec = 60
    table = []
    for i in range(65):
        value = Decimal(2) ** (Decimal(23) + Decimal(i) / Decimal(64))
        c = int(value.to_integral_value())
        # c rounds 2^(23 + i/64) exactly when (2c-1)^64 < 2^(24*64+i) < (2c+1)^64
        target = 1 << (24 * 64 + i)
        assert (2 * c - 1) ** 64 < target < (2 * c + 1) ** 64 or i in (0, 64)
        table.append(c)
    assert table[0] == 1 << 23 and table[64] == 1 << 24
    return table


def _recip_table():
    table = []
    for i in range(65):
        # round(2^30 / (64 + i)), no ties occur
        table.append((2 * (1 << 30) + (64 + i)) // (2 * (64 + i)))
    assert table[0] == 1 << 24 and table[64] == 1 << 23
    return table


C0 = _exp2_table()
C1 = [C0[i + 1] - C0[i] for i in range(64)]
R0 = _recip_table()
R1 = [R0[i] - R0[i + 1] for i in range(64)]
K_POS = 12102203
SCORE_LIMIT = 256 << 16


# LOGIT

def score_fixed(bits):
    """BF16 score to signed fixed point with 16 fraction bits, None for NaN."""
    bits &= 0xFFFF
    value = bf16(bits)
    if value.kind == NAN:
        return None
    if value.kind == INF:
        magnitude = SCORE_LIMIT
    elif value.m == 0:
        return 0
    else:
        m = abs(value.m)
        shift = value.e + 16
        magnitude = m << shift if shift >= 0 else m >> -shift
        magnitude = min(magnitude, SCORE_LIMIT)
    return -magnitude if value.neg else magnitude


def logit(source_bits, dest_bits, bias_bits=None):
    """Fixed-point logit, or None when the weight is NaN."""
    terms = [source_bits, dest_bits]
    if bias_bits is not None:
        terms.append(bias_bits)
    values = [bf16(t) for t in terms]
    if any(v.kind == NAN for v in values):
        return None
    infinities = {v.neg for v in values if v.kind == INF}
    if len(infinities) == 2:
        return None
    return sum(score_fixed(t) for t in terms)


# EXP WITH LEAKYRELU FOLDED IN

def k_neg(slope_bits):
    slope = bf16(slope_bits)
    if slope.kind == NAN or slope.neg or slope.is_zero():
        return 0
    if slope.kind == INF:
        return K_POS
    value = slope.fraction()
    if value >= 1:
        return K_POS
    return (value.numerator * K_POS) // value.denominator


def exp_weight(x, kneg):
    """FP32 bits of the weight for fixed-point logit x (None gives NaN)."""
    if x is None:
        return FP32_QNAN
    k = K_POS if x >= 0 else kneg
    y = (x * k) >> 23
    n = y >> 16
    f = y & 0xFFFF
    if n >= 128:
        return FP32_PINF
    if n <= -127:
        return 0
    i = f >> 10
    t = f & 0x3FF
    m = C0[i] + ((C1[i] * t) >> 10)
    assert (1 << 23) <= m < (1 << 24)
    return ((n + 127) << 23) | (m & 0x7FFFFF)


def weight(source_bits, dest_bits, kneg, bias_bits=None):
    return exp_weight(logit(source_bits, dest_bits, bias_bits), kneg)


# LANE MULTIPLY AND ACCUMULATE

def gain_feature(feature_bits, gain_bits):
    """Final revision: feature times relation gain, rounded to BF16."""
    return to_bf16(multiply(bf16(feature_bits), bf16(gain_bits)))


def lane_product(weight_bits, feature_bits):
    return multiply(fp32(weight_bits), bf16(feature_bits))


def accumulate(sum_bits, product):
    """FP32 sum plus an exact product, rounded once."""
    return to_fp32(add(fp32(sum_bits), product))


# RECIPROCAL AND SWEEP

def reciprocal(total_bits):
    """(q, exponent) with reciprocal q * 2^exponent of a normal FP32 total."""
    exponent = (total_bits >> 23) & 0xFF
    assert 1 <= exponent <= 254
    m = total_bits & 0x7FFFFF
    i = m >> 17
    t = (m >> 7) & 0x3FF
    q = R0[i] - ((R1[i] * t) >> 10)
    return q, 127 - 24 - exponent


def normalize(sum_bits, total_bits):
    """BF16 result of one lane from its FP32 sum and the FP32 total."""
    total = fp32(total_bits)
    if total.kind != FIN:
        return BF16_QNAN
    if total.m == 0:
        return 0
    lane = fp32(sum_bits)
    if lane.kind == NAN:
        return BF16_QNAN
    if lane.kind == INF:
        return 0xFF80 if lane.neg else BF16_PINF
    q, exponent = reciprocal(total_bits)
    if lane.m == 0:
        return 0x8000 if lane.neg else 0
    return to_bf16(finite(lane.m * q, lane.e + exponent))


# CHECKING RESULTS

def bf16_key(bits):
    """Integer that orders BF16 patterns by value (-0 just below +0)."""
    bits &= 0xFFFF
    return bits ^ 0x8000 if not (bits & 0x8000) else (~bits) & 0xFFFF


def bf16_value(bits):
    """Exact value of a non-NaN BF16 pattern; infinity counts as 2^128."""
    value = bf16(bits)
    if value.kind == INF:
        return Fraction(-(1 << 128)) if value.neg else Fraction(1 << 128)
    return value.fraction()


def _bf16_by_key():
    order = []
    for bits in range(0x10000):
        if is_nan_bf16(bits):
            continue
        if (bits & 0x7F80) == 0 and (bits & 0x7F):
            continue                                # never produced
        order.append(bits)
    order.sort(key=bf16_key)
    return order


BF16_ORDER = _bf16_by_key()
BF16_VALUES = [bf16_value(b) for b in BF16_ORDER]


def bf16_interval(low, high):
    """Lowest and highest BF16 patterns whose value lies in [low, high]."""
    import bisect
    first = bisect.bisect_left(BF16_VALUES, low)
    last = bisect.bisect_right(BF16_VALUES, high) - 1
    if first > last:
        raise ValueError("no BF16 value in the interval")
    lo = BF16_ORDER[first]
    hi = BF16_ORDER[last]
    # both zeros are accepted wherever zero is
    if lo == 0 and low <= 0:
        lo = 0x8000
    if hi == 0x8000 and high >= 0:
        hi = 0
    return lo, hi


def tolerance(r, a, total, updates):
    """Accepted distance of a result from r, for a destination of `updates`
    updates with exact total `total` (see Checking results).

    The terms are: half a BF16 unit plus the reciprocal's error and the
    total's rounding (2^-8 + 2^-13 of |r|); one FP32 rounding of the lane sum
    and of the total per update (2^-24 each, counted twice, relative to a);
    one flush of the lane sum per update (2^-126 each, divided by the total);
    and the flush of the result itself (2^-126).
    """
    return (Fraction(1, 1 << 8) + Fraction(1, 1 << 13)) * abs(r) \
        + updates * Fraction(1, 1 << 23) * a \
        + updates * Fraction(1, 1 << 126) / total \
        + Fraction(1, 1 << 126)


def accepts(lo, hi, bits):
    """True when a result pattern lies in the accepted range [lo, hi]."""
    bits &= 0xFFFF
    if lo == hi:
        return bits == lo
    if is_nan_bf16(bits):
        return False
    if (bits & 0x7F80) == 0 and (bits & 0x7F):
        return False
    return bf16_key(lo) <= bf16_key(bits) <= bf16_key(hi)
