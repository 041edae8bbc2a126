"""Batch-level reference of the aggregation unit.

API (all numbers are bit patterns as Python ints unless noted):

    batch = {
        "scores":  {dest: bf16},          # destination score, global index 0..767
        "sources": [{"features": [bf16] * lanes,
                     "score": bf16,
                     "edges": [edge16, ...]}, ...],
        "slope":   bf16,                  # slope register applied to this batch
        "relations": [(bias_bf16, gain_bf16)] * 16,   # optional, final revision
        "ordered": {dest, ...},           # optional: these take their updates in
                                          # the listed order, none forwarded
    }
    result = run_batch(batch, lanes=8)

    result.dests[d]      Destination with these fields:
        updates          number of good edges to d
        weights          FP32 weight of each edge to d, in model order
        total            exact sum of the weights (Fraction), or "nan" / "inf"
        sums[l]          exact sum of weight * feature (Fraction), or "nan",
                         "+inf", "-inf"
        lo[l], hi[l]     accepted BF16 results of lane l; lo == hi is an exact
                         match, otherwise any pattern ordered between them
                         (gat_arith.accepts), never NaN or subnormal. With at
                         most SMALL updates they span every outcome of every
                         arrival order and forward; where no partial sum can
                         round they are the one exact result; otherwise they
                         follow the tolerance of gat_arith.tolerance
        model[l]         result of the model's own update order (always accepted)
    result.check(d, lane, bits)   True when a hardware result is accepted
    result.expected()             [(lo, hi)] for d = 0..767, lanes 0..lanes-1

An edge's index is bits [9:0] and its relation bits [13:10]; bits [15:14]
are ignored. Indices of 768 and above are dropped, as the dealer does.
run_batch raises OrderDependent when an overflow to infinity depends on the
order of the updates, because no single interval then holds every outcome;
case generators avoid such inputs.
"""

import itertools
import os
import re
from fractions import Fraction

import gat_arith as ar

DESTS = 768
SMALL = 4                  # up to this many updates, every outcome is enumerated
NEAR_LIMIT = Fraction(1 << 128) * (1 - Fraction(1, 1 << 12))
PAST_LIMIT = Fraction(1 << 128) * (1 + Fraction(1, 1 << 12))


class OrderDependent(Exception):
    pass


class Destination:
    __slots__ = ("updates", "weights", "total", "sums", "lo", "hi", "model")

    def __init__(self):
        self.updates = 0
        self.weights = []
        self.total = Fraction(0)
        self.sums = []
        self.lo = []
        self.hi = []
        self.model = []


class BatchResult:
    def __init__(self, dests, lanes):
        self.dests = dests
        self.lanes = lanes

    def check(self, dest, lane, bits):
        d = self.dests[dest]
        return ar.accepts(d.lo[lane], d.hi[lane], bits)

    def expected(self):
        return [list(zip(d.lo, d.hi)) for d in self.dests]


# EXACT SUMS

def _exact_sum(terms):
    """Classify a list of exact terms: ("nan",), ("inf", neg) or
    ("fin", sum, sum of magnitudes), raising OrderDependent where the FP32
    accumulate could overflow in some orders and not in others."""
    if any(t.kind == ar.NAN for t in terms):
        return ("nan",)
    infinities = {t.neg for t in terms if t.kind == ar.INF}
    finite_terms = [t for t in terms if t.kind == ar.FIN and t.m != 0]
    positive = sum((t.fraction() for t in finite_terms if not t.neg), Fraction(0))
    negative = sum((-t.fraction() for t in finite_terms if t.neg), Fraction(0))
    if len(infinities) == 2:
        return ("nan",)
    if len(infinities) == 1:
        neg = infinities.pop()
        opposite = positive if neg else negative
        if opposite >= NEAR_LIMIT:
            raise OrderDependent("finite overflow against an infinite term")
        return ("inf", neg)
    if positive < NEAR_LIMIT and negative < NEAR_LIMIT:
        return ("fin", positive - negative, positive + negative)

    # one side overflows whatever the order when the other side never can
    if negative < NEAR_LIMIT and positive - negative >= PAST_LIMIT:
        return ("inf", False)
    if positive < NEAR_LIMIT and negative - positive >= PAST_LIMIT:
        return ("inf", True)
    raise OrderDependent("sum near or past the FP32 range")


def _exact_in_any_order(terms):
    """True when no partial sum of the terms, in any order or grouping, rounds:
    all are multiples of one normal quantum and their magnitudes add up to
    fewer than 2^24 quanta."""
    finite_terms = [t for t in terms if t.kind == ar.FIN and t.m != 0]
    if any(t.kind != ar.FIN for t in terms):
        return False
    if not finite_terms:
        return True
    odd = []
    for t in finite_terms:
        m = abs(t.m)
        zeros = (m & -m).bit_length() - 1
        odd.append((m >> zeros, t.e + zeros))
    quantum = min(e for _, e in odd)
    if quantum < ar.EMIN:
        return False
    magnitude = sum(m << (e - quantum) for m, e in odd)
    return magnitude < (1 << 24)


FORWARD_BITS = 33          # a forwarded sum errs by less than 2^-33 of its larger operand


def _top_exponent(value):
    return value.e + abs(value.m).bit_length() - 1


def _forward_add(base, product, widen):
    """Unrounded sum of a forward, moved by the forward's largest error."""
    value = ar.add(base, product)
    if value.kind != ar.FIN:
        return value
    operands = [v for v in (base, product) if v.kind == ar.FIN and v.m != 0]
    if not operands:
        return value
    top = max(_top_exponent(v) for v in operands)
    return ar.add(value, ar.finite(widen, top + 1 - FORWARD_BITS))


def _run_outcome(updates, order, joins, lanes, widen):
    """FP32 total and lane sums for one arrival order and one choice of
    forwards, each forwarded sum moved by widen (-1, 0 or +1) times its
    largest error."""
    total_bits = 0
    sum_bits = [0] * lanes
    total_open = None
    sum_open = [None] * lanes
    for k, index in enumerate(order):
        w, features = updates[index]
        chained = k > 0 and (joins >> (k - 1)) & 1
        channels = [(total_open, total_bits, ar.fp32(w))]
        channels += [(sum_open[l], sum_bits[l], ar.lane_product(w, features[l]))
                     for l in range(lanes)]
        results = []
        for opened, bits, product in channels:
            rounded = ar.fp32(bits)
            if chained and rounded.kind == ar.FIN:
                opened = _forward_add(opened, product, widen)
            else:
                opened = ar.add(rounded, product)
            results.append((opened, ar.to_fp32(opened)))
        total_open, total_bits = results[0]
        for l in range(lanes):
            sum_open[l], sum_bits[l] = results[l + 1]
    return total_bits, sum_bits


def _outcomes(updates, lanes):
    """Every result of a few updates, over all arrival orders and every way of
    chaining updates through the unnormalized forward. The forward's error
    is taken at both of its limits, and results are monotonic in the sums, so
    the extremes bound every outcome."""
    n = len(updates)
    seen = set()
    for order in itertools.permutations(range(n)):
        for joins in range(1 << max(n - 1, 0)):
            runs = [_run_outcome(updates, order, joins, lanes, 0)]
            if joins:
                runs.append(_run_outcome(updates, order, joins, lanes, -1))
                runs.append(_run_outcome(updates, order, joins, lanes, 1))
            for total_bits, _ in runs:
                for _, sum_bits in runs:
                    seen.add(tuple(ar.normalize(sum_bits[l], total_bits) for l in range(lanes)))
    return seen


def _hull(values):
    """Accepted range of a set of BF16 results, or an exact pattern."""
    values = set(values)
    if len(values) == 1:
        bits = values.pop()
        return bits, bits
    if any(ar.is_nan_bf16(v) for v in values):
        raise OrderDependent("NaN in some orders only")
    ordered = sorted(values, key=ar.bf16_key)
    return ordered[0], ordered[-1]


# BATCH

def run_batch(batch, lanes=8):
    slope = batch.get("slope", 0x3E4D)
    kneg = ar.k_neg(slope)
    relations = batch.get("relations")
    scores = batch["scores"]

    per_dest = [[] for _ in range(DESTS)]        # (weight, features) in order
    for source in batch["sources"]:
        features = [f & 0xFFFF for f in source["features"][:lanes]]
        assert len(features) == lanes
        for edge in source["edges"]:
            index = edge & 0x3FF
            if index >= DESTS:
                continue
            if index not in scores:
                raise KeyError("destination %d has edges but no score" % index)
            if relations is None:
                bias = None
                lane_features = features
            else:
                bias, gain = relations[(edge >> 10) & 0xF]
                lane_features = [ar.gain_feature(f, gain) for f in features]
            w = ar.weight(source["score"], scores[index], kneg, bias)
            per_dest[index].append((w, lane_features))

    ordered = batch.get("ordered", set())
    dests = []
    for index, updates in enumerate(per_dest):
        d = Destination()
        d.updates = len(updates)
        d.weights = [w for w, _ in updates]

        # model order
        total_bits = 0
        sum_bits = [0] * lanes
        for w, features in updates:
            total_bits = ar.accumulate(total_bits, ar.fp32(w))
            for lane in range(lanes):
                sum_bits[lane] = ar.accumulate(
                    sum_bits[lane], ar.lane_product(w, features[lane]))
        d.model = [ar.normalize(sum_bits[lane], total_bits) for lane in range(lanes)]

        # accepted results
        total = _exact_sum([ar.fp32(w) for w in d.weights])
        if total[0] != "fin":
            d.total = "nan" if total[0] == "nan" else "inf"
            d.sums = ["nan"] * lanes
            d.lo = [ar.BF16_QNAN] * lanes
            d.hi = [ar.BF16_QNAN] * lanes
        elif total[1] == 0:
            d.total = Fraction(0)
            d.sums = [Fraction(0)] * lanes
            d.lo = [0] * lanes
            d.hi = [0] * lanes
        else:
            d.total = total[1]
            for lane in range(lanes):
                products = [ar.lane_product(w, f[lane]) for w, f in updates]
                lane_sum = _exact_sum(products)
                if lane_sum[0] == "nan":
                    d.sums.append("nan")
                    d.lo.append(ar.BF16_QNAN)
                    d.hi.append(ar.BF16_QNAN)
                elif lane_sum[0] == "inf":
                    d.sums.append("-inf" if lane_sum[1] else "+inf")
                    bits = 0xFF80 if lane_sum[1] else ar.BF16_PINF
                    d.lo.append(bits)
                    d.hi.append(bits)
                else:
                    r = lane_sum[1] / d.total
                    a = lane_sum[2] / d.total
                    tol = ar.tolerance(r, a, d.total, d.updates)
                    lo, hi = ar.bf16_interval(r - tol, r + tol)
                    d.sums.append(lane_sum[1])
                    d.lo.append(lo)
                    d.hi.append(hi)

        # a known order, few updates, or sums that never round: the outcomes are known
        if index in ordered:
            d.lo = list(d.model)
            d.hi = list(d.model)
        elif 0 < d.updates <= SMALL:
            outcomes = _outcomes(updates, lanes)
            for lane in range(lanes):
                if d.lo[lane] != d.hi[lane] or isinstance(d.total, Fraction):
                    d.lo[lane], d.hi[lane] = _hull(o[lane] for o in outcomes)
        elif d.updates > SMALL and isinstance(d.total, Fraction) and d.total != 0 \
                and _exact_in_any_order([ar.fp32(w) for w in d.weights]):
            for lane in range(lanes):
                if d.lo[lane] != d.hi[lane] and _exact_in_any_order(
                        [ar.lane_product(w, f[lane]) for w, f in updates]):
                    d.lo[lane] = d.hi[lane] = d.model[lane]

        for lane in range(lanes):
            if not ar.accepts(d.lo[lane], d.hi[lane], d.model[lane]):
                raise AssertionError("model result %04x outside [%04x, %04x]"
                                     % (d.model[lane], d.lo[lane], d.hi[lane]))
        dests.append(d)
    return BatchResult(dests, lanes)


def size_lanes():
    """Feature lanes of the unit as built, read from the RTL's shared package."""
    package = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rtl", "gat_pkg.sv")
    with open(package) as handle:
        match = re.search(r"parameter int SIZE_LANES\s*=\s*(\d+);", handle.read())
    if not match:
        raise RuntimeError("SIZE_LANES not found in rtl/gat_pkg.sv")
    return int(match.group(1))
