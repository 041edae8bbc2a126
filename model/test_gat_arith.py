#!/usr/bin/env python3

import math
import os
import random
import struct
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gat_arith as ar                         # noqa: E402
import gat_model as gm                         # noqa: E402

failures = 0


def check(condition, text):
    global failures
    if not condition:
        failures += 1
        print("FAIL: " + text)


def f32(bits):
    return struct.unpack("<f", struct.pack("<I", bits))[0]


def bf16_of(x):
    bits = struct.unpack("<I", struct.pack("<f", x))[0]
    return bits >> 16


# TABLES AND CONSTANTS

check(ar.K_POS == round(math.log2(math.e) * 2 ** 23), "K_POS")
check(ar.C0[0] == 1 << 23 and ar.C0[64] == 1 << 24, "c0 ends")
check(all(abs(ar.C0[i] - 2 ** (23 + i / 64)) <= 0.5 for i in range(65)), "c0 values")
check(all(abs(ar.R0[i] - 2 ** 24 / (1 + i / 64)) <= 0.5 for i in range(65)), "r0 values")
check(ar.k_neg(0x3E4D) == math.floor(0.2001953125 * ar.K_POS), "K_NEG of the reset slope")
check(ar.k_neg(0x7FC1) == 0 and ar.k_neg(0xBE4D) == 0 and ar.k_neg(0x0001) == 0, "K_NEG clamps low")
check(ar.k_neg(0x3F80) == ar.K_POS and ar.k_neg(0x4040) == ar.K_POS
      and ar.k_neg(0x7F80) == ar.K_POS, "K_NEG clamps high")

# LOGIT

check(ar.score_fixed(0x3F80) == 1 << 16, "score 1.0")
check(ar.score_fixed(0xBFC0) == -(3 << 15), "score -1.5")
check(ar.score_fixed(0x4380) == 256 << 16 and ar.score_fixed(0x43C0) == 256 << 16, "score saturates")
check(ar.score_fixed(0xFF80) == -(256 << 16), "score -inf")
check(ar.score_fixed(0x0042) == 0 and ar.score_fixed(0x8000) == 0, "subnormal and zero scores")
check(ar.score_fixed(0x3380) == 0 and ar.score_fixed(0x3780) == 1, "score below 2^-16 truncates")
check(ar.score_fixed(0xB7C0) == -1, "negative score truncates toward zero")
check(ar.score_fixed(0x7FC1) is None, "NaN score")
check(ar.logit(0x7F80, 0xFF80) is None, "opposite infinities")
check(ar.logit(0x7F80, 0x7F80) == 512 << 16, "two infinities")

# EXP

check(ar.exp_weight(0, 0) == 0x3F800000, "exp(0) is 1")
check(ar.exp_weight(None, 0) == ar.FP32_QNAN, "NaN weight")
check(ar.exp_weight(89 << 16, 0) == ar.FP32_PINF, "weight overflow")
check(ar.exp_weight(-(512 << 16), ar.k_neg(0x3E4D)) == 0, "weight underflow")
kneg = ar.k_neg(0x3E4D)
worst = 0.0
worst_table = 0.0
for x in range(-(400 << 16), 88 << 16, 4099):
    w = f32(ar.exp_weight(x, kneg))
    z = x / 65536.0 if x >= 0 else x / 65536.0 * 0.2001953125
    y = (x * (ar.K_POS if x >= 0 else kneg)) >> 23
    if w != 0.0:
        worst = max(worst, abs(w / math.exp(z) - 1))
        worst_table = max(worst_table, abs(w / 2.0 ** (y / 65536.0) - 1))
check(worst_table < 1.6e-5, "exp table error %.3g" % worst_table)
check(worst < 3e-5, "exp error %.3g" % worst)
print("exp: largest relative error %.3g against 2^y, %.3g against exp" % (worst_table, worst))

# RECIPROCAL

worst = 0.0
for m in range(0, 1 << 23, 3):
    q, e = ar.reciprocal((127 << 23) | m)
    worst = max(worst, abs(q * 2.0 ** e * (1 + m / 2 ** 23) - 1))
check(worst < 2 ** -13, "reciprocal error %.3g" % worst)
print("reciprocal: largest relative error %.3g" % worst)
q, e = ar.reciprocal(0x7F7FFFFF)
check(q * 2.0 ** e > 0 and e == 127 - 24 - 254, "reciprocal of the largest total")

# ACCUMULATE AND NORMALIZE SPECIALS

one = ar.fp32(0x3F800000)
check(ar.accumulate(0x7F800000, ar.inf(True)) == ar.FP32_QNAN, "+inf plus -inf")
check(ar.accumulate(0x3F800000, ar.finite(-1, 0)) == 0, "exact cancellation is +0")
check(ar.accumulate(0x7F7FFFFF, ar.finite(1, 104)) == ar.FP32_PINF, "overflow to infinity")
check(ar.accumulate(0, ar.finite(1, -130)) == 0, "tiny sum flushes")
check(ar.accumulate(0, ar.finite(-1, -130)) == 0x80000000, "tiny negative sum flushes to -0")
check(ar.normalize(0x3F800000, 0x7FC00000) == ar.BF16_QNAN, "NaN total")
check(ar.normalize(0x3F800000, 0x7F800000) == ar.BF16_QNAN, "infinite total")
check(ar.normalize(0x7FC00000, 0) == 0, "zero total wins over a NaN sum")
check(ar.normalize(0xFF800000, 0x3F800000) == 0xFF80, "infinite sum")
check(ar.normalize(0x40400000, 0x40400000) == 0x3F80, "3 / 3")
r11 = ar.exp_weight(88 << 16, kneg)
check(ar.normalize(r11, r11) in (0x3F80, 0x3F7F), "R11: large total keeps the result")
check(ar.normalize(0x00800000, 0x40000000) == 0, "result below 2^-126 flushes")
check(ar.to_bf16(ar.finite(0x1FF, -8)) == 0x4000, "BF16 rounds up to the next binade")
check(ar.to_bf16(ar.finite(0x181, -8)) == 0x3FC0, "BF16 tie to even")

# INTERVAL AGAINST OTHER UPDATE ORDERS

def interval(updates):
    total = sum(ar.fp32(w).fraction() for w, _ in updates)
    lane_sum = sum(ar.lane_product(w, f).fraction() for w, f in updates)
    magnitude = sum(abs(ar.lane_product(w, f).fraction()) for w, f in updates)
    r = lane_sum / total
    tol = ar.tolerance(r, magnitude / total, total, len(updates))
    return ar.bf16_interval(r - tol, r + tol)


def accumulate_in_order(rnd, updates):
    """FP32 sums in the given order, some pairs rounded once as the forward does."""
    total = 0
    lane = 0
    k = 0
    while k < len(updates):
        if k + 1 < len(updates) and rnd.random() < 0.5:
            (w0, f0), (w1, f1) = updates[k], updates[k + 1]
            total = ar.to_fp32(ar.add(ar.add(ar.fp32(total), ar.fp32(w0)), ar.fp32(w1)))
            lane = ar.to_fp32(ar.add(ar.add(ar.fp32(lane), ar.lane_product(w0, f0)),
                                     ar.lane_product(w1, f1)))
            k += 2
        else:
            w0, f0 = updates[k]
            total = ar.accumulate(total, ar.fp32(w0))
            lane = ar.accumulate(lane, ar.lane_product(w0, f0))
            k += 1
    return ar.normalize(lane, total)


rnd = random.Random(5)
orders = 0
for trial in range(60):
    count = rnd.choice([2, 5, 30, 200])
    scale = rnd.choice([1.0, 1e-3, 1e4])
    updates = [(ar.exp_weight(rnd.randrange(-(30 << 16), 30 << 16), kneg),
                bf16_of(rnd.gauss(0.0, scale))) for _ in range(count)]
    lo, hi = interval(updates)
    for order in range(6):
        rnd.shuffle(updates)
        y = accumulate_in_order(rnd, updates)
        orders += 1
        check(ar.accepts(lo, hi, y), "trial %d order %d: %04x outside [%04x, %04x]"
              % (trial, order, y, lo, hi))
print("interval: %d update orders checked" % orders)

# FORWARDED UPDATES ROUND ONCE

# 2 + 2^-7 + 2^-23 + 2^-30 over a total of 4: the last two added unrounded
# carry past the BF16 midpoint, rounded one by one they tie back to even
updates = [(0x3F800000, [f] * 8) for f in (0x4000, 0x3C00, 0x3400, 0x3080)]
seen = {o[0] for o in gm._outcomes(updates, 8)}
check(seen == {0x3F00, 0x3F01}, "outcomes of the forward %s" % sorted(hex(v) for v in seen))
check(gm._hull(seen) == (0x3F00, 0x3F01), "hull of the outcomes")
check(gm._exact_in_any_order([ar.fp32(0x3F800000)] * 3), "three unit weights never round")
check(not gm._exact_in_any_order([ar.fp32(0x3F800000), ar.fp32(0x33800000)]),
      "1 + 2^-24 rounds")

# MODEL ON A SMALL BATCH, AND A BAD RESULT IS REFUSED

batch = {"scores": {5: 0x3F80},
         "sources": [{"features": [0x3F80] * 8, "score": 0x3F80, "edges": [5, 5 | (3 << 10)]},
                     {"features": [0x4000] * 8, "score": 0x0000, "edges": [5, 900]}],
         "slope": 0x3E4D}
res = gm.run_batch(batch)
d = res.dests[5]
check(d.updates == 3, "updates of destination 5")
check(res.check(5, 0, d.model[0]), "model result accepted")
check(not res.check(5, 0, d.model[0] ^ 0x0010), "a wrong result is refused")
check(not res.check(5, 0, 0x7FC0), "NaN is refused in an interval")
check(res.check(6, 0, 0x0000) and not res.check(6, 0, 0x8000), "empty destination gives +0")
try:
    gm.run_batch({"scores": {0: 0}, "slope": 0x3E4D,
                  "sources": [{"features": [0x7F7F] * 8, "score": 0, "edges": [0]},
                              {"features": [0x7F7F] * 8, "score": 0, "edges": [0]},
                              {"features": [0xFF7F] * 8, "score": 0, "edges": [0]}]})
    check(False, "order-dependent overflow not reported")
except gm.OrderDependent:
    pass

if failures:
    print("%d checks failed" % failures)
    sys.exit(1)
print("all arithmetic checks passed")
