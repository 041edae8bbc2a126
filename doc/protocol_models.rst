Protocol models
===============

Two Murphi models check the crossbar protocol and the destination
read-modify-write pipeline. Both are synchronous. One firing of the model's
only rule is one ``clk`` cycle of the whole model, and the rule's parameters
are the inputs of that cycle. Every register of the model is updated from the
values of the previous cycle, as in the RTL. Idle fields are undefined, so
that states differ only in what is live.

The models are ``model/murphi/crossbar.m`` and ``model/murphi/destination.m``.
``make model`` generates each verifier with rumur, compiles it with
``cc -O2 -mcx16`` and runs it with ``MURPHI_THREADS`` threads (four unless set), in ``build/murphi``. It runs
outside CI and needs the Debian package ``rumur``, which the Makefile does not
install. Each rule of the specification that a model depends on is a constant
at the top of the model. ``make model-counterexamples`` turns them off one at
a time (one pair together) and passes only if every such run ends in a
counterexample, whose trace it keeps in ``build/murphi/*.trace``. Those runs
use one thread, so that each trace is the same in every run.

A failed assertion, a failed invariant, a state with no successor, a state
from which the batch boundary cannot be reached and a cover that is never hit
are all errors, and the make target fails on any of them.

Crossbar model
--------------

The model holds, per source tile, the edge queue, the issue register, the
request of the last cycle with its grant bit, the replay register and the
end-of-batch state. Per crossbar output it holds the round-robin arbiter, the
credit counter, the record of the inputs that lost arbitration in the last
cycle, the spine grant and payload register, the crossbar output register, the
tile port register, the input buffer and the ``xbar_in_credit`` pulse. A
destination takes its buffer head or not in each cycle, chosen freely. Each
source holds a number of edges and then the end-of-batch entry, and the
destination tile of an edge is chosen when the edge is formed into a request.
A source may also form nothing in a cycle in which it could, which stands for
an empty queue ("idle cycles" below).

A source forms its edges in queue order, as in release 1.0. With
``EDGE_CHOICE`` on it may instead form the edge behind its queue head first
whenever the two go to different tiles, and do so again while the head waits.
This is wider than the rule of *Edge choice*, which also asks that the head
go to the tile of one of the last two requests formed, that the second go to
neither, and that both belong to one record. An edge carries its sequence
number in queue order, so an edge formed ahead of an older edge of its own
pair reaches the destination out of order. A batch ends with ``batch_go`` once every
destination has taken all end markers and every source holds with nothing left
to present, and the next batch starts with the other parity.

Every payload carries its source, its kind (edge or end marker), its batch
parity and, for an edge, its sequence number within its input and output pair.

==============================================  ==============================================
check                                           how
==============================================  ==============================================
data and order per input and output pair        an edge must carry the next sequence number of
                                                its pair when it leaves the buffer
no loss or duplicate                            the same sequence check, an end marker must
                                                find every edge of its pair taken (R1), and no
                                                edge may be left in a queue at the boundary
younger request of a refused pair               assertion in the source when the pair's
                                                younger request comes back granted
no entry of another batch                       the parity of every entry is compared with the
                                                destination's batch
no entry after the end marker of its source     assertion at the destination
credits conserved and within bounds             an invariant adds credits, registers in flight,
                                                buffer entries and the credit pulse up to the
                                                buffer depth, and assertions catch an overflow
                                                and a credit above its start value
no deadlock or livelock                         the liveness property asks that the batch
                                                boundary can be reached from every state
reach                                           covers for two sources on one output, a request
                                                without credit, a request refused by the
                                                follower rule with a credit free, requests to
                                                one tile in two cycles running, a refused edge,
                                                a refused end marker, a refused request
                                                followed by one to the same tile, a full
                                                input buffer and, with ``EDGE_CHOICE``, an
                                                edge formed ahead of the queue head
==============================================  ==============================================

Results of ``make model MURPHI_THREADS=2`` on the project machine, with
rumur 2025.02.02 (Debian package 2025.02.02-1) and GCC 12.4, each verifier
on two threads pinned to two cores. The in-order rows ran on the model of
commit 07fe0c4 and the edge choice rows on that of dcbcf54, which changed
only the picks that form an edge ahead of the head:

=======  =====  =====  =====  =========  ========  ==========  ========  ===========
sources  dests  edges  depth  idle       order     states      time (s)  result
                              cycles
=======  =====  =====  =====  =========  ========  ==========  ========  ===========
2        2      2      1      yes        queue     317,796     49        pass
2        2      3      1      yes        queue     1,152,768   30        pass, no
                                                                         liveness
2        2      4      8      no         queue     258,541     51        pass
3        2      2      1      no         queue     5,941,627   253       pass, no
                                                                         liveness
2        2      2      1      yes        choice    344,300     94        pass
2        2      3      1      yes        choice    1,510,784   74        pass, no
                                                                         liveness
2        2      4      8      no         choice    260,909     93        pass
3        2      2      1      no         choice    5,942,635   910       pass, no
                                                                         liveness
=======  =====  =====  =====  =========  ========  ==========  ========  ===========

"queue" is the in-order source of release 1.0 and "choice" the source with
``EDGE_CHOICE`` on. The queue rows give the same states as the model before
the option was added. Every cover, the one of an edge formed ahead of the
head included, is hit in every row. The whole run passed, the destination
model included. The choice at three sources takes about 15 minutes, because
its 500 rules are tried in every state against 108 in order.

Edges are per source and batch. Times varied by about 10% between runs on the
same machine. Without idle cycles the larger sizes finish in time, but the
sources then start in step and stay in step until a refusal moves one of them.
The liveness proof is slow in rumur, so two sizes run without it. With idle
cycles and the liveness property, an earlier form of the model (the same
states) passed at two sources and three edges in 251 s, and at two sources,
two edges and a depth of 2 in 209 s. Without the liveness property, two
sources with four edges and a depth of 8, and three sources with two edges,
both with idle cycles, passed 26 and 33 million states without finishing in
15 minutes and were stopped. The real depth of 8 is therefore checked only
without idle cycles, with enough edges (two sources of four edges and two
markers each) for the credits to run out.

The model leaves out:

* the destination pipeline and the sweep (an entry that leaves the input
  buffer is taken as done, and a destination is idle once every end marker has
  left its buffer);
* the dealer, the staging buffer, the record look-ahead, the two entries in
  which requests are formed ahead, and refilling of the edge queue during a
  batch (all edges of a batch are queued at its start);
* the score credits, the configuration and the dealer condition of
  ``batch_go``, and reset and the macro clear;
* the conditions of the edge choice (the last two requests formed and the
  record start tag), because the model may pass the head whenever the tiles
  differ, and the issue FIFO's own swap;
* payload data other than source, kind, parity and sequence number;
* more than three sources or two destinations, and more than two sources with
  idle cycles;
* fairness, because the liveness check asks only that the boundary can be
  reached, not that it is reached under every schedule.

Destination model
-----------------

The model holds one tile's destination pipeline from D1 to D10, the write
register W (the macro write cycle), the one-entry write history, the
partial-sum macros, the total field and both score slots of the total macro,
the score buffer, the sweep and the batch boundary. D0 is the choice of what
leaves the input buffer in each cycle: nothing, an edge to a row, or an end
marker. Values are abstract. A partial sum and a total are counts of the
updates they contain, and a score slot holds the number (modulo 4) of the
batch that wrote it, or a cleared value after reset. A read of a row in the
cycle it is written returns an undefined value, and using one is an error.

==============================================  ==============================================
check                                           how
==============================================  ==============================================
no update lost or applied twice                 in D9 the sum and the total it adds to must
                                                hold exactly the updates to that row ahead of
                                                it in the batch
no read uses undefined data                     assertions where the score (D3), the row and
                                                the total (D9) and the sweep's data are used
scores of a batch kept while in use (R2)        the score used in D3 must come from the
                                                update's own batch, and a score write must
                                                never address the slot of the running batch
sweep reads see every update                    each swept row and total must hold every
                                                update of the batch
rows cleared for the next batch                 an invariant asks that, with the pipeline
                                                empty, every row and total holds exactly the
                                                updates taken
no deadlock                                     the liveness property asks that the batch
                                                boundary can always be reached
reach                                           covers for the D1 read and the D6 read during
                                                a write of the same row, three updates to one
                                                row back to back, and a score write during a
                                                batch and during the sweep
==============================================  ==============================================

Results of ``make model`` on the project machine (four threads): 2 rows,
4 updates per batch, 2 end markers per batch, 749,541 states, 48 to 60 s over
six runs, pass, and 70 s on two threads in the run of the crossbar table. Five updates per batch gave 3,030,860 states in 256 s in an
earlier form of the model, too close to the limit of five minutes.

The model leaves out:

* the input buffer and the credits, which the crossbar model covers;
* arithmetic, so the unnormalized forward is checked only for where its value
  comes from;
* the D0 holds for score writes under saturated traffic: D0 is free in the
  model, which includes those holds, so the model does not show that a score
  write gets its cycle while the pipeline stays full;
* more than one score beat per batch and per row, so the case of two score beats
  for one row is not modelled, and the score buffer holds one beat of two writes
  instead of two beats of eight;
* the sweep stages after S1 (the model reads in S0 and writes back in S1);
* reset and the 128-cycle clear (the model starts cleared), and configuration;
* the dealer rule for score beats of batch b+2, which the model assumes by
  giving every score beat to the batch after the running one.

Rules the models confirm
------------------------

Each rule below is in the present text, and the model fails without it. The
counterexamples further down give the failing case and a bench case for each.

========================================  =============================================  ====
constant                                  rule (section)                                 case
========================================  =============================================  ====
``REFUSE_FOLLOWER``                       refuse in t+1 a request that follows a lost    X2
                                          one (*Top crossbar*)
``LOST_FOR_CREDIT``                       a request refused for want of a credit counts  X3
                                          as lost (*Top crossbar*, see the proposals)
``REPLAY_GAP``, ``FOLLOWER_NOT_LOST``     nothing in t+2 after a refused pair, and a     X1
                                          refusal by the follower rule is not a loss
                                          (*Tile source side*, *Top crossbar*)
``PASS_OTHER_TILE``                       an edge formed ahead of the head goes to       X4
                                          another tile (*Edge choice*)
``TOTAL_BYPASS_D1``                       a D1 read that meets a write takes the total   C5
                                          from the write history
``CARRY_SCORE``                           the same read takes the score from the write   C1
                                          history
``ROW_BYPASS_LAST``                       D7 takes the write five places ahead from the  C4
                                          write history
``FORWARD_D8``                            D8 takes the unnormalized sum of the update    C6
                                          in D10
``HOLD_SCORE_READ``                       no score write while D1 reads its row          C2
``HOLD_SCORE_SWEEP``                      no score write while the sweep reads its row   C3
========================================  =============================================  ====

``PASS_OTHER_TILE`` is checked with ``EDGE_CHOICE`` on, and the last six
rules are in *Tile destination side*. ``REPLAY_GAP`` and
``FOLLOWER_NOT_LOST`` need only one another. The crossbar model passes at
two sources, two edges and a depth of 1 with either one turned off (292,220
states without the gap, 317,796 with follower refusals counted as lost), and
at two other sizes without the gap. It fails only with both off. So the gap
after a refused pair is not needed for order or progress while a refusal by
the follower rule does not count as lost. It costs one idle cycle for each
refused pair.

Proposed changes
----------------

The models needed the following, which the present text leaves open. Each is
given as text for the section named.

Lost arbitration (*lamone-gat specification*, *Top crossbar*). The follower
rule must also follow a request that was refused for want of a credit, or a
younger request is granted ahead of it when a credit returns (counterexample
X3). Replace "lost arbitration in cycle t" with:

    lost arbitration in cycle t, for want of a credit or to another input,

Several requests to one output (*lamone-gat interface*, *Where requests
meet*). Add a row:

    ==============================================  ================================
    case                                            outcome
    ==============================================  ================================
    several tiles request one output in one cycle   one is granted, in round-robin
                                                    order, if the output has a
                                                    credit. The others are refused
                                                    and presented again
    ==============================================  ================================

End markers (*lamone-gat specification*, *Tile source side*). Add to the end
of batch bullet:

    The end markers are formed one a cycle, to tiles 0 to 5 in order.

Credit return (*lamone-gat specification*, *Top crossbar*). The text gives the
input buffer 8 entries but does not derive the round trip. Add:

    The tile raises ``xbar_in_credit`` in the cycle after an entry leaves its
    input buffer, and the arbiter can use that credit in the next cycle. With
    the buffer empty, a credit taken by a grant in cycle t is free again in
    t+6 (spine register in t+1, output register in t+2, port register in t+3,
    buffer head in t+4, credit pulse in t+5). One output therefore needs 6
    credits to grant in every cycle, and the 8 entries leave 2 to spare.

Score credit (*lamone-gat interface*, *Tile ports*, ``src_score_credit``).
``batch_go`` waits for every score credit, and the next batch's first D1 read
can follow within a few cycles, so the credit must not come back before the
writes. Replace the meaning with:

    one score-buffer entry freed, after its last write (pulse)

Sweep start (*lamone-gat specification*, *Tile sweep*). Replace the first
sentence with:

    In the cycle after six end markers of the batch have left the input buffer
    and D1 to D10 and the write register are empty, the tile is ready to
    sweep, and its first read (S0) comes in a later cycle.

The model also passes when the write register is left out of the condition,
because the first read then comes a cycle after the last write. A first read in
the same cycle as the condition would meet the last write.

Counterexamples
---------------

Each counterexample is the shortest trace that rumur found with the named
rules turned off. The crossbar runs use two sources of two edges, a depth of 1
and no idle cycles. Cycle numbers count from the first cycle of the trace. In
the destination cases an update that leaves the input buffer in cycle c is in
D1 in c+1.

X1: a refused pair to one tile locks itself out
  Rules: ``REPLAY_GAP`` and ``FOLLOWER_NOT_LOST`` off. In cycle 16 source 0
  presents its last edge E to tile 1, which has no credit, and E is refused.
  In cycle 17 it presents its end marker to tile 1, formed before the refusal
  was known, and the follower rule refuses it. From cycle 18 on, E and the
  marker come back in turn, and each is refused by the follower rule because
  the other was refused in the cycle before, whatever the credits. No state
  after cycle 16 can reach the batch boundary.

  Bench case (tile bench, the bench playing the crossbar with the follower
  rule): the tile's queue ends with edges D and E to tile 4, edge F to tile 1
  and the end-of-batch entry, and every earlier request has been granted. The
  bench refuses requests to tile 4 in cycles 0 to 5 and in cycle 13 as if out
  of credit, and grants every other request that the follower rule allows.
  Cycle 0 is the first presentation of D. The tile must present exactly:

  ======  ==========================================================
  cycle   request and outcome
  ======  ==========================================================
  0       D to tile 4, refused (no credit)
  1       E to tile 4, refused (follower rule)
  2       none
  3       D, refused (no credit)
  4       E, refused (follower rule)
  5       none
  6, 7    D, then E, both granted
  8       F to tile 1, granted
  9-12    end markers to tiles 0, 1, 2 and 3, granted
  13      end marker to tile 4, refused (no credit)
  14      end marker to tile 5, granted
  15      end marker to tile 4, granted
  ======  ==========================================================

X2: crossbar without the follower rule
  Rule: ``REFUSE_FOLLOWER`` off. Source 1 replays a refused pair to tile 0,
  edge E in cycle 6 and its end marker in cycle 7. E is refused for want of a
  credit, a credit is back for cycle 7, and the marker is granted ahead of E.
  The source's assertion fires in cycle 8.

  Bench case (crossbar, at the unit level or in the top bench): one input
  presents A to output X in cycle t while X has no credit, a credit comes back
  so that X has one in t+1, and the same input presents B to X in t+1. B must
  be refused, and A must be granted before B when they come back.

X3: a refusal for want of a credit not counted as lost
  Rule: ``LOST_FOR_CREDIT`` off. The trace is that of X2: E is refused in
  cycle 6 only for want of a credit, so the follower rule does not act in
  cycle 7 and the marker is granted ahead of E. The bench case of X2 covers
  it.

X4: an edge formed ahead of an older edge to its own tile
  Rules: ``EDGE_CHOICE`` on, ``PASS_OTHER_TILE`` off. In cycle 0 source 1
  forms edge 1 of its pair to tile 1 ahead of edge 0, which stays at the
  head. Edge 1 is granted in cycle 1 and takes tile 1's only credit, so edge
  0 is refused in cycle 2 and waits for the credit. Edge 1 reaches the input
  buffer in cycle 4 and leaves it in cycle 5 ahead of edge 0, and the
  destination's order check fires. No bench case is proposed. The issue
  stage keeps the rule by its condition, since the head goes to one of the
  last two tiles formed and the second to neither, and the tile bench already
  compares every edge request with the next edge dealt to its tile.

C1: score read during a total write
  Rule: ``CARRY_SCORE`` off.

  ======  ===========================================================
  cycle   event
  ======  ===========================================================
  0       score beat of batch 0 arrives
  1, 2    score writes, rows 0 and 1, slot 0
  3       ``batch_go``, batch 0 starts
  5       edge A to row 0 in D1
  15      edge B to row 0 in D1 while A in W writes row 0. B takes its
          total from the write, and its score is undefined
  17      B in D3 uses the undefined score, an error
  ======  ===========================================================

  Bench case (tile bench): after ``batch_go``, with the scores of rows 1 to 15
  written and distinct, deliver on ``xbar_in`` for each k from 1 to 14 one edge
  to row k in cycle 20k and a second edge to row k in cycle 20k+k, then three
  edges to row 15 in cycles 320, 321 and 322, then six end markers. Give result
  credits and compare every row with the reference model. Each k exercises one
  bypass distance: k = 10 is this case and C5, k = 5 is C4, k = 2 is C6, and
  row 15 uses the D8 and D9 forwards together. An undefined score, a lost
  update or a doubled one gives a wrong or unknown result.

C2: score write during the D1 read of its row
  Rule: ``HOLD_SCORE_READ`` off.

  ======  ===========================================================
  cycle   event
  ======  ===========================================================
  0-3     score beat of batch 0, its two writes and ``batch_go``, as
          in C1
  4       edge A to row 0 leaves the buffer, and the score beat of
          batch 1 arrives
  5       A in D1 and the score write to row 0, slot 1, in the same
          cycle, so the read is undefined
  7       A in D3 uses the undefined score, an error
  ======  ===========================================================

  Bench case (tile bench): in each of 16 batches back to back (d = 0 to 15),
  deliver the score beat of the next batch for block 0 in cycle 0 and edges of
  the running batch to rows 0 to 7 on ``xbar_in``, row i in cycle d+i. The
  score buffer writes rows 0 to 7 in consecutive cycles and the edges read
  them in consecutive cycles, so at the value of d where the beat's write
  latency equals d plus the delay from ``xbar_in`` to D1, every read meets its
  write. The 16 values cover write latencies up to 15 cycles beyond that delay.
  Compare every result with the reference model.

C3: score write during the sweep read of its row
  Rule: ``HOLD_SCORE_SWEEP`` off.

  ======  ===========================================================
  cycle   event
  ======  ===========================================================
  0-3     score beat of batch 0, its two writes and ``batch_go``, as
          in C1
  4, 5    both end markers leave the buffer, with no edge in the
          batch. The score beat of batch 1 arrives in cycle 5
  6       the sweep reads row 0 and the score write to row 0, slot 1,
          comes in the same cycle, so the total read is undefined
  7       the sweep uses the undefined total, an error
  ======  ===========================================================

  Bench case (tile bench): in each of 16 batches (d = 0 to 15), one edge to each
  of rows 0 to 7, then six end markers, then a result credit in every cycle so
  that the sweep reads a row a cycle. Deliver the score beat of the next batch
  for block 0 in cycle d after the last end marker. Compare every result with
  the reference model.

C4: D7 without the write history
  Rule: ``ROW_BYPASS_LAST`` off. Edges to row 0 in D1 in cycles 5 and 10
  (five apart). The second's D6 read in cycle 15 meets the first's write in
  W, and in D7 nothing replaces it, so D9 adds to an undefined row in cycle
  18. The bench case of C1 covers it with k = 5.

C5: total from the write register only
  Rule: ``TOTAL_BYPASS_D1`` off. Edges to row 0 in D1 in cycles 5 and 15
  (ten apart). The second's D1 read meets the first's write in W and is not
  replaced, so D9 adds to an undefined total in cycle 23. The bench case of
  C1 covers it with k = 10.

C6: no forward in D8
  Rule: ``FORWARD_D8`` off. Edges to row 0 in D1 in cycles 5 and 7 (two
  apart). In cycle 14 the second is in D8 and the first in D10, and nothing
  gives the second the first's sum. In cycle 15 the first is in W, whose
  rounded value is never forwarded, so D9 adds to a row without the first
  update, an error. The bench case of C1 covers it with k = 2.

Weaknesses found by reasoning
-----------------------------

These follow from the rules above. The models do not measure them.

* Score writes during the sweep. The sweep writes back a row in every cycle in
  which it reads one, so at the full egress rate it leaves the total macro's
  write port no free cycle, and the next batch's score writes wait for the end
  of that tile's sweep. The dealer then holds the ingress once the score
  buffer is full.
* Fairness. The round-robin arbiter grants only among the requests present in
  a cycle, so nothing bounds how long a tile that comes back every second or
  third cycle can lose to tiles that present in the cycles between. The batch
  still ends, because every queue is finite.
* The gap after a refused pair costs one idle cycle each time, although the
  crossbar model shows it is not needed while a refusal by the follower rule
  does not count as lost.
* The edge choice adds no request stream to the crossbar model. The tile of
  an edge is chosen freely when the edge is formed, and a source that keeps
  the order of each pair presents what an in-order source with a reordered
  queue would present. The ``EDGE_CHOICE`` runs can therefore fail only
  through the numbering of the edges or the held head, and they add little to
  the in-order runs beyond that. The risk of release 1.1 lies in the issue
  FIFO's swap (entry 0 kept in place and its record start tag taken away) and
  in the entries formed ahead, which the model leaves out.

Checks seen to fail
-------------------

Each check of the models was seen to fail once on a model with a fault put in
by hand. These runs are not part of ``make``, except the rules turned off by
``make model-counterexamples``.

=====================================================  ======================================
fault put in                                           check that failed
=====================================================  ======================================
``EDGE_CHOICE`` on, ``PASS_OTHER_TILE`` off (X4)       edge lost, doubled or out of order
``REPLAY_GAP`` and ``FOLLOWER_NOT_LOST`` off (X1)      batch boundary reachable (liveness)
``REFUSE_FOLLOWER`` or ``LOST_FOR_CREDIT`` off         younger request of a refused pair
                                                       granted
``REFUSE_FOLLOWER`` off, that assertion removed        end marker overtook an edge of its
                                                       pair
refused pair replayed younger first                    end marker overtook an edge of its
                                                       pair
the same, with that assertion removed                  edge lost, doubled or out of order
a refused request not presented again on its own       younger request of a refused pair
                                                       granted
end markers formed while edges are queued              edge left in the queue at the batch
                                                       boundary
a granted end marker presented again                   entry after the end marker of its
                                                       source
credit pulse lost                                      credits conserved
credit returned twice                                  credits conserved
the same, conservation invariant removed               credit returned above the start value
credit never taken, conservation invariant removed     input buffer overflow
sources start the next batch without ``batch_go``      entry of another batch reached the
                                                       destination
arbiter never grants one source on one output          batch boundary reachable (liveness)
any one of the six destination rules off               logit uses an undefined score,
                                                       accumulate uses an undefined row or
                                                       total, partial-sum update lost or
                                                       applied twice, sweep reads undefined
                                                       data
D9 ignores the forward from D10                        partial-sum update lost or applied
                                                       twice
sweep starts before the pipeline is empty              sweep misses an update
score beats of batch b+2 during batch b                score slot of the running batch
                                                       overwritten
the same, with that assertion removed                  logit uses the score of another batch
write register writes a zero total                     rows hold the updates written back
``batch_go`` never allowed after one batch             deadlock (no successor state)
=====================================================  ======================================

Not run
-------

* The crossbar model's liveness property at three sources, and at two sources
  with three edges in ``make model`` (it passed there once, in 251 s, in an
  earlier form of the model).
* The real buffer depth of 8 and three sources with idle cycles.
* Any model of the dealer, the ingress, the egress, the register block or the
  resets.
* The bench cases above. They are proposals and none has been run.
* ``make model-counterexamples`` as a whole since the edge choice was added.
  Only its new run (X4, ``PASS_OTHER_TILE`` off) ran, so the traces X1 to X3
  were not seen again on the changed model.
* The in-order rows on the model of dcbcf54, whose change does not reach an
  in-order source.
