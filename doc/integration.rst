lamone-gat integration notes
============================

lamone-gat is the graph-attention aggregation unit of a GNN inference
accelerator, built in ASAP7 for a 1.1 GHz core clock. The unit is one hard
block, ``gat_top``, which holds six hardened tiles (``gat_tile``,
``u_tile_0`` to ``u_tile_5``) and the shared top logic: ingress and dealer,
the 6x6 crossbar, the egress and the AHB-Lite register block. The SoC sees
the 256-bit ingress stream on the west edge, the 128-bit egress stream on
the east edge and the register block on the north edge. Every port and
transfer rule is in *lamone-gat interface*, and the design in *lamone-gat
specification*.

Timing figures below are at SS (0.63 V, 100 C) for setup and at SS and FF
for hold, on extracted parasitics, unless a line says otherwise. Every
measured figure names the run that made it. The runs are described in the
records of runs/ (*First clock trees, routes and sign-off runs*, *Closure of
the base revision*, *Dealer rate with sources of 7 to 10 edges* and *Final
revision*) and in *lamone-gat project checks*.

Revisions
---------

The unit is delivered in two revisions. The base revision is frozen
(*lamone-gat specification*, section *RTL freeze*). The final revision is
the base with relation-aware attention added: each tile holds a table of 16
relation entries, each a BF16 logit bias and a BF16 message gain, and the
4-bit relation field of an edge selects one. The final revision keeps the
base outline, pins, pin order and ports at both levels, so a SoC floorplan
made for the base takes the final views unchanged.

=============================  ===============================  ===============================
item                           base                             final
=============================  ===============================  ===============================
ID register (0x000) at reset   0x47410800, revision field       0x47410801, revision field
                               [7:0] = 0                        [7:0] = 1
edge relation field [13:10]    carried to the destination       selects the tile's relation
                               tile and ignored there, so       entry (bias before LeakyReLU,
                               results do not depend on it      gain on the message only)
REL_TABLE (0x100 to 0x13c)     not mapped, ERROR                16 words, read and write
tile ``cfg_addr`` taken        0 (slope)                        0, and 16 to 31
destination pipeline latency   13 cycles                        13 cycles
views built by                 ``make handoff``                 ``make final-handoff``
views written to               build/handoff/base/              build/final/work/handoff/final/
=============================  ===============================  ===============================

A neutral entry (bias +0, gain 1.0, the reset value) gives weights and
results bit for bit equal to the base revision's, so the final revision
with an untouched table gives the base revision's results.

The base revision is built from the repository as it stands (``make
handoff``, or ``make signoff`` for the whole sign-off run). The final
revision is built by ``make final-TARGET``: make copies the sources into
build/final/tree, applies the RTL, model and bench patch of ``eco/``, and
makes TARGET there with the final variant and its own build folder
(build/final/work). The final layouts start from the base floorplans
(outline, rows, tracks, pins and macro places), so the base must be built
first. The final sign-off configurations freeze the outline, pins, pin
order and ports against the base's routed databases.

The final revision must meet the targets of the base, and a tile
utilization of at least 66% on the placed tile (*Final revision* in runs/):

===========================  ===================  ===================
figure                       base                 final
===========================  ===================  ===================
tile cells, synthesized      52,245               56,371 (+7.9%)
top cells, synthesized       22,956               24,696 (+7.6%)
tile utilization, placed     62.9%                68.7%
tile utilization, routed     68.2%                74.2%
tile setup, sign-off (SS)    +13.1 ps             +3.5 ps
tile hold, sign-off (FF)     +8.6 ps              +8.3 ps
tile static IR drop          0.58%                0.49%
tile power at the workload   93.3 mW              94.2 mW
===========================  ===================  ===================

The figures are run release-signoff-1's (SIGNOFF PASS at each tile); the
placed utilizations come from ``make cell-growth-tile`` and ``make
final-cell-growth-tile``. The table of both levels is runs/revisions.rst.
Where these notes give a figure without saying otherwise, it is the base
revision's.

Sign-off state
~~~~~~~~~~~~~~

These notes describe release 1.1 (section *Release 1.1*) and the changes
of releases 1.2 and 1.3 (sections *Release 1.2* and *Release 1.3*), which
have not been through a release run. Release 1.3's tops give SIGNOFF PASS
in whole runs of their own (eco13-signoff-base and eco13-signoff-final,
runs/release13_top_eco.rst). Run
release-signoff-3, ``make signoff SIGNOFF_FLAGS=--release`` from a clean
checkout of commit 54fdc68, rebuilt release 1.0's layouts, made release
1.1's by the ECO and gave SIGNOFF PASS under the release bars at both
levels of both revisions, with the ECO's equivalence, the scan shift
simulations and every own check passing (runs/release11.rst). For release
1.0: run release-signoff-1, ``make signoff``
from a clean checkout of commit 7a5b77d, built both revisions at both
levels to GDS with their views and gave SIGNOFF PASS at both levels of
both revisions (runs/, *Release 1.0*). Run release-signoff-2, ``make
signoff SIGNOFF_FLAGS=--release`` from a clean checkout of commit
c5b0474, rebuilt them with the same figures and gave SIGNOFF PASS under
the release bars at both levels of both revisions. The scan shift
simulations of both revisions pass, and so does every own check of both
revisions, run at commit 71bdb93 on the build of release-signoff-2 (the
flat timing check there runs in OpenSTA, the timer of sign-off's timing).
The items
that are not signed off stand in the project's pending list and in the
README. The base revision is the one to integrate where relation-aware
attention is not needed, since its models are not approved for this part.

Release 1.1
-----------

Release 1.1 changes the order in which each tile forms its crossbar
requests (*lamone-gat specification*, section *Edge choice*). Nothing at
the unit's ports changes: the registers, the ID register included, the
interfaces, the results and the pipeline latency are release 1.0's. Only
the rate under uniformly random destinations rises (the top bench's degree
run, committed case: 3,494 to 3,523 edges a kcycle with sources of 7 to
10 edges, 3,470 to 3,588 with sources of 1 to 100, 3,518 to 3,590 with
sources of 64, and the workload 3,589 to 3,668). The bench divides a
batch's edges by the cycles from the last result of the batch before to the
batch's first result, with the batches back to back. Software cannot tell
the releases apart.

Both tiles of release 1.1 are release 1.0's routed tiles with 88 cells
added by a functional ECO, and both tops are release 1.0's routed tops,
their DEF byte for byte, with the new tiles merged into their GDS
(runs/release11.rst). For a SoC that integrated release 1.0:

===============================  ==============================================
view                             in release 1.1
===============================  ==============================================
tile LEF abstract                release 1.0's, byte for byte
tile GDS, netlist, parasitics    new (the ECO's cells and wiring)
tile and top timing views        written again; the tile's arcs move by the
                                 clock leaf that took the six new flops
top GDS                          new, with the new tiles merged
top DEF, netlist, parasitics     release 1.0's
scan chains                      chain 2 of each tile six flops longer
                                 (2,593 in the base tile), so the top's
                                 chain 2, which runs through all six tiles,
                                 36 flops longer
===============================  ==============================================

Release 1.1 is built as the variants ``base11`` and ``final11``: ``make
VARIANT=base11 handoff`` and ``make final-handoff FINAL_VARIANT=final11``
write its views under build/handoff/base11/ and the final build folder's
handoff/final11/. Each first rebuilds release 1.0's layouts from release
1.0's RTL (eco/release10) and then runs the ECO on them.

Release 1.2
-----------

Release 1.2 adds the dealer's queue cap (*lamone-gat specification*,
sections *Top ingress and dealer* and *Batch boundary*). While the tiles
issue the batch that is being dealt, a source or edge beat goes only to a
tile whose queued edges, as the dealer estimates them, are at most 228, so
that the queues left at the batch's end beat are shorter and drain sooner.
Nothing at the unit's ports changes, and software cannot tell it from
release 1.1. The rates of the top bench, least over the committed case and
19 other generator seeds of both revisions (runs/rates.rst, run
rates-release12-2):

==============================  ===========  ===========  ===========
figure (edges a kcycle)         release 1.0  release 1.1  release 1.2
==============================  ===========  ===========  ===========
sources of 64 edges             3,442        3,471        3,514
sources of 1 to 100 edges       3,454        3,504        3,510
sources of 7 to 10 edges        3,395        3,510        3,529
workload, base revision         3,560        3,634        3,629
==============================  ===========  ===========  ===========

The RTL of release 1.2 is rtl/ with eco/release12/dealer_cap.patch
applied; make writes the patched copy to build/eco12/VARIANT/rtl. Its tiles
are release 1.1's, unchanged, and its tops are release 1.1's routed tops
with the cap added by a functional ECO (runs/release12_top_eco.rst): 283
cells in the base top and 349 in the final top, no cell of release 1.1
moved or removed, 971 and 836 of them changed in threshold voltage only.
For a SoC that integrated release 1.1:

===============================  ==============================================
view                             in release 1.2
===============================  ==============================================
tile LEF, GDS, netlist, views    release 1.1's, byte for byte
top outline, pins, tile places   release 1.1's
top GDS, DEF, netlist,           new (the ECO's cells and wiring)
parasitics, timing views
scan chains                      the top's chain 5 six flops longer (2,932 in
                                 the base top, 2,935 in the final top)
===============================  ==============================================

Release 1.2 is built as the variants ``base12`` and ``final12``: ``make
VARIANT=base12 handoff`` and ``make final-handoff FINAL_VARIANT=final12``
write its views under build/handoff/base12/ and the final build folder's
handoff/final12/. Each first rebuilds release 1.1's layouts as above and
then runs the top's ECO on them. Its sign-off state is given in the README.

Release 1.3
-----------

Release 1.3 mends two faults of the register block around a fabric reset,
in both revisions. A configuration write that the core side kept during
the tiles' clear was lost when ``hrst_n`` pulsed before the clear ended,
although software had seen STATUS [1] at 0. And the synchronizer output,
which falls asynchronously with the pin, reached the D and enable inputs
of the held word through logic, so that a write whose data phase ended as
the pin fell could load in part and reach the core as a value that
software never wrote. Now only a core reset clears the kept write, and
every flop of the block takes its reset state from the output's
registered copy (*Start-up and after a core reset*; *lamone-gat
interface*, *Where requests meet*). At the bus, a write whose data phase
ends on the first ``hclk`` edge after ``hrst_n`` falls (also on the second
when the block takes the fall an edge late) is now performed as with the
pin high, unless it would have waited; release 1.2 performed no write then.

The RTL of release 1.3 is rtl/ with eco/release12/dealer_cap.patch and
eco/release13/regs_reset.patch applied (regs_reset_final.patch in the
final revision); make writes the patched copy to build/eco13/VARIANT/rtl.
Its tiles are release 1.1's, unchanged, and its tops are release 1.2's
routed tops changed by a functional ECO (runs/release13_top_eco.rst): 18
cells added and 10 removed in the base top, 16 added and 7 removed in the
final top, no other cell of release 1.2 moved or resized. The tile views,
the top's outline, pins and tile places and the scan chains are release
1.2's. Release 1.3 is built as the variants ``base13`` and ``final13``:
``make VARIANT=base13 handoff`` and ``make final-handoff
FINAL_VARIANT=final13`` write its views. Each first rebuilds release 1.2's
layouts and then runs the top's ECO on them.

Clocks
------

===========  ==========  =================  ==========  ==========  ======================
clock        port        period             setup unc.  hold unc.   reaches
===========  ==========  =================  ==========  ==========  ======================
core         ``clk``     909 ps (1.1 GHz)   27 ps       8 ps        tiles and top logic
fabric       ``hclk``    1250 ps (800 MHz)  38 ps       8 ps        register block only
scan shift   both        10 ns each         27 / 38 ps  8 ps        every scan chain
===========  ==========  =================  ==========  ==========  ======================

``clk`` and ``hclk`` are asynchronous. The unit crosses between them only
at the reset pins, the core-bound write handshake and the status
handshake, each through a two-flop synchronizer. The SDC bounds every path
between the clocks by one core period (909 ps, clock latency ignored) and
checks no hold on them. The SoC need not relate the two clocks in any way.

Every cell is derated by 0.95 early and 1.05 late. The register files take
0.90 and 1.10 on their cell delays, because their only view is typical.

Clock tree latencies
~~~~~~~~~~~~~~~~~~~~

Inside each tile a tree of BUFx12, BUFx8 and BUFx4 runs from the tile's
``clk`` pin on M4 to M6. At the top one tree on ``clk`` reaches the top's
registers and the six tiles' clock pins, with buffers in front of each
tile pin so that the tiles' mean register arrival lines up with the top
registers' mean. One tree on ``hclk`` reaches the register block. Both
budgets below run from the level's clock pin to its latest register at
SS, late derate included (*lamone-gat specification*, section *Clock
trees*).

========================  =======  =======================================  ===========================
tree                      budget   measured at SS                           run
========================  =======  =======================================  ===========================
tile ``clk``              480 ps   288.30 to 323.30 ps, mean 305.77 ps,     ``make clock-check-tile``,
                                   latest 350.65 ps, skew 35.00 ps          routed base, 82d292d
tile ``clk`` at FF                 150.27 to 174.77 ps, latest 188.81 ps    same run
tile view's tree                   256.63 to 375.33 ps                      ``make port-budgets``,
                                   (``min_clock_tree_path`` to                82d292d
                                   ``max_clock_tree_path``)
top ``clk``               700 ps   582.23 to 609.32 ps, mean 595.76 ps,     ``make clock-check-top``,
                                   latest 649.42 ps, skew 27.09 ps          routed base, 82d292d
tiles against top mean             tiles' registers 29.25 to 49.80 ps       same run
                                   later (10.17 to 19.87 ps at FF)
top ``hclk``              none     latest 188.68 ps                         same run
========================  =======  =======================================  ===========================

The SoC must balance against the mean clock arrival at the top's
registers, because every port budget of ``gat_top`` counts from it (the
SDC's ``at_mean_arrival``). A SoC register that drives ``in_*`` or takes
``out_*`` must see its clock edge when the unit's registers do, about
596 ps at SS after the edge at the unit's ``clk`` pin (run above). The
same holds on ``hclk`` for the AHB-Lite master, but only the latest
``hclk`` arrival (188.68 ps) is recorded, not its mean. The top's mean at
FF is not recorded either.

Note that these clock figures come from the layout of commit 82d292d. The
layout has been rebuilt since (lockup latches in the RTL and the cut tile
abstract). In run release-signoff-1 (release 1.0) the project's clock
check read the base tile's latest register at 350.65 ps (SS) and 188.81 ps
(FF), within 480 ps, and the base top's at 654.18 ps (SS) and 361.75 ps
(FF), within 700 ps; sign-off's clocks check passed at every level of both
revisions.

Resets
------

===========  ======  ===========================================  ==========================================
pin          clock   clears                                       keeps
===========  ======  ===========================================  ==========================================
``rst_n``    clk     all core logic, each tile's pending and      the register block's registers (SCRATCH,
                     active configuration (SLOPE and, in the      its copies of SLOPE and REL_TABLE) and
                     final revision, the relation table back to   the shadow counters and STATUS [4:2],
                     their reset values), the core counters and   which hold their last values while the
                     the sticky error. A pending core-bound       core is in reset
                     write is dropped.
``hrst_n``   hclk    the register block and its side of both      the core logic, which keeps running with
                     handshakes: SCRATCH, the block's copies of   its configuration, and the core's
                     SLOPE and REL_TABLE, the shadow counters     counters
===========  ======  ===========================================  ==========================================

Both resets are active low. Each asserts asynchronously at its reset
synchronizer (``gat_reset_sync``) and is released on the second clock edge
after the pin rises. Beyond the synchronizer the reset is synchronous
(registered once more for each unit, and through two flops in the top and
three in each tile), so both clocks must run while a reset is asserted.

A reset pin must stay low for at least 16 ``clk`` cycles and 8 ``hclk``
cycles, whichever is longer, which is 14.544 ns at the functional periods
(*lamone-gat specification*, section *Clocks and resets*). The same rule
gives 160 ns with both clocks at the 10 ns shift period. The top
testbench's ``reset_min`` run applies each pin alone and both together at
that length, with the pins falling in each ``hclk`` cycle of a core-bound
handshake, and the four-state check ``xcheck-top`` releases both together
after 14.544 ns from an unknown start. A synchronizer that takes the pin an
edge late is not simulated.

The SDC gives both pins an input delay of 0, a maximum delay of one core
period to their synchronizers and no hold check. The SoC can therefore
drive them from any clock or from none.

After ``rst_n`` rises, each tile clears every row, total and score slot of
its macros (128 ``clk`` cycles) before it takes traffic. STATUS [4] reads 1
during the clear, and ``in_ready`` and ``out_valid`` stay 0 until it ends,
so the load unit is held off by the stream protocol alone. ``in_ready``
rises on the 138th ``clk`` edge after the pin rises, or the 139th when the
synchronizer takes the pin an edge late. What software
must do after each reset is given under *Programming the register block*.

Port budgets
------------

Top
~~~

The budgets are the outside share of each boundary cycle, counted from
the mean clock arrival at the top's registers. The same figure serves as
input delay and as output delay for every port of an interface. Minimum
delays are 0. Every input is driven by ``BUFx2_ASAP7_75t_R`` and every
output drives 8 fF. The scan-shift mode keeps the functional budgets on
the data ports.

==============  ====================================  ======  ===========  ============  ============
interface       ports                                 clock   outside      unit's part   shift mode
==============  ====================================  ======  ===========  ============  ============
ingress         ``in_valid``, ``in_data`` in,         clk     364 ps       518 ps        364 ps
                ``in_ready`` out
egress          ``out_ready`` in, ``out_valid``,      clk     409 ps       473 ps        409 ps
                ``out_data``, ``out_last`` out
AHB-Lite        every ``ahb_*`` port                  hclk    625 ps       587 ps        625 ps
scan, core      ``scan_in[5:0]``, ``scan_out[5:0]``   clk     100 ps                     4,000 ps
scan, fabric    ``scan_in[6]``, ``scan_out[6]``       hclk    100 ps                     4,000 ps
resets, enable  ``rst_n``, ``scan_en`` (clk),         both    0                          0
                ``hrst_n`` (hclk)
==============  ====================================  ======  ===========  ============  ============

The unit's part is the period less the setup uncertainty and the outside
share. In functional mode the scan pins keep only 100 ps outside, because
the chains end in the farthest tile, up to 480 um from the west edge. In
shift mode they get 40% of the 10 ns period, as a tester drives them. Of
``in_data``, 23 reserved bits (bits [15:14] of the six edges of a source
beat, and bits [253:243]) are never read, and of ``ahb_htrans``
only bit 1 is read.

Run top-check-4 passed the sign-off slack check with these budgets (worst
setup +55.1 ps, worst hold +11.9 ps over the whole top). The slack of each
interface on its own is not recorded.

Tile
~~~~

The tile's ports face the spine only and the SoC does not drive them, but
the tile views carry these budgets. Each boundary path has one 909 ps cycle
less the 27 ps setup uncertainty, split as below (*lamone-gat
specification*, section *Tile port budgets*). The driver is ``BUFx2``, the
load 4 fF, minimum delays 0, and shift mode keeps the same figures.

==========================================  ====  ===========  ============
ports                                       dir   top's part   tile's part
==========================================  ====  ===========  ============
every input except ``xbar_grant``           in    600 ps       282 ps
``xbar_grant``                              in    500 ps       382 ps
every output except ``xbar_req_*``          out   600 ps       282 ps
``xbar_req_valid``, ``_dest``, ``_data``    out   632 ps       250 ps
==========================================  ====  ===========  ============

The tile's slow and fast views met every budget in ``make port-budgets``
at 82d292d: worst setup slack 36.97 ps at SS (``xbar_in_valid``) and
148.77 ps at FF, worst hold slack 63.00 ps at SS and 30.93 ps at FF (both
``src_level``).

Pins and layers
---------------

The top is 487.296 um by 271.080 um. Its tiles stand in two rows of three
at a 165.888 um pitch with 10.368 um channels, the upper row (``u_tile_0``
to ``u_tile_2``) in R0 at y = 167.94 um and the lower row (``u_tile_3`` to
``u_tile_5``) mirrored (MX) at y = 0. The spine between the rows runs from
y = 103.14 um to 167.94 um. Top pins are 0.024 um by 0.192 um on M4 and
0.032 um by 0.256 um on M7, at least three routing tracks apart.

===================================  =====  =====  ====================================
ports                                edge   layer  span
===================================  =====  =====  ====================================
``clk``, ``rst_n``, ``scan_*``       west   M4     y = 103.64 to 106.94 um
``in_valid``, ``in_ready``,          west   M4     y = 107.44 to 167.44 um
``in_data``
``out_*``                            east   M4     y = 103.64 to 167.44 um
``hclk``, ``hrst_n``, ``ahb_*``      north  M7     x = 149.70 to 171.70 um, over the
                                                   channel between ``u_tile_0`` and
                                                   ``u_tile_1``, clear of the M7 straps
===================================  =====  =====  ====================================

The tile is 155.520 um by 103.140 um. Every tile port sits on M5 on its
bottom edge, which faces the spine, at least three M5 tracks apart and
clear of the tile's M5 straps. The groups take these shares of the width:

==========================================================  ===========  ======================
ports                                                       share        x in the tile
==========================================================  ===========  ======================
``src_*``                                                   0.020-0.330  3.11 to 51.32 um
``clk``, ``rst_n``, ``cfg_*``                               0.335-0.385  52.10 to 59.88 um
``xbar_*``                                                  0.395-0.765  61.43 to 118.97 um
``batch_go``, ``tile_idle``, ``scan_*``                     0.770-0.800  119.75 to 124.42 um
``res_*``                                                   0.810-0.975  125.97 to 151.63 um
==========================================================  ===========  ======================

Tiles own M1 to M6 and route signals on M2 to M6. Their supply straps end
on M6. The top routes signals on M2 to M7, and only M7 crosses the tiles.
M8 and M9 carry the top's supply mesh and no signal. The unit therefore
uses every layer over its area, and SoC signals are not routed across it.

Power hook-up
-------------

The unit has one supply domain, VDD and VSS. Its supply pins are the M9
straps of the top's mesh.

=======  ==============================================  ================================
level    grid                                            feeds
=======  ==============================================  ================================
tile     M1 and M2 rails, M5 straps 0.12 um at 2.7 um,   every M6 strap is a block pin
         M6 straps 0.288 um at 5.4 um, and over each
         SRAM a grid of M5 straps at 1.35 um on the
         macro's M4 bars
top      rails and M5 to M7 straps in the spine and      M7 straps across each tile drop
         channels, M7 straps 0.544 um at 10.8 um         onto its M6 pins
M8, M9   straps 1.6 um wide, 1.1 um apart, 5.4 um        mesh over the whole die, fed
         pitch per rail                                  from bumps on M9
=======  ==============================================  ================================

The top is fed at the bump plan in ``signoff/gat_top_sources.toml``, which
``scripts/bump_plan.py`` writes from the top's floorplan and the sign-off
configuration reads as its supply points. Each rail has bumps on a square
grid at 40 um, VSS offset from VDD by half a pitch both ways, 84 bumps a
rail. Each pad is centred on the nearest M9 strap of its rail and feeds it
at points 2 um apart along the pad. The pad size is not stated anywhere
yet, so the plan takes 16 um pads. The VSS row at y = 270 um meets the
ends of its straps at the die edge, so its pads feed five points instead
of nine (756 points on VDD, 708 on VSS). The SoC's bumps must match this plan
(at most 45 um apart per rail, finding R12 of *lamone-gat design
review*), or the IR figures below do not hold.

=====  ==============================  ===================================================
rail   y of the bump rows (um)         x of the bump columns, on the M9 straps (um)
=====  ==============================  ===================================================
VDD    10, 50, 90, ... 250             8.1, 51.3, 89.1, 132.3, 170.1, 207.9, 251.1,
                                       288.9, 332.1, 369.9, 407.7, 450.9
VSS    30, 70, 110, ... 270            32.4, 70.2, 108.0, 151.2, 189.0, 232.2, 270.0,
                                       307.8, 351.0, 388.8, 432.0, 469.8
=====  ==============================  ===================================================

The static IR drop limit is 3% a rail, split as 0.7% inside the tile and
2.3% at the top. The two add, because the top feeds the tiles' supply pins.

=========  =======  ============  ============  ==========================
level      limit    VDD           VSS           run
=========  =======  ============  ============  ==========================
tile       0.7%     0.49%         0.58%         tile-signoff-4
top        2.3%     1.85%         1.58%         top-signoff-3
sum        3%       2.34%         2.16%         both runs
=========  =======  ============  ============  ==========================

Power at the workload is 93.3 mW a tile at TT (run tile-signoff-4) and
577.1 mW for the unit (run top-check-4, each tile counted at its own
93.31 mW). Activity comes from a simulation without cell delays, so glitch
power is left out. The project's own IR check (``ir-total``) was last
recorded on the earlier grid of commit 82d292d (45 um bumps, M8 and M9 at 10.8 um), where
it summed 1.37% and 1.55%. It has no recorded run on the current plan. No
IR or power figure of the final revision is measured yet.

Scan
----

Every flop is a scan flop except those of the synchronizers and reset
synchronizers. Chains never mix ``clk`` and ``hclk``. Each tile has four
chains, stitched by location after placement. The top's RTL runs its
chains 0 to 3 through the tiles in floorplan order (0, 1, 2, 5, 4, 3), with
a ``DLLx1`` lockup latch in front of every tile scan input (24 latches, in
``gat_scan_lockup``). Each latch is open while the clock is low, so that a
chain can cross from one tile's tree to the next. The top's scan ports are
``scan_en``, ``scan_in[6:0]`` and ``scan_out[6:0]``, on M4 on the west
edge, and each tile has ``scan_en``, ``scan_in[3:0]`` and
``scan_out[3:0]``. The top's own flops are
stitched into chains 4 and 5 (``clk``) and 6 (``hclk``). Top chain *i*
(0 to 3) is tile chain *i* of all six tiles in turn, so inversions in tile
chains 2 and 3 cancel at the top.

=============  =====  ============  ========  ============
chain          clock  flops         latches   inverting
=============  =====  ============  ========  ============
tile chain 0   clk    2,588                   no
tile chain 1   clk    2,588                   no
tile chain 2   clk    2,587                   yes
tile chain 3   clk    2,587                   yes
top chain 0    clk    15,528        6         no
top chain 1    clk    15,528        6         no
top chain 2    clk    15,522        6         no
top chain 3    clk    15,522        6         no
top chain 4    clk    2,927                   yes
top chain 5    clk    2,926                   no
top chain 6    hclk   297                     yes
=============  =====  ============  ========  ============

These counts come from the chain trace of the scan shift simulation
(``make scan-shift-tile``, ``make scan-shift-top``), on the routed tile of
run base-signoff-1 (commit ea74292, the latches in the RTL). Every chain
shifted its pattern without an error there. The top holds 68,250 scan
flops in all. The counts of chains 4 to 6 can move when the top is
stitched again.

``scan_en`` is the shift enable of every scan flop and the test enable of
every clock gate (``gat_clock_gate``, the kit's ICG), so all gates are open
during shift. It reaches the tiles unregistered. The SoC must hold it at 0
in functional operation. Two modes are constrained:

* ``func`` holds ``scan_en`` at 0 and gives the scan pins a 100 ps outside
  share.
* ``shift`` holds ``scan_en`` at 1, runs both clocks at 10 ns and gives
  the scan pins 4 ns outside. The data ports and the 909 ps crossing bound
  stay as in ``func``, and the reset pins reach only their synchronizers,
  because there is no reset bypass for test.

Not delivered: ATPG patterns and fault coverage, a capture mode with its
own constraints, timing of ``scan_en`` switching between shift and
capture, and a test bypass of the reset synchronizers. Equivalence is
proved with ``scan_en`` at 0 only, and the scan path is checked by the
shift simulation above.

Programming the register block
------------------------------

The register block is an AHB-Lite slave on ``hclk`` with word registers at
byte addresses. Only word transfers are accepted, and any other size or an
unmapped address gives a two-cycle ERROR. *lamone-gat interface*, section
*Register map*, gives every field and reset value.

==============  ============  ====  =================================================
address         name          type  use
==============  ============  ====  =================================================
0x000           ID            RO    0x4741, ``LANES`` (8) and the revision
0x004           SCRATCH       RW    fabric-side scratch
0x008           STATUS        RO    [0] core in reset, [1] core-bound write pending,
                                    [2] sticky error, [3] batch in progress, [4]
                                    tiles clearing
0x010           SLOPE         RW    LeakyReLU slope, BF16 in [15:0], core-bound
0x014           CONTROL       WO    write 1 to [0] to clear the counters and the
                                    sticky error, core-bound
0x020 to 0x030  counters      RO    EDGES, BAD_EDGES, BAD_BEATS, BATCHES, RESULTS
0x100 to 0x13c  REL_TABLE     RW    final revision only, entry *i* at 0x100 + 4i,
                                    bias in [15:0] and gain in [31:16], core-bound
==============  ============  ====  =================================================

Local registers answer with zero wait states. A core-bound write is posted
into a held register and crosses to ``clk`` by a handshake. A further
core-bound write waits with HREADYOUT low while the held register is busy,
at most 12 ``hclk`` cycles while ``clk`` is at least as fast as ``hclk``.
A read of SLOPE or REL_TABLE is answered at once from the block's own copy.
STATUS [4:2] and the counters are shadow copies that the core refreshes at
least once every 24 ``hclk`` cycles.

Start-up and after a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

1. Hold both resets low for the minimum length with both clocks running,
   release them and wait for STATUS [0] to read 0. Until then every
   core-bound access, reads of SLOPE and REL_TABLE included, completes
   with ERROR and is not performed.
2. Write SLOPE, and in the final revision each REL_TABLE entry that is not
   to stay neutral. The core's copies came back at their reset values,
   whatever the block's copies read.
3. Start the ingress stream. ``in_ready`` stays 0 until the tiles' clear
   ends.

During the tiles' clear (STATUS [4] at 1) the core side keeps one
configuration write and sends it to the tiles when they are ready. A fabric
reset does not drop it. At base
a later write replaces the kept one, which serves SLOPE, the only
configuration register. In the final revision a later write is not taken
until the kept one has been sent, so its HREADYOUT stays low until the
clear ends, up to about 100 ``hclk`` cycles after ``rst_n`` rises. Every
word written in that time reaches the tiles in order, unless a fabric reset
drops the one still waiting in the held register (STATUS [1] at 1). Software that must
not stall the bus that long polls STATUS [4] before writing.

Configuration at batch boundaries
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each tile keeps a pending and an active copy of its configuration. A
core-bound write updates the pending copy in all six tiles, and every tile
loads it into the active copy at the unit's batch boundary (``batch_go``),
so every batch runs under one setting in all tiles. Several writes before one boundary
leave the last value of each register, applied together. A write that
completes on the core side in the boundary's cycle applies at the following
boundary. A setting meant for batch *b* is therefore safe when it has been
written, and STATUS [1] has read 0, before the load unit presents batch
*b*'s first source beat. BATCHES counts the boundaries passed.

Relation table (final revision)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Entry *i* at 0x100 + 4i holds a BF16 bias in [15:0] and a BF16 gain in
[31:16], reset 0x3f800000 (bias +0, gain 1.0). The block keeps all 32 bits
and returns its own copy on a read. A write of entry *i* reaches every tile
as ``cfg_addr`` 16 + i with the whole word, and applies at the next
boundary like SLOPE. The bias adds to the logit before LeakyReLU and
saturates like a score, and the gain scales each lane's feature (rounded
to BF16) but not the total (*lamone-gat specification*, sections *Logit*
and *Gain product (final revision)*). In the base revision 0x100 to 0x13c
give ERROR and store nothing, so software can tell the revisions apart by
ID [7:0] or by that ERROR.

Read-back after each reset
~~~~~~~~~~~~~~~~~~~~~~~~~~

* After ``rst_n`` alone, SCRATCH and the block's copies of SLOPE and
  REL_TABLE read what was last written, while the tiles run at the reset
  values until software writes again. The counters and STATUS [4:2] keep
  their last values during the reset, and read the cleared core counters
  once the core is out of reset and the next status refresh has come.
* After ``hrst_n`` alone, SCRATCH reads 0 and the block's copies of SLOPE
  and REL_TABLE read their reset values, while the tiles keep the
  configuration that they had. Software that relies on read-back writes the
  configuration again. The counters read 0 until the next status refresh
  brings the core's counts, which ``hrst_n`` does not clear.
* While ``hrst_n`` is low every transfer completes at once with OKAY, and a
  read from the third ``hclk`` edge after the pin falls returns the reset
  value. A write is not performed, except one whose data phase ends on the
  first ``hclk`` edge after the pin falls (the second when the block takes
  the fall an edge late), which is performed as with the pin high unless it
  would have waited, and the last one whose address phase came on the last
  cycle of the reset or the first ``hclk`` edge after the pin rises, which
  is performed as the block leaves reset. *lamone-gat interface*, section
  *AHB-Lite*, counts the edges.

Hand-off views
--------------

``make handoff`` writes the base revision's views under
build/handoff/base/, and ``make final-handoff`` the final revision's under
the final build folder (build/final/work/handoff/final/). Each builds what
it needs first: the routed layouts to GDS with their routed ECO, and the
timing views, each corner in a session of its own. A MANIFEST beside the
views lists each file with its SHA-256. None of the views is committed.

=================================  =====================================  ============================
view                               tile (``gat_tile/``)                   top (``gat_top/``)
=================================  =====================================  ============================
layout                             ``gat_tile.gds``                       ``gat_top.gds``, with the
                                                                          tiles' GDS merged in
abstract                           ``gat_tile.lef``                       none
timing, per corner                 ``gat_tile_slow.lib``,                 ``gat_top_slow.lib``,
                                   ``_typical.lib``, ``_fast.lib``        ``_typical.lib``,
                                                                          ``_fast.lib``
netlist                            ``gat_tile.v`` (routed)                ``gat_top.v`` (routed)
parasitics                         ``gat_tile.spef``                      ``gat_top.spef``
constraints                        ``gat_tile_func.sdc``,                 ``gat_top_func.sdc``,
                                   ``gat_tile_shift.sdc``                 ``gat_top_shift.sdc``
=================================  =====================================  ============================

The Liberty views are written from the routed level with its extracted
parasitics and the functional SDC without its driver lines, so that no arc
carries the driver's delay. The tile's views state its clock tree as
``min_clock_tree_path`` and ``max_clock_tree_path``. The abstract keeps the
tile's shapes within 1 um of its edge and closes the rest as obstruction,
cut back around every signal pin by the M5 end-of-line keep-out. It stops
at the outline, while the tile's rails on its two long edges and their via
stacks reach past it, by up to 17 nm on M3 and 23 nm on M5. Release 1.3's
top routes clear of them (*Tile edges of release 1.3's top*). The SPEF
is the flow's own extraction.

Note that both SDCs take the reference of their port delays from the
``at_mean_arrival`` procedure of the sign-off installation
(``/opt/signoff/sdc.tcl``). A timer elsewhere needs the same procedure, or
the port delays set against the mean register arrival by hand.

The views of the final revision are not built yet, because its top has no
layout.

Known limitations
-----------------


* The register files are the kit's stand-in macros, six
  ``fakeregfile_128x64`` (partial sums, total, edge queue) and three
  ``fakeregfile_64x64`` (source queue) in each tile, with a typical Liberty
  view only. Every figure that depends on them is an estimate. Timing takes
  that one view at SS and at FF, with 10% derates each way on the macros'
  cell delays. The IR figures take 1.5 mW for each register file. Sign-off
  adds 1.5 mW to the Liberty power (6.06 mW for a tile's nine macros at the
  workload, run tile-signoff-4), and the project's ``ir-total`` counts
  1.5 mW in its place.
* The register files' inputs need about 50 ps of hold at every corner by
  their typical view. In the routed base tile 611 hold buffers stand in
  front of them (``make cell-growth-tile``, the tile of run
  tile-signoff-4). A real memory's hold need may differ.
* The kit has no layout for the register files. Sign-off takes them as
  black boxes with their LEF pins, and the flow lets their cells stay empty
  in the GDS, so real memory layouts must replace these cells before the
  GDS can be used further. The kit has no LVS deck either, so sign-off's
  lvs traces metal and vias to the cells' pins and extracts no device, and
  its drc runs on a sample of windows (36 of 176 at the tile, 275 of 1,372
  at the top in run base-signoff-1).
* The top's GDS reaches past its outline along its lower and upper edges,
  where the tiles' outer rows put their rails, cells and via stacks half
  outside (up to 23 nm on M5, 17 nm on M3 and 22 nm on the gate cut
  layer), and the top's M9 straps reach 9 nm past (release 1.3's base
  top, run edge-repair-1). An abstract of the top
  cut at the outline does not show them, so a SoC's routing beside those
  edges must keep its spacing from the GDS's shapes.
* The unit reaches 3,494 edges a kcycle with sources of 7 to 10 edges,
  against its 3,500 (top testbench ``degree`` run, release-signoff-1),
  while uniformly random destinations reach 3,589 (``workload`` run, the
  same run). The cycles go to crossbar conflicts under random destinations
  and to the tiles' spread at the batch's end. A change of the tile's
  issue order that reaches 3,523 is recorded but not in release 1.0
  (*Dealer rate with sources of 7 to 10 edges*). This item stands in
  ``signoff/pending``.
* See *Sign-off state* for the whole runs of release 1.0.
* The project's flat timing across both levels of the base (OpenSTA,
  commit 71bdb93 on the build of release-signoff-2): flop to flop setup
  +12.6 ps at SS inside a tile and hold +6.4 ps at FF from a tile's
  request register to the crossbar; the top alone with the tile views
  +21.4 ps and +11.6 ps; through the lockup latches at least +48.5 ps
  setup and +31.4 ps hold. For the final revision: flat +5.1 ps setup at
  SS and +8.8 ps hold at FF, both inside a tile; the top alone +12.5 ps
  and +11.0 ps; latches at least +28.6 ps and +34.3 ps. The
  place-and-route tool's timer, which also models inputs of a gate that
  switch together, gives the final revision -16.9 ps flat on a carry
  chain inside a tile; sign-off does not model that effect.
* The tile view's tree midpoint lies 10.21 ps above the tile layout's mean
  arrival at SS (82d292d), and the top's tree brings the tiles' registers
  29 to 50 ps after its own mean at SS, where the budgets assume them lined
  up. Flat timing passed with that offset at 82d292d.
* The final revision's routed tile stands at 74.2% utilization against
  68.2% at base, with +3.5 ps of sign-off setup slack (release-signoff-1).
