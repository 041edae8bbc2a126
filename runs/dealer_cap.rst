Dealer queue cap of release 1.2
===============================

Release 1.2 is release 1.1 with one more rule in the dealer. While the
tiles issue the batch that the dealer deals, a source or edge beat goes only
to a tile whose queued-edge estimate is at most 228, which is a cap of 256
edges less two beats of 14. Its layouts do not exist yet, so the change
stands as a patch on rtl/ (eco/release12/dealer_cap.patch) that applies to
both revisions' trees, and rtl/ stays release 1.1. Attempt 1 below had a
threshold of 242, one beat below the cap, and its figures are for that
threshold. The review of the cap then showed that the estimate can lack a
beat, and the threshold became 228 (section *Threshold of 228*).

Attempt 1
---------

Cause
~~~~~

The record *Sources of 64 edges below 3,500 on two cases* traced the
degree run's batch of 96 sources of 64 edges (6,144 edges, so 3,500 allows
1,755 cycles), where release 1.1 gave 3,471 on seed 5 and 3,488 on seed 9.
On seed 5 the end beat is dealt at cycle 808 of the edge phase with 3,241
edges queued, about 540 a tile and 885 cycles of work at the 3.66 edges a
cycle of six busy tiles. The dealer keeps the queues within about 20 edges
of their mean while it deals, but after the end beat nothing evens them and
arbitration moves them apart. The last tile finished 62 and 52 cycles after
the mean of the six on seeds 5 and 9, and 32 on the mean of 20 cases. A
shorter drain leaves the queues less time to drift apart.

Rule
~~~~

* ``gat_batch`` already counts end beats dealt less ``batch_go`` pulses
  (``ends_ahead``). It now gives the dealer ``deal_issuing`` when that
  count is -1, which is while the tiles issue the batch being dealt. No
  second counter is kept in the dealer.
* While ``deal_issuing`` is asserted, a beat that takes the tile choice (a
  source beat, or an edge beat with its record copy) is offered only to
  tiles whose estimate is at most 242. Both rules of the choice then work
  among those tiles, with the credits as before.
* The rest of a split beat and the end beat do not take the choice and wait
  for their beat credits alone.
* The cap never applies while the tiles hold edges that they cannot issue.
  Once the end beat is dealt the count is 0 or more until the next
  ``batch_go``, so the next batch fills the queues as in release 1.1, and
  while the cap is on every queued edge belongs to the issuing batch and
  drains.
* ``below_cap`` holds, for each tile, the comparison of this cycle's
  estimate. It is loaded with the next estimate compared both with and
  without the beat of this cycle, and the deal picks one at the flop,
  because the deal settles late in the cycle. The rule is therefore exact
  for the estimate of the cycle in which a beat is dealt. The prototype
  compared the estimate of the cycle before, which let a tile take two
  beats in a row over the limit (the broken cap ``late_estimate`` of
  *lamone-gat project checks*, *Dealer cap checker*, is that form and
  fails the check at estimate 246).

The checker bound into the dealer (*Dealer cap checker*) asserts the rule
in both directions, the two exceptions, and the range of ``ends_ahead``.
Each of the eight broken caps in tests/dealer_cap fails the degree and
workload runs on the checker alone (run dealer-cap-mutants-1, ``make
dealer-cap-mutants`` at commit dc6109e) and passes them without it (run
dealer-cap-alone-1, ``NO_CAP_CHECK=1`` at commit ff32740). All 12 runs of
each revision's top bench pass with the patch and the checker (run release12-bench-1, ``make release12-bench-top`` at commit
26e9d25), and so do the 240 runs of ``make rates``. The patch changes no
tile file, and the tile bench's 11 runs pass in the patched copy of the
base revision (run release12-bench-tile-1, ``make bench-tile`` in
build/release12/base at commit f0aa6cd). In
the degree run of the committed case the checker ends with::

   dealer cap in gat_top_tb.dut.u_dealer.u_dealer_cap_check: 4 end beats,
   2410 beats dealt under the cap (largest estimate 242), 2217 cycles held
   by the cap, largest estimate at an end beat 268, 856 beats with no cap
   (largest estimate 490)

Rates
~~~~~

``make rates`` at commit 26e9d25 (run rates-release12-1) built the top bench
for the three releases of both revisions and ran the degree and workload
runs on the committed case and generator seeds 2 to 20. A second run of the
same command gave the same figures. Least and mean over the 20 cases, in
edges a kcycle (the goal is 3,500):

==================  ========  ============  ============  ============
figure              revision  release 1.0   release 1.1   release 1.2
                              least, mean   least, mean   least, mean
==================  ========  ============  ============  ============
sources of 64       base      3,442  3,513  3,471  3,566  3,518  3,582
edges               final     3,442  3,513  3,471  3,566  3,518  3,582
sources of 1 to     base      3,454  3,518  3,504  3,569  3,525  3,586
100 edges           final     3,454  3,518  3,504  3,569  3,525  3,586
sources of 7 to     base      3,395  3,516  3,510  3,571  3,529  3,575
10 edges            final     3,395  3,516  3,510  3,571  3,529  3,575
workload            base      3,560  3,586  3,634  3,651  3,629  3,649
                    final     3,572  3,589  3,628  3,648  3,636  3,651
==================  ========  ============  ============  ============

Release 1.2 meets 3,500 in every figure on all 20 cases of both revisions.
The least margin is 18 edges a kcycle (seed 5, sources of 64 edges), and 22
on seed 9. The degree figures are the same in both revisions, as in
earlier releases, because the final revision changes nothing that the
degree run's timing depends on. The workload moves by at most 5 on the
least and 2 on the mean. The first ``make rates`` with release 1.2 took 614 s, with
no bench or generated case built before (the final revision's copy and its
cases existed). The run that wrote runs/rates.rst took 161 s with them
built.

The drain
~~~~~~~~~

Run trace-release12-1 (``make trace-degree64-release12`` at commit f8beb51)
traced the 64-edge batch of releases 1.1 and 1.2 with the rate probe on the
same 20 cases. Means over the cases:

=========================================  ===========  ===========
                                           release 1.1  release 1.2
=========================================  ===========  ===========
end beat, cycle of the edge phase          805          1,268
edges queued at the end beat, a tile       534          249
largest queue at the end beat, any case    552          266
requests lost after the end beat, a tile   284          131
last tile after the mean (finish), mean    32           24
finish, largest                            62 (seed 5)  48 (seed 9)
edge phase                                 1,723        1,715
bound with even queues from the end beat   1,697        1,694
record copies, phase start to end beat     157          191
rule 1 and rule 2 beats                    175, 208     40, 400
=========================================  ===========  ===========

The drain after the end beat falls from about 920 to about 450 cycles, and
the finish by 8 cycles on the mean and 14 at the worst case. ``batch_go``
came in the first cycle of the phase in every case of both releases (the
start column is 4 cycles throughout), so the next batch's score beats still
load in time with the cap. The lines for seeds 5 and 9 of release 1.2::

   variant   seed  phase  figure  lost  refused  credit  ingress  end beat  finish  start  tail  bound
   base-1.2  5     1746   3,518   564   91       0       0        6         40      4      23    1713
   base-1.2  9     1744   3,522   547   98       0       0        9         48      4      22    1702

The cap moves most beats from rule 1 (stay on the tile that holds the
source) to rule 2, because the tile that holds the source is often at the
cap. That costs 34 more record copies a batch on the mean, each a record
credit and a source-queue row, with no loss of rate in these runs.

Cost
~~~~

* Six flops (``below_cap``) in the dealer, reset to 1, which join the top's
  scan chains. ``deal_issuing`` is a comparison on the batch unit's
  existing ``ends_ahead`` and adds no flop. The top gains one net between
  the batch unit and the dealer.
* For each tile an 11-bit sum of ``src_level`` and three history entries,
  two comparisons with a constant and a 2-to-1 selection by the deal.

Synthesis of the dealer alone (run dealer-synth-1): tools/synth.tcl was run
by hand at the slow corner on ``gat_dealer`` with its choice and clock gate,
before and with the patch, with the core clock's period, uncertainty and
derates and a 300 ps budget on every port. The rest of the top was not
synthesized.

==================================  ============  ============
dealer alone                        release 1.1   release 1.2
==================================  ============  ============
cells                               3,579         3,748
registers                           690           696
area (um2)                          492.0         510.6
worst register path                 +0.8 ps       -53.1 ps
(estimate, estimate comparisons)    (lower_q)     (near_q)
the same, reset port at 0 ps        -16.6 ps      -57.4 ps
cap path, ``src_level`` to                        -12.3 ps
``below_cap``
==================================  ============  ============

The worst paths in both are the existing comparisons of the estimate
(history to ``near_q`` and ``lower_q``), which the patch does not change.
They still lost about 40 to 55 ps with the patch, and a change of the reset
port's budget alone moved release 1.1's by 17 ps, so these figures are
rough. The dealer was already the top's worst path in the routed top that
release 1.1 keeps (+21.4 ps setup at SS, the top alone with the tile views,
run release-signoff-2), so the top's
timing with the cap is an open risk. The cap's own path starts at the tile
ports, where the top's part of a tile output is 600 ps in *Tile port
budgets*, more than the 300 ps used here.

Not checked
~~~~~~~~~~~

* No layout of release 1.2 exists. Neither the top's synthesis, placement,
  timing, power or sign-off, nor an equivalence proof, nor the scan shift
  through the new flops was run. The top's timing is a risk (above).
* The specification's *Top ingress and dealer* and *Batch boundary* do not
  describe the cap yet. They should, with the rule above, when release 1.2
  is adopted.
* The checker runs in make's top bench only, and release 1.2 has no
  sign-off configuration, so no coverage or mutant draw was run with it.
* How long the cap may hold a beat is not bounded by any check. It rests on
  the tiles issuing every queued edge while the cap is on.
* The estimate at an end beat reached 268, 12 above the cap. The review
  traced it to the estimate's missing beat (section *Threshold of 228*).
* The final revision was not traced. Its degree figures equal the base's.
* The hot run was not measured over the 20 cases. In the top bench's hot run
  of the committed case release 1.2 gave 2,757 (run release12-bench-1), a
  figure without a goal.
* The cap of 256 was taken from the prototypes and not varied here. The
  margin over 20 cases is 18 edges a kcycle, and wider sets of cases were
  not run.

Threshold of 228
----------------

Cause
~~~~~

The review of the cap (*Review of release 1.2's dealer cap*, and
*lamone-gat design review*, D1) found that the estimate of cycle n lacks the
beat dealt in n-5. ``src_level`` shows a beat from the fifth cycle after its
deal, and the dealer's history holds four. A tile at 242 by the estimate
could already hold 256 and still take a beat, so it reached 270. In the
degree run 304 of 2,410 capped beats left a tile above 256 (run
dealer-cap-review-1), and the directed case level_gap failed::

   ERROR level_gap, cycle 75: tile 5 holds 270 edges under a cap of 256

Fix
~~~

The threshold is now the cap less two beats of 14, 228
(``CAP - 2 * SLOTS``). The estimate lacks at most one beat, so a tile at
228 by the estimate holds at most 242, and at most 256 once it takes the
beat being dealt. The comparisons only take another constant, so no logic
is added. This is the review's prototype dealer_cap_threshold228.patch,
adopted into eco/release12/dealer_cap.patch, and the prototype was removed
from runs/. The fifth history entry (runs/dealer_cap_level_delay5.patch)
stays as the measured alternative.

The cap checker's limit follows (``CAP - 2 * SLOTS``). The broken caps
``threshold_high`` and ``threshold_low`` now set 229 and 227, and
``late_estimate`` compares the stale estimate with 228. The review cases
that tested 242 (threshold, consecutive, credits, drain, cap_at_go) test
228, with every level that sat at the old threshold moved down by a beat.
level_gap is unchanged and is no longer a listed miss.

Runs
~~~~

All at commit 7ea8bd4.

* Run dealer-cap-review-2 (``make dealer-cap-review``): 23 passed and the
  listed miss choice_gap (D2) failed, as before. level_gap passes::

     level_gap: beat to 100000 in cycle 45 at estimate 228
     level_gap: beat to 100000 in cycle 50 at estimate 228
     level_gap: tile 5 holds at most 256 edges

  The second beat goes in n+5 on the estimate that lacks the first, which
  is what the second beat of room is for, and the third waits. The probe's
  line of the degree run::

     cap probe: 5123 capped cycles, 3542 tile-cycles with the estimate
     below the held edges (at most 14, 550 not the beat dealt five cycles
     before), ..., after a capped deal 256, at an end beat 251 (estimate
     251), ..., 853 capped beats to a tile above its estimate, 0 leaving it
     above 256

  No capped beat left a tile above 256 in any of the 12 top runs. Every
  broken cap of the review was caught by a case other than choice_gap.
* Run dealer-cap-mutants-2 (``make dealer-cap-mutants``, 811 s): the intact
  cap passes the degree and workload runs, and each of the eight broken
  caps fails both on the cap checker. The two thresholds fail at the new
  value::

     threshold_high degree: fails
     ... beat dealt to tile 2 with estimate 229 (cap on, beat credit 1, ...)
     threshold_low degree: fails
     ... beat waits while tiles 000100 may take it (cap on, estimates 232
     244 228 249 233 244)

* Run rates-release12-2 (``make rates``, 1,312 s with every case of the
  final revision generated afresh): all 240 bench runs pass, and release
  1.2 meets 3,500 in every figure of both revisions on all 20 cases.
* Run release12-bench-2 (``make release12-bench-top``, 241 s): all 12 runs
  of each revision's top bench pass with the cap checker. Every capped beat
  went to a tile at 228 or less, and the largest estimate at an end beat is
  251 (268 with 242). The degree run's checker line::

     dealer cap in gat_top_tb.dut.u_dealer.u_dealer_cap_check: 4 end beats,
     2463 beats dealt under the cap (largest estimate 228), 2180 cycles held
     by the cap, largest estimate at an end beat 251, 803 beats with no cap
     (largest estimate 456)

==================================  ==================  ==================
least and mean (edges a kcycle)     threshold 242       threshold 228
==================================  ==================  ==================
sources of 64 edges                 3,518  3,582        3,514  3,585
sources of 1 to 100 edges           3,525  3,586        3,510  3,579
sources of 7 to 10 edges            3,529  3,575        3,529  3,573
workload, base                      3,629  3,649        3,629  3,648
workload, final                     3,636  3,651        3,625  3,653
largest queue at the end beat       266                 250
largest after a capped beat,        270                 256
degree run
capped beats leaving a tile above   304                 0
256, degree run
==================================  ==================  ==================

The rates are from runs rates-release12-1 and rates-release12-2, and the
degree figures are the same in both revisions. The largest queue at the end
beat, over the 20 cases, is from run trace-review-1, whose prototype of 228
is the same change as the patch. The last two rows are the probe's, in runs
dealer-cap-review-1 and dealer-cap-review-2. Release 1.2 still meets 3,500
in every figure on all 20 cases of both revisions, with a least margin of
10 (sources of 1 to 100 edges) where it was 18. The threshold costs 4 on the
least figure with sources of 64 edges and 15 with sources of 1 to 100, and
the final revision's workload moves by 11 on the least.

Not checked
~~~~~~~~~~~

* ``make trace-degree64-release12`` was not run again, so the drain table of
  attempt 1 is for the threshold of 242.
* Everything listed for attempt 1 that needs a layout of release 1.2
  (synthesis of the top, timing, scan shift, equivalence, sign-off).
