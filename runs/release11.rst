Release 1.1: the edge choice as a functional ECO
=================================================

Release 1.0 missed the unit's 3,500 edges a kcycle in two batches of the top
bench's degree run, whose destinations are uniformly random: 3,494 with
sources of 7 to 10 edges and 3,470 with sources of 1 to 100 (pending rows
``bench_dealer_edges_per_kcycle`` and ``bench_mixed_edges_per_kcycle``).
Attempt 3 of *Dealer rate with sources of 7 to 10 edges* met both by
letting the tile's issue stage form the second queued edge ahead of the
head (*lamone-gat specification*, section *Edge choice*). Release 1.1 takes
that change into the RTL of both revisions and into their signed-off tiles
as a functional ECO of release 1.0's routed databases.

The ECO
-------

The change touches the issue stage and the edge queue only: six new flops
(the last two destinations formed), a comparator and the select of the
formed fields, and a third input to entry 0's shift multiplexer. We made it
as a patch on the routed tile rather than a new layout, since the changed
RTL synthesized afresh differs from release 1.0's netlist far beyond the
change: 54,962 cells against 52,254 and an estimate 132 ps short of the
period against 77 (run synth-11), with the exponent and accumulator
arithmetic built differently.

The ECO stage (eco/release11, ``make VARIANT=base11 finish-tile``, and
``final11`` for the final revision) works on release 1.0's routed tile,
which the flow first rebuilds from release 1.0's own RTL (eco/release10):

* The patch (``gat_edge_choice_patch.sv``) is the new logic written against
  the flops it reads, all of them existing registers whose QN carries the
  value inverted. Synthesis maps it alone: 88 cells, 6 of them flops,
  9.9 um2.
* ``eco_plan.py`` finds in release 1.0's netlist the nets that the patch
  takes and the pins that its outputs must drive. Entry 0's flops feed
  their own hold path and the issue stage, entry 1's their own hold path
  and entry 0's shift. Each load pin is given to one side by the registers
  it reaches; a pin that reaches both sides, or neither, stops the plan.
  41 pins move to the patch's outputs, and the scan input of
  ``spare_valid`` moves to the last of the six new scan flops, which join
  its chain ahead of it.
* ``eco_tile.tcl`` adds the cells at seeds (the mean place of the cells on
  their nets), legalizes them with every release 1.0 cell locked, destroys
  the wires of the nets whose pins changed, routes those again from
  incremental global routes and places fill. It repairs timing only where
  the ECO leaves a miss; neither tile needed it. The flow's finishing stage
  then writes the database, netlist, parasitics and GDS.
* The same edits applied to release 1.0's synthesized netlist
  (``eco_plan.py --verilog``) give release 1.1's synthesized netlist, which
  sign-off's equiv check compares with the layout.

The top keeps release 1.0's routed layout. Its GDS is merged again with the
new tile's, and its sign-off reads the new tile's views. The tile's LEF
abstract is byte for byte release 1.0's; its timing views moved by the
clock leaf that took the six flops (slew indices within 0.02 ps).

What the ECO changed
--------------------

From ``eco_record.py``, comparing each tile's DEF with release 1.0's:

===============================  ==================  ==================
figure                           base tile           final tile
===============================  ==================  ==================
instances added                  88                  88
instances removed                0                   0
instances resized                0                   0
instances moved                  0                   0
placement unchanged              100% of 64,040      100% of 68,784
fill cells in the same place     51,299 of 51,405    47,001 of 47,128
nets routed again                56                  63
new nets                         88                  88
layers of the new wiring         M1 to M6            M1 to M6
routed nets unchanged            99.918%             99.914%
wire length unchanged            99.801%             99.793%
ECO stage (4 threads)            about 1 minute      about 1 minute
===============================  ==================  ==================

The stage's own timing on its extraction, over both corners, before and
after: base setup +10.7 ps and hold +9.1 ps, unchanged; final setup +0.8 ps
both times and hold +8.8 ps to +8.7 ps. The sign-off figures at SS and FF
in each mode are in runs/releases.rst.

.. image:: gat_tile_eco11.png

The base tile around the issue stage after the ECO, cells only, the new
cells highlighted (``make VARIANT=base11 eco-picture-tile``). Most stand
within a few microns of their seeds; one of the six flops went 5.1 um from
its seed, the nearest free site once the old cells were locked.

Checks of the ECO
-----------------

* Equivalence (``make VARIANT=base11 eco-equiv-tile``, tools/): the
  routed base tile against release 1.1's RTL, EQUIVALENT in 40 s. With the
  synthesis hints of release 1.0's netlist the checker paired no register
  and gave no answer, so the job runs without them. Release 1.0's routed
  tile against release 1.1's RTL is NOT EQUIVALENT (a difference at
  ``xbar_req_data[144]``), so the check fails on the unchanged layout.
  Release 1.1's synthesized netlist against its RTL: EQUIVALENT in 20 s.
* Scan: the six flops are on chain 2 of each tile (2,587 to 2,593 flops in
  the base tile), and the scan shift simulation passes on the ECO'd
  netlist.
* Sign-off ([frozen] against release 1.0's layout): outline, pins, pin
  order, ports and placement kept at the tiles (no release 1.0 cell moved
  or removed); at the tops the netlist too.

The first whole run of the ECO'd base tile (eco-tile-signoff-1) failed
power, drop and parasitics: the new flops had been created with their
brackets unescaped, so the DEF read ``formed_before[0]`` as a bus bit and
sign-off's extraction named nets that its netlist lacked. The plan now
escapes them as the database keeps every other name. The same run's equiv
check, then made against the changed RTL synthesized afresh, left 15
registers of the exponent unit undecided; it now compares with release
1.1's synthesized netlist above, and sign-off's rtl check, which passed,
compares the layout with the RTL itself.

Sign-off runs
-------------

Whole runs of both tiles and runs of both tops with every check but drc
(``--record``) gave the figures that runs/signoff.csv now holds for
release 1.1. Against release 1.0 (run release-signoff-2):

===================================  ==============  ==============
figure                               base tile       final tile
===================================  ==============  ==============
verdict (eco-tile-signoff-2,         SIGNOFF PASS    SIGNOFF PASS
eco-final-tile-so-1)
setup, func, SS (1.0 to 1.1)         +13.1 to +13.1  +3.5 to +2.8
hold, func, FF (1.0 to 1.1)          +8.6 to +8.6    +8.3 to +8.3
cells placed                         64,031 to       68,775 to
                                     64,119          68,863
cell area (um2)                      9,308.0 to      10,128.8 to
                                     9,318.4         10,139.1
power at the workload (mW)           93.3 to 93.3    94.2 to 94.3
sign-off's [frozen] figures          88 added, 0     88 added, 0
                                     removed, 0      removed, 0
                                     resized, 0      resized, 0
                                     moved, 144      moved, 151
                                     nets rerouted   nets rerouted
===================================  ==============  ==============

The final tile's worst setup path moved by 0.7 ps: the clock leaf that
took the six flops now arrives a little later at the registers beside
them. The tops (eco-top-signoff-2, eco-final-top-signoff-1) passed every
check that ran, setup +33.8 and +18.2 ps and hold +11.6 and +11.2 ps as at
release 1.0, with the unit's power at 577.7 and 584.0 mW. Sign-off's levels
check takes a tile's run only on the same GDS, and the flow's GDS is not the
same byte for byte when it is written again, so the tops' runs were made
after their tiles' runs on the same build.

Release run
-----------

Run release-signoff-3 was ``make signoff SIGNOFF_FLAGS=--release`` from a
clean checkout of commit 54fdc68 with an empty build folder, 05:49 to 08:32
on this machine. It rebuilt release 1.0's layouts of both revisions from
release 1.0's RTL, made release 1.1's by the ECO, and judged them:

=================================  ===========================================
step                               result
=================================  ===========================================
base tile, whole run (--release)   SIGNOFF PASS, 30 checks passed, 27 min
final tile, whole run              SIGNOFF PASS, 29 passed, 28 min
base top, whole run                SIGNOFF PASS, 31 passed, 49 min
final top, whole run               SIGNOFF PASS, 30 passed, 86 min
ECO equivalence, both tiles        EQUIVALENT
scan shift, both revisions         SCAN SHIFT PASS at both levels
own checks, both revisions         every check PASS
=================================  ===========================================

Its figures equal those of the runs above (the record check passed at each
level). Flat timing of release 1.1 (own check, OpenSTA): base +12.6 ps
setup at SS and +6.4 ps hold at FF, final +5.1 ps and +8.8 ps, as at
release 1.0. The tables of release 1.0 against 1.1 at each level and
revision are runs/releases.rst (``make compare-releases``), and base
against final for release 1.1 runs/revisions.rst. Excerpts of the four
whole runs: release3_signoff_tile.txt, release3_signoff_top.txt,
release3_signoff_tile_final.txt and release3_signoff_top_final.txt. The
hand-off views of both revisions (``make VARIANT=base11 handoff``, ``make
final-handoff FINAL_VARIANT=final11``) were written on the working build,
not in this run.

Not run or left open: the rates over nine other seeds miss 3,500 on two
seeds with sources of 64 edges (``degree64_other_seeds``, runs/rates.rst);
at a release sign-off counts mutants by the design's own bench, so the edge
choice checkers of the extra bench do not count there (*lamone-gat project
checks*).
