lamone-gat specification
========================

lamone-gat is the graph-attention aggregation unit of a GNN inference
accelerator. It takes a stream of source records and their edge lists,
computes one attention weight per edge, scatter-adds the weighted source
features into per-destination sums and returns, for every destination, the
sums divided by the total weight. Six identical tiles (``gat_tile``) each own
128 destinations. Shared top logic (``gat_top``) deals sources to the tiles,
moves edge-slices between them through a 6x6 crossbar, collects the results
and holds the AHB-Lite register block.

The unit is built in ASAP7 for a core clock of 1.1 GHz. The ports, registers
and transfer rules are in *lamone-gat interface*, and the protocol models in
*Protocol models*. The review findings and the
tests that cover them are in *lamone-gat design review*.

Parameters and names
--------------------

=================  =========  =====================================================
name               value      meaning
=================  =========  =====================================================
``LANES``          8          BF16 feature lanes in a slice (accepted 4 to 8)
``TILES``          6          tiles, each with 128 destinations
destinations       768        global destination index 0 to 767
``clk``            909 ps     core clock (1.1 GHz), tiles and top
``hclk``           1250 ps    fabric clock (800 MHz), register block only
shift period       10 ns      ``clk`` and ``hclk`` in scan shift mode
=================  =========  =====================================================

Every width below is given for ``LANES`` = 8. A slice is ``16*LANES`` bits.
``LANES`` is set once, as ``SIZE_LANES`` in the RTL's shared package, and the
benches and the case generators read it from there.

Size
~~~~

The first synthesis of the whole design (runs/, *First synthesis of the
tile and the top*) gave 52,303 cells for the tile and 16,509 for the top at
``LANES`` = 8, so 330,327 cells in all against about 310,000 planned. The
same tile at ``LANES`` = 7 gave 47,036 cells, about 298,000 in all, which is
nearer by count. We keep ``LANES`` = 8 because at 7 a source record
(16 x 7 + 16 = 128 bits) fits two 64x64 macros, so the unit would have 48
macros instead of the required 54, with two source-queue macros a tile
instead of three. The planned tile size is corrected to 52,300 cells and the
top's to 16,500.

Operation
---------

A batch covers all 768 destinations. For each batch the load unit sends, in
this order on the ingress stream:

1. destination-score beats, eight BF16 scores per beat, for the destinations
   that receive edges in the batch;
2. source beats, each followed by the edge beats of that source, in any
   number of sources;
3. one end-of-batch beat.

The next batch's beats may follow the end-of-batch beat at once. For every
edge (source *s*, destination *d*, relation *r*) the unit computes

    weight = exp(LeakyReLU(score(s) + score(d)))

and adds ``weight * feature(s)`` to the eight lane sums of *d* and ``weight``
to the total of *d*. After the batch each destination's result is
``sum / total`` per lane, rounded to BF16. Results leave on the egress stream
in destination order 0 to 767, one beat per destination.

In the final revision each tile holds a table of 16 relation entries, each a
BF16 bias and a BF16 gain, and the relation *r* of the edge selects one. The
unit then computes

    weight = exp(LeakyReLU(score(s) + score(d) + bias(r)))

and adds ``weight * (gain(r) * feature(s))`` to the lane sums and ``weight``
to the total, so the gain scales the message but not the total.

The order in which edges from different source tiles reach one destination is
free, so the sums depend on arrival order at the last bit of FP32. The
reference model gives an interval for each result (see *Checking results*).

Data formats
------------

Numbers
~~~~~~~

* BF16: sign, 8-bit exponent (bias 127), 7-bit fraction. FP32 as IEEE 754
  binary32.
* An input with a zero exponent field (zero or subnormal) is taken as zero
  of its sign. No result is ever subnormal: a result that would be is flushed
  to zero of its sign.
* Every rounding to FP32 or BF16 is to nearest, ties to even. A rounded
  magnitude that reaches 2^128 gives infinity of its sign.
* NaN inputs are any NaN. Every NaN that the unit produces is the quiet NaN
  with a clear sign (FP32 ``0x7fc00000``, BF16 ``0x7fc0``).

Edge
~~~~

==========  ======================================================
bits        field
==========  ======================================================
[9:0]       global destination index (tile = index / 128)
[13:10]     relation (used only by the final revision)
[15:14]     reserved, ignored on ingress
==========  ======================================================

Indices 768 to 1023 are bad: the dealer drops such an edge, counts it and sets
the sticky error bit.

Both revisions carry the relation field of a good edge unchanged through the
dealer, the edge queue and the crossbar payload to the destination tile. The
base revision ignores it there, so its results never depend on it.

Inside a tile the edge queue keeps the edge with a tag in bits [15:14]:
``00`` edge, ``01`` edge that starts the next source record, ``10`` end of
batch. The code ``11`` marks an empty slot in dealer beats only, and the
staging buffer drops such slots before the edge queue.

Ingress beat (``in_data``, 256 bits)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Bits [255:254] give the kind.

======  ============  ======================================================
kind    name          fields
======  ============  ======================================================
0       source        [127:0] feature slice (lane *l* at [16l+15:16l]),
                      [143:128] source score (BF16),
                      [239:144] up to six edges (edge *j* at [144+16j +: 16]),
                      [242:240] number of edges in this beat (0 to 6)
1       edges         [223:0] up to fourteen edges (edge *j* at [16j +: 16]),
                      [227:224] number of edges (0 to 14), for the last
                      source beat
2       scores        [127:0] eight BF16 destination scores for local rows
                      8k to 8k+7 (row 8k+i at [16i +: 16]),
                      [130:128] tile (0 to 5; 6 and 7 are bad),
                      [134:131] block k (0 to 15)
3       end           end of batch; other bits ignored
======  ============  ======================================================

Unused bits are ignored. An edge count above the maximum is taken as the
maximum. An edge beat before the first source beat after reset is dropped
whole and counted once in BAD_BEATS. It sets no sticky error, and none of
its edges is counted in EDGES or BAD_EDGES. A score beat with tile 6 or 7,
and a score beat that arrives after the first source beat of its batch, is
dropped, counted and sets the sticky error bit.

A score beat that follows edge beats of its batch which continue the
previous batch's source, and comes before the batch's first source beat, is
taken and written with no count and no error. Each edge of the batch to one
of the beat's rows takes either the new score or the slot's earlier one, and
which is free.

Crossbar payload (157 bits)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================  ==========================================
bits               field
=================  ==========================================
[127:0]            feature slice
[143:128]          source score
[150:144]          local destination row (0 to 127)
[154:151]          relation
[155]              end marker (all other fields ignored)
[156]              batch parity
=================  ==========================================

For other ``LANES`` the fields move down by ``16*(8-LANES)`` bits.

Egress beat (``out_data``, 128 bits)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Lane *l* of one destination's result at [16l+15:16l], BF16. ``out_last``
marks destination 767.

Arithmetic
----------

Each step below is exact as written. The reference model implements the same
steps, so weights and sweep results agree bit for bit for a given sum.

Logit
~~~~~

Each BF16 score *v* is converted to a signed fixed-point value with 16
fraction bits:

* zero or subnormal gives 0;
* if abs(v) >= 256 (infinity included) the magnitude is 256 * 2^16;
* otherwise the magnitude is floor(abs(v) * 2^16), with the sign of *v*.

The logit is ``x = a + b`` of the two converted scores (27-bit signed, range
+/-512). If either score is NaN, or the two scores are infinities of opposite
sign, the weight is NaN and the steps below are skipped.

In the final revision the bias of the edge's relation entry is converted by
the same rule to *c*, and the logit is ``x = a + b + c``. Each term saturates
on its own before the sum, and the sum is exact, so the order of the terms
does not matter. The range is +/-768 and still fits 27 bits signed. The
weight is NaN if any of the three values is NaN, or if two of them are
infinities of opposite sign.

The order of the steps is therefore: the score sum, plus the bias, then
LeakyReLU (the choice of ``K`` by the sign of *x* below), then ``x * K``.
A bias can change the sign of *x* and so the constant:

=================  ================  =================  =========================
source score       dest score        bias               result
=================  ================  =================  =========================
``0x3f80`` (1.0)   ``0x3f00`` (0.5)  ``0x0000`` (+0)    x = 1.5, ``K_POS``
``0x3f80`` (1.0)   ``0x3f00`` (0.5)  ``0xc000`` (-2)    x = -0.5, ``K_NEG``
``0x0000``         ``0x0000``        ``0x7f80`` (+inf)  x = 256, weight +infinity
``0x7f80`` (+inf)  ``0x3f80``        ``0xff80`` (-inf)  weight NaN
``0x3f80``         ``0x3f80``        ``0x7fc1`` (NaN)   weight NaN
``0x3f80``         ``0x3f80``        ``0x0001``         bias taken as 0
=================  ================  =================  =========================

The usable range of the bias follows from the exp step below. A logit of
88.722840 or more (n >= 128) gives an infinite weight, and every lane of that
destination is then NaN; three edges at a logit of 88.0 already overflow
the total, with the same result. A weight of +0 comes from n <= -127, which
is every x below -87.336546 at a slope of 1.0 and every x below -436.256754
at the reset slope (``K_NEG`` = 2422804), so a bias of -infinity (c = -256)
does not switch a relation off at the reset slope: with zero scores its
weight is 5.53e-23. A gain of zero removes a relation's
messages but leaves its weights in the total.

Exp with LeakyReLU folded in
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

LeakyReLU(x) = x for x >= 0 and slope * x for x < 0, and exp(z) =
2^(z * log2 e), so both are one multiply by a constant that depends on the
sign of *x*:

* ``K_POS`` = round(log2(e) * 2^23) = 12102203 (unsigned, 24 bits);
* ``K_NEG`` = floor(slope_eff * K_POS), where slope_eff is the BF16 slope
  register taken as an exact value and clamped to [0, 1] (NaN and negative
  values give 0, 1 and above give ``K_POS``).

``K_NEG`` is computed when a new slope is applied at a batch boundary, not
per edge.

Then

1. y = floor(x * K / 2^23), a signed value with 16 fraction bits
   (arithmetic shift of the product, so rounding is toward minus infinity);
2. n = y >> 16 (floor), f = y & 0xffff;
3. if n >= 128 the weight is +infinity; if n <= -127 the weight is +0;
4. otherwise, with i = f[15:10] and t = f[9:0],
   c0[i] = round(2^23 * 2^(i/64)) for i = 0 to 64 (c0[64] = 2^24),
   c1[i] = c0[i+1] - c0[i],
   m = c0[i] + floor(c1[i] * t / 2^10),
   and the weight is the FP32 value with sign 0, exponent field n + 127
   and fraction m[22:0].

The 65 values of c0 are generated by the reference model and written into
the RTL as a constant table. The largest relative error of the weight
against exp is about 1.5e-5.

Lane multiply (edge)
~~~~~~~~~~~~~~~~~~~~

For each lane, ``p = weight * feature`` is formed exactly (a 24-bit by 8-bit
significand product) and passed unrounded to the accumulator. NaN if either
operand is NaN or infinity meets zero, otherwise infinity if either is
infinite, with the sign of the feature. In the final revision the lane
multiply takes the gained feature below in place of the feature, and the
total still takes the plain weight.

Gain product (final revision)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each lane's feature *f* is first multiplied by the gain *g* of the edge's
relation entry and rounded to BF16. Both inputs follow the number rules
above, so a zero exponent field is a zero of its sign. In order:

1. *f* or *g* is NaN, or one is infinite and the other zero: NaN
   (``0x7fc0``);
2. one is infinite: infinity;
3. one is zero: zero;
4. otherwise the exact product of the two 8-bit significands is rounded to
   8 bits, to nearest with ties to even. A rounded magnitude of 2^128 or more
   gives infinity, and one below 2^-126 gives zero.

The sign of every result but NaN is the exclusive OR of the two signs. The
rounding comes before the flush, so a product just below 2^-126 that rounds
up to it is kept. Rounding to BF16 keeps the lane multiply a 24-bit by 8-bit
product and the accumulator as they are at base.

With a gain of 1.0 the gained feature is the feature taken as a number (a
subnormal feature becomes zero of its sign, and any NaN becomes ``0x7fc0``),
so every lane product equals the base revision's. A neutral entry, whose
bias converts to 0 (any magnitude below 2^-16, zeros and subnormals
included) and whose gain is 1.0, therefore gives weights and results bit for
bit equal to the base revision's.

============  ============  ==========  ========================================
*f*           *g*           result      case
============  ============  ==========  ========================================
``0xc040``    ``0x0000``    ``0x8000``  -3.0 times +0 is -0
``0x7f80``    ``0x0000``    ``0x7fc0``  infinity times zero
``0x3f80``    ``0x0001``    ``0x0000``  subnormal gain taken as +0
``0x7f80``    ``0x0001``    ``0x7fc0``  the same gain against infinity
``0xff80``    ``0x3f00``    ``0xff80``  -infinity times 0.5
``0x3f80``    ``0xff80``    ``0xff80``  infinite gain
``0x7fc1``    ``0x3f80``    ``0x7fc0``  NaN in, quiet NaN out
``0x7f7f``    ``0x4000``    ``0x7f80``  overflow to infinity
``0x0040``    ``0x4000``    ``0x0000``  subnormal feature taken as +0
``0x0080``    ``0xbf00``    ``0x8000``  2^-127 flushed to -0
``0x3f7e``    ``0x0081``    ``0x0080``  rounds up to 2^-126 and is kept
``0x3fc0``    ``0x3f81``    ``0x3fc2``  1.51171875, a tie, rounds up to even
``0x3fc0``    ``0x3f83``    ``0x3fc4``  1.53515625, a tie, rounds down to even
``0x3fb5``    ``0x3fb5``    ``0x4000``  rounds up into the next binade
============  ============  ==========  ========================================

Accumulate
~~~~~~~~~~

Each lane sum and the total is FP32 in the macros. An update adds the exact
product to the sum and rounds once to FP32. Special values follow IEEE 754:
NaN absorbs, +inf plus -inf is NaN, a finite overflow becomes infinity, an
exact zero sum is +0.

A sum that cancels exactly is +0, and two zeros of one sign keep that sign.

For updates to one destination one or two cycles apart the hardware adds the
next product to the previous sum before that sum is rounded (the
unnormalized forward, see *Tile destination side*). The unnormalized sum
keeps 34 bits below its anchor exponent and a sticky bit. An update without
a forward is exactly rounded, and a forwarded update errs by less than 2^-33
of its larger operand. When a forwarded predecessor rounded to infinity or
NaN, the update's result is that value combined with its own product under
IEEE rules. The reference model rounds after every update, and the result
interval covers the difference.

Reciprocal
~~~~~~~~~~

For a total T with exponent field E (1 to 254) and significand 1.m:

1. i = m[22:17], t = m[16:7];
2. r0[i] = round(2^24 / (1 + i/64)) for i = 0 to 64 (r0[64] = 2^23),
   r1[i] = r0[i] - r0[i+1];
3. q = r0[i] - floor(r1[i] * t / 2^10), a 25-bit value in (2^23, 2^24];
4. the reciprocal is q * 2^(-E + 127 - 24) kept as a significand q and a
   signed 10-bit exponent, so no finite total makes it subnormal or zero.

The largest relative error is about 7.5e-5.

Normalize (sweep)
~~~~~~~~~~~~~~~~~

For each lane, ``result = round_BF16(S * R)`` with S the lane sum and R the
reciprocal, from the exact product. Special cases, in order:

1. T is NaN or infinite: every lane is NaN;
2. T is zero: every lane is +0;
3. S is NaN: NaN; S is infinite: infinity of its sign;
4. otherwise the rounded product, flushed to zero of its sign below 2^-126
   and infinity at or above 2^128.

Checking results
~~~~~~~~~~~~~~~~

The model computes every weight bit for bit. It then computes, in binary64,
``r = sum(w * f) / sum(w)``, ``a = sum(w * abs(f)) / sum(w)`` and
``t = sum(w)`` per lane, with *n* the number of updates of the destination
and *f* the lane's feature (the gained feature in the final revision), and
accepts a hardware result *y* when::

    abs(y - r) <= (2^-8 + 2^-13) * abs(r) + n * 2^-23 * a + n * 2^-126 / t + 2^-126

The first term is half a BF16 unit in the last place plus the reciprocal's
error, the second bounds the FP32 rounding of every update in any order and
the forwards, and the last two cover sums and results flushed to zero.
Every rounding is to the format's precision first, and a rounded magnitude
below 2^-126 is then flushed. With at most four updates the model bounds
every arrival order and forward exactly, and where no partial sum can round
or the order is known the result is compared bit for bit. The special cases
of *Normalize* are compared exactly. The first batch after reset has
parity 0.

Units and pipeline
------------------

Top ingress and dealer
~~~~~~~~~~~~~~~~~~~~~~

A skid buffer registers ``in_valid``, ``in_data`` and ``in_ready``. The dealer
turns each ingress beat into one or two beats on the dealer bus, which reaches
all six tiles. A dealer beat is a record (with up to six edges of that
record), an edge beat (up to fourteen edges), a score beat or an end beat
(see *lamone-gat interface*).

* A score beat goes to its tile.
* A source beat becomes one record beat with its edges, to one tile.
* An edge beat goes to one tile. If that tile does not hold the current
  source (its last record is another source), the beat is preceded by a copy
  of the record: as one record beat when the edge beat has at most six edges,
  otherwise as a record beat with the first six edges and an edge beat with
  the rest.
* The end-of-batch beat goes to all six tiles in one cycle.

The tile for a source beat or edge beat is chosen in this order:

1. the tile that already holds the source, if it has a beat credit and its
   queued-edge count exceeds the smallest count among tiles with credits by
   no more than 32 edges;
2. otherwise the tile with the fewest queued edges among those that have a
   beat credit and, if a record must be sent, a record credit (ties go to the
   lowest index).

So the dealer takes one ingress beat a cycle, and needs a second cycle only
when an edge beat of more than six edges moves to another tile. Rule 1 makes
that rare: a source of 8 edges (a source beat of six and an edge beat of two)
is dealt in two cycles, at the ingress rate of 4 edges a cycle. Bad edges are
replaced by empty slots before dealing, and a beat left with no good edge is
not dealt. The record of a source beat with no good edge is kept and sent
with the first beat of that source that has one, so every record a tile
receives has at least one edge. A record copy takes the first group of six
slots (0-5, 6-11, 12-13) that holds a good edge, and the later slots follow
as an edge beat. An end beat clears which tiles hold the source, so an edge
beat after an end beat and before a new source beat is preceded by a record
copy.

The queued-edge count of a tile (the estimate) is its ``src_level`` plus
the good edges dealt to it in the last four cycles, a split beat's whole
count in its first cycle. ``src_level`` shows a beat from the fifth cycle
after it is dealt, behind five registers: the dealer bus, the tile's input
register, the staging buffer's count of arriving edges, the level register
and the tile's output register. The dealer registers it once more, so the
estimate of cycle n lacks the beat dealt in n-5. The choice uses comparisons
registered from the estimate of the cycle before, so in cycle n it ignores
the beat dealt in n-1 and the beat dealt in n-6. Either error is at most one
beat for one cycle (*lamone-gat design review*, D1 and D2).

The dealer holds, for each tile, 4 beat credits for its staging buffer,
2 score credits for its score buffer and 64 record credits for its source
queue.

Queue cap (release 1.2). Release 1.2 adds one rule to the choice. Its RTL is
release 1.1 with the patch eco/release12/dealer_cap.patch, which the release
1.2 targets of the Makefile apply to copies. While the tiles issue the batch
being dealt, a source beat, or an edge beat with its record copy, goes only
to a tile whose estimate is at most 228, which is the cap of 256 queued
edges less two edge beats of 14. Both rules of the choice then work among
those tiles, with the credits as before, and the beat waits when no tile
qualifies.

The threshold keeps room for two beats because the estimate can lack one.
A tile at 228 by the estimate holds at most 242, since the estimate lacks
at most the beat dealt five cycles before, and at most 256 once it takes
the beat being dealt. A threshold of one beat (242) let a tile reach 270
(*lamone-gat design review*, D1).

* The batch unit asserts ``deal_issuing`` while its count ``ends_ahead`` is
  -1 (section *Batch boundary*). Beats of a batch that is dealt while the
  tiles still issue an earlier one are never capped, because none of their
  edges can issue before that batch's ``batch_go``. While the cap is on,
  every queued edge belongs to the issuing batch and drains, so a held beat
  always goes in the end.
* The rest of a split beat and the end beat do not take the choice. They
  wait for beat credits alone, never for the cap.
* ``below_cap`` (one flop per tile, reset to 1) holds the comparison for the
  estimate of the current cycle. It is loaded with the next estimate
  compared both with and without the beat being dealt, and the deal selects
  one at the flop, because the deal settles late in the cycle. A tile that
  takes a beat in cycle n is compared with it from n+1, so a tile at 228
  takes no second beat in the cycle after.

Why. While the dealer deals, it keeps the queues within about 20 edges of
their mean, but after the end beat nothing evens them, and arbitration moves
them apart while they drain. In release 1.1 a tile held about 540 edges at
the end beat with sources of 64 edges, and the batch missed 3,500 edges a
kcycle on two of 20 cases. The cap leaves about half as much to drain:

=======================================  ============  ============
figure                                   release 1.1   release 1.2
=======================================  ============  ============
edges queued at the end beat, a tile     534           249
drain after the end beat (cycles)        about 920     about 450
last tile after the mean of six, mean    32            24
the same, largest case                   62 (seed 5)   48 (seed 9)
least rate, sources of 64 edges          3,471         3,514
=======================================  ============  ============

The rates are in edges a kcycle, the least of 20 cases in run
rates-release12-2. The top bench divides a batch's edges by the cycles from
the last result of the batch before to the batch's first result, with the
batches back to back. The other figures are means over the same cases in run
trace-release12-1, which had a threshold of 242 (record *Dealer queue cap
of release 1.2*). With 228 the mean queue at the end beat is 235 and the
largest 250 (run trace-review-1). Release 1.2 meets 3,500 in every figure
of both revisions, at least 3,510. The cap costs six flops and, for each
tile, an 11-bit sum and two comparisons with a constant. It moves beats from rule 1 to rule 2 when the tile that holds the
source is at the cap, which costs 37 more record copies a batch on the mean
(194 against 157, run trace-review-1).

Bound. A capped beat leaves a tile with at most 256 queued edges. Queues
grow beyond that only by beats that the cap does not hold, such as beats
dealt before the batch's ``batch_go``. With the threshold of 242 a capped
beat left a tile at up to 270. With 228 the top bench's probe found no
capped beat that left a tile above 256 in any of its 12 runs, and at most
256 after a capped deal (run dealer-cap-review-2).

Tile source side
~~~~~~~~~~~~~~~~

* Staging buffer, 4 beats. Records go to the source queue (three 64x64
  macros, 192-bit words). Edge beats are packed into the edge queue (one
  128x64 macro, four edges a word, 512 edges) at up to four edges a cycle.
  The first edge written after a record is tagged as starting that record.
  An end beat writes an end-of-batch entry.
* Issue stage: reads the next source record ahead, so there is no bubble
  between sources, and forms requests two entries ahead of its issue
  register, so that the queues are read by decisions taken from registers.
  It presents at most one crossbar request a cycle, straight from the issue
  register. With no refusals it issues one edge a cycle whenever edges are
  queued, whatever their destinations.
* Go-back replay. The result of the request presented in cycle t arrives
  during t+1 and selects the request for t+2. The tile keeps the request of
  the previous cycle until its result is known. A refused request is
  presented again, unchanged, in t+2, ahead of every newer request. Requests
  to one destination tile may follow each other in consecutive cycles.
* Refused pair. The crossbar refuses in t+1 a request of the same input to
  the same output as a request that lost arbitration in t, so when the
  requests of t and t+1 go to one tile and the first is refused, both are.
  The tile then presents nothing in t+2 and presents the two again in t+3
  and t+4, in their order.
* So order holds for each input and output pair, nothing is lost or
  duplicated, and a refused request is presented again two or three cycles
  after it was refused. Requests to other destinations may be granted in
  between.
* Edge choice: edges are formed in queue order, but for one exception
  (section *Edge choice*).
* End of batch: when the end-of-batch entry reaches the head, the tile forms
  one end marker for each of the six tiles, one a cycle to tiles 0 to 5 in
  order, as ordinary requests behind the batch's edges, so pair order keeps every marker behind its pair's edges.
  Once all six are granted it holds, and issues nothing of the next batch
  until ``batch_go``.
* ``src_rec_credit`` pulses once for each source-queue row read into the
  issue stage's look-ahead. ``src_level`` counts the good edges and end
  entries held in the staging buffer, edge queue and issue stage, an edge
  until its grant.

Edge choice
~~~~~~~~~~~

Release 1.1 changes the order in which the issue stage forms edges; release
1.0 formed them strictly in queue order.

* Rule. Edges are formed in queue order, except that when the head edge
  goes to the tile of either of the last two requests formed, and the next
  edge in the issue FIFO belongs to the same record (it carries no record
  start tag) and goes to neither, that next edge is formed first. The head
  edge stays at the head and is considered again in the next cycle. Edges
  to one destination tile keep their queue order, so pair order holds.
* The second edge is entry 1 of the issue FIFO as held at the start of the
  cycle, and it must be a plain edge (tag ``00``): an edge pushed into entry
  1 in the same cycle is not seen, and an end-of-batch entry is never
  passed. A head that starts a record forms nothing, and lets nothing pass,
  until its record has been read ahead.
* The last two requests formed count every request that enters the issue
  stage's two entries: edges and end markers. Reset clears them to tile 0;
  ``batch_go`` leaves them, so every batch after the first starts from
  tiles 5 and 4 (its tile's last two end markers).
* A swap takes the second edge's slot only; the record is the head's, and
  where the head carries the record start tag, the swap consumes the record
  as the head would have, and the head stays behind without that tag.
* Why. A request that follows one to its own tile is refused whenever the
  first loses arbitration, and the pair then costs an empty cycle and two
  replays (section *Tile source side*, refused pair). A lost request comes
  back two cycles later, just ahead of the request formed two after it. The
  rule keeps such followers rare without waiting for any result. Under
  uniformly random destinations release 1.0 fell below the unit's 3,500
  edges a kcycle in the top bench's degree run (sources of 7 to 10 edges:
  3,494; 1 to 100 edges: 3,470); with the rule, refused pairs fell from 507
  to 313 in the 7-to-10 batch and the batches reached 3,523 and 3,588
  (runs/dealer_rate.rst, attempt 3). It keeps the crossbar's round-robin
  allocation and its one-cycle result.
* Cost. The issue FIFO gains a read of its entry 1,
  entry 0 a third input to its shift multiplexer, and the issue stage six
  flops (the last two destinations formed) and a comparator. Both tiles'
  layouts of release 1.1 are the signed-off layouts of release 1.0 changed
  by a functional ECO (section *RTL freeze*).

We chose go-back replay over a window that waits for each result, because
such a window issues at most one request per destination every three
cycles, and with six destinations drawn at random that alone keeps a tile well
below one edge a cycle. The top bench's workload run measures the rate that
the unit reaches.

Top crossbar
~~~~~~~~~~~~

For each output, a round-robin arbiter over the six inputs and a credit
counter of that tile's input buffer (8 credits). In cycle t the arbiter sees
the tiles' requests and its credits, and the grant is registered at the end
of t. The payloads of all requests are registered at the spine input in the
same cycle. In cycle t+1 the registered grant selects the payload into the
output register, and the grant bit goes back to the requesting tile, which
uses it in the same cycle. A grant takes a credit at once, and
``xbar_in_credit`` from the tile returns it.
The credit round trip is six cycles: ``xbar_in_credit`` rises the cycle
after an entry leaves the input buffer and the arbiter uses it the next
cycle, so a credit taken in cycle t is free again in t+6. Six credits keep a
grant every cycle, and the eight entries leave two spare.

An input whose request to an output lost arbitration in cycle t, for want of a
credit or to another input, is refused at
that output in cycle t+1, whatever the credits, because the tile cannot yet
know of the refusal and may have presented a younger request to the same
destination. A request refused by this rule does not itself count as lost.

Tile destination side
~~~~~~~~~~~~~~~~~~~~~

The input buffer (8 entries) registers the crossbar delivery and returns one
credit for each entry that leaves it. The pipeline takes one entry a cycle
with no stall when there is no score write pending.

=====  ================================  ===================================
stage  work                              added in the final revision
=====  ================================  ===================================
D0     input buffer head, credit return
D1     read the total and score word     relation entry selected from the
       of the destination (row read)     active table by the payload's
                                         relation field, bias and gain
                                         registered
D2     score and total registered, slot  source score and bias converted
       chosen by batch parity            and added (``a + c``); per lane,
                                         significand product and exponent
                                         sum of feature and gain
D3     logit in fixed point              per lane, gained feature rounded
                                         to BF16, with flush, overflow and
                                         special cases
D4     x * K                             gained features registered in
                                         place of the features
D5     table look-up and interpolation
       product
D6     weight packed to FP32;
       partial-sum row read issued
D7     row registered; lane multiply,
       first half
D8     lane multiply, second half
D9     accumulate: align and add into
       the unnormalized sum, with
       forward
D10    normalize and round to FP32,
       write the row and the total
=====  ================================  ===================================

From the crossbar output register to the partial-sum write is at most 14
cycles without contention, in both revisions: one cycle of the tile's port
register, the input buffer, D1 to D10 and the macro write. An assertion in
the destination pipeline checks it on every entry that finds the buffer
empty.

Hazards. The total and row of a destination are read before earlier updates
to it have been written. Every update in D1 to D10 and in the write cycle
carries its destination, and a younger update takes the newest older value:

* the total and score word read in D1 misses the writes of up to ten
  updates ahead. A read that collides with a write takes total and score
  from a one-entry write history in D2, and the carried total is refreshed
  from the write register from D2 to D8;
* the row read in D6 misses the writes of the five updates ahead of it. The
  one five places ahead writes in the cycle of the read, and D7 takes its
  value from the write history; the one four ahead comes from the write
  register in D7, the one three ahead in D8, and the two nearest by forward;
* in D8, an update whose predecessor to the same row is in D10 takes that
  predecessor's unnormalized sum from the D9 register, and in D9 an update
  whose predecessor is one cycle ahead takes its unnormalized sum directly.
  Either pair is rounded once instead of twice. The rounded value from D10
  is never forwarded, because that would put the FP32 conversion inside the
  loop.

The macros return undefined data when a row is read in the cycle it is
written, and the bypasses cover every such case, so the pipeline never uses
it. End markers pass through the input buffer and are taken at D0 without
entering D1. Entries that arrive during the reset clear, or after the sweep
and before ``batch_go``, wait in the buffer.

Score writes are masked writes of one 16-bit slot. A score write takes a cycle
with no row write and no read of its row (in D1 or in the sweep's read
stage). When D1 to D10 all hold updates, D0 holds for one cycle, and when
that bubble reaches D10 an update to the score's row is held one more cycle.
So under saturated traffic each score write costs about one cycle, up to 128
cycles a batch. The score buffer holds two beats (sixteen writes).

The work is balanced as follows, with the latency of 13 cycles from the
cycle on ``xbar_in_data`` to the macro write: the LeakyReLU constant is
chosen in D3, so D4 holds only x * K; the exp range check is in D5; the lane
multiply forms three 24-by-8 products in D7 and their sum in D8.

The final revision adds no stage and keeps the latency of 13 cycles. D3 adds
the destination score to the sum of the source score and the bias formed in
D2, so it still adds two terms ahead of the choice of ``K``. The gain product
is split over D2 and D3 beside the logit, and the lanes take the gained
features in D6 as they take the features at base. The stages with the least
slack in *Unit trial: exponent, lane multiplier, accumulator and rounding*
(D4, and D8 to D10) get no new logic. The active table changes only at
``batch_go``, when the pipeline is empty, so every update of a batch sees the
same entries.

Tile sweep
~~~~~~~~~~

After six end markers of the batch and an empty pipeline the tile is ready to
sweep, in the cycle after the sixth marker has left the buffer and D1 to D10
and the write register are empty. It reads rows 0 to 127 in order, one per cycle when the result credit
allows, forms the reciprocal of the total, multiplies each lane through the
lane multipliers, rounds to BF16 and sends one result beat per row. The row
and the total are then written back as +0 with the score slots kept. At the
end it raises ``tile_idle``.

The sweep pipeline reads the row and total in S0, writes +0 back in S1,
loads the multipliers in S2, multiplies in S3 and S4, rounds to BF16 in S5,
and ``res_valid`` follows in the next cycle. The reciprocal's table look-up
is in S1 and its interpolation in S2.

After reset the tile clears every row, total and score slot (128 cycles)
before it raises ``tile_idle`` or returns any credit.

Batch boundary
~~~~~~~~~~~~~~

The unit has one boundary between batches. The top raises ``batch_go`` for one
cycle, to all tiles in the same cycle, when

* all six tiles show ``tile_idle``, each having had it low at least once
  since the last ``batch_go`` (``tile_idle`` falls within three cycles of
  ``batch_go``),
* every score credit has come back (all score beats written), and
* the dealer has dealt a record or end beat of the next batch.

At ``batch_go`` each tile applies its pending configuration (slope, and in the
final revision the relation table) and starts issuing the new batch's edges.
So every tile works on one batch at a time, under one configuration, and a
batch's edges never meet another batch's sums.

Each tile keeps a pending copy of its configuration, which every ``cfg_``
write updates, and an active copy, which the pipeline uses and which loads
the pending copy at ``batch_go``. In the final revision both copies hold the
slope and the 16 relation entries of 32 bits each. The tile's reset sets both
copies to the reset values of SLOPE and REL_TABLE in *lamone-gat interface*,
section *Register map*.

Dealing state. ``ends_ahead`` in the batch unit counts end beats dealt less
``batch_go`` pulses since reset. A batch opens with its first record or end
beat, and ``batch_go`` needs a batch that is open and not started, so the
count is never below -1. It is -1 exactly while the tiles issue the batch
that the dealer deals, from the cycle after its ``batch_go`` through the
cycle in which its end beat is dealt. Release 1.2 caps the queues only then
(``deal_issuing``, section *Top ingress and dealer*). An end beat dealt in the cycle of its own batch's
``batch_go`` leaves the count at 0, so that batch is not capped.

Score slots. A batch's scores use the slot of its parity. A score beat of
batch b is dealt only once batch b-2 has passed its boundary's sweep (the
dealer counts end beats dealt and boundaries), so a slot is never written
while a batch that reads it is still in flight.

Top egress
~~~~~~~~~~

The egress grants result credits to tile 0 until it has sent 128 beats, then
to tile 1, and so on, and passes the beats through a skid buffer to
``out_valid``, ``out_data`` and ``out_last``. A credit stays outstanding
until its beat leaves on ``out_*``, and no credit is granted until every tile
has shown ``tile_idle`` once after reset. It holds at most fifteen credits
outstanding, which cover the loop from a credit to its beat (about twelve
cycles), so the tile's sweep sends one beat a cycle and paces itself to
``out_ready``.

Top register block
~~~~~~~~~~~~~~~~~~

AHB-Lite slave on ``hclk``, described in *lamone-gat interface*. A core-bound
write is posted into a held register, which crosses to ``clk`` by a toggle
request through a two-flop synchronizer, and is acknowledged the same way.
While the held register is busy a further core-bound write waits with
HREADYOUT low, at most 12 ``hclk`` cycles while ``clk`` is at least as fast
as ``hclk``. The exception is the tiles' clear
after a core reset (STATUS [4]): the core side keeps one configuration write
that arrives then and sends it when the tiles are ready. Only a core reset
clears the kept write and its send, and the core side takes no new word
while it sees the fabric reset. At base a later
write replaces the kept one, which serves SLOPE, the only configuration
register. In the final revision a later write is not taken until the kept
one has been sent: it stays in the held register, so the write after it
waits with HREADYOUT low until the clear ends, up to about 100 ``hclk``
cycles after ``rst_n`` rises (92 in the top bench's ``rel_after_reset``
run of the final revision), and every SLOPE and REL_TABLE word written in
that time reaches the tiles in order. Software
that would rather not wait polls STATUS [4] first. A core-bound read is
answered at once from the block's copy. Core-side status and counters are
sent the other way by the same handshake into ``hclk`` shadow registers, which
reads return at once.

The core side passes each SLOPE write that crosses, and in the final revision
each REL_TABLE write, to all six tiles in one ``cfg_`` write. In the final
revision the block also holds its own copy of the 16 REL_TABLE words, which
reads return.

Clocks and resets
-----------------

``clk`` and ``hclk`` are asynchronous. The crossings are the reset pins, the
core-bound handshake and the status handshake, all through ``gat_sync2``
(two flops) behind a wrapper.

Either clock may stop, and start again, while both reset pins are high, and
the logic on the other clock carries on. A transfer that needs the stopped
side waits for it. While ``clk`` is stopped a second core-bound write waits
with HREADYOUT low, and STATUS [4:2] and the counters keep their last values.
Both clocks must run while either reset pin is low.

Each reset pin asserts asynchronously at its synchronizer (``gat_reset_sync``)
and is released on the second clock edge after the pin rises. Its output is a
synchronous reset, registered once more for each unit, and twice on its way
to each tile (a pipeline of two flops in the top and three in the tile).

A reset of one domain alone:

* ``rst_n``: the core logic returns to its reset state, the tiles clear
  their macros, and ``in_ready`` and ``out_valid`` stay 0 until the clear
  ends. The register block keeps its registers. A pending core-bound write is
  dropped, and further core-bound accesses complete with ERROR while the
  core is in reset. The slope and the relation table in the core are reset
  to their defaults and must be written again.
* ``hrst_n``: the register block and its side of the handshakes reset. The
  core logic keeps running with its configuration. Every flop of the block
  takes its reset state from the synchronizer output's registered copy, and
  only HREADYOUT and HRESP follow the output itself. The output's
  asynchronous fall then reaches no flop but that copy, and a write whose
  data phase ends as the pin falls is performed whole or not at all. While
  the block's synchronizer output is low,
  which it is from the pin's fall, every AHB transfer completes at once with
  OKAY, as AHB requires of a slave in reset, and reads return the reset
  values. The last write to complete in that time is kept and performed as
  the block leaves reset, ahead of any other transfer, if its address phase
  was taken on the first ``hclk`` edge after the pin rose or on the edge
  before. Transfers in the cycles between the synchronizer's release and that
  write wait with HREADYOUT low. *lamone-gat interface*, section *AHB-Lite*,
  gives the edges.

Each side of a handshake also sees the other side's reset, synchronized, and
holds its own handshake state in reset while it is asserted, so both sides
start again from the same state.

Minimum reset length: 16 cycles of ``clk`` and 8 cycles of ``hclk`` for
either pin, whichever is longer (14.5 ns at the functional periods: 16 cycles
of 909 ps). This
covers the synchronizer (2), the reset pipeline to the tiles (4 more), the
other domain's view of the reset (2 cycles of the other clock plus one of
this one) and a margin of two cycles.

Clock trees
-----------

The tile's tree is built from its ``clk`` pin with BUFx12, BUFx8 and BUFx4
and routed on M4 to M6. The SRAM clock pins are taken off the net before the
tree is built and hung afterwards on the nearest leaf of the register tree
below the net they came from, so that no macro tree of its own clocks them
ahead of the registers. The tile's insertion delay is budgeted at 480 ps at
SS from its clock pin to its latest register, late derate included, which
keeps what the 5% derates take from paths that leave or enter it to about
48 ps, 5% of the period. The tile's timing views give the tree as
``min_clock_tree_path`` and ``max_clock_tree_path``.

At the top, one tree on ``clk`` reaches the top's registers and the six
tiles' clock pins, with each tile's own tree counted from its view, and one
tree on ``hclk`` reaches the register block. The top's insertion delay is
budgeted at 700 ps at SS to its latest register, late derate included: its
registers wait for a tile's clock pin, about 320 ps away, and the tile's own
tree, about 300 ps (set at the first routed top, run top-route-7, which
measured 649 ps). The port budgets count from the mean clock arrival at
the registers, so buffers in front of each tile's clock pin bring the tiles'
mean register arrival to within 15 ps of the top registers' mean at the
clock-tree stage; flat timing across the hierarchy judges what routing then
moves.

Tile port budgets
-----------------

Tile ports are timed against the mean clock arrival at the tile's registers,
which the top's tree balances with its own. Each boundary path has one
909 ps cycle less the 27 ps setup uncertainty, and the budget is the top's
part of that cycle, given to the tile as its port delay.

==========================================  ====  ===========  ============
ports                                       dir   top's part   tile's part
==========================================  ====  ===========  ============
every input except ``xbar_grant``           in    600 ps       282 ps
``xbar_grant``                              in    500 ps       382 ps
every output except ``xbar_req_*``          out   600 ps       282 ps
``xbar_req_valid``, ``_dest``, ``_data``    out   632 ps       250 ps
==========================================  ====  ===========  ============

Minimum delays are 0 both ways, the driver is ``BUFx2`` and the load 4 fF.
Shift mode keeps the same figures.

* A registered input needs a port buffer, up to about 40 um of wire and the
  flop's setup inside the tile, about 80 ps at SS with derates. The top needs
  its register's clock-to-output (about 60 ps), up to about 300 um of
  repeated spine wire (about 150 ps) and buffers. A registered output needs
  about 120 ps in the tile.
* The grant goes from the spine's grant register through about 240 ps of
  logic in the tile that picks the next request and loads the issue
  registers. At 600 ps for the top the tile missed by 5.3 ps at sign-off
  (run tile-signoff-2), while the top's part of the path, the grant
  register's clock-to-output, an inverter and the spine wire, took 212 ps at
  SS in the routed top (run top-route-5). The grant alone is therefore split
  500 ps to the top and 382 ps to the tile.
* The request path is one cycle from the tile's issue register, over up to
  about 175 um to the middle of the spine, through round-robin allocation
  over six inputs into the spine's grant register. The top's 632 ps covers
  about 80 ps of wire, about 300 ps of logic and the setup. The tile's
  250 ps covers the issue register and its drive to the pin.

These shares are estimates until flat timing across both levels confirms
them. At the trial placement the top's worst path was a tile output into the
egress, at -18.73 ps, with the tile's slow view standing for the tile.

Clock gating and scan
---------------------

Pipeline stage registers of the destination side and the wide registers of
the source side are clocked through ``gat_clock_gate`` (ASAP7 ICG), enabled by
the stage's valid, with ``scan_en`` on the test enable. Every flop except the
synchronizers' and the reset synchronizers' is a scan flop. Chains never mix
``clk`` and ``hclk``. Each tile has four chains (``scan_in[3:0]``,
``scan_out[3:0]``). The RTL ties the scan outputs low; chains are stitched
after placement.

Memories
--------

=================================  =====  ===========  =============================
use                                count  macro        word
=================================  =====  ===========  =============================
partial sums (lanes 2k, 2k+1)      4      128x64       two FP32 lane sums
total and score slots              1      128x64       [31:0] total, [47:32] slot 0,
                                                       [63:48] slot 1
source queue                       3      64x64        [127:0] features,
                                                       [143:128] score
edge queue                         1      128x64       four tagged edges
=================================  =====  ===========  =============================

For other ``LANES`` there are ceil(``LANES``/2) partial-sum macros (half of
the last is unused for odd ``LANES``) and ceil((16 ``LANES`` + 16)/64)
source-queue macros.

All are two-port (``fakeregfile_128x64``, ``fakeregfile_64x64``) with one read
and one write port on the same clock, a bit write mask and a read latency of
one cycle. The read data holds while ``ren_in`` is low. A read of a row in the
cycle it is written returns undefined data. They are instantiated only
through ``gat_rf128x64`` and ``gat_rf64x64``.

Floorplan
---------

Tile
~~~~

The tile is 155.520 um by 103.140 um (2880 sites by 382 rows of 0.27 um),
and its core is its die. The height is an even number of rows, so the lower
row of tiles can be mirrored. The width is a multiple of 1.728 um, the least
common multiple of the site and the M5 and M7 pitches, so tile pins stay on
the top's tracks.

Tile utilization is standard-cell area (taps, fill and decap aside) over the
core area less the macros. It must be at least 61% at base and 66% in the
final revision, on the placed tile. The size follows from the first figure:
the nine macros take 2,387.6 um2, the synthesized netlist with scan flops
takes 8,334 um2 of standard cells, so the core less the macros must hold
8,334 / 0.61 = 13,662 um2, and the core at 3:2 is 16,050 um2. These figures
come from the placement run of the trial netlist (runs/).

===========================  =========================  ================================
macro                        instances                  place
===========================  =========================  ================================
source queue                 ``u_src`` record macros    top-west corner and along the
                                                        top edge, pins east
edge queue                   ``u_src`` edge macro       west edge under the first
                                                        source-queue macro
partial sums 2 and 3         ``u_dst`` sum macros       east edge, pins west
partial sums 0, 1 and total  ``u_dst`` sum and total    top edge, pins west
===========================  =========================  ================================

A channel of at least 6 um lies in front of every macro pin edge for pin
access and hold buffers. Ports sit on M5 on the bottom edge, which faces the
spine, in groups by share of the width: ``src_`` (0.02 to 0.33), ``clk``,
``rst_n`` and ``cfg_`` (0.335 to 0.385), ``xbar_`` (0.395 to 0.765),
``batch_go``, ``tile_idle`` and ``scan_`` (0.77 to 0.80), and ``res_`` (0.81
to 0.975).

Top
~~~

The top is 487.296 um by 271.080 um: three tiles a row at a 165.888 um pitch
with 10.368 um channels, a 64.8 um spine, and the upper row at
y = 167.94 um. The upper row stands R0 with its ports facing down, and the
lower row is mirrored (MX) with its ports facing up. Pins:

* ``in_``, ``clk``, ``rst_n`` and ``scan_`` on M4 on the west edge, within the
  spine;
* ``out_`` on M4 on the east edge, within the spine;
* ``ahb_``, ``hclk`` and ``hrst_n`` on M7 on the north edge, over the channel
  between ``u_tile_0`` and ``u_tile_1``.

The spine was first 50.22 um, for the 1,150 wires that the plan counted at
its busiest cut. Global routing of the top (run top-route-3 in *First clock
trees, routes and sign-off runs*) overflowed between the tile columns, where the dealer's buses to four
tiles, the crossbar buses of the two outer tiles and the result buses of the
western tiles pass together, about 1,660 wires; at 64.8 um it routes. The
register block is held by a placement region 40 um wide in the upper
24.3 um of the spine, under the channel that brings its pins' wires, and
soft placement blockages keep logic out of the four channels. (Held in the
channel at first, it filled it, and global routing overflowed there.) The
dealer, crossbar and egress settle west, middle and east of the spine
through their pins and the tiles' port groups.

Tiles own M1 to M6 and their supply straps end on M6. The top routes signals
up to M7, and M8 and M9 carry power only.

Power grid
~~~~~~~~~~

The tile: M1 and M2 rails, M5 straps of 0.12 um at a 2.7 um pitch, M6
straps of 0.288 um at 5.4 um, each M6 strap a block pin; over each SRAM a
grid of its own ties the macro's M4 bars by M5 straps at 1.35 um to the M6
straps. At 5.4 um of M5 pitch and 2.7 um over the SRAMs the tile's static
drop was 1.02% and 1.11% (run tile-signoff-1), and 0.707% and 0.718% with
the denser M5 alone (run tile-signoff-2), against its share of 0.7%.

The top: rails and M5 to M7 straps in the spine and channels, M7 straps
across the tiles onto their M6 pins, and an M8 and M9 mesh over the whole
die, fed from bumps on M9.

RTL freeze
----------

The RTL is frozen at the commit that records the first whole sign-off run
of both levels (runs/signoff.csv). Later RTL changes need a reason from a
report, a review or a failing test, named in their commit. The last changes
before the freeze were the register block's handling of transfers during the
fabric reset (the top bench's ``reset_fabric`` run) and the issue unit's
payload registers, which take their grant-dependent enable at the flops
instead of through clock gates (run tile-cts-1, 58 ps of setup). After the
freeze one change had a report behind it: the top's gatesim check stopped
every run at time 0 on tile assertions that were live before the reset
pipeline had filled (run top-signoff-1), so each module's assertions now
wait for its reset (commit 42cf802; both netlists byte-identical). The
next RTL change named by a report is the lockup latches in front of the
tiles' scan inputs, which the layout adds and the RTL lacks (the top's
equiv and rtl checks, run top-signoff-3).

Release 1.1 changes the RTL after the freeze for one reason from a report:
the degree run of the top bench missed the unit's 3,500 edges a kcycle in
two batches (sign-off pending rows ``bench_dealer_edges_per_kcycle`` and
``bench_mixed_edges_per_kcycle``), and the edge choice of section *Edge
choice* was measured to meet it (runs/dealer_rate.rst, attempt 3). Only the
issue stage and the edge queue change (``gat_issue``, ``gat_src_edge_queue``
and their connection in ``gat_src_side``); release 1.0's copies of those
three files stand in eco/release10, from which the flow rebuilds the 1.0
layouts that the ECO starts from.

What the freeze holds, and the figures that set it:

============================  ================================================
outline, tile                 155.520 x 103.140 um (2,880 sites by 382 rows);
                              utilization by review finding R7 68.2% at the
                              routed base (target at least 61%)
outline, top                  487.296 x 271.080 um; channels 10.368 um, spine
                              64.8 um (global route, run top-route-3)
tile pins                     every port on M5 on the south (spine-facing)
                              edge in the groups of section *Floorplan*; the
                              lower row mirrored
top pins                      ingress, ``clk``, ``rst_n`` and scan on M4
                              west; egress on M4 east; AHB-Lite, ``hclk`` and
                              ``hrst_n`` on M7 north
tile port budgets             section *Tile port budgets* (``xbar_grant``
                              500/382 ps from run tile-signoff-2)
clock trees                   section *Clock trees*
============================  ================================================
