Sources of 64 edges below 3,500 on two cases
============================================

The second batch of the top bench's degree run holds 96 sources of 64 edges,
6,144 edges with uniformly random destinations. Its figure is those edges
over the batch's edge phase, so 3,500 allows 1,755 cycles. Release 1.1 gave
3,471 (1,770 cycles) on generator seed 5 and 3,488 (1,761 cycles) on seed 9
in *Rates of releases 1.0 and 1.1*, where release 1.0 gave 3,529 on both. We traced the batch
cycle by cycle in both releases on the committed case and on generator seeds
2 to 20.

This is a draft. The fixes below were prototyped on copies of the RTL under
build/ only, and nothing in rtl/ changed.

Probe
-----

``tb/gat_rate_probe_tb.sv`` instantiates the top bench as it is, beside a
probe (``tb/gat_rate_probe.sv``) that reads the dealer, the six issue stages
and the crossbar by hierarchical name and writes one CSV line a cycle under
build/trace. A line holds the dealer's beat, its tiles, kind and rule, each
tile's queued edges, credits and dealer estimate, each tile's request with
its outcome (granted, lost to another input, lost for want of a credit, or
refused behind a lost request) and its issue state, each output's credits,
and the edges dealt and not yet granted per source tile and destination tile.

``make trace-degree64`` builds the probe bench with Verilator for releases 1.1
and 1.0 as ``make rates`` builds the top bench, runs the degree cases, and
``scripts/degree64_trace.py`` classifies every cycle of every tile up to its
last edge. The script measures the edge phase again from the egress in the
trace and stops unless its figure equals the bench's. That check was seen to
stop on a figure given one too high and on a trace cut before the batch's
first result.

Figures in this record come from run trace-degree64-1 (``make
trace-degree64`` at commit 5364e51) unless they name another run.

Where the cycles go
-------------------

Each class of cycles is a mean over the six tiles up to each one's last
edge. "Lost" counts requests lost to another input, "refused" the requests
refused behind a lost request with the gaps before their replays, and
"credit" the requests lost for want of a credit. "Finish" is the last tile's
last edge against the mean of the six. These classes, the start, the tail
and the 1,024 edges of a tile add up to the edge phase. "End beat" is the
largest queue at the batch's end beat less the mean, in edges.

=========  ====  =====  ======  ====  =======  ======  =======  ========  ======  =====  ====
release    seed  phase  figure  lost  refused  credit  ingress  end beat  finish  start  tail
=========  ====  =====  ======  ====  =======  ======  =======  ========  ======  =====  ====
1.1        5     1770   3,471   560   97       0       0        9         62      4      23
1.1        6     1698   3,618   539   93       0       0        6         14      4      24
1.1        9     1761   3,488   571   86       0       0        4         52      4      24
1.1        mean  1723   3,566   551   91       0       0        9         32      4      21
1.0        5     1741   3,529   527   147      0       0        13        14      4      25
1.0        6     1785   3,442   536   173      0       0        6         25      4      22
1.0        9     1741   3,529   508   163      0       0        10        18      4      25
1.0        mean  1749   3,513   509   160      0       0        9         31      4      21
=========  ====  =====  ======  ====  =======  ======  =======  ========  ======  =====  ====

The means are over the 20 cases. By class:

* The ingress cost nothing. No tile's queue ran empty before its last edge
  in any of the 40 runs. The ingress is held for most of the phase because
  every queue is full, and the dealer held a beat in about 540 cycles before
  the end beat.
* Credit stalls cost four requests in the 40 runs, all in one run.
* The queues at the end beat were even, the largest 2 to 20 edges above the
  mean.
* Refused pairs and their gaps took 91 cycles a tile in release 1.1 against
  160 in 1.0, while lost arbitration rose from 509 to 551. The edge choice
  saves 26 cycles a tile on the mean.
* The overlap with the batches on either side is small. ``batch_go`` comes
  in the first cycle of the phase and the first request 4 cycles later. The
  tail of 15 to 25 cycles covers the end markers, the destination pipeline,
  the sweep's first row and the egress.
* The finish took 62 and 52 cycles on seeds 5 and 9 in release 1.1, against
  14 and 18 in release 1.0.

Cause
-----

The end beat is dealt at cycle 808 of seed 5's phase with 3,241 edges still
queued, about 540 a tile. The 512-edge queues and the staging buffers are
full, since for sources of 64 edges the ingress brings edges far faster than
the crossbar takes them. That is 885 cycles of work at the crossbar's rate with
six busy tiles (3.66 edges a cycle). While it deals, the dealer holds every
queue within about 20 edges of their mean, because each beat goes to the
tile with the fewest queued edges. After the end beat nothing rebalances
them, and arbitration moves them apart. On seed 5 tile 1 lost 326 requests
after the end beat against 269 to 301 for the other tiles. It went from 12
edges above the mean at cycle 900 to 60 at cycle 1,600, and it sent its last
55 edges alone, one a cycle. On seed 9 tile 4 did the same (322 against 276
to 297 lost).

Lines of the trace (``--show``, release 1.1, seed 5). Per tile: the request's
outcome (G granted, L lost, B refused behind a lost request, g the gap
before a replay, h holding), its destination tile (m an end marker), s for
a swapped edge, and the queued edges. Then the dealer's beat and the six
outputs' credits::

   808  G5s 536 | B2  551 | g   538 | L3  544 | g   551 | G3  533  end    to 3f  credits 464646
   809  G1  535 | g   551 | G4  538 | G5  543 | G0  550 | L5s 532  scores to 01  credits 454656
  1640  L0   29 | G4   92 | L4   29 | G0   32 | G5s  18 | G3    6                credits 455565
  1641  L4s  29 | G2   92 | G1   28 | G4   31 | L4   18 | L4    5                credits 564556
  1692  h     0 | G4   57 | h     0 | h     0 | h     0 | h     0                credits 667566
  1746  h     0 | G2    5 | h     0 | h     0 | h     0 | h     0                credits 786787
  1747  h     0 | Gm    3 | h     0 | h     0 | h     0 | h     0                credits 787786

The same happens in release 1.0 and to the same extent. Over the 20 cases
the finish costs 32 cycles on the mean in release 1.1 and 31 in 1.0, at most
62 and 57 (release 1.0 at seed 10 gave 3,490). Release 1.1's mean tile
finishes 26 cycles earlier, which covers a usual finish but not the two
largest draws, which fell on seeds 5 and 9. Over 20 cases the 64-edge batch
varies little more than the others (standard deviation 39 edges a kcycle,
against 33 for the mixed and for the 7-to-10 batch), so the wide spread seen
over ten cases was partly chance.

Bound
-----

With even queues from the end beat on, at the six-tile rate to the end, seed
5 would take 1,717 cycles (3,578) and seed 9 1,715 (3,582). The mean of this
bound over the 20 cases is 1,697 cycles in release 1.1 and 1,723 in 1.0. On
seed 5 the largest queue at the end beat (551 edges) and the busiest
destination (570 edges) at one edge a cycle would allow 1,359 and 1,378
cycles, so neither binds. The batch is bound by the crossbar's rate with six
busy tiles, and loses the finish on top of it.

Fixes
-----

The loss is neither in the dealer's rule nor in the issue stage as they
stand. It is the drain after dealing ends. The dealer can only make that
drain shorter, and a tile cannot see the other tiles' queues. Only the
allocation at the crossbar can keep the drain even.

1. Favored tile during the drain, in the dealer and the crossbar arbiters
   of the top. From
   the end beat to the next ``batch_go`` the dealer names the tile with the
   most queued edges, from the comparisons that it keeps for its tile choice,
   and each arbiter grants that tile's request ahead of the round-robin
   order, leaving the pointer where it was. It removes the finish, about 30
   cycles on the mean and up to 60.
2. Dealer cap, a rule of the dealer in the top. While the dealer deals the
   batch that the tiles issue, a source or edge beat goes only to a tile
   whose estimate is at most 256 less 14 edges, so the queues at the end beat
   hold about 250 edges and the drain lasts about 420 cycles. The shorter
   drain leaves the queues less time to drift apart. The next batch's score
   beats must then load in a shorter drain and sweep, and that limits the
   cap.
3. Deeper edge choice, in the tile's issue stage and edge queue. Entry 2 of
   the issue FIFO would also be a candidate to form ahead of the head, which
   cuts the refused pairs that remain (91 cycles a tile). From release 1.0
   to 1.1 the first candidate saved 26 cycles a tile on the mean. We expect
   about 10 to 20 cycles from a second, with no change to the finish, so a
   case like seed 5 can still miss. Not prototyped.

Prototypes, over the committed case and generator seeds 2 to 20 (run
trace-prototypes-1, ``make trace-degree64-prototypes`` at commit 5364e51;
caps of 192 and 320 from run trace-caps-1, the same patch with the constant
changed). Each cell gives the minimum and the mean:

=========================  ============  ============  ============  ============  ============
variant                    64 edges      mixed         7 to 10       workload      hot
=========================  ============  ============  ============  ============  ============
release 1.1                3,471  3,566  3,504  3,569  3,510  3,571  3,634  3,651  2,377  2,684
release 1.0                3,442  3,513  3,454  3,518  3,395  3,516  3,560  3,586  2,320  2,660
favored tile               3,557  3,611  3,546  3,618  3,537  3,614  3,647  3,662  2,400  2,763
cap 256                    3,522  3,582  3,548  3,584  3,508  3,580  3,626  3,650  2,350  2,698
cap 320                    3,510  3,567  3,470  3,560  3,516  3,576  3,638  3,650  2,359  2,687
cap 192                    3,366  3,575  3,490  3,570  3,296  3,547  3,566  3,643  2,374  2,696
=========================  ============  ============  ============  ============  ============

The finish of the 64-edge batch averages 6 cycles with the favored tile (at
most 10), and 22 with the cap of 256 (at most 34), 19 with 192 and 31 with
320, against 32 in release 1.1. With the cap of 192, seed
7's ``batch_go`` came 124 cycles into the phase. Batch 0's end beat was dealt
1,157 cycles before the phase, and the 96 score beats behind it took 1,263
cycles to load. With the cap of 256 the same beats were in 293 cycles before
the phase, and in release 1.1 464 cycles before. Score beats load slowly
during a drain, one tile's beats at a time through the in-order ingress, and
each write waits for a cycle with no row write. This is how the queue cap of
*Dealer rate with sources of 7 to 10 edges* (attempt 1) failed.

===========================  =========================  =========================  =====================
                             favored tile               cap 256                    deeper edge choice
===========================  =========================  =========================  =====================
where                        top (dealer, arbiters)     top (dealer)               tile (issue stage,
                                                                                   edge queue)
flops, cells (estimate)      7 flops, about 8 um2       9 flops, about 2.5 um2     not synthesized
gain on 20 cases, 64 edges   min +86, mean +45          min +51, mean +16          mean +10 to +20,
                                                                                   expected
dealing credits              unchanged                  unchanged, the cap is one  unchanged
                                                        more condition to deal
crossbar protocol            allocation no longer       unchanged                  edges formed in a new
                             round-robin alone                                     order
model to run again           crossbar, with a favored   none                       crossbar, with the
                             input                                                 wider edge choice
===========================  =========================  =========================  =====================

The flops and areas are estimates from synthesis of the dealer and of the
crossbar alone at the slow corner with 300 ps port budgets, by
tools/synth.tcl run on each unit by hand, before and with each change. In
that synthesis the worst path of the crossbar, from a request to the
round-robin pointer, lost 8.7 ps of slack with the favored tile (10.5 ps to
1.8 ps). It lies on the one-cycle path from request to grant. We rank the favored tile first on its gain and margin. The
requirements and the architecture name round-robin allocation, so it needs
the customer's agreement and the design review before it is taken. The cap
stays within them, but its margin rests on the time that the next batch's
scores take to load.

A review of either top fix must look at:

* the end beat with uneven queues, and an end beat dealt before its own
  batch's ``batch_go`` (back-to-back short batches), because the prototype's
  favored flag is set by any end beat and cleared by ``batch_go``, and the
  levels that name the favored tile also count the next batch's edges;
* ``batch_go`` and the cap's count of end beats less ``batch_go`` pulses over
  back-to-back batches, and the first batch after reset, whose queues fill
  without a cap;
* a core reset in mid-batch, which clears the new flops with the dealer;
* exhausted credits, where a favored input without an output credit is not
  granted, the second half of a split beat ignores the cap, and the end beat
  still waits for all six beat credits;
* whether a favored input can hold an output away from the others (it holds
  it only while it has the most queued edges), and hot destinations;
* the scan shift through the new flops, which join the top's chains.

Not checked
-----------

* Both top fixes are prototypes in copies of the RTL, measured with the probe
  bench alone. Every run of the top bench's list passed on the committed cases
  with each of them (12 runs each). The tile bench, the final revision, the
  whole top's synthesis and layout, sign-off, coverage and mutants were not
  run with either.
* The crossbar model was not run with a favored input here. A copy with any
  favored input was run for attempt 2 of *Dealer rate with sources of 7 to
  10 edges*, outside the repository.
* The final revision was not traced. Its degree figures equal the base's in
  *Rates of releases 1.0 and 1.1*.
* The deeper edge choice was not built, so its gain is an estimate from the
  change between releases 1.0 and 1.1.
* The hot run has no goal, and its figures are only compared.
* The probe reads internal names, so it runs on the RTL only.
