Review of release 1.2's dealer cap
==================================

The review of the cap (*lamone-gat design review*, *Review of release 1.2's
dealer cap*) ran the directed cases of tests/dealer_cap_review, the top
bench with the cap checker and the estimate probe, and two prototypes of a
fix. The review itself changed nothing in the RTL or in
eco/release12/dealer_cap.patch. The threshold of 228 was adopted into the
patch afterwards (section *Threshold of 228 adopted*).

The estimate misses a beat
--------------------------

Run dealer-cap-review-1 (``make dealer-cap-review`` at commit 493ac9a, 260
s) passed 22 cases and failed the two listed misses::

   ERROR level_gap, cycle 75: tile 5 holds 270 edges under a cap of 256
   FAIL unit level_gap (listed miss D1)
   ERROR choice_gap, cycle 210: source in n+6 dealt to 000001, chosen on
     tile 0's estimate of 100 in n+5, where tile 0 holds 114 and tile 1 110
   FAIL unit choice_gap (listed miss D2)
   dealer cap review: 22 passed, 2 failed

Every broken cap was caught by a case other than those two, and the
target ended with exit 2 because of them.

Cause. A beat dealt in cycle k reaches the tile's ``src_level`` port in
k+5. It passes the dealer's ``src_valid`` register, the tile's input
register, the staging buffer's ``beat_slots`` (counted a cycle late), the
level register and the tile's output register. The dealer's history covers
four cycles (``LEVEL_DELAY``) and ``level_q`` one more register, so the
estimate of cycle n lacks the beat of n-5. The probe now models each
tile's ``src_level`` from the dealer bus, with a bus beat counted from the
fourth cycle and a grant or end entry from the second. That model matched
in all 874,968 tile-cycles of the twelve runs. With the bus beat counted
from the third cycle instead, the degree run mismatched in 3,795 of 66,486
tile-cycles, so the comparison can fail::

   cap probe: cycle 789000 tile 0 src_level 0, expected 6

The probe's closing line of the degree run, on release 1.2 as patched::

   cap probe: 5056 capped cycles, 3527 tile-cycles with the estimate below
   the held edges (at most 15, 517 not the beat dealt five cycles before),
   ..., after a capped deal 270, at an end beat 267 (estimate 268), ...,
   823 capped beats to a tile above its estimate, 304 leaving it above 256

The shortfalls that the beat of five cycles before does not explain are
the rest of a split beat, which the history counts with its first cycle,
and end entries, which it does not count. While the cap is on, a tile can
hold at most 14 edges more than its estimate, so it takes a capped beat at
most at 256 and ends at most at 270.

==========  =======  =========  =========  ========  =======  ========
run         cycles   capped     above 256  largest   largest  largest
            capped   beats      after the  after a   short    at an
                     above the  beat       deal               end beat
                     estimate
==========  =======  =========  =========  ========  =======  ========
degree      5,056    823        304        270       15       267
workload    18,752   2,922      2,006      270       14       260
hot         2,472    334        155        270       14       265
config      3,457    344        182        268       14       261
==========  =======  =========  =========  ========  =======  ========

Prototypes
----------

Two patches applied after the cap: dealer_cap_level_delay5.patch in runs/
(a fifth history entry) and dealer_cap_threshold228.patch (the threshold of
two beats, now in the cap's patch and removed from runs/). Run trace-review-1 (``python3 scripts/degree64_trace.py --seeds
1-20 --variants "" --tests degree,workload --prototype
base-1.2=eco/release12/dealer_cap.patch`` and each prototype, given as the
cap's patch followed by the prototype's in one file, at commit 5707a28,
694 s) measured the three on the 20 cases of ``make rates``. Release 1.2's
figures equal those of run rates-release12-1 on every case.

=============================  ============  ============  ============
least and mean (edges a        release 1.2   fifth entry   threshold
kcycle)                                                    228
=============================  ============  ============  ============
sources of 64 edges            3,518  3,582  3,516  3,576  3,514  3,585
sources of 1 to 100 edges      3,525  3,586  3,504  3,574  3,510  3,579
sources of 7 to 10 edges       3,529  3,575  3,514  3,574  3,529  3,573
workload                       3,629  3,649  3,633  3,649  3,629  3,648
largest queue at the end beat  266           260           250
record copies to the end beat  191           268           194
=============================  ============  ============  ============

Run review-fix-1 (``tests/dealer_cap_review/run.sh all PATCH`` for each
prototype at commit 5707a28) ran the cases and the top bench again. With
the fifth entry all 24 pass, and the degree run's probe gives at most 8
edges short (the rest of a split beat), 45 capped beats above the estimate
and 31 above 256 after the beat, at most 264. With the threshold of 228 the
top bench fails in 8 of 12 runs on the cap checker, whose limit is 242, and
without the checker the directed cases level_gap passes and threshold,
consecutive and credits fail on the value 242 they test. choice_gap fails
with it as before, since the threshold leaves the choice alone.

Threshold of 228 adopted
------------------------

The threshold of 228 is now in eco/release12/dealer_cap.patch, and the cap
checker, the broken caps and the review cases test it (record *Dealer queue
cap of release 1.2*, section *Threshold of 228*). Run dealer-cap-review-2
(``make dealer-cap-review`` at commit 7ea8bd4) passed 23 cases, level_gap
among them, and failed only the listed miss choice_gap::

   level_gap: tile 5 holds at most 256 edges
   pass unit level_gap
   FAIL unit choice_gap (listed miss D2)
   dealer cap review: 23 passed, 1 failed

The probe found no capped beat that left a tile above 256 in the 12 top
runs, and a tile held at most 256 after a capped deal (degree and workload
runs). The estimate is still short by up to 14 edges, 15 in three runs,
since the threshold leaves it as it is. Each broken cap was caught by a case
other than choice_gap:

======================  ==========================================================
patch                   failing cases
======================  ==========================================================
``below_strict``        threshold, consecutive, credits
``cap_yields``          threshold, consecutive, back_to_back, credits_under_cap,
                        cap_at_go, reset, level_gap
``next_batch_capped``   threshold, uneven_end, back_to_back, cap_at_go, reset
``rest_capped``         credits
``stale_estimate``      consecutive
``without_beat``        consecutive
======================  ==========================================================

The target took 378 s and still ends with exit 2 because of choice_gap.
cap_yields is now also caught by level_gap, which counts since it left the
listed misses.

Not checked
-----------

* The scan shift through the six ``below_cap`` flops. The ECO'd top does
  not exist, so ``make VARIANT=base12 scan-shift-top`` was not run.
* The timing of either prototype, and of the cap itself beyond the dealer
  alone of run dealer-synth-1.
* ``make model``. The models read no file that the patch changes, and
  rumur is not installed on this machine.
* The final revision, the hot run over the 20 cases and seeds beyond 20.
