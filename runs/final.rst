Final revision
==============

The final revision adds relation-aware attention (*lamone-gat
specification*, sections *Logit* and *Gain product*): a 16-entry table of
BF16 logit bias and message gain in each tile, selected by the relation
field of each edge, written through the register block's REL_TABLE. Its
RTL, model, bench and case-generator changes are eco/final.patch, which
``make final-tree`` applies to a copy of the frozen base in build/final/tree;
``make final-TARGET`` makes any target there with ``VARIANT=final``. The
layouts start from the base's databases: each level's floorplan DEF of the
base, cut down to outline, rows, tracks, pins and macros
(eco/floorplan_def.py), is the final level's floorplan, and the base's
scripts place the macros and build the grid as at base (eco/flow).

Synthesis
---------

The project's synthesis of both revisions at SS with the same settings
(the final from the patched copy, the base from the frozen commit):

==================  ===============  ===============  =========
figure              base             final            change
==================  ===============  ===============  =========
tile cells          52,254           56,380           +7.9%
tile area (um2)     9,867.5          10,567.5         +7.1%
tile registers      10,350           11,588           +1,238
tile SLVT share     18.5%            17.1%
top cells           22,839           24,696           +8.1%
==================  ===============  ===============  =========

The tile's configuration block grows from 459 to 2,072 cells (the pending
and active copies of the table), the eight gain units take about 1,440, the
rest is stage registers. The top's growth is the register block's own copy
of the table (512 flops).

Tile layout
-----------

**final tile-route-1** (commit ea74292's patch): the base tile's floorplan
(outline, pins and macros from its DEF, the grid rebuilt by the base's
script), the final netlist placed at 68.7% (specification's definition,
target 66% at least; the floorplan check passes every item), clock tree,
routing and the routed ECO. Routed with no router fault, flow setup
+0.8 ps and hold +8.8 ps after the ECO. Cells added after placement
(``make final-cell-growth-tile``)::

  stage         cells   area um2   util   tree           repair         hold           resized        removed
  3_place       60648     9373.1  68.7%       0     +0.0     0     +0.0     0     +0.0     0     +0.0     0     +0.0
  4_cts         67733    10035.8  73.5%     932   +156.0  2293   +209.8  5463   +434.9  7263     +3.9  1603   -141.9
  6_final       68773    10128.4  74.2%     932   +156.0  2293   +210.2  6627   +529.5  8404    +10.3  1727   -150.7

The routed tile stands at 74.2% against 68.2% at base, in the same
outline, with the same port budgets and constraints.
