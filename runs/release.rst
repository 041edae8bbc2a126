Release 1.0
===========

Release 1.0 is both revisions of the unit, base and final, at both levels,
built and signed off by one ``make signoff`` from a clean checkout. This
record holds that run, the release runs of the sign-off command, and what
they left open.

The run
-------

**release-signoff-1**: ``make signoff SIGNOFF_FLAGS=--record`` from a clean
checkout of commit 7a5b77d (build folder empty, the locked limits beside
the checkout), on this machine (15 cores, 47 GB), started at 17:16 and
ended at 19:40. It builds the base tile and the final revision's copy,
then the base tile's whole run and the base top beside the final tile and
its whole run, then the base top's whole run, scan shift simulations and
own checks beside the final top, its scan shift simulations, own checks and
whole run (scripts/signoff_all.sh). The two tile runs went side by side,
the two top runs one after the other: of final-signoff-top's 95 minutes,
about 40 were spent waiting for the base top's run.

=========================  ======  =======  ==========================================
step                       result  minutes  what it gave
=========================  ======  =======  ==========================================
finish-tile                pass    3        base tile to GDS (routed ECO included)
abstract-tile              pass    1        base tile LEF and three timing views
final-tree                 pass    5        final copy, patch, cases
final-finish-tile          pass    4        final tile to GDS
final-abstract-tile        pass    1        final tile LEF and views
signoff-tile               pass    25       **SIGNOFF PASS** gat_tile-base, 28 checks
finish-top                 pass    4        base top to GDS
final-signoff-tile         pass    27       **SIGNOFF PASS** gat_tile-final, 28 checks
final-finish-top           pass    5        final top to GDS
final-scan-shift-tile      pass    1        every chain shifts (routed netlist)
final-scan-shift-top       pass    1        every chain shifts (routed netlists)
final-project-checks       FAIL    1        flat timing at SS: setup -16.92 ps
signoff-top                pass    52       **SIGNOFF PASS** gat_top-base, 29 checks
scan-shift-tile            pass    1        every chain shifts (routed netlist)
scan-shift-top             pass    1        every chain shifts (routed netlists)
project-checks             pass    2        every own check passes
final-signoff-top          pass    95       **SIGNOFF PASS** gat_top-final, 29 checks
merge-final-records        pass    1        final rows back into runs/signoff.csv
=========================  ======  =======  ==========================================

Excerpts: runs/signoff_tile.txt, runs/signoff_top.txt,
runs/signoff_tile_final.txt and runs/signoff_top_final.txt. The figures
of all four runs are in runs/signoff.csv (``--record``); the top's now
count the tiles (577.1 mW and 1.85% of static drop at the base top, where
run top-signoff-4 recorded 17.3 mW and 0.36% without them). ``lock`` is
not applicable in the final revision's copy, which has no locked limits
beside it; it passes at both levels of the base.

Sign-off figures
~~~~~~~~~~~~~~~~

=======================  =============  =============  =============  =============
figure                   base tile      final tile     base top       final top
=======================  =============  =============  =============  =============
verdict                  SIGNOFF PASS   SIGNOFF PASS   SIGNOFF PASS   SIGNOFF PASS
setup, SS (func)         +13.1 ps       +3.5 ps        +33.8 ps       +18.2 ps
hold, FF (func)          +8.6 ps        +8.3 ps        +11.6 ps       +11.2 ps
hold, SS (func)          +21.6 ps       +24.7 ps       +39.3 ps       +22.3 ps
synthesized cells        52,245         56,371         22,956         24,841
power at the workload    93.3 mW        94.2 mW        577.1 mW       583.4 mW
static drop, worst net   0.58%          0.49%          1.85%          1.87%
drc (sampled windows)    pass           pass           pass, 3,068 s  pass, 2,918 s
=======================  =============  =============  =============  =============

The tile layouts are those of runs tile-signoff-4 and final tile-route-2:
the same DEF byte for byte as the earlier builds, so the flow repeats
exactly on this machine.

Own checks
~~~~~~~~~~

Base (``project-checks``, all pass): four-state reset at both levels; flat
timing with six tile netlists, setup +11.6 ps at SS (flop to flop, inside
tile 3) and hold +9.1 ps at FF (inside tile 5), the top alone +21.1 ps at
SS (dealer) and +11.6 ps at FF (register block); paths through the 24
lockup latches at least +44.0 ps (setup, SS) and +21.1 ps (hold, FF, top alone);
clock trees 350.7 ps of 480 (tile) and 654.2 ps of 700 (top), latest
register at SS; port budgets at SS and FF; static drop 0.59% (tile) and
0.48% (top), 1.06% per rail of the 3%.

Final (``final-project-checks``): the four-state reset checks pass; **flat
timing fails at SS**: setup -16.92 ps (TNS -62.49 ps) on
``u_round.result[1]`` to ``u_accum.old_value_q[33]`` of lane 2 in tile 3,
while the top alone passes (+7.7 ps, dealer) and the fast corner passes
(hold +8.8 ps inside tile 3, +11.0 ps top alone). Make stops the target at
this first failure, so the final revision's clock, port-budget and IR
checks did not run in release-signoff-1; they were run afterwards on the same build (``make
final-clock-check-tile final-clock-check-top final-port-budgets
final-ir-total``) and pass: clock trees 349.9 ps of 480 (tile) and
655.7 ps of 700 (top), latest register at SS; SLVT 18.2% (tile) and 5.7%
(top); port budgets at SS and FF; static drop 0.58% (tile) and 0.78%
(top), 1.36% per rail of the 3%. The hand-off views of both revisions were
then made from the same build (``make handoff``, ``make final-handoff``,
18 files a revision with their MANIFEST).

The failing path, timed by itself in the same tool with the same tile
netlist and the same extracted SPEF: +49.5 ps with the tile alone under
its own SDC, -16.9 ps flat. The clock paths agree (the flat launch and
capture arrivals sit 319.2 ps later, reconvergence pessimism included),
and the cells' table delays agree, yet the data path is 66 ps longer flat,
about 10 ps a stage from its fourteenth cell on. It stays -16.9 ps with the
top's SPEF left out and with the tile SPEF read for tile 3 alone, so top
wiring and the copies of the tile are not the cause; both SDCs set the same
derates. The cause was not established in that session (it is in
*Release runs and the flat timing check* below: a switching model of the
place-and-route tool's timer that sign-off does not use). The sign-off
command's tile run, which times the tile alone on its own extraction,
passes at +3.5 ps, and its top runs time the tiles by their views. The
miss was listed in signoff/pending (``final_flat_setup``) until the check
moved to OpenSTA.

Release runs and the flat timing check
--------------------------------------

**release-signoff-2**: ``make signoff SIGNOFF_FLAGS=--release`` from a
clean checkout of commit c5b0474 (build folder empty, the locked limits
beside the checkout), on the same machine, started at 21:20 and ended at
23:46. Each of the four whole runs is a release run (``signoff run
--release``, the release bars, under which an open item fails). Commit
c5b0474 differs from 7a5b77d only in records, documents, the pending list
and the make signoff script (each step made with ``-k``).

=========================  ======  =======  ==========================================
step                       result  minutes  what it gave
=========================  ======  =======  ==========================================
finish-tile                pass    3        base tile to GDS
abstract-tile              pass    1        base tile LEF and three timing views
final-tree                 pass    5        final copy, patch, cases
final-finish-tile          pass    4        final tile to GDS
final-abstract-tile        pass    1        final tile LEF and views
signoff-tile               pass    24       **SIGNOFF PASS** gat_tile-base, 29 checks, release
finish-top                 pass    3        base top to GDS
final-signoff-tile         pass    26       **SIGNOFF PASS** gat_tile-final, 29 checks, release
final-finish-top           pass    4        final top to GDS
final-scan-shift-tile      pass    1        every chain shifts (routed netlist)
final-scan-shift-top       pass    1        every chain shifts (routed netlists)
final-project-checks       FAIL    2        flat timing at SS -16.92 ps (as in
                                            release-signoff-1); static drop: no
                                            power yet (see below)
signoff-top                pass    48       **SIGNOFF PASS** gat_top-base, 30 checks, release
scan-shift-tile            pass    1        every chain shifts (routed netlist)
scan-shift-top             pass    1        every chain shifts (routed netlists)
project-checks             pass    2        every own check passes
final-signoff-top          pass    87       **SIGNOFF PASS** gat_top-final, 30 checks, release
=========================  ======  =======  ==========================================

Every figure of the four runs equals release-signoff-1's (setup, hold,
power and cell counts to the digits that the runs print; the ``record``
check passes against runs/signoff.csv), so the flow repeated exactly from
an empty build. Under the release bars the base top runs 30 checks (lock,
levels and drc among them; drc 2,841 s), the final top 30 (frozen, levels,
drc 2,641 s; lock is not applicable in the final revision's copy, which
has no locked limits beside it). Excerpts: runs/release2_signoff_tile.txt,
release2_signoff_top.txt, release2_signoff_tile_final.txt and
release2_signoff_top_final.txt. The layout pictures of release-signoff-1
stand for these layouts, whose figures are the same.

With ``-k`` the final revision's own checks ran past the failing flat
timing and showed that the static drop check ran before the final top's
whole run, whose power it reads; make signoff now runs the final's own
checks after that run (commit 133aa00).

*Cause of the final revision's flat miss.* Timed on the build of this run
with OpenSTA (``sta``, the timer that sign-off's timing runs), the flat
final design gives the failing path +49.96 ps and the worst setup slack
+5.08 ps, where the place-and-route tool gave -16.92 ps. The tool's report
of the path has the same input slews, loads and table delays, but each
AO21 stage of a carry chain, whose A2 inputs all carry one net that also
reaches their B inputs through the chain, takes about 11 ps more flat than
alone: the tool times such inputs as switching together, a delay that
OpenSTA and sign-off do not model, and that grows in the flat design,
whose wider arrival windows (the derates also act on the top's part of the
clock path) overlap more. With that delay turned off the tool gives
+49.82 ps on the path and +5.03 ps worst (tools/README.rst, *Flat
timing*, with the excerpt of both timers' reports). The flat timing check
now runs in OpenSTA (commit 71bdb93), and ``final_flat_setup`` left the
pending list.

*Own checks at commit 71bdb93 on the build of release-signoff-2.* ``make
-k final-project-checks`` (in the checkout of the run, updated to
71bdb93; the final copy was renewed, no layout was rebuilt) and the base
revision's flat timing check (``make flat-timing`` on the same build):

==============================  ===============================  ===============================
own check                       base                             final
==============================  ===============================  ===============================
four-state reset, tile and top  pass (run at c5b0474)             pass
flat, SS                        setup +12.62 ps (in tile 1),     setup +5.08 ps (in tile 4),
                                hold +22.57 ps                   hold +23.99 ps
flat, FF                        hold +6.42 ps (tile 2 to the     hold +8.76 ps (in tile 3)
                                crossbar), setup +204.05 ps
top alone (tile views), SS      setup +21.42 ps (dealer)         setup +12.54 ps (dealer)
top alone, FF                   hold +11.55 ps (register block)  hold +11.03 ps (dealer)
24 lockup latches, worst        setup +48.49 ps (SS), hold       setup +28.58 ps (SS), hold
                                +31.38 ps (FF), top alone        +34.32 ps (FF), top alone
clock trees, SLVT, port         pass (release-signoff-2,         pass: 349.9 / 480 ps,
budgets                         c5b0474)                         655.7 / 700 ps; SLVT 18.2%
                                                                 and 5.7%
static drop, sum per rail       1.06% (release-signoff-2)        1.36% VDD, 1.03% VSS, of 3%
==============================  ===============================  ===============================

The flat check was also run on a damaged input (``BAD=1``, a 600 ps
clock, on the base's build) and fails at both corners, flat and top alone
(setup -296.38 ps flat at SS).

Release runs by hand, after release-signoff-1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Before release-signoff-2, each release run was started by hand on the
build of release-signoff-1, with its own output folder, beside the make
run:

=============  ================================================================
level          result
=============  ================================================================
base tile      **SIGNOFF PASS**, 29 checks, record 15 of 15 (the dealer row is
               the project's own and opens no check)
final tile     **SIGNOFF PASS**, 29 checks, record 16 of 16
base top       first start (18:43) ended by the kernel's out-of-memory killer beside
               the final top's run and the final tile's release run; started
               again at 19:14 beside no other top run: at 20:28 every check
               but drc had passed (28, mutants, bench and record among
               them) and drc was still running; no verdict is recorded
final top      not run: a top's release run takes about an hour, and two top
               runs do not fit side by side in this machine's memory
=============  ================================================================

Attempts that did not finish
----------------------------

* Commit a00fc7a: stopped by hand in its first phase. The pending list
  still held the top's ``levels`` row, and the sign-off command fails a
  run in which nothing fails under a listed row; with both tile GDS files
  judged in the same build, ``levels`` would pass. The row went (commit
  3bbc37e).
* Commit 3bbc37e: its tile runs passed (base and final, SIGNOFF PASS), and
  its base top's run was ended by the kernel's out-of-memory killer: the
  two top runs went side by side then, with a release run of the tile
  beside them (45 of 47 GB in use). The run was stopped by hand, the top
  runs were put one at a time and the tile runs side by side (commit
  7a5b77d), and the release runs were started with the highest
  out-of-memory score, so that the kernel ends them first.
