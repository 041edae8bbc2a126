#!/usr/bin/env python3

import os
import random
import struct
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gat_arith as ar                         # noqa: E402
import gat_model as gm                         # noqa: E402

LANES = gm.size_lanes()
TILE = 2                                       # index of the tile under test
ROWS = 128
VIRTUAL = [0, 1, 3, 4, 5]                      # the other tiles, played by the bench
SLOPE_RESET = 0x3E4D

# OPERATION CODES
# A case line is one 264-bit word for $readmemh, [263:256] the operation and
# [255:0] its fields. Run from the repository root.
OP_BATCH = 0x10       # [0] parity, [1] results checked, [31:16] batch number
OP_DEAL = 0x11        # [244:243] kind, [242:0] dealer beat
OP_CFG = 0x12         # [36:32] address, [31:0] data, [40] write in the next batch_go cycle
OP_RESET = 0x13       # [15:0] length in cycles, [31:16] delay in cycles
OP_INJECT = 0x14      # [159:157] source tile, [156:0] crossbar payload
OP_EXPECT = 0x15      # [255:128] highest accepted lanes, [127:0] lowest
OP_DRAIN = 0x16       # dealer waits until the tile has sent its end markers
OP_EOF = 0xFF

KIND_RECORD = 0
KIND_EDGES = 1
KIND_SCORES = 2
KIND_END = 3
EMPTY = 0xC000


def is_empty(slot):
    return (slot & 0xC000) == EMPTY


# NUMBERS

def bf16_of(x):
    """BF16 pattern of a Python float, rounded to nearest even."""
    bits = struct.unpack("<I", struct.pack("<f", x))[0] if abs(x) < 3.4e38 else None
    if bits is None:
        return 0xFF80 if x < 0 else 0x7F80
    upper = bits >> 16
    rest = bits & 0xFFFF
    if rest > 0x8000 or (rest == 0x8000 and (upper & 1)):
        upper += 1
    return upper & 0xFFFF


def rand_feature(rnd, spread=2.0):
    return bf16_of(rnd.gauss(0.0, spread))


def rand_score(rnd, low=-3.0, high=3.0):
    return bf16_of(rnd.uniform(low, high))


# BATCH CONTENTS

class Batch:
    def __init__(self, parity, checked=True):
        self.parity = parity
        self.checked = checked
        self.scores = {}                   # row -> bf16, in the order dealt
        self.score_beats = []              # (block, [8 scores])
        self.sources = []                  # {"features", "score", "slots"}
        self.injects = []                  # (tile, features, score, row, relation)
        self.ops_before_records = []       # CFG ops in the score section
        self.ops_after_records = []        # RESET or DRAIN at the end of the deal list
        self.cfg_at_go = None              # (address, data)
        self.end_beat = True
        self.first_source_reset = None     # RESET placed after this many sources
        self.reset_op = None
        self.record_splits = {}            # source index -> record beat edge count
        self.junk = True
        self.cfg_first = False             # CFG ops ahead of the first score beat
        self.ordered = set()               # rows whose updates arrive in list order, unforwarded

    def set_scores(self, rnd, low=-3.0, high=3.0):
        for block in range(ROWS // 8):
            values = [rand_score(rnd, low, high) for _ in range(8)]
            self.add_score_beat(block, values)

    def add_score_beat(self, block, values):
        self.score_beats.append((block, list(values)))
        for i, v in enumerate(values):
            self.scores[8 * block + i] = v

    def add_source(self, features, score, edges):
        """edges: global indices with relation in [13:10], or EMPTY."""
        self.sources.append({"features": list(features), "score": score,
                             "slots": list(edges)})

    def add_inject(self, tile, features, score, row, relation=0):
        assert tile in VIRTUAL
        self.injects.append((tile, list(features), score, row, relation))


def edge_word(dest, relation=0):
    return (relation << 10) | dest


def payload(features, score, row, relation, parity, end=False):
    word = 0
    for lane, f in enumerate(features):
        word |= (f & 0xFFFF) << (16 * lane)
    word |= (score & 0xFFFF) << (16 * LANES)
    word |= (row & 0x7F) << (16 * LANES + 16)
    word |= (relation & 0xF) << (16 * LANES + 23)
    word |= (1 if end else 0) << (16 * LANES + 27)
    word |= (parity & 1) << (16 * LANES + 28)
    return word


def line(op, fields):
    assert fields < (1 << 256)
    return "%02x%064x" % (op, fields)


# DEALER BEATS

def record_beat(rnd, source, slots, junk):
    data = 0
    for lane, f in enumerate(source["features"]):
        data |= f << (16 * lane)
    data |= source["score"] << 128
    for j in range(6):
        if j < len(slots):
            word = slots[j]
        else:
            word = rnd.getrandbits(16) if junk else 0
        data |= word << (144 + 16 * j)
    data |= len(slots) << 240
    return KIND_RECORD, data


def edges_beat(rnd, slots, junk):
    data = 0
    for j in range(14):
        if j < len(slots):
            word = slots[j]
        else:
            word = rnd.getrandbits(16) if junk else 0
        data |= word << (16 * j)
    data |= len(slots) << 224
    if junk:
        data |= rnd.getrandbits(15) << 228
    return KIND_EDGES, data


def split_source(rnd, slots, first=None):
    """Record beat slots then edge beats. An edge beat has a good edge,
    because the dealer deals no beat without one."""
    if first is None:
        first = min(len(slots), rnd.choice([6, 6, 6, 5, 3, 1]))
    beats = [slots[:first]]
    rest = slots[first:]
    while rest:
        size = min(len(rest), rnd.choice([14, 14, 14, 9, 4, 1]))
        while size < min(len(rest), 14) and all(is_empty(x) for x in rest[:size]):
            size += 1
        chunk = rest[:size]
        rest = rest[size:]
        if any(not is_empty(x) for x in chunk):
            beats.append(chunk)
    good = [any(not is_empty(x) for x in b) for b in beats]
    assert any(good[:2]), "record without a good edge"
    return beats


# OUTPUT

def expected_rows(batch, slope):
    """Accepted BF16 results of the tile's 128 rows for one batch."""
    sources = []
    base = TILE * ROWS
    for source in batch.sources:
        own = [s for s in source["slots"]
               if not is_empty(s) and base <= (s & 0x3FF) < base + ROWS]
        if own:
            sources.append({"features": source["features"], "score": source["score"],
                            "edges": own})
    for tile, features, score, row, relation in batch.injects:
        sources.append({"features": features, "score": score,
                        "edges": [edge_word(base + row, relation)]})
    scores = {base + row: v for row, v in batch.scores.items()}
    result = gm.run_batch({"scores": scores, "sources": sources, "slope": slope,
                           "ordered": {base + row for row in batch.ordered}}, lanes=LANES)
    rows = []
    for row in range(ROWS):
        d = result.dests[base + row]
        lo = 0
        hi = 0
        for lane in range(LANES):
            lo |= d.lo[lane] << (16 * lane)
            hi |= d.hi[lane] << (16 * lane)
        rows.append((lo, hi, d))
    return rows


def write_case(name, batches, seed):
    rnd = random.Random(seed * 7919 + 17)
    lines = ["// generated by model/gen_tile_cases.py, case %s; do not edit" % name]
    slope_pending = SLOPE_RESET
    summary = []
    for number, batch in enumerate(batches):
        lines.append(line(OP_BATCH, (batch.parity & 1) | ((1 if batch.checked else 0) << 1)
                          | (number << 16)))
        deal = []

        # score section, with the configuration writes that this batch takes
        if batch.cfg_first:
            for address, value in batch.ops_before_records:
                deal.append(line(OP_CFG, address << 32 | value))
                if address == 0:
                    slope_pending = value & 0xFFFF
        for i, (block, values) in enumerate(batch.score_beats):
            data = block << 128 | (batch.parity & 1) << 132
            for j, v in enumerate(values):
                data |= v << (16 * j)
            deal.append(line(OP_DEAL, KIND_SCORES << 243 | data))
            if i == 0 and not batch.cfg_first:
                for address, value in batch.ops_before_records:
                    deal.append(line(OP_CFG, address << 32 | value))
                    if address == 0:
                        slope_pending = value & 0xFFFF
        if not batch.score_beats:
            for address, value in batch.ops_before_records:
                deal.append(line(OP_CFG, address << 32 | value))
                if address == 0:
                    slope_pending = value & 0xFFFF
        slope = slope_pending
        if batch.cfg_at_go is not None:
            address, value = batch.cfg_at_go
            deal.append(line(OP_CFG, 1 << 40 | address << 32 | value))
            if address == 0:
                slope_pending = value & 0xFFFF

        # sources
        for index, source in enumerate(batch.sources):
            if batch.reset_op is not None and index == batch.first_source_reset:
                deal.append(line(OP_RESET, batch.reset_op[1] << 16 | batch.reset_op[0]))
            first = batch.record_splits.get(index)
            beats = split_source(rnd, source["slots"], first)
            kind, data = record_beat(rnd, source, beats[0], batch.junk)
            deal.append(line(OP_DEAL, kind << 243 | data))
            for chunk in beats[1:]:
                kind, data = edges_beat(rnd, chunk, batch.junk)
                deal.append(line(OP_DEAL, kind << 243 | data))
        if batch.reset_op is not None and batch.first_source_reset >= len(batch.sources):
            deal.append(line(OP_RESET, batch.reset_op[1] << 16 | batch.reset_op[0]))
        if batch.end_beat:
            junk = rnd.getrandbits(243) if batch.junk else 0
            deal.append(line(OP_DEAL, KIND_END << 243 | junk))
        for op in batch.ops_after_records:
            deal.append(line(op, 0))
        lines.extend(deal)

        # crossbar deliveries from the other tiles, end markers last
        for tile, features, score, row, relation in batch.injects:
            lines.append(line(OP_INJECT, tile << 157
                              | payload(features, score, row, relation, batch.parity)))
        for tile in VIRTUAL:
            junk = rnd.getrandbits(16 * LANES + 29) if batch.junk else 0
            marker = payload([0] * LANES, 0, 0, 0, 0, end=True) | junk
            lines.append(line(OP_INJECT, tile << 157 | marker))

        if batch.reset_op is not None:
            slope_pending = SLOPE_RESET
        if batch.checked:
            rows = expected_rows(batch, slope)
            for lo, hi, _ in rows:
                lines.append(line(OP_EXPECT, hi << 128 | lo))
            updates = sum(d.updates for _, _, d in rows)
            specials = sum(1 for lo, hi, _ in rows if lo == hi)
            summary.append("batch %d: slope %04x, %d updates, %d rows with one exact result"
                           % (number, slope, updates, specials))
        else:
            summary.append("batch %d: not checked" % number)
    lines.append(line(OP_EOF, 0))
    path = os.path.join("tests", "cases", "tile_%s.hex" % name)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("%s: %d lines" % (path, len(lines)))
    for text in summary:
        print("  " + text)


# TRAFFIC

def random_sources(rnd, batch, count, degree, own_share=0.3, empty_share=0.0,
                   rows=None, relations=False):
    """Sources with edges to every tile, a share of them to this tile."""
    base = TILE * ROWS
    for _ in range(count):
        features = [rand_feature(rnd) for _ in range(LANES)]
        slots = []
        n = max(1, degree if isinstance(degree, int) else rnd.randint(*degree))
        for _ in range(n):
            relation = rnd.getrandbits(4) if relations else 0
            if rnd.random() < own_share:
                row = rnd.choice(rows) if rows else rnd.randrange(ROWS)
                dest = base + row
            else:
                dest = rnd.choice([t for t in range(6) if t != TILE]) * ROWS \
                    + rnd.randrange(ROWS)
            slots.append(edge_word(dest, relation))
            if rnd.random() < empty_share:
                slots.append(EMPTY | rnd.getrandbits(14))
        batch.add_source(features, rand_score(rnd), slots)


def random_injects(rnd, batch, count, rows=None, pick=None):
    for _ in range(count):
        row = pick(rnd) if pick else (rnd.choice(rows) if rows else rnd.randrange(ROWS))
        batch.add_inject(rnd.choice(VIRTUAL), [rand_feature(rnd) for _ in range(LANES)],
                         rand_score(rnd), row, rnd.getrandbits(4))


def hot_pattern(rnd, count):
    """Rows that hit the same destination at distances of one to six updates."""
    rows = []
    hot = [5, 6, 7, 8, 9, 10]
    while len(rows) < count:
        style = rnd.randrange(6)
        if style == 0:
            rows += [hot[0]] * rnd.randint(4, 16)
        elif style == 1:
            rows += [hot[0], hot[1]] * rnd.randint(2, 6)
        elif style == 2:
            rows += hot[:3] * rnd.randint(2, 5)
        elif style == 3:
            rows += hot[:4] * rnd.randint(2, 4)
        elif style == 4:
            rows += hot[:5] * rnd.randint(1, 3)
        else:
            rows += [rnd.randrange(ROWS) for _ in range(rnd.randint(1, 8))]
    return rows[:count]


def case_workload():
    rnd = random.Random(101)
    first = Batch(0)
    first.set_scores(rnd)
    random_sources(rnd, first, 24, (4, 12), own_share=0.0)
    for tile_index, row in enumerate(hot_pattern(rnd, 2000)):
        first.add_inject(VIRTUAL[tile_index % 5], [rand_feature(rnd) for _ in range(LANES)],
                         rand_score(rnd), row)
    first.ops_after_records = [OP_DRAIN]
    second = Batch(1)
    second.set_scores(rnd)
    random_sources(rnd, second, 12, (2, 10), own_share=0.3)
    for tile_index, row in enumerate(hot_pattern(rnd, 300)):
        second.add_inject(VIRTUAL[tile_index % 5], [rand_feature(rnd) for _ in range(LANES)],
                          rand_score(rnd), row)

    # the third batch's scores are written under full traffic to their own rows
    for tile_index in range(800):
        row = 20 if rnd.random() < 0.75 else 52
        second.add_inject(VIRTUAL[tile_index % 5], [rand_feature(rnd) for _ in range(LANES)],
                          rand_score(rnd), row)
    third = Batch(0)
    third.set_scores(rnd)
    random_sources(rnd, third, 6, (2, 8), own_share=0.3)
    random_injects(rnd, third, 100)
    return [first, second, third]


def case_powerlaw():
    rnd = random.Random(202)
    ranks = list(range(ROWS))
    rnd.shuffle(ranks)
    weights = [1.0 / (i + 1) ** 1.2 for i in range(ROWS)]

    def pick(r):
        return r.choices(ranks, weights)[0]
    batches = []
    for number in range(2):
        batch = Batch(number & 1)
        batch.set_scores(rnd)
        own_rows = [pick(rnd) for _ in range(64)]
        random_sources(rnd, batch, 40, (1, 40), own_share=0.25, rows=own_rows,
                       empty_share=0.05)
        random_injects(rnd, batch, 700, pick=pick)
        batches.append(batch)
    return batches


def case_specials():
    rnd = random.Random(303)
    batch = Batch(0)
    batch.set_scores(rnd)
    inf_p, inf_n, nan = 0x7F80, 0xFF80, 0x7FC1
    one = 0x3F80

    def feats(*values):
        values = list(values) + [rand_feature(rnd) for _ in range(LANES - len(values))]
        return values[:LANES]

    def inject(row, features, score, copies=1):
        for _ in range(copies):
            batch.add_inject(rnd.choice(VIRTUAL), features, score, row)

    def set_row(row, value):
        batch.scores[row] = value
        block = row // 8
        values = [batch.scores[8 * block + i] for i in range(8)]
        batch.add_score_beat(block, values)   # a second beat for the block, the later wins

    # row 0 has no edges: every lane +0
    set_row(1, 0xFFC0)                                   # NaN score: every lane NaN
    inject(1, feats(), one, 3)
    inject(2, feats(), nan)                              # one NaN source score
    inject(2, feats(), one, 2)
    set_row(3, inf_p)                                    # infinite weight: every lane NaN
    inject(3, feats(), one)
    set_row(4, inf_n)                                    # opposite infinities: NaN
    inject(4, feats(), inf_p)
    set_row(5, inf_n)                                    # weight +0 only: total zero
    inject(5, feats(inf_p, 0x0000), bf16_of(-300.0), 2)
    set_row(6, bf16_of(40.0))                            # logit 88, total near 1.65e38
    inject(6, feats(one, bf16_of(-3.0), 0x0080, 0x7F7F, bf16_of(1e-30)), bf16_of(48.0))
    set_row(7, bf16_of(40.0))                            # two at logit 88, still finite
    inject(7, feats(one, bf16_of(-2.5)), bf16_of(48.0), 2)
    set_row(8, bf16_of(40.0))                            # three overflow the total: NaN
    inject(8, feats(), bf16_of(48.0), 3)
    set_row(9, 0)                                        # specials in the lanes
    inject(9, [inf_p, inf_n, nan, 0x0000, 0x0001, 0x8000, 0x7F7F, 0x0080], 0)
    set_row(10, 0)                                       # +inf meets -inf in lane 0
    inject(10, feats(inf_p, inf_p), 0)
    inject(10, feats(inf_n, one), 0)
    set_row(11, bf16_of(60.0))                           # finite product overflows the sum
    inject(11, feats(bf16_of(2.0 ** 100), bf16_of(-(2.0 ** 90))), bf16_of(9.3))
    inject(11, feats(one, one), 0)
    set_row(12, 0)                                       # exact cancellation
    inject(12, feats(bf16_of(1.5), bf16_of(-7.0)), 0)
    inject(12, feats(bf16_of(-1.5), bf16_of(7.0)), 0)
    set_row(13, bf16_of(-300.0))                         # weight +0 times infinity: NaN
    inject(13, feats(inf_p), bf16_of(-300.0))
    inject(13, feats(one), bf16_of(300.0))
    set_row(14, bf16_of(-300.0))                         # only zero weights: +0
    inject(14, feats(inf_p, nan), bf16_of(-300.0), 2)
    set_row(15, bf16_of(-2.0))                           # negative logits under the slope
    for _ in range(12):
        inject(15, feats(), rand_score(rnd, -40.0, 1.0))
    set_row(16, bf16_of(300.0))                          # saturated score
    inject(16, feats(), bf16_of(-299.0))
    inject(16, feats(), bf16_of(-257.0))
    set_row(17, 0x0042)                                  # subnormal score is zero
    inject(17, feats(), 0x8011)
    inject(17, feats(), one)
    set_row(18, bf16_of(-300.0))                         # tiny weights, products flushed
    inject(18, feats(bf16_of(2.0 ** -20), 0x0080, one), bf16_of(-120.0))
    set_row(19, 0)                                       # results at the flush limit
    inject(19, [0x0080, 0x0081, 0x8080, 0x00FF, 0x0100, 0x80FF, 0x0080, 0x0080], 0)
    inject(19, [0x0000, 0x0000, 0x8000, 0x0000, 0x0080, 0x0000, 0x0001, 0x8080], 0)
    set_row(20, 0)                                       # largest finite feature
    inject(20, feats(0x7F7F, 0xFF7F, 0x7F7F), 0)
    set_row(21, 0)
    inject(21, feats(0x7F7F, 0x7F7F), 0, 3)              # overflow of the sum: +inf
    set_row(22, inf_p)                                   # +inf and +inf: infinite weight
    inject(22, feats(), inf_p)
    set_row(23, inf_n)                                   # -inf and -inf: weight +0
    inject(23, feats(), inf_n)
    set_row(24, bf16_of(40.0))                           # R11 with many lanes and edges
    inject(24, [rand_feature(rnd, 100.0) for _ in range(LANES)], bf16_of(48.0))
    inject(24, [rand_feature(rnd, 100.0) for _ in range(LANES)], bf16_of(-100.0), 3)
    set_row(25, bf16_of(20.0))                           # sums of mixed magnitude
    for _ in range(8):
        inject(25, [rand_feature(rnd, 1e6) for _ in range(LANES)], rand_score(rnd, -30.0, 30.0))

    # own sources reach the special rows too
    batch.add_source(feats(inf_p, nan, 0x7F7F), one,
                     [edge_word(TILE * ROWS + 26), edge_word(TILE * ROWS + 27),
                      edge_word(3 * ROWS + 1)])
    set_row(27, bf16_of(87.0))
    random_sources(rnd, batch, 10, (1, 8), own_share=0.4)
    random_injects(rnd, batch, 150, rows=list(range(30, ROWS)))
    return [batch]


def case_starve():
    rnd = random.Random(404)
    batches = []
    for number in range(2):
        batch = Batch(number & 1)
        batch.set_scores(rnd)
        random_sources(rnd, batch, 20, (2, 10), own_share=0.2)
        # the batch ends with many edges to tile 4, then D to tile 4 and E to tile 1
        features = [rand_feature(rnd) for _ in range(LANES)]
        slots = [edge_word(4 * ROWS + rnd.randrange(ROWS)) for _ in range(20)]
        slots += [edge_word(4 * ROWS + 77), edge_word(1 * ROWS + 5)]
        batch.add_source(features, rand_score(rnd), slots)
        random_injects(rnd, batch, 120)
        batches.append(batch)
    return batches


def case_backtoback():
    rnd = random.Random(505)
    batches = []

    # batch 0: the reset slope, a slope write during the batch waits
    b0 = Batch(0)
    b0.set_scores(rnd, -6.0, 2.0)
    random_sources(rnd, b0, 16, (1, 12), own_share=0.35, empty_share=0.1, relations=True)
    random_injects(rnd, b0, 200)
    batches.append(b0)

    # batch 1: slope 0.5 written during batch 0, slope 1.0 written in go(1)
    b1 = Batch(1)
    b1.set_scores(rnd, -6.0, 2.0)
    b1.ops_before_records = [(0, 0xABCD3F00), (16 + 3, rnd.getrandbits(32)),
                             (31, rnd.getrandbits(32))]
    b1.cfg_at_go = (0, 0x3F80)
    random_sources(rnd, b1, 12, (1, 12), own_share=0.35, empty_share=0.1, relations=True)
    b1.add_source([rand_feature(rnd) for _ in range(LANES)], rand_score(rnd),
                  [EMPTY] * 6 + [edge_word(TILE * ROWS + 3), EMPTY,
                                 edge_word(5 * ROWS + 9)])
    b1.record_splits[len(b1.sources) - 1] = 6
    random_injects(rnd, b1, 200)
    block = 4
    b1.add_score_beat(block, [rand_score(rnd, -6.0, 2.0) for _ in range(8)])
    batches.append(b1)

    # batch 2: takes 1.0 from the write in go(1); this tile gets no sources
    b2 = Batch(0)
    b2.set_scores(rnd, -6.0, 2.0)
    random_injects(rnd, b2, 150)
    batches.append(b2)

    # batch 3: NaN slope gives K_NEG = 0
    b3 = Batch(1)
    b3.set_scores(rnd, -6.0, 2.0)
    b3.ops_before_records = [(0, 0x7FC1), (16, rnd.getrandbits(32))]
    random_sources(rnd, b3, 10, (1, 12), own_share=0.35, relations=True)
    random_injects(rnd, b3, 150)
    batches.append(b3)

    # batch 4: slope above one, taken as one
    b4 = Batch(0)
    b4.set_scores(rnd, -6.0, 2.0)
    b4.ops_before_records = [(0, 0x4040)]
    random_sources(rnd, b4, 6, (1, 6), own_share=0.5)
    random_injects(rnd, b4, 100)
    batches.append(b4)
    return batches


def case_reset_mid():
    rnd = random.Random(606)
    batches = []
    b0 = Batch(0)
    b0.set_scores(rnd)
    random_sources(rnd, b0, 10, (2, 10), own_share=0.3)
    random_injects(rnd, b0, 120)
    batches.append(b0)

    # batch 1 is in flight and batch 2 partly dealt when the reset comes
    b1 = Batch(1, checked=False)
    b1.set_scores(rnd)
    random_sources(rnd, b1, 30, (4, 14), own_share=0.3)
    random_injects(rnd, b1, 600)
    batches.append(b1)
    b2 = Batch(0, checked=False)
    b2.set_scores(rnd)
    random_sources(rnd, b2, 6, (2, 8), own_share=0.3)
    b2.reset_op = (16, 40)
    b2.first_source_reset = 3
    batches.append(b2)

    # batch 3 starts in the first cycle after the reset, with a new slope
    b3 = Batch(0)
    b3.ops_before_records = [(0, 0x3F00)]
    b3.cfg_first = True
    b3.set_scores(rnd)
    random_sources(rnd, b3, 10, (2, 10), own_share=0.3)
    random_injects(rnd, b3, 120)
    batches.append(b3)
    b4 = Batch(1)
    b4.set_scores(rnd)
    random_sources(rnd, b4, 6, (2, 10), own_share=0.3)
    random_injects(rnd, b4, 60)
    batches.append(b4)
    return batches


def case_reset_min():
    rnd = random.Random(707)
    batches = []

    # random traffic, cut by a reset of the minimum length after a random delay
    b0 = Batch(0, checked=False)
    b0.set_scores(rnd, -100.0, 100.0)
    random_sources(rnd, b0, 20, (1, 14), own_share=0.4, empty_share=0.1, relations=True)
    random_injects(rnd, b0, 300)
    batches.append(b0)
    b1 = Batch(1, checked=False)
    b1.set_scores(rnd)
    random_sources(rnd, b1, 4, (1, 4), own_share=0.4)
    b1.reset_op = (16, 0)
    b1.first_source_reset = 2
    batches.append(b1)

    b2 = Batch(0)
    b2.set_scores(rnd)
    random_sources(rnd, b2, 12, (1, 12), own_share=0.4)
    random_injects(rnd, b2, 150)
    batches.append(b2)
    return batches


def case_random():
    rnd = random.Random(808)
    batches = []
    for number in range(3):
        batch = Batch(number & 1)
        batch.set_scores(rnd, -8.0, 4.0)
        random_sources(rnd, batch, rnd.randint(10, 30), (1, 30), own_share=0.3,
                       empty_share=0.05, relations=True)
        random_injects(rnd, batch, rnd.randint(100, 300))
        if number == 1:
            batch.ops_before_records = [(0, bf16_of(rnd.uniform(0.0, 1.0)))]
        batches.append(batch)
    return batches


def random_bf16(rnd, low_exp, high_exp):
    """Random finite BF16 with an unbiased exponent in [low_exp, high_exp]."""
    exponent = rnd.randint(max(low_exp, -126), min(high_exp, 127))
    return (rnd.getrandbits(1) << 15) | ((exponent + 127) << 7) | rnd.getrandbits(7)


def weight_exponent(source, dest, slope=SLOPE_RESET):
    w = ar.weight(source, dest, ar.k_neg(slope))
    return ((w >> 23) & 0xFF) if not ar.is_nan_fp32(w) else None


def sweep_scores():
    """Source and destination scores whose weights take every exponent field
    from 1 to 254. The lowest need a destination score of -256."""
    found = {}
    for dest in (0x0000, 0xC380):
        for bits in range(0x0000, 0x7F80):
            for value in (bits, bits | 0x8000):
                field = weight_exponent(value, dest)
                if field and 1 <= field <= 254 and field not in found:
                    found[field] = (value, dest)
    assert len(found) == 254, "exponent fields missing: %d" % (254 - len(found))
    return [found[field] for field in sorted(found)]


def sticky_totals(count):
    """Source scores, for a destination score of 0, of three updates to one total. The second
    total rounds up only for bits of the first weight shifted out below its last place, and
    the third is a multiple of 128 units in the last place, so a total one unit lower there
    has another reciprocal."""
    kneg = ar.k_neg(SLOPE_RESET)
    weights = {}
    for bits in range(0x10000):
        if (bits >> 7) & 0xFF == 0xFF:
            continue
        w = ar.weight(bits, 0, kneg)
        if 1 <= w >> 23 <= 254:
            weights.setdefault(w, bits)
    by_field = {}
    for w in sorted(weights):
        by_field.setdefault(w >> 23, []).append(w)
    found = []
    for w1 in sorted(weights):
        significand1 = (1 << 23) | (w1 & 0x7FFFFF)
        for shift in range(12, 16):
            lost = significand1 & ((1 << (shift - 11)) - 1)
            between = (significand1 >> (shift - 11)) & 0x3FF
            guard = (significand1 >> (shift - 1)) & 1
            if not lost or between or not guard:
                continue
            for w2 in by_field.get((w1 >> 23) + shift, []):
                floor = ((1 << 23) | (w2 & 0x7FFFFF)) + (significand1 >> shift)
                if floor & 1 or floor + 1 >= 1 << 24:
                    continue
                second = ar.accumulate(w1, ar.fp32(w2))
                assert second & 0x7FFFFF == (floor + 1) & 0x7FFFFF
                for w3 in sorted(weights):
                    third = ar.accumulate(second, ar.fp32(w3))
                    lower = ar.accumulate(second - 1, ar.fp32(w3))
                    if ar.reciprocal(third) != ar.reciprocal(lower):
                        found.append((weights[w1], weights[w2], weights[w3]))
                        break
                if len(found) == count:
                    return found
    raise RuntimeError("only %d score sets found" % len(found))


def sensitive_lane(rnd, sources, total):
    """Three features whose BF16 result changes when the total is one unit lower."""
    kneg = ar.k_neg(SLOPE_RESET)
    for _ in range(4000):
        features = [random_bf16(rnd, -6, 6) for _ in sources]
        lane = 0
        for source, feature in zip(sources, features):
            lane = ar.accumulate(lane, ar.lane_product(ar.weight(source, 0, kneg), feature))
        if ar.normalize(lane, total) != ar.normalize(lane, total - 1):
            return features
    return features


def features_for(rnd, weight_field):
    """Lanes whose products stay mostly in range, with one overflowing or
    flushed product now and then."""
    n = weight_field - 127
    lanes = []
    for lane in range(LANES):
        pick = rnd.random()
        if pick < 0.06 and 128 - n <= 127:
            lanes.append(random_bf16(rnd, 128 - n, 127))          # product overflows
        elif pick < 0.12 and -127 - n - 2 >= -126:
            lanes.append(random_bf16(rnd, -126, -127 - n - 2))     # product flushed
        else:
            lanes.append(random_bf16(rnd, -90 - n, 90 - n))
    return lanes


def case_exact():
    """Rows with up to four updates, whose results the model knows exactly,
    delivered back to back or at set distances."""
    rnd = random.Random(909)
    scores = sweep_scores()
    batches = []

    # every exponent of the total, one update a row
    for number in range(2):
        batch = Batch(number & 1)
        rows = []
        for row in range(ROWS):
            index = number * ROWS + row
            rows.append(scores[index] if index < len(scores) else (rand_score(rnd), 0))
        for block in range(ROWS // 8):
            batch.add_score_beat(block, [dest for _, dest in rows[8 * block:8 * block + 8]])
        for row, (source, dest) in enumerate(rows):
            field = weight_exponent(source, dest)
            batch.add_inject(VIRTUAL[row % 5], features_for(rnd, field), source, row)
        random_sources(rnd, batch, 4, (1, 6), own_share=0.0)
        batches.append(batch)

    # two to four updates a row, in runs and at distances of one to five
    for number in range(2, 4):
        batch = Batch(number & 1)
        dest_scores = [random_bf16(rnd, -4, 3) for _ in range(ROWS)]
        for block in range(ROWS // 8):
            batch.add_score_beat(block, dest_scores[8 * block:8 * block + 8])
        order = []
        row = 0
        while row + 6 <= ROWS:
            style = rnd.randrange(6)
            if style == 0:
                order += [row] * rnd.randint(2, 4)
                row += 1
            else:
                group = list(range(row, row + style + 1))
                order += group + [group[0]]
                if rnd.random() < 0.5:
                    order += [group[0]]
                row += style + 1
        for position, target in enumerate(order):
            if rnd.random() < 0.5:
                source = (dest_scores[target] ^ 0x8000)            # weight exactly 1
            else:
                source = random_bf16(rnd, -6, 4)
            field = weight_exponent(source, dest_scores[target]) or 127
            if field == 0:
                field = 1
            lanes = []
            for lane in range(LANES):
                if rnd.random() < 0.3:
                    lanes.append(random_bf16(rnd, -3, 3))
                else:
                    lanes.append(random_bf16(rnd, -40, 40))
            if rnd.random() < 0.2:
                lanes[rnd.randrange(LANES)] ^= 0x8000
            batch.add_inject(VIRTUAL[position % 5], lanes, source, target)

        # a tie at the FP32 sum that only the unrounded forward breaks
        for scale in range(row, ROWS):
            shift = scale - row
            for feature in (0x4000, 0x3C00, 0x3400, 0x3080):
                value = feature + (shift << 7) if shift < 8 else feature ^ 0x8000
                batch.add_inject(VIRTUAL[len(batch.injects) % 5], [value] * LANES,
                                 dest_scores[scale] ^ 0x8000, scale)
        random_sources(rnd, batch, 4, (1, 6), own_share=0.0)
        batches.append(batch)

    # pairs that cancel to a few bits, with unit, equal and near weights
    batch = Batch(0)
    dest_scores = [random_bf16(rnd, -3, 2) for _ in range(ROWS)]
    for block in range(ROWS // 8):
        batch.add_score_beat(block, dest_scores[8 * block:8 * block + 8])
    kneg = ar.k_neg(SLOPE_RESET)
    spaced = []
    for row in range(ROWS):
        style = row % 3
        first_score = dest_scores[row] ^ 0x8000 if style == 0 else random_bf16(rnd, -4, 2)
        second_score = first_score if style < 2 else (first_score + rnd.choice([1, 2, 3])) & 0xFFFF
        w1 = ar.fp32(ar.weight(first_score, dest_scores[row], kneg)).fraction()
        w2 = ar.fp32(ar.weight(second_score, dest_scores[row], kneg)).fraction()
        firsts = []
        seconds = []
        for lane in range(LANES):
            f1 = random_bf16(rnd, -20, 20)
            target = -float(ar.bf16(f1).fraction() * w1 / w2)
            f2 = bf16_of(target)
            if lane % 2 and (f2 & 0x7F) not in (0, 0x7F):
                f2 += rnd.choice([-1, 1])                    # a few bits left after the cancel
            firsts.append(f1)
            seconds.append(f2)
        pair = [(firsts, first_score, row), (seconds, second_score, row)]
        if row % 2:
            for features, score, target_row in pair:
                batch.add_inject(VIRTUAL[len(batch.injects) % 5], features, score, target_row)
        else:
            spaced.append(pair)
    for pair in spaced:
        features, score, target_row = pair[0]
        batch.add_inject(VIRTUAL[len(batch.injects) % 5], features, score, target_row)
    for pair in spaced:
        features, score, target_row = pair[1]
        batch.add_inject(VIRTUAL[len(batch.injects) % 5], features, score, target_row)
    batches.append(batch)

    # One product and then its negative leave the first product's rounding error. Both
    # come from one tile, which keeps their order, and five deliveries apart, since the
    # five other tiles take turns and every queue has the same length, so neither is
    # forwarded and the model knows the result exactly.
    batch = Batch(1)
    dest_scores = [random_bf16(rnd, -3, 2) for _ in range(ROWS)]
    for block in range(ROWS // 8):
        batch.add_score_beat(block, dest_scores[8 * block:8 * block + 8])
    for row in range(ROWS - 13):
        source = random_bf16(rnd, -4, 2)
        features = [random_bf16(rnd, -30, 30) for _ in range(LANES)]
        tile = VIRTUAL[row % 5]
        batch.add_inject(tile, features, source, row)
        batch.add_inject(tile, [f ^ 0x8000 for f in features], source, row)
        batch.ordered.add(row)

    # Five rows, one a tile, take three updates each whose totals follow sticky_totals, with
    # lanes whose results move with the reciprocal of the last total.
    kneg = ar.k_neg(SLOPE_RESET)
    for row, sources in zip(range(ROWS - 13, ROWS - 8), sticky_totals(5)):
        dest_scores[row] = 0
        total = 0
        for source in sources:
            total = ar.accumulate(total, ar.fp32(ar.weight(source, 0, kneg)))
        lanes = [sensitive_lane(rnd, sources, total) for _ in range(LANES)]
        for k, source in enumerate(sources):
            batch.add_inject(VIRTUAL[row % 5], [lane[k] for lane in lanes], source, row)
        batch.ordered.add(row)

    # Sums flushed to -0 from a tiny negative product, then a -0 product added. The first two
    # rows take both from one tile, five deliveries apart, so the -0 comes back from the row.
    tiny_dest = bf16_of(-256.0)
    tiny_source = bf16_of(-125.0)
    for row in range(ROWS - 8, ROWS):
        dest_scores[row] = tiny_dest
        negative = [random_bf16(rnd, -30, -18) | 0x8000 for _ in range(LANES)]
        if row >= ROWS - 4:
            negative = [(0x8000, 0x0000, 0x8001, negative[lane])[(lane + row) % 4]
                        for lane in range(LANES)]
        zeros = [0x8000 if lane % 4 else 0x0000 for lane in range(LANES)]
        batch.add_inject(VIRTUAL[row % 5], negative, tiny_source, row)
        if row < ROWS - 6:
            batch.add_inject(VIRTUAL[row % 5], zeros, tiny_source, row)
        elif row < ROWS - 4:
            batch.add_inject(VIRTUAL[(row + 1) % 5], zeros, tiny_source, row)
    for block in range(ROWS // 8):
        batch.add_score_beat(block, dest_scores[8 * block:8 * block + 8])
    batch.ops_after_records = [OP_DRAIN]
    batches.append(batch)

    # Pairs of rows updated in the order a, a, b, a, b, b, all from one tile so that they arrive
    # back to back, with every lane of a row of one sign. Weights near 1.65 and features of 1.5
    # to 2 make the forwarded sum of a's second update carry into a new bit while its third
    # update is two behind.
    batch = Batch(0)
    dest_scores = [random_bf16(rnd, -2, 0) for _ in range(ROWS)]
    for block in range(ROWS // 8):
        batch.add_score_beat(block, dest_scores[8 * block:8 * block + 8])
    for pair in range(0, ROWS, 2):
        signs = [rnd.choice([0x0000, 0x8000]) for _ in range(2)]
        for which in (0, 0, 1, 0, 1, 1):
            row = pair + which
            dest = ar.bf16(dest_scores[row]).fraction()
            source = bf16_of(float(-dest) + rnd.uniform(0.45, 0.55))
            lanes = [0x3FC0 | rnd.getrandbits(6) | signs[which] for _ in range(LANES)]
            batch.add_inject(VIRTUAL[0], lanes, source, row)
    batches.append(batch)
    return batches


def case_collide():
    """Scores of the next batch written while one tile sends at about half
    rate to the rows of the blocks being written."""
    rnd = random.Random(1010)
    rows = list(range(16, 24)) + list(range(48, 56))
    batches = []
    for number in range(3):
        batch = Batch(number & 1)
        batch.set_scores(rnd)
        for repeat in range(6):
            for block in (2, 6):
                batch.add_score_beat(block, [rand_score(rnd) for _ in range(8)])
        random_sources(rnd, batch, 4, (1, 6), own_share=0.2)
        for _ in range(400 if number < 2 else 60):
            batch.add_inject(VIRTUAL[0], [rand_feature(rnd) for _ in range(LANES)],
                             rand_score(rnd), rnd.choice(rows))
        batches.append(batch)
    return batches


CASES = {
    "collide": case_collide,
    "exact": case_exact,
    "workload": case_workload,
    "powerlaw": case_powerlaw,
    "specials": case_specials,
    "starve": case_starve,
    "backtoback": case_backtoback,
    "reset_mid": case_reset_mid,
    "reset_min": case_reset_min,
    "random": case_random,
}


def main():
    names = sys.argv[1:] or sorted(CASES)
    os.makedirs(os.path.join("tests", "cases"), exist_ok=True)
    for name in sorted(CASES):
        if name in names:
            write_case(name, CASES[name](), sum(map(ord, name)))


if __name__ == "__main__":
    main()
