Closure of the base revision
============================

The runs that took the base revision from the top's first whole sign-off
runs (*First clock trees, routes and sign-off runs*) to its closure: the
lockup latches moved into the top's RTL, the tile abstract's pins, the
margins without the latches, the cells added after placement, and the
dealer's rate with sources of 7 to 10 edges. Timing is at SS (0.63 V,
100 C) for setup and FF for hold, on extracted parasitics. "top-check-N"
are sign-off runs of a few checks (``--only``) on the layout named.

Lockup latches in the RTL
-------------------------

Run top-signoff-3's ``equiv`` and ``rtl`` found 24 of 2,712 tile macro
inputs (``u_tile_*/scan_in[3:0]``) fed in the layout through lockup
latches that the stitching step had added after placement, and which the
synthesized netlist and the RTL lacked. Its ``rtl`` check also left 77
registers undecided (``u_counters.bad_q``, ``good_q``, ``u_dealer.history``,
``lower_q`` and ``near_q``), with the note that every difference came
through the 24 latches that had no partner in the RTL.

Fix (commit 62723fe): the top's RTL runs chains 0 to 3 through the tiles
in the floorplan's order, east along the upper row (tiles 0, 1, 2) and
back west along the lower row (5, 4, 3), with a ``DLLx1`` lockup latch in
front of every tile scan input behind the wrapper ``gat_scan_lockup``. The
stitching step now only checks each latch (cell, clock, one tile pin
behind it) and keeps the latches in a strip before their tile; it stitches
the top's own flops into chains 4 to 6. The benches get a model of the
latch beside the clock gate's.

**top-route-8** (the new netlist, the tile views unchanged): 24 latches
checked, flow setup +38.6 ps and hold +12.2 ps after the routed ECO.
**top-check-1** (``--only routing,equiv,rtl,lvs`` on top-route-9, the same
netlist with the first cut of the abstract below):
``equiv`` and ``rtl`` prove every point, the 24 tile scan inputs and all
6,166 registers; the points list of ``rtl`` is empty, so the 77 undecided
registers of top-signoff-3 came from the scan-input difference. ``lvs``
passed. The scan shift simulation of every chain on the routed netlist is
in the whole runs below.

Tile pins in the abstract
-------------------------

Run top-signoff-3's ``routing``: 2,372 end-of-line keep-out faults on M5
where top wires end on tile pins. The M5 rule (LEF58_EOLKEEPOUT 0.025,
extensions 0.048 backward, 0.02425 beside and 0.048 ahead, corners only)
reaches past a wire's end, and the abstract closes the tile's own metal
behind each pin, the pin's own wire included, as obstruction. Dropping
those shapes (top-signoff-2) let the router cross the pins' wires inside
the tile: 39 shorts.

Fix: the abstract's obstruction is cut back around every signal pin on
its layer, over the pin, the keep-out's side extension beside it and its
forward extension past the pin's inner end, each one grid step more
(flow/scripts/abstract_pins.py, run by the view writer). Other nets lie at
least a spacing (0.024 um) from a pin, so the cut takes at most two grid
steps of their obstruction, and the pocket holds no wire with its
spacing. Pin positions, layers and order are unchanged.

* **top-check-1** (top-route-9), the cut at the rule's distances rounded
  up to the grid: 2,372 faults fell to 39, all at a pin's inner end.
* **top-check-2** (top-route-10), one grid step more: still 39, the marker
  moving with the cut. The faults came from the obstruction's own line ends: cutting
  left strips 1 nm high beside the pin (the abstract splits its merged
  obstruction into horizontal strips), whose ends face the pin and have a
  keep-out of their own. Fix: a piece narrower than the rule's width whose
  own keep-out reaches a pin goes too.
* **top-check-3** (top-route-11): ``routing`` passes, no fault. The
  top's ``lvs`` and the merged layout's ``drc`` on this abstract are in
  the whole runs below.

Margins without the latches
---------------------------

With the latches in the top, a path into a borrowing latch reads zero
slack, and the top's sign-off slack and the project's flat timing read 0
and -0.00 ps in run top-signoff-3. ``make flat-timing`` now prints the
worst path between edge-triggered registers apart from the worst paths
into and out of the 24 latches, for the flat design (six tile netlists
with their parasitics) and for the top alone (the tiles as their Liberty
views, as sign-off times them). The figures of the signed-off layouts are
in the whole runs below.

Cells added after placement
---------------------------

The routed tile stands at 68.2% by the specification's definition of
utilization against 62.9% placed. ``make cell-growth-tile`` counts, stage
by stage, the standard cells that the clock tree, repair and hold fixing
add after placement (tile of commit 30a6133's flow, unchanged since; the
report's own folder build/gat_tile/cell_growth.log)::

  stage         cells   area um2   util   tree           repair         hold           resized        removed
  3_place       56530     8592.7  62.9%       0     +0.0     0     +0.0     0     +0.0     0     +0.0     0     +0.0
  4_cts         62948     9211.6  67.5%     677   +131.9  3586   +333.0  4070   +323.2  9130    +10.7  1915   -179.9
  5_1_grt       64031     9308.0  68.2%     677   +131.9  3586   +334.5  5153   +412.9  9129    +16.0  1915   -179.9
  6_final       64031     9308.0  68.2%     677   +131.9  3586   +334.5  5153   +412.9  9129    +16.0  1915   -179.9

Of the 5.3 points: hold buffers 3.0 (5,153 cells, 412.9 um2; by what they
drive, 2,934 lie on scan inputs of flops, 611 in front of the register
files' inputs, which need about 50 ps of hold at every corner, and 1,608
on functional data inputs), the tree 1.0 (677 buffers),
and repair 1.1 net (3,586 remapped and rebuffered cells for 334.5 um2,
against 1,915 cells of 179.9 um2 that they replaced); resizing adds
16 um2. Global routing's repair adds only hold buffers (1,083). The final
revision, at 66% placed in this outline, would reach about 71% routed with
the same growth; the scan inputs' hold buffers are the largest share, and
the first place to look for room.

Whole runs
----------

**base-signoff-1**: ``make signoff`` from a clean checkout of commit
ea74292 (build folder empty, the locked limits beside it), on this machine,
in 1 hour 47 minutes; it rebuilt both levels to GDS, the tile's views
and the top's, and ran each level's whole sign-off, the scan shift
simulations and the project's own checks. One step failed:

* ``signoff-tile``: **SIGNOFF PASS**, 29 checks passed (frozen, antenna,
  rebuilt, levels and faults not applicable); setup +13.1 ps, hold +8.6 ps,
  record 15 of 15 within 2% of runs/signoff.csv. Excerpt:
  runs/signoff_tile.txt. The tile is the layout of tile-signoff-4, rebuilt
  byte for byte.
* ``signoff-top``: SIGNOFF FAIL, 29 checks passed and ``drc`` failed on one
  marker, M3.S.6 (corner-to-corner spacing of 20 nm on M3) at (316.90,
  102.67) um, in the top's cell (excerpt: runs/signoff_top_base1.txt).
  ``routing``, ``lvs``, ``equiv`` and ``rtl`` passed on the cut abstract,
  ``levels`` on the tile's pass, ``record`` 33 of 33. The deck ran on 275
  of the die's 1,372 windows, drawn at random.
* ``scan-shift-tile`` and ``scan-shift-top``: every chain shifts on the
  routed netlists (tile 4 chains of 2,587 to 2,588 flops; top chains 0 to 3
  through the six tiles, 15,522 to 15,528 flops and 6 lockup latches each,
  chains 4 to 6 of 2,927, 2,926 and 297 flops).
* ``project-checks``: all pass (four-state reset, flat timing, clock trees
  351 ps of 480 at the tile and 628 ps of 700 at the top, port budgets,
  IR drop 1.06% per rail for both levels).

The marker: a top M3 wire and its via, which the router had laid inside
tile 4's outline, 0.47 um from its pin edge, where the abstract showed the
tile's own metal as drawn with gaps between; its corner stood 18 nm from
the corner of the tile's own V3 landing. The LEF's rules hold there, the
deck's corner rule does not. Fix (commit 17f030b): the abstract covers M1
to M4 whole, so that the top lays no wire of its own on those layers over a
tile; the tiles' pins are on M5, reached from the spine on M5.

Margins, base-signoff-1, from ``make flat-timing`` (setup at SS, hold at
FF; ps)::

  path                      flat (six tile netlists)   top alone (tile views)
  setup, flop to flop       +11.6  (inside tile 3)     +42.6  (dealer)
  hold, flop to flop        +9.1   (inside tile 3)     +11.9  (crossbar)
  setup, into a latch       +51.9                      +52.0
  setup, out of a latch     +117.8                     +131.9
  hold, into a latch        +38.3                      +26.4
  hold, out of a latch      +476.6                     +488.1

The flat figures take the tile netlists with their own parasitics; the
worst setup path between edge-triggered registers of the whole unit lies
inside a tile (accumulate to round), and the top's own worst is the
dealer's history register (+42.6 ps with the tile views). The lockup
latches hold margin both ways: they no longer borrow.

**top-route-12** (commit 17f030b, the tile abstract with M1 to M4
covered): flow setup +21.1 ps, hold +11.6 ps, no fault; the tile routed
again to the same DEF and netlist byte for byte. **top-signoff-4**
(``make signoff-top SIGNOFF_FLAGS=--record`` on it): 28 checks pass,
``drc`` among them (3 of 3, 275 of 1,372 windows, 4,354 s), ``routing``,
``lvs``, ``equiv``, ``rtl``, ``slack`` (setup +33.8 ps at SS, hold +11.6 ps
at FF); it fails ``levels`` alone: the tile's GDS file was written again
with the reroute, and no tile run has judged that file. Without it the
top's power and IR figures leave out the tiles. Excerpt:
runs/signoff_top.txt. Still to run: the tile's whole run on this GDS, then
the top's, and ``make signoff`` from a clean checkout of this commit.
