Dealer rate with sources of 7 to 10 edges
=========================================

The top bench's ``degree`` run measured 3,494 edges a thousand cycles on its
last batch (6,000 edges in sources of 7 to 10 edges, ``dealer_`` figures)
against the unit's 3,500. Review case S4 put this down to record copies in
the dealer. The counts below show that the dealer is not the limit in that
batch, and that the batch loses its last cycles to tiles that finish their
queues at different times.

Accounting
----------

The bench now prints, for every measured batch, what it can see at the
ingress port (the lines that start with a dash). For the batch of sources with 7 to 10
edges, before the change::

  - dealer batch 3 ingress: 702 source beats, 701 edge beats (0 of more than six edges), 96 score beats, 1.99 beats a source, 600 beats taken before the edge phase
  - dealer batch 3 edge phase 1717 cycles: 899 beats taken, 0 cycles with in_valid high and in_ready low, 818 cycles with no beat presented
  - dealer batch 3 in_ready low behind a beat of kind: source 0, edges 0, edges over six 0, scores 0, end 0
  - dealer batch 3 end beat taken at cycle 899 of the edge phase, first result 818 cycles later

So the ingress never held a beat back in this batch. The rest of the
batch was taken at one beat a cycle in the first 899 cycles, and the unit
worked on its queues for 818 cycles more.

The bench may not look inside the design (the sign-off's bench rule, and the
same bench runs on the netlists), so the counts inside the top came from a
probe module bound to a copy of the bench for this investigation only. It is
not part of the repository. Over the same 1,717 cycles it counted:

* dealer: 901 beats in 901 cycles, as 450 record beats and 450 edge beats,
  every edge beat on the tile that held its source. No record copy, no split
  beat, no cycle without a beat credit on the chosen tile, and no record
  credit ever ran out.
* crossbar: 9,560 requests and 6,036 grants (6,000 edges and 36 end
  markers). 3,017 requests lost arbitration to another input, none for want
  of a credit, and 507 were refused because the request before them had
  lost. Of the 10,302 tile-cycles, 519 had no request because of the gap
  after a refused pair, and 223 belonged to tiles that had sent their end
  markers and waited for the batch to end.
* steady rate: 3.56 grants a cycle over 50-cycle windows, against 3.59 in the
  ``workload`` run.
* start: the first request comes 4 cycles after ``batch_go``, which falls in
  the cycle in which the last result of the batch before is taken.
* end: at the last dealt beat (cycle 900) the six queues held 462 to 468
  edges. By cycle 1,600 they held 24 to 67, and the tiles granted their last
  edges at cycles 1,640, 1,694, 1,680, 1,695, 1,676 and 1,674. The first
  result came 22 cycles after the last of them (end markers, the
  destination pipeline, the sweep's first row and the egress).

Against the 1,714 cycles that 3,500 allows, the crossbar's rate accounts for
about 1,695, the spread of the tiles' finishing times for about 18 (the last
tile against the mean), the pipeline tail for 22 and the start for about 4.
The crossbar's losses are the largest, but they come from each tile
presenting one request a cycle with destinations drawn at random, and the
workload run, which meets the target, has the same. They are not open to a
change at the top alone. The spread at the end is the largest loss that the
top can act on: the queues leave the dealer balanced to within 6 edges and
drift apart by the luck of round-robin arbitration over the 800 cycles
that follow.

Attempts
--------

1. Queue cap in the dealer. A tile whose estimate held 128 queued edges or
   more took no source or edge beat, so that dealing would go on to the end
   of the batch and leave short, balanced queues. The stream was then held
   during the edge phase, the end beat of each batch was dealt later, and the
   next batch's 96 score beats, which the tiles take only a few at a time
   under load, waited behind it. The next batch's ``batch_go`` waited for
   them (124 cycles after the last result in the ``degree64`` batch). The
   cap was dropped on these figures, after the ``degree``, ``workload``,
   ``hot`` and ``starve`` runs, which passed. The other runs were not made.
2. Favored tile at the crossbar. The dealer names the tile with the most
   queued edges from the comparisons that it keeps for its tile choice
   (one flop per tile), and at every crossbar output a request of that tile
   goes ahead of the round-robin order. The tiles then finish within
   8 cycles of each other (last edges at 1,661 to 1,669) instead of 55, and
   the first result comes at cycle 1,692. We also tried favoring the tile
   only when it was more than 32 edges ahead of another one. It gave 3,567
   on the committed case but 3,488 to 3,569 on other cases, so it was not
   kept. This attempt meets the figure, but it is not taken into the
   design: see *Decision* below.

The first form of attempt 2 formed the round-robin pointer's mask from the
final grant, after the new multiplexer. Synthesis at the slow corner gave
that path -60.6 ps. The pointer masks of the favored input and the
round-robin pick are now formed in parallel and chosen after the
subtraction, with the same behavior.

Results
-------

Figures of the committed cases, from ``make bench-top``:

==============================  =======  ==========  ==========
figure                          before   attempt 1   attempt 2
==============================  =======  ==========  ==========
dealer_edges_per_kcycle         3,494    3,237       3,546
mixed_edges_per_kcycle          3,470    3,508       3,571
degree64_edges_per_kcycle       3,518    3,315       3,512
edges_per_kcycle (workload)     3,589    3,542       3,605
batch_edges_per_kcycle          3,205                3,217
turnaround_cycles (every run)   823      823         823
hot_edges_per_kcycle            2,792    2,586       2,843
==============================  =======  ==========  ==========

One batch of 6,000 edges moves by 10 to 30 a thousand cycles with any change
of arbitration, so we also ran the bench binaries on cases written by the
same generator with four other seeds (``degree``) and three (``workload``).
These cases were not committed.

==============================  =====================  =====================
figure, other seeds             before                 attempt 2
==============================  =====================  =====================
dealer batch                    3,519 3,533 3,478      3,575 3,525 3,537
                                3,498                  3,571
mixed batch                     3,539 3,531 3,454      3,575 3,567 3,567
                                3,506                  3,554
degree64 batch                  3,502 3,545 3,494      3,599 3,547 3,599
                                3,463                  3,549
workload                        3,590 3,603 3,599      3,608 3,601 3,594
==============================  =====================  =====================

With attempt 2 every top bench run (12) and every tile bench run (11)
passes. ``degree64`` falls by 6 on the committed case and rises on each of
the other seeds.

The sign-off command, ``--only lock,design,bench,coverage,mutants``, passed
every check on the final RTL: lock 2 of 2, design 14 of 14, bench 16 of 16,
coverage 3 of 3 and mutants 2 of 2. One mutant fell in the changed arbiter
(the round-robin pick's select inverted) and the ``ahb`` run caught it. The
four survivors lie in tile code that this change does not touch::

  note: survivor 6 (all): rtl/gat_round.sv:102: ... result[4] inverted in 'result[22:0] != 23'd0'
  note: survivor 21 (all): rtl/gat_dst_input.sv:120: ... count[0] stuck at 0 in 'count == 4'd0'
  note: survivor 105 (control): rtl/gat_accum.sv:166: ... near_forward_q stuck at 0
  note: survivor 108 (control): rtl/gat_tile.sv:183: the value after 'if (!rst_stage2_n) begin' inverted

Synthesis of the top alone at the slow corner, with the tile's slow view
and ideal clocks, gives these worst slacks at the crossbar's registers
(estimates before placement):

==============================  =========  ==========
crossbar endpoint               before     attempt 2
==============================  =========  ==========
round-robin pointer             +11.1 ps   +80.1 ps
grant to the tiles              +146.2 ps  +79.0 ps
arbiter grant register          +206.9 ps  +144.7 ps
refusal record (lost)           +203.0 ps  +121.4 ps
==============================  =========  ==========

Attempt 3: edge choice in the tile's issue stage
------------------------------------------------

The crossbar's refusals are the largest loss that an allocation within
round-robin can act on. The tile forms its requests strictly in queue
order, and the destinations within a source are drawn at random, so one
request in six follows a request to the same tile; about a third of
requests lose arbitration, and each loss with a same-tile follower becomes
a refused pair, which costs the follower's cycle and the empty cycle
before the go-back replay (review case S5). The specification (*Tile source
side*) and *lamone-gat interface* (*Where requests meet*) leave the order of
requests to different destinations free; only the order per input and
output pair must hold.

Change: when the head edge of the issue FIFO goes to the tile of either of
the last two requests formed, and the next FIFO entry is an edge of the
same record whose tile is neither, the issue stage forms the next entry
first and keeps the head. Two back, because a lost request comes back two
cycles after it was presented, just ahead of the request formed two after
it. The choice is made from flops alone (FIFO entries 0 and 1 and two 3-bit
registers of the last destinations), so the grant still steers only the
issue register's input multiplexer. Edges to one destination never pass
each other, end markers still follow every edge of the batch, and the
crossbar sees request sequences that the protocol model already allows
(its sources may request any destination in any cycle, keeping the order
per destination); the model was not run again. A new assertion bounds the
swapped pop (two entries, a head that is not an end entry, an edge of the
same record behind it). Cost: 6 flops, about 40 cells of the source side
(by-unit synthesis: tile 54,079 to 54,180 cells).

Counts of the ``degree`` run's last batch, from a probe module bound to the
issue stage in a copy of the bench outside the repository:

=========================================  ==============  ==============
count                                      before          attempt 3
=========================================  ==============  ==============
requests presented                         9,560           9,670
lost arbitration                           3,017           3,321
refused behind a lost request              507             313
empty cycles before a pair's replay        507             313
swapped pops                               0               1,517
last grant per tile, after ``batch_go``    1,650 to 1,698  1,644 to 1,685
edge phase (bench), cycles                 1,717           1,703
=========================================  ==============  ==============

Figures of the committed cases (``make bench-top``, ``make bench-tile``)
and of cases from the same generators with other seeds (not committed):

==============================  =======  ==========  =======================  =======================
figure                          before   attempt 3   other seeds, before      other seeds, attempt 3
==============================  =======  ==========  =======================  =======================
dealer_edges_per_kcycle         3,494    3,523       3,533 3,567 3,494 3,519  3,597 3,594 3,548 3,594
mixed_edges_per_kcycle          3,470    3,588       3,556 3,541 3,492 3,565  3,562 3,562 3,504 3,586
degree64_edges_per_kcycle       3,518    3,590       3,504 3,498 3,488 3,481  3,603 3,597 3,572 3,578
edges_per_kcycle (workload)     3,589    3,668       3,595 3,560 3,591        3,647 3,651 3,660
batch_edges_per_kcycle          3,205    3,267
hot_edges_per_kcycle            2,792    2,821       2,089 2,378 2,822        2,105 2,384 2,791
turnaround_cycles (every run)   823      823         823                      823
tile edges_per_kcycle           1,000    1,000
==============================  =======  ==========  =======================  =======================

Every top bench run (12), every tile bench run (11) and every run of the
final revision's benches (12 at each level) pass with the change; the
final revision's ``rel_workload`` goes from 3,599 to 3,637, and
eco/final.patch applies to the changed base unaltered. Two deliberate
faults were seen to fail: a swap over a record start (the new assertion,
in five tile runs) and a swap of two edges to one tile (the tile bench's
order check and the issue stage's ``same_dest_refused`` assertion).
Variants measured on the committed cases: against the last request only,
3,510; against the last three, 3,535 (no clear gain over two on other
batches); presenting the spare entry ahead of a fresh one at presentation,
3,338 (lost arbitrations rose to 3,904, cause not established); dropped.

Synthesis estimate of the tile at the slow corner with ideal clocks, the
build that keeps each module: ``xbar_grant`` to the issue stage's data
+21.0 to +12.8 ps, the issue stage's request registers to ``xbar_req_*``
+49.1 to +66.0 ps; paths through the new logic +45 to +107 ps on the
unrepaired netlist. No placement was made.

The patch is runs/dealer_attempt3.patch (RTL of the issue stage, the edge
queue and the source side, and the specification's *Edge choice* bullet).

Decision
--------

Attempt 3 meets 3,500 on the committed case (3,523) and on four other
seeds (3,548 to 3,597), keeps round-robin allocation, the one-cycle request
to grant, every port and pin and the crossbar protocol, and raises every
other rate. It changes the tile's RTL, so the signed-off tile and top of
both revisions would have to be synthesized, laid out and signed off again.
Release 1.0 is built from the frozen RTL and its sign-off runs (runs/,
*Release 1.0*), so it does not carry the change: ``dealer_edges_per_kcycle``
stays listed in signoff/pending at 3,494 for the released design, with
attempt 3 as the mended candidate for the next revision of both tiles.
Before it is taken, it needs the design review (it changes the tile's
behaviour at the crossbar), a rate bound in the bench (a mutant that turns
the swap off changes only the rate, which no bench run bounds at the top,
so it would survive), and the sign-off command's bench, coverage and mutant
checks. Its margin on the committed case (23) lies within the 10 to 30 by
which one batch moves with any change of arbitration; the other seeds give
48 to 97. The tiles' spread at the batch's end (about 18 cycles) is not
addressed by it.

Attempt 2 puts one input ahead of the round-robin order at every output,
which is another allocation rule, not a mending of the dealer, and stays a
measured alternative only.

Open items of attempt 2
-----------------------

* The routed top was not rebuilt, so the new multiplexer on the request
  path is timed only by the synthesis estimate above.
* No mutant of the draw fell in the favored tile's logic. A mutant that
  holds the favored tile at zero would change only the rate, which the bench
  prints and does not bound, so it would survive. The arbiter's assertion
  that the favored tile is one-hot catches only mutants that break that.
* The crossbar protocol model in the repository still arbitrates in
  round-robin order alone, and *lamone-gat interface* (*Where requests meet*)
  and *Protocol models* still describe round-robin alone. A copy of the model
  outside the repository, in which any one input or none is favored in each
  cycle and wins its output ahead of the pointer, found no error at the four
  sizes that ``make model`` checks: 2-2-1 (325,128 states, 225 s), 2-3-1
  without the liveness property (1,175,892 states, 74 s), 3-2-1 busy without
  it (8,577,769 states, 710 s) and 2-4-8 busy (1,089,513 states, 861 s). The
  last two run past five minutes.
* The requirements and the architecture name round-robin allocation. The
  favored input keeps round-robin among the other inputs, but it changes the
  allocation, and such a change gets the design review.
* Case S4 of *lamone-gat design review* names record copies as the cause,
  and the accounting above shows none in that batch.

Release 1.1
-----------

Release 1.1 takes attempt 3's edge choice into the tile of both revisions.
We measured the top bench's rates of release 1.0 and release 1.1 in the base
and final revisions with ``make rates`` (scripts/rates.py), which writes
runs/rates.rst. Each of the four variants is built by Verilator in its own
folder under build/rates. Release 1.0 is a copy of the revision's RTL with
the three files of eco/release10 in its place, so rtl/ is not touched. The
final revision's copy comes from ``make final-tree``.

Seed 1 is the committed case with the bench's default seed. The
``+seed`` plusarg alone does not move these figures, because the degree
and workload runs draw no random gaps or stalls (seeds 1 and 2 on the
committed degree case gave the same figures to the cycle). Each other
seed N is therefore a new case from the revision's own generator, drawn
from the stream ``top-NAME-N``, and it is run with ``+seed=N``. Seed 1
drawn this way gives the committed files byte for byte. Seeds 2 to 4 of
the degree case, and 2 and 3 of the workload, give the same figures before
and with attempt 3 as the last three (two) of attempt 3's other seeds above.

Figures from the run that wrote runs/rates.rst at the commit of this
section, on the committed case and nine other seeds. Every one of the 80
bench runs passed.

==================  =========  =========  =========  =========
degree64 batch      base 1.0   base 1.1   final 1.0  final 1.1
==================  =========  =========  =========  =========
seed 1 (committed)  3,518      3,590      3,518      3,590
seed 2              3,498      3,597      3,498      3,597
seed 3              3,488      3,572      3,488      3,572
seed 4              3,481      3,578      3,481      3,578
seed 5              3,529      3,471      3,529      3,471
seed 6              3,442      3,618      3,442      3,618
seed 7              3,522      3,588      3,522      3,588
seed 8              3,524      3,561      3,524      3,561
seed 9              3,529      3,488      3,529      3,488
seed 10             3,490      3,543      3,490      3,543
minimum             3,442      3,471      3,442      3,471
==================  =========  =========  =========  =========

==================  =========  =========  =========  =========
mixed batch         base 1.0   base 1.1   final 1.0  final 1.1
==================  =========  =========  =========  =========
seed 1 (committed)  3,470      3,588      3,470      3,588
seed 2              3,541      3,562      3,541      3,562
seed 3              3,492      3,504      3,492      3,504
seed 4              3,565      3,586      3,565      3,586
seed 5              3,537      3,558      3,537      3,558
seed 6              3,462      3,610      3,462      3,610
seed 7              3,514      3,519      3,514      3,519
seed 8              3,554      3,594      3,554      3,594
seed 9              3,554      3,582      3,554      3,582
seed 10             3,502      3,579      3,502      3,579
minimum             3,462      3,504      3,462      3,504
==================  =========  =========  =========  =========

==================  =========  =========  =========  =========
dealer batch        base 1.0   base 1.1   final 1.0  final 1.1
==================  =========  =========  =========  =========
seed 1 (committed)  3,494      3,523      3,494      3,523
seed 2              3,567      3,594      3,567      3,594
seed 3              3,494      3,548      3,494      3,548
seed 4              3,519      3,594      3,519      3,594
seed 5              3,472      3,533      3,472      3,533
seed 6              3,556      3,610      3,556      3,610
seed 7              3,496      3,554      3,496      3,554
seed 8              3,521      3,554      3,521      3,554
seed 9              3,533      3,590      3,533      3,590
seed 10             3,519      3,582      3,519      3,582
minimum             3,472      3,523      3,472      3,523
==================  =========  =========  =========  =========

==================  =========  =========  =========  =========
workload            base 1.0   base 1.1   final 1.0  final 1.1
==================  =========  =========  =========  =========
seed 1 (committed)  3,589      3,668      3,599      3,637
seed 2              3,560      3,651      3,591      3,668
seed 3              3,591      3,660      3,595      3,644
seed 4              3,577      3,640      3,585      3,628
seed 5              3,581      3,648      3,586      3,650
seed 6              3,583      3,634      3,574      3,630
seed 7              3,585      3,638      3,603      3,653
seed 8              3,589      3,644      3,597      3,647
seed 9              3,601      3,659      3,572      3,648
seed 10             3,586      3,643      3,604      3,642
minimum             3,560      3,634      3,572      3,628
==================  =========  =========  =========  =========

The final revision's workload is its ``rel_workload`` run, on cases of its
own. Its degree figures equal the base's on every seed: the degree cases
leave the relation table at reset, and the final revision's changes do not
move the cycle counts of these batches.

Goals of release 1.1 at 3,500 in both revisions, with the base's figure
first where the two differ:

=================================  ==================  ===================
goal                               committed case      all ten cases
=================================  ==================  ===================
bench_degree64_edges_per_kcycle    met (3,590)         missed (3,471)
bench_mixed_edges_per_kcycle       met (3,588)         met (3,504)
bench_dealer_edges_per_kcycle      met (3,523)         met (3,523)
bench_edges_per_kcycle             met (3,668, 3,637)  met (3,634, 3,628)
=================================  ==================  ===================

Sign-off judges the committed cases, on which every goal is met in both
revisions. Release 1.0 misses the mixed and dealer goals there (3,470 and
3,494), as signoff/pending records, and misses three of the four goals over
the ten cases. The two pending rows of these goals were left as they are.
With release 1.1 nothing fails under them on the committed cases, so they
must be taken out before the sign-off command judges release 1.1.

The degree64 batch falls with the edge choice on two cases: from 3,529 to
3,471 at seed 5 and from 3,529 to 3,488 at seed 9, 29 and 12 short of the
goal. Every other figure rises. The bench's ingress lines place the loss
after the ingress. Release 1.1 takes the batch's end beat earlier (cycle
795 of the edge phase against 812 at seed 5, 800 against 817 at seed 9),
and the first result comes later after it (975 cycles against 929, 961
against 924). No probe was run inside the unit on these cases, so the cause
was not established. The margins of release 1.1 are small elsewhere too
(mixed 4 at seed 3, dealer 23 on the committed case), within the 10 to 30
by which one batch moves with any change of arbitration.

The final revision's top bench now has the degree run (eco/runs), so its
three degree goals are judged from its own FIGURE lines. It needed nothing
that eco/final.patch lacks: the patched bench keeps the degree run, and the
patched generator writes its case. To stay within twelve runs, rel_random
left the final top bench's list (the final tile bench keeps its own). We
first took starve out instead, because in a line and branch coverage build
of the final bench it reached nothing that the other runs missed. The
sign-off command's mutant check then gave a new survivor::

  note: survivor 23 (all): rtl/gat_batch.sv:54: u_batch.ends_seen[1] stuck at 0 (Yosys's $dff, pin Q, bit 1 of 2)

That fault never raises ``score_hold``, and a copy of the final RTL with it
fails starve alone of the thirteen runs. In that mutant run, every mutant
that was caught was caught first by a run other than rel_random, which also
reached nothing unique in the coverage build, so rel_random went instead.
A copy with the mutant that reset_core caught (``held_edges`` taken under
the inverted condition) fails reset_core alone, so that run stays too.

With the list as committed, the sign-off command's function checks of the
final top (``--only design,bench,coverage,mutants``) pass: design 14 of 14,
bench 16 of 16, coverage 3 of 3 and mutants 2 of 2. The survivors are 5,
22 and 105, the three of release 1.0's sign-off of the final top. The same
run reports ``bench_degree64_edges_per_kcycle=3590``,
``bench_mixed_edges_per_kcycle=3588``, ``bench_dealer_edges_per_kcycle=3523``
and ``bench_edges_per_kcycle=3637``. The goals check itself was not run,
since it needs the whole run. ``make final-bench-top`` passes all twelve
runs with either list.
