lamone-gat project checks
=========================

Sign-off judges each level of lamone-gat on its own: the tile with its
layout, the top with six tiles as macros timed by the tile's views. Some
targets of the design fall between the levels or outside what sign-off
measures. Five short checks of the project's own cover them, run by make from
``scripts/checks.mk``:

=====================  ======================================================
target                 checks
=====================  ======================================================
``xcheck-tile``        no control output of the tile is unknown after reset
``xcheck-top``         the same for the unit, with six tile netlists
``flat-timing``        setup and hold across the hierarchy, flat, SS and FF
``clock-check-tile``   insertion delay and skew of the tile's tree, its
                       utilization and SLVT share
``clock-check-top``    the same for the top, with each tile's arrival
``port-budgets``       the tile's views hold the tile's port budgets
``ir-total``           tile and top static IR drop add up to at most 3%
=====================  ======================================================

Every target prints its figures and ends with a PASS or FAIL line, and exits
non-zero on FAIL. A missing file, a report line that is not understood, a
crash or a time-out is a FAIL. Output goes to ``build/checks/``. ``BAD=1``
runs a target on a damaged input that it must fail (given with each check
below). The checks take the latest results of each level that exist, so they
run from synthesis on. Their bars can be met only on the routed layouts, and
the figures before that are estimates.

Four-state reset check
----------------------

The netlist runs from X in the simulator, four-state, with the kit's cell
models (their timing off) and the project's register-file models. The kit's models
are written for RVT cells. LVT and SLVT cells have the same functions, so
copies of the models renamed to those cells are made in ``build/checks/``.
The netlist is the level's final netlist once routed, else its synthesized
netlist (``XCHECK_TILE_NETLIST`` and ``XCHECK_TOP_NETLIST`` name another).

Both benches apply the resets at the minimum length of *lamone-gat
specification*, section *Clocks and resets*, and then play traffic:

* ``scripts/xcheck/gat_tile_xcheck.sv`` holds ``rst_n`` low for 16 ``clk``
  cycles, waits for ``tile_idle``, then plays a tile case from
  ``tests/cases`` (``random`` by default: three batches with a configuration
  write). It stands in for the dealer with its credits, for the crossbar
  (credits per output, round-robin at its own output, the refusal after a
  loss) and for the egress.
* ``scripts/xcheck/gat_top_xcheck.sv`` holds ``rst_n`` and ``hrst_n`` low
  together for the longer of 16 ``clk`` and 8 ``hclk`` cycles (14.544 ns)
  and releases them between clock edges. It streams the ingress beats of a
  top case (``reset_min`` by default: 143 beats, 300 edges), takes results
  with ``out_ready`` low one cycle in three, and runs AHB-Lite transfers from
  the first ``hclk`` cycle after reset (ID, SCRATCH, SLOPE, then STATUS every
  32 cycles).

From the cycle in which reset ends, every cycle checks these outputs of
*lamone-gat interface*, sections *Top ports* and *Tile ports*, on their own
clock. A field of a transfer counts only while its valid is high.

===========  ==================================================  ===================================
level        always known                                        known while valid
===========  ==================================================  ===================================
tile         ``src_beat_credit``, ``src_score_credit``,          ``xbar_req_dest``,
             ``src_rec_credit``, ``src_level``,                  ``xbar_req_data``
             ``xbar_req_valid``, ``xbar_in_credit``,
             ``res_valid``, ``tile_idle``
top          ``in_ready``, ``out_valid``, ``ahb_hreadyout``,     ``out_last``
             ``ahb_hresp``
===========  ==================================================  ===================================

The check passes when no such output is unknown in any cycle and the case
plays to its end. ``BAD=1`` feeds one control flop (``tile_idle``'s at the
tile, ``u_ingress.ready_q`` at the top) from its own inverted output in a
copy of the netlist, so it never leaves X.

The check applies the resets once, together, from X. The resets alone, in
mid-traffic and from random start states are not tried here.

The specification gives the minimum as the longer of 16 ``clk`` and 8
``hclk`` cycles, 14.544 ns at the functional periods, and the bench applies
that.

Flat timing
-----------

The top's netlist and six copies of the tile's are linked in one design and
timed with the top's functional SDC, one corner a session (SS with the slow
Liberty, FF with the fast). Each tile copy takes the tile's parasitics with
``read_spef -path``. Once a level is routed, its final netlist and extracted
SPEF are used. Before that, the netlist of its latest database is written
and its wires are estimated from the placement, and a level with no layout
comes in as its synthesized netlist without wires. Clocks are propagated
when both levels have a tree.

The report gives setup and hold WNS and TNS, the five worst paths out of
and into a tile for setup and for hold, and the full report of the worst of
each (``build/checks/flat/paths_CORNER.txt``). The check passes when setup
and hold slack are not negative at both corners on extracted parasitics of
both levels. ``BAD=1`` times a copy of the SDC with ``clk`` at 600 ps.

Note that the SDC takes its port budgets from the mean clock arrival over
all registers of the flat design, the tiles' included, while sign-off of the
top counts only the top's. Only the top's ports see the difference; paths
across a tile boundary do not.

Clock tree
----------

The check reads the level's latest database with a built tree (4_cts or
later) with the level's functional SDC and propagated clocks, at SS and at
FF. ``CLOCK_TILE_LAYOUT`` or ``CLOCK_TOP_LAYOUT`` names another database,
such as a trial. Parasitics are the extracted SPEF of a final database, else estimates
from the placement with the flow's wire values.

Each register's arrival is the midpoint of its early and late arrival of the
rising edge. Clock gates are nodes of the tree and are left out, and macros
are listed apart. The report gives the minimum, mean, maximum and latest
arrival and the skew (maximum less minimum). At the top it also gives each
tile's arrival at its clock pin, plus the tile's own tree as its view states
it (midway between its minimum and maximum clock tree path), against the
top's mean.

The insertion budget is read from *lamone-gat specification*, in a section
on clocks: the first sentence there that names insertion, the level (tile or
top) and a figure in ps. The latest register arrival must lie within it.
The specification states no such budget yet, so the check reports the figure
and fails. Utilization and the SLVT share are those of the floorplan check,
run on a DEF of the same database, and must pass there. ``BAD=1`` reads a
copy of the specification with a budget of 1 ps.

Tile port budgets
-----------------

The tile's slow and fast views (``gat_tile_slow.lib``, ``gat_tile_fast.lib``)
are placed in a one-instance wrapper with the tile's port names, and the
tile's functional SDC is read as it stands: the top's driver and load, the
derates, and the port delays of *lamone-gat specification*, section *Tile
port budgets*. The budgets count from the mean arrival at the tile's
registers, which the top's tree lines up with its own, so the tile's clock
pin gets the clock earlier by the tile's own tree. The view states that tree
only by its minimum and maximum clock tree path (taken at a sharp clock edge,
as the wrapper's ideal clock gives the arcs), so the midpoint stands for the
mean. With an ideal clock the timer already moves the pin by the minimum
path on one side of each check and the maximum on the other. The script
sets latencies that make up the difference and reads the path reports back
to see that every side lands on the midpoint.

Every port's setup and hold slack must not be negative at both corners.
Ports without a timing arc in the view may be only the scan ports, which are
timed in shift mode, and the inputs that the tile's sign-off configuration
lists as unread. ``BAD=1`` reads a copy of the SDC with an input budget of
880 ps.

Static IR drop of both levels
-----------------------------

The drops add, because the top feeds the tiles' supply pins. Each level's
latest placed database is analyzed in OpenROAD at the typical corner:

* Cells draw the power that the timer gives at its default switching
  activity, and every register file draws 1.5 mW.
* The tile is fed over its M6 straps, which are its supply pins.
* At the top, each tile draws the total of the tile's own analysis, and the
  grid is fed from bumps on M9. Each rail has its own square grid at 45 um,
  the largest pitch that *lamone-gat design review* allows (finding R12),
  with VSS offset from VDD by half a pitch each way. Each bump centre sits
  on the nearest M9 strap of its rail.
  The bump size is not stated yet, so the check takes a 16 um pad. With 2 um pads the
  top's drop on the placed layout rose from 2.29% to 3.08% on VDD and from
  3.71% to 5.60% on VSS.
* M8 and M9 have no resistance in the platform's values, so they take the
  extraction rules' 8.4e-3 and 8.9e-3.

The worst drop of each rail is read from the analysis' own file of pin
voltages. The check passes when the tile's and the top's worst drops add up
to no more than the sum of the levels' shares in their limits files (0.7%
and 2.3%) on each rail. ``BAD=1`` feeds the top from bumps at four times the
pitch.

First runs
----------

These ran on the synthesized netlists, the placed base layouts of the run
*Trial placement of the tile and the top* (runs/), and the tile's trial
clock tree (``trial/4_cts.odb``). Wires are estimates from the placement,
the views are those of the placed tile, and clocks are ideal except in the
clock check, so every figure is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 18 60 10 8

   * - check
     - figures
     - verdict
     - time
   * - xcheck-tile
     - synthesized and placed netlists: 2530 cycles, none with an unknown
       output
     - PASS
     - 1 s
   * - xcheck-top
     - synthesized and placed netlists: 2186 ``clk`` and 1590 ``hclk``
       cycles, none with an unknown output
     - PASS
     - 2 s
   * - flat-timing
     - SS: setup -42.66 ps (inside a tile), hold 29.57 ps, worst crossing
       -18.42 ps (``res_valid`` into the egress). FF: hold -4.49 ps.
       Estimated parasitics.
     - FAIL
     - 14 s
   * - clock-check-tile
     - trial tree at SS: insertion 292 to 445 ps, mean 318, latest 475,
       skew 153 ps. FF: 147 to 225 ps. No budget stated. Utilization
       66.3%, SLVT 18.7%.
     - FAIL
     - 7 s
   * - clock-check-top
     - no tree at the top yet
     - FAIL
     - 0 s
   * - port-budgets
     - SS: worst setup slack 0.02 ps (``xbar_grant``). FF: worst hold
       slack 3.83 ps (``src_kind``). The views have no tree yet.
     - PASS
     - 2 s
   * - ir-total
     - tile 7.69% on VDD and 8.26% on VSS at 122.8 mW, top 2.29% and
       3.71%, sums 9.98% and 11.97%
     - FAIL
     - 5 s

Every check was also run with ``BAD=1``, and each failed:

* the tile bench saw ``tile_idle`` unknown in every cycle, and the top bench
  ``in_ready``,
* flat timing at 600 ps gave -351.66 ps of setup slack at SS,
* the clock check found 474.72 ps over the 1 ps budget,
* 426 port sides missed an 880 ps input budget,
* the sparse bumps gave sums of 30.64% on VDD and 91.33% on VSS.

A copy of the specification with a 500 ps budget let the clock check of the
trial tree pass, which shows the budget being read.

The routed tile of flow variant r1 (``6_final`` with its extracted SPEF
and views written from it) and the top of the same variant at its clock
tree (``4_cts``) came next. The top's wires are still estimates from the
placement.

.. list-table::
   :header-rows: 1
   :widths: 18 60 10 8

   * - check
     - figures
     - verdict
     - time
   * - xcheck-tile
     - final tile netlist: 2530 cycles, none with an unknown output
     - PASS
     - 2 s
   * - xcheck-top
     - synthesized and placed top with six final tiles: 2186 ``clk`` and
       1590 ``hclk`` cycles, none with an unknown output
     - PASS
     - 3 s
   * - flat-timing
     - SS: setup -168.67 ps on the functional paths from the tiles' last
       scan flops to ``scan_out``, -19.94 ps from the top's lockup latches
       into the tiles, hold -53.22 ps. FF: hold -17.46 ps. Worst hold across
       a boundary 12.98 ps (FF, ``xbar_req_data`` into the spine).
     - FAIL
     - 29 s
   * - clock-check-tile
     - SS: insertion 289 to 424 ps, mean 311, latest 454, skew 135 ps. FF:
       155 to 219 ps, mean 164. No budget stated. Utilization 69.1%, SLVT
       20.8%.
     - FAIL
     - 9 s
   * - clock-check-top
     - tree of ``4_cts`` at SS: ``clk`` 693 to 723 ps, mean 699, skew
       30 ps. Tile clock pins 296 to 317 ps, so the tiles' registers come
       62 to 82 ps before the top's mean (28 to 51 ps at FF). No budget
       stated. SLVT 7.6%.
     - FAIL
     - 7 s
   * - port-budgets
     - tile tree 219.56 to 422.34 ps at SS, midpoint 320.95. SS: worst setup
       slack 0.49 ps (``xbar_grant``), worst hold 63.76 ps. FF: worst hold
       28.62 ps (``res_data``).
     - PASS
     - 2 s
   * - ir-total
     - tile 5.86% on VDD and 5.92% on VSS at 134.8 mW, top 2.71% and
       3.29%, sums 8.57% and 9.20%
     - FAIL
     - 7 s

The clock check of the r1 tile was run with the base targets of the
floorplan check, whose table knows only the base and final revisions.

What these runs leave open:

* In both tile runs the worst drop lies in one spot, near (40.4, 27.8) um,
  where some 290 cells of about 0.1 mW each crowd between two M5 straps.
  The default activity grows along arithmetic there, so the spot waits for
  the workload's activity before it says anything about the grid.
* No run yet had the top routed, so flat timing cannot pass yet.
* The top's tree of r1 does not line the tiles' registers up with its own,
  as the port budgets assume. The tiles come 62 to 82 ps early at SS, about
  the distance from the view's minimum clock tree path to its midpoint.
* The midpoint of the view's tree stood 10.19 ps above the layout's mean at
  SS (320.95 against 310.76 ps) and 5.59 ps at FF. The port-budget check
  therefore takes the tile's clock that much early. It judges inputs' setup
  and outputs' hold that much too strictly, and outputs' setup and inputs'
  hold that much too leniently.
