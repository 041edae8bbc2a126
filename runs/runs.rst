Runs
====

Each row is one run that decided something. Timing is at the slow corner at
909 ps with ideal clocks unless the stage says otherwise. Overflow and DRC
count are empty where the run stopped before global or detailed routing.

====================  =====  ==========  ==========  =========  ========  ======  ==========  =========================
run                   level  stage       WNS (ps)    TNS (ps)   hold      ovfl.   DRC         area (um2)
====================  =====  ==========  ==========  =========  ========  ======  ==========  =========================
unit trial, exp       unit   placed      +73         0          +16..34                       synthesis rec.
unit trial, lanes     unit   placed      +53         0          +16..34                       synthesis rec.
unit trial, accum     unit   placed      +62         0          +16..34                       synthesis rec.
unit trial, round     unit   placed      +54         0          +16..34                       synthesis rec.
first synthesis       tile   synthesis   -30 (est.)                                           9,884
first synthesis       top    synthesis   +2 (est.)                                            2,491 (no tiles)
placement, b41a1f9    tile   placed      -42.66      -3,803.8   +18.9                         8,565 cells
placement, first      top    placed      -69.64      -1,147.0
placement, b41a1f9    top    placed      -18.73      -25.5      +30.4
tile-cts-1            tile   clock tree  -58.3       -141.9     +6.2                          trial
tile-route-1          tile   routed      -53.3 (gr)             +8.0      16      331         trial
tile-route-2          tile   routed      -2.9        -17.5      +7.4      2       0           11,584, 72%
top-route-1           top    global rt.                                   --      --          no pin access
top-route-2           top    global rt.                                   2,946               register block in channel
top-route-3           top    global rt.                                   13,076              spine 50.22 um
top-route-4           top    global rt.                                   fail                14,531 buffers
top-route-5           top    routed      -20.3       -63.8      +3.7      0       0
top-route-6           top    routed      -74.7       -221.5     +10.3     0       0           scan ports
tile-signoff-2        tile   routed      -5.3 (so)              +9.9      0       0           t2 variant
tile-signoff-3        tile   routed      +10.7       0          +9.1      0       0           30a6133
top-route-7           top    routed      -0.0        0          +9.2      0       0           30a6133
tile-signoff-4        tile   sign-off    +13.1 (so)  0          +8.6      0       0           42cf802, PASS
top-signoff-1         top    sign-off    pass (so)              pass      0       2,352 EOL   82d292d, FAIL
top-signoff-2         top    sign-off                                     0       39 shorts   stopped
top-signoff-3         top    sign-off    pass (so)              +8.7 FF   0       2,372 EOL   4049ad8
dealer attempt 1      top    bench       3,237 e/kc                                           queue cap, dropped
dealer attempt 2      top    bench       3,546 e/kc                                           favoured tile, not taken
top-route-8           top    routed      +38.6       0          +12.2     0       0           62723fe, latches in RTL
top-check-1           top    sign-off                                     0       39 EOL      equiv, rtl, lvs pass
top-check-2           top    sign-off                                     0       39 EOL      abstract cut +1 grid
top-check-3           top    sign-off                                     0       0           f2df8e4, routing pass
top-check-4           top    sign-off    +55.1 (so)  0          +11.9     0                   4d80127, 27 pass
final tile-route-1    tile   routed      +0.8        0          +8.8      0       0           ea74292, 68.7% placed
final top-route-1     top    routed      +55.1       0          +13.3     0       0           ea74292
base-signoff-1        both   sign-off    +13.1 (so)  0          +8.6      0       1 M3 (top)  ea74292, tile PASS
final tile-route-2    tile   routed      +0.8        0          +8.8      0       0           517c208, scan_en slew
final top-route-2     top    routed      +41.2       0          +7.7      0       0           ca68ee9
final-tile-signoff-2  tile   sign-off    +3.5 (so)   0          +8.3      0       0           6682526, PASS
final-top-signoff-1   top    sign-off    pass (so)              pass      0       1 M2        6682526, FAIL
top-route-12          top    routed      +21.1       0          +11.6     0       0           17f030b, M1-M4 covered
top-signoff-4         top    sign-off    +33.8 (so)  0          +11.6     0       0           17f030b, levels only
final-top-signoff-2   top    sign-off    +18.1 (so)  0          +11.2     0       0           aba9cb0, levels only
release-1, base tile  tile   sign-off    +13.1 (so)  0          +8.6      0       0           7a5b77d, SIGNOFF PASS
release-1, base top   top    sign-off    +33.8 (so)  0          +11.6     0       0           7a5b77d, SIGNOFF PASS
release-1, fin. tile  tile   sign-off    +3.5 (so)   0          +8.3      0       0           7a5b77d, SIGNOFF PASS
release-1, fin. top   top    sign-off    +18.2 (so)  0          +11.2     0       0           7a5b77d, SIGNOFF PASS
release-2, base tile  tile   sign-off    +13.1 (so)  0          +8.6      0       0           c5b0474, PASS, release
release-2, base top   top    sign-off    +33.8 (so)  0          +11.6     0       0           c5b0474, PASS, release
release-2, fin. tile  tile   sign-off    +3.5 (so)   0          +8.3      0       0           c5b0474, PASS, release
release-2, fin. top   top    sign-off    +18.2 (so)  0          +11.2     0       0           c5b0474, PASS, release
synth-11              tile   synthesis   -132 (est)                                           54,962 cells, 1.1 afresh
eco-tile-1            tile   routed ECO  +10.7       0          +9.1      0       0           36b8868, base, 88 added
eco-final-tile-1      tile   routed ECO  +0.8        0          +8.7      0       0           36b8868, final, 88 added
eco-tile-signoff-1    tile   sign-off    +13.1 (so)  0          +8.6      0       0           36b8868, FAIL (4 checks)
eco-tile-signoff-2    tile   sign-off    +13.1 (so)  0          +8.6      0       0           b4d00aa, PASS, recorded
eco-final-tile-so-1   tile   sign-off    +2.8 (so)   0          +8.3      0       0           b4d00aa, PASS, recorded
eco-top-signoff-1     top    sign-off    +33.8 (so)  0          +11.6     0       no drc      b4d00aa, FAIL (2 checks)
release-3, base tile  tile   sign-off    +13.1 (so)  0          +8.6      0       0           54fdc68, PASS, release
release-3, base top   top    sign-off    +33.8 (so)  0          +11.6     0       0           54fdc68, PASS, release
release-3, fin. tile  tile   sign-off    +2.8 (so)   0          +8.3      0       0           54fdc68, PASS, release
release-3, fin. top   top    sign-off    +18.1 (so)  0          +11.2     0       0           54fdc68, PASS, release
eco-top-signoff-3     top    sign-off    +33.8 (so)  0          +11.6     0       0           dbebb46, PASS, load
release-4, base tile  tile   sign-off    +13.1 (so)  0          +8.6      0       0           064b8fa, PASS, release
release-4, base top   top    sign-off    +33.8 (so)  0          +11.6     0       0           064b8fa, PASS, release
release-4, fin. tile  tile   sign-off    +2.8 (so)   0          +8.3      0       0           064b8fa, PASS, release
release-4, fin. top   top    sign-off    +18.1 (so)  0          +11.2     0       0           064b8fa, PASS, release
trace-degree64-1      top    bench       3,471 e/kc                                           5364e51, probe, 20 cases
trace-prototypes-1    top    bench       3,557 e/kc                                           favored tile, prototype
trace-prototypes-1    top    bench       3,522 e/kc                                           cap 256, prototype
dealer-synth-1        top    synthesis   -53 (est)                                            dealer alone, 1.2, 696 reg.
rates-release12-1     top    bench       3,518 e/kc                                           26e9d25, 1.2, 20 cases
trace-release12-1     top    bench       3,518 e/kc                                           f8beb51, 1.2, probe
release12-bench-1     top    bench       24 pass                                              26e9d25, 1.2, cap checker
dealer-cap-review-1   top    bench       22/24 pass                                           493ac9a, 1.2, D1 D2 listed
trace-review-1        top    bench       3,504 e/kc                                           5707a28, D1 fix prototypes
review-fix-1          top    bench       24 pass                                              5707a28, fifth entry
rates-release12-2     top    bench       3,514 e/kc                                           7ea8bd4, 1.2 at 228, 20 cases
dealer-cap-review-2   top    bench       23/24 pass                                           7ea8bd4, 228, D2 listed
release12-bench-2     top    bench       24 pass                                              7ea8bd4, 228, cap checker
top-eco12-base-1      top    routed ECO  -497.3      -2,646.3   +30.8     0       0           391 cells, seeds on spine
top-eco12-base-2      top    routed ECO  -58.3       -1,305.2   +30.8     0       0           seeds held to dealer
top-eco12-base-3      top    routed ECO  -85.6       -10,200.5  +30.8     0       0           measured arrivals, dropped
top-eco12-base-4      top    routed ECO  +0.9        0          +30.7     0       0           018c70a, 264 cells
top-eco12-base-6      top    routed ECO  +3.0        0          +9.9 FF   0       0           ecccb40, 283 cells, 228
top-eco12-final-2     top    routed ECO  +6.0        0          +7.2 FF   0       0           ecccb40, two rounds, 242
top-eco12-final-3     top    routed ECO  +5.2        0          +7.4 FF   0       0           ecccb40, 349 cells, 228
eco12-partial-base    top    sign-off    +7.8 (so)              +11.6                         878425c, 3 checks pass
eco12-partial-final   top    sign-off    +16.7 (so)             +7.3                          878425c, 3 checks pass
eco12-signoff-base    top    sign-off    +7.8 (so)   0          +11.6     0       0           4816c07, PASS, 1.2 base
eco12-signoff-final   top    sign-off    +16.7 (so)  0          +7.3      0       0           4816c07, PASS, 1.2 final
fn13-base             top    function                                                         5faf1f4, 5 checks pass
top-eco13-base-1      top    routed ECO  +3.0        0          +9.9 FF   0       0           23ca1fc, 16 added, 10 gone
top-eco13-final-1     top    routed ECO  +5.2        0          +7.4 FF   0       0           23ca1fc, 13 added, 7 gone
top-eco13-base-2      top    routed ECO  +3.0        0          +9.9 FF   0       0           8912d82, 18 added, 10 gone
top-eco13-final-2     top    routed ECO  +6.4        0          +11.1 FF  0       0           8912d82, 16 added, 7 gone
eco13-signoff-base    top    sign-off    +7.6 (so)   0          +11.6     0       0           93823c4, PASS, 1.3 base
eco13-signoff-final   top    sign-off    +20.8 (so)  0          +11.2     0       0           93823c4, PASS, 1.3 final
dealer-mutants-1      top    bench       1/1 caught                                           8d64de9, need_record
metal-gaps-1          top    GDS check                                            4 M3 gaps   b13edcd, 1.3 base, own check
edge-repair-base-1    top    routed ECO  -0.4        -0.8       +10.0 FF  0       0           870654e, 2 nets again
edge-repair-final-1   top    routed ECO  +5.7        0          +11.1 FF  0       0           870654e, 2 nets again
edges-signoff-base    top    sign-off    +7.6 (so)   0          +11.6     0       0           870654e, PASS, 1.3 base
edges-signoff-final   top    sign-off    +20.8 (so)  0          +11.2     0       0           870654e, PASS, 1.3 final
ci-local-1            all    CI          38 pass                                              870654e, 57 minutes
====================  =====  ==========  ==========  =========  ========  ======  ==========  =========================

Routed rows give the flow's figures after the routed ECO, on its own
extraction, except where "(so)" marks the sign-off command's and "(gr)"
global-route estimates. Overflow counts tracks at the end of global routing.

The records beside this table are *First synthesis of the tile and the
top*, *Trial placement of the tile and the top*, *First clock trees, routes
and sign-off runs*, *Dealer rate with sources of 7 to 10 edges*, *Closure
of the base revision*, *Final revision* and *Release 1.0* (release-1 is
run release-signoff-1, release-2 is run release-signoff-2 and release-3 run release-signoff-3, whose four
whole runs are release runs), with the pictures gat_tile_routed.png,
gat_top_routed.png, gat_tile_final_routed.png and gat_top_final_routed.png
of the routed layouts of both revisions (run release-signoff-1, commit
7a5b77d), and the excerpts signoff_tile.txt, signoff_top.txt,
signoff_tile_final.txt and signoff_top_final.txt of its whole sign-off
runs; release2_signoff_tile.txt, release2_signoff_top.txt,
release2_signoff_tile_final.txt and release2_signoff_top_final.txt are
those of release-signoff-2. Release 1.1's runs (eco-*) are recorded in *Release 1.1: the edge
choice as a functional ECO* (release11.rst), with the picture
gat_tile_eco11.png of the base tile's new cells. eco-top-signoff-3 is the
base top's whole run that the ECO proof was repeated beside (*Release
1.1's ECO proof on every run*, eco_equiv.rst). The trace runs give the
least degree64 figure over 20 cases and are recorded in *Sources of 64
edges below 3,500 on two cases*. The runs of release 1.2 (the four rows
from dealer-synth-1, and the broken caps of runs dealer-cap-mutants-1 and
dealer-cap-alone-1) are recorded in *Dealer queue cap of release 1.2*. Release 1.2's top (top-eco12-*,
eco12-*) is recorded in *Release 1.2's top: the dealer cap as a functional
ECO* (release12_top_eco.rst), with the picture gat_top_eco12.png of the
base top's new cells. Release 1.3's top (top-eco13-*, eco13-*, and
fn13-base, sign-off's function checks on release 1.3's base RTL) is
recorded in *Release 1.3's top: the register block's resets as a
functional ECO* (release13_top_eco.rst), with the picture gat_top_eco13.png,
and its tests in *Fabric reset tests of the register block*. The
three rows after them are the cap's review, recorded in *Review of release
1.2's dealer cap* (dealer_cap_review.rst). The last three rows are release
1.2 with the threshold of 228, recorded in *Dealer queue cap of release
1.2*, section *Threshold of 228*, with run dealer-cap-mutants-2.

dealer-mutants-1 is the dealer fault test, recorded in *lamone-gat project
checks*, section *Dealer faults*. The rows from metal-gaps-1 to
edges-signoff-final are the repair at the tiles' edges in release 1.3's
tops, recorded in *Tile edges of release 1.3's top*
(release13_tile_edges.rst), with the picture gat_top_edge13.png and the
excerpts release13_edges_signoff_top.txt and
release13_edges_signoff_top_final.txt; metal-gaps-1 counts the project's
metal gap check's markers before the repair (none after it), and the two
edge-repair rows give the flow's figures extracted with the fill in
place, the same before and after the stage. ci-local-1 is ``.ci/run``
from a clean checkout with an empty HOME.

release-4 is run release-signoff-4, ``make signoff SIGNOFF_FLAGS=--release``
from a clean checkout of 064b8fa (release 1.1), which ended with no failed
step; its ECO proofs are recorded in *Release 1.1's ECO proof on every
run*, section *In a whole sign-off run*.

eco12-signoff-base and eco12-signoff-final are whole sign-off runs of release
1.2's two ECO'd tops on copies of release-signoff-4's databases, recorded in
*Release 1.2's top: the dealer cap as a functional ECO*, section *Sign-off*
(excerpts in release12_signoff_top.txt and release12_signoff_top_final.txt).
