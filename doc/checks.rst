lamone-gat project checks
=========================

Sign-off judges each level of lamone-gat on its own: the tile with its
layout, the top with six tiles as macros timed by the tile's views. Some
targets of the design fall between the levels or outside what sign-off
measures. Six short checks of the project's own cover them, run by make from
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
``metal-gaps-tile``    no two shapes on M1 to M3 closer than 18 nm, over the
                       tile's whole GDS
``metal-gaps-top``     the same over the top's whole GDS, tiles included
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
latest placed database is analyzed by the router's power-grid analysis at
the typical corner. Sheet resistances are those that the database holds,
the platform's values, and M8 and M9 take the extraction rules' values
(0.336 and 0.356 ohm a square).

Power comes from the workload:

* Every cell draws the total that sign-off's power run of its level gives
  it, read from that run's ``power/instances.tsv``. ``IR_TILE_POWER`` and
  ``IR_TOP_POWER`` name the files, by default those of the whole sign-off
  runs in ``build/signoff/gat_tile-VARIANT/`` and
  ``build/signoff/gat_top-VARIANT/``. A missing file fails the check, and
  so does a placed cell without a row or a row without a placed cell, which
  keeps out a run of another layout.
* Every register file draws 1.5 mW, the figure that the specification takes
  for static drop, in place of its Liberty power.
* At the top, each tile draws the total of the tile's own analysis.
* ``IR_DEFAULT_ACTIVITY=1`` takes the timer's default switching activity
  in place of the power runs. Each level's report and the verdict line then
  say so.

Note that sign-off adds its 1.5 mW to each register file's Liberty power
(6.06 mW in the tile's workload run). Its tile therefore draws 93.31 mW where
this check's draws 38.78 mW, and each tile at sign-off's top draws the same
93.31 mW.

The tile is fed over its M6 straps, which are its supply pins. The top is
fed at the bump plan in ``signoff/gat_top_sources.toml``, which the top's
sign-off configuration includes as its ``[power]`` sources, so both read
the same points. ``make bump-plan`` writes the file with
``scripts/bump_plan.py`` from the top's floorplan DEF:

* VDD and VSS bumps on M9, each rail on a square grid at 40 um (finding R12
  of *lamone-gat design review* allows at most 45 um; at 45 um the top read
  3.14% on VDD), with VSS offset from VDD by half a pitch both ways.
* The pad size is not stated yet, so 16 um pads are taken.
* Each pad is centred on the nearest M9 strap of its rail, and feeds that
  strap at points 2 um apart along the 16 um under the pad. At 40 um that
  gives 84 bumps on each rail (756 points on VDD, 708 on VSS); the figures
  below that name 45 um had 66 bumps and 594 points.

The check writes the plan again from the DEF and fails when the committed
file differs in anything but its comments, or when a point lies on no strap
of its rail. Each point becomes a source 0.1 um wide. Fed so, the top read
2.80% and 3.42% at the default activity, against 2.79% and 3.39% fed over
whole 16 um squares and 3.92% and 5.59% fed at one point a bump (routed base
layouts, tiles at 138.80 mW).

The worst drop of each rail is read from the analysis' own file of pin
voltages. The check passes when the tile's and the top's worst drops add up
to no more than the sum of the levels' shares in their limits files (0.7%
and 2.3%) on each rail. ``BAD=1`` feeds the top from a plan at four times
the pitch (160 um).

These figures come from the routed base layouts at commit ``82d292d``, the
tile's whole sign-off run (SIGNOFF PASS) and the top's run of
``signoff run signoff/gat_top.toml --only power,ir``:

.. list-table::
   :header-rows: 1
   :widths: 40 16 22 22

   * - run
     - power
     - tile VDD / VSS
     - top VDD / VSS
   * - ``ir-total``, workload
     - tile 38.78 mW, top 249.70 mW
     - 0.59% / 0.60%
     - 0.78% / 0.95%
   * - ``ir-total``, ``IR_DEFAULT_ACTIVITY=1``
     - tile 138.80 mW, top 876.50 mW
     - 2.24% / 2.17%
     - 2.80% / 3.42%
   * - sign-off, tile and top
     - tile 93.31 mW, top 576.87 mW
     - 0.49% / 0.58%
     - 3.14% / 2.22%

The check sums 1.37% on VDD and 1.55% on VSS with the workload and passes.
Sign-off's top alone misses its 2.3% on VDD, so the two do not agree, for two
reasons:

* The register files' power, as above.
* The analyses differ at equal power. With sign-off's register-file power
  and 0.401 ohm a square on M8 and M9, this check reads 0.62% and 0.85% on
  the tile (sign-off 0.49% and 0.58%) and 2.09% and 2.56% on the top
  (sign-off 3.14% and 2.22%). The router's analysis warns that it takes
  metal inside a tile's pins as joined to the nearest pin metal (PSM-9101),
  which may account for part of the top's difference. Neither figure stands
  in for the other.

The top's drop in sign-off comes mostly from the M8 and M9 mesh between the
bumps. Sign-off runs with other bump plans, and with the M8 and M9 straps
widened from 1.6 to 3.2 um in a copy of the routed DEF (the added metal
abuts each strap, vias unchanged), gave:

.. list-table::
   :header-rows: 1
   :widths: 40 14 14 32

   * - top grid and bump pitch
     - VDD
     - VSS
     - note
   * - 1.6 um straps, 45 um
     - 3.14%
     - 2.22%
     - the plan, worst in ``u_tile_2``
   * - 1.6 um straps, 40 um
     - 2.40%
     - 2.37%
     -
   * - 1.6 um straps, 36 um
     - 2.17%
     - 2.48%
     - VSS loses a row and a column at the die's edges
   * - 3.2 um straps, 45 um
     - 2.23%
     - 1.60%
     -
   * - 3.2 um straps, 40 um
     - 1.99%
     - 1.66%
     -

A finer bump pitch alone does not bring both rails under 2.3%. M8 allows
at most 2.0 um of width, so the same metal there would be 1.6 um straps
every 5.4 um on each rail, VDD and VSS alternating 2.7 um apart (1.1 um
spacing), which also adds cuts between M7, M8 and M9.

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

Results on the routed base layouts
----------------------------------

``make project-checks`` ran at commit ``82d292d`` on the base revision
routed to GDS at both levels: each level's final netlist, ``6_final``
database and extracted SPEF, and the tile's views written from it. The IR
check read the tile's power from its whole sign-off run (SIGNOFF PASS) and
the top's from ``signoff run signoff/gat_top.toml --only power,ir``, since
the top had no whole run yet.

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
     - 3 s
   * - xcheck-top
     - final top with six final tiles: 2186 ``clk`` and 1590 ``hclk``
       cycles, none with an unknown output
     - PASS
     - 3 s
   * - flat-timing
     - SS: setup 0.00 ps on the paths out of a tile into the top's lockup
       latches, which borrow, and 118.84 ps on the worst functional path
       into a tile (crossbar into ``u_tile_3``), hold 22.58 ps. FF: setup
       137.74 ps, hold 9.08 ps, worst hold across a boundary 51.20 ps
       (crossbar into ``u_tile_1``).
     - PASS
     - 29 s
   * - clock-check-tile
     - SS: insertion 288.30 to 323.30 ps, mean 305.77, latest 350.65 against
       the 480 ps budget, skew 35.00 ps. FF: 150.27 to 174.77 ps, latest
       188.81. Utilization 68.2%, SLVT 24.8%.
     - PASS
     - 11 s
   * - clock-check-top
     - SS: ``clk`` 582.23 to 609.32 ps, mean 595.76, latest 649.42 against
       the 700 ps budget, skew 27.09 ps; ``hclk`` latest 188.68 ps. The
       tiles' registers come 29.25 to 49.80 ps after the top's mean (10.17
       to 19.87 ps at FF). SLVT 6.4%.
     - PASS
     - 10 s
   * - port-budgets
     - tile tree 256.63 to 375.33 ps at SS, midpoint 315.98. SS: worst
       setup slack 36.97 ps (``xbar_in_valid``), worst hold 63.00 ps
       (``src_level``). FF: worst setup 148.77 ps, worst hold 30.93 ps
       (``src_level``).
     - PASS
     - 3 s
   * - ir-total
     - tile 0.59% on VDD and 0.60% on VSS at 38.78 mW, top 0.78% and 0.95%
       at 249.70 mW, sums 1.37% and 1.55%, by the workload
     - PASS
     - 8 s

Every check was also run with ``BAD=1``, and each failed:

* the tile bench saw ``tile_idle`` unknown in every cycle, and the top bench
  ``in_ready``,
* flat timing at 600 ps gave -297.39 ps of setup slack at SS and
  -91.50 ps at FF,
* the clock checks found 350.65 ps (tile) and 649.42 ps (top) over a 1 ps
  budget,
* 429 port sides missed an 880 ps input budget at each corner,
* the bump plan at 180 um gave sums of 7.86% on VDD and 26.75% on VSS.

The IR check also failed on the tile's power file given for the top (158,945
cells without a row), on a plan file with one point moved off its strap
(both as a stale plan and, fed directly, as a point on no strap), and
without the power files.

What these runs leave open:

* Sign-off's top misses its IR share on VDD (3.14% against 2.3%), while this
  check's sum passes. See *Static IR drop of both levels* for the causes and
  the grid trials.
* Sign-off's power and IR figures count the register files' Liberty power,
  which comes from a typical view of a stand-in macro, so they are
  estimates. This check's figures take the specification's 1.5 mW instead.
* The midpoint of the tile view's tree stands 10.21 ps above the layout's
  mean at SS (315.98 against 305.77 ps) and 1.39 ps at FF. The port-budget
  check therefore takes the tile's clock that much early. It judges inputs'
  setup and outputs' hold that much too strictly, and outputs' setup and
  inputs' hold that much too leniently.
* The top's tree brings the tiles' registers 29 to 50 ps after its own mean
  at SS, where the port budgets assume them lined up. Flat timing passes
  with that offset.

Release 1.1
-----------

Release 1.1 is the variant ``base11`` of the base revision and ``final11``
of the final one, so every check above runs on it with ``VARIANT=base11``
(or ``final11``). Its top keeps release 1.0's layout and has no floorplan of
its own: the drop check draws its bump plan from release 1.0's top
floorplan, and the floorplan and clock checks hold each release 1.1 variant
to its revision's targets. Two checks belong to the ECO itself:

* ``make VARIANT=base11 eco-equiv-tile`` (``final-eco-equiv-tile`` with
  ``FINAL_VARIANT=final11``) proves the ECO'd routed tile equal to release
  1.1's RTL with the equivalence checker (tools/README.rst), as a chain of
  two proofs. Both hold ``scan_en`` at 0.

  =====  ============================  ============================  ===============  ======
  link   golden                        candidate                     registers        points
  =====  ============================  ============================  ===============  ======
  synth  release 1.1's RTL             release 1.1's synthesized     free, with       2,063
                                       netlist (release 1.0's with   synthesis's
                                       the ECO's edits)              register table
  route  release 1.1's synthesized     the ECO'd routed netlist      10,506 paired    22,775
         netlist                                                     by name
  =====  ============================  ============================  ===============  ======

  The single proof that the chain replaces compared the RTL with the routed
  netlist directly, registers free, on the same 2,063 points and the same
  constant. It did not repeat: on the same inputs it gave EQUIVALENT in 40
  s to 84 s on some runs and ended at its 1,800 s budget with no relation
  between the registers on others, with 1 thread as with 4 and alone as
  beside other runs (runs/eco_equiv.rst). Without hints the checker has to
  find by search that each register holds its value inverted (the flops
  have only a QN output) and that 49 registers of the RTL are gone, and how
  long that search takes changes from run to run. In the chain, the search
  runs only against the synthesized netlist and is guided by the register
  table (``ladder.txt``) of release 1.1's own synthesis, which names each
  register's instance, its fate and its polarity. That table describes
  release 1.1's netlist, whose registers are the ECO'd netlist's but for
  six of the edge choice, which the ECO names otherwise. The stage netlists
  of that synthesis are left out, because they describe another netlist:
  with release 1.0's whole hints folder the link left 184 points undecided
  at its budget. The checker believes nothing in a hint, so a wrong table
  could slow the link but not pass it. The routed netlist is then paired
  register by register, which takes no search.

  The route link runs with the checker's control rule off. The rule refuses
  a register that feeds a clock or reset and has a reader that the golden
  lacks; the layout's scan chain runs through the reset synchronizer's
  first stage, whose output also drives the next flop's scan input, which
  ``scan_en`` holds unused. The synth link keeps the rule (as a best-effort
  guard, as the single proof did), and sign-off's own crossing check reads
  the routed tile's resets.

  Each link fails on release 1.0's netlists, as it must: the route link
  with ``ECO_EQ_NETLIST`` naming release 1.0's routed tile is NOT
  EQUIVALENT (names do not pair all registers, the first difference at
  ``xbar_req_data[145]``), and the synth link with ``ECO_EQ_SYNTH`` naming
  release 1.0's synthesized tile is NOT EQUIVALENT, with its hint as
  without. ``make VARIANT=base11
  eco-equiv-repeat ECO_EQ_RUNS=N`` runs the chain N times and tabulates each
  link's verdict and time (scripts/equiv_runs.py, which fails unless every
  report gives the expected verdict; given ``--expect EQUIVALENT`` on the
  failing runs above it fails).
* ``eco/release11/eco_record.py`` compares the ECO'd tile's DEF with
  release 1.0's and prints what changed (runs/release11.rst). It reads
  every component and net of both files and fails on a line it cannot
  read; it is a report and has no bar.

Edge choice checker
-------------------

The tile's issue stage forms a queued edge ahead of the head by the rule of
*lamone-gat specification*, section *Edge choice*. The benches print the
edge rate but do not bound it, so a tile that never swaps still passes them.
``tb/gat_edge_choice_check.sv`` holds two checkers, which run in two places:

==================================  ======================================  ===================================
build                               checkers                                how they are attached
==================================  ======================================  ===================================
``make bench-tile``,                both, in every tile                     ``bind``, from
``make bench-top`` (both                                                    ``tb/gat_edge_choice_bind.sv``
revisions)                                                                  (``EDGE_CHOICE_CHECK`` in the
                                                                            Makefile)
sign-off of the tile, base and      ``gat_edge_choice_check`` only          extra bench ``gat_tile_choice_tb``
final (coverage and mutants)                                                (``tb/gat_tile_choice_tb.sv``)
==================================  ======================================  ===================================

``gat_edge_choice_check`` reads only the tile's ports:

* It keeps its own model of the edge queue from the dealer beats: the good
  slots of record and edge beats in their order, the first after a record
  tagged as a record start, and an end entry for each end beat. Each slot
  keeps the record it belongs to and the cycle it was dealt.
* It takes the formed order from the crossbar requests that are not
  replays. A replay is expected where *Tile source side* puts it (two cycles
  after a lost request, or the pause and two replays of a refused pair), and
  it must come unchanged.
* Each new request must be the model's head or, when the rule picks it, the
  second entry, with its tile, row, relation and record. The last two formed
  count edges and end markers and start at tile 0 after reset. A swap
  leaves the head in place without its start tag. After the end entry the
  six end markers must follow, to tiles 0 to 5.
* The edges granted to each tile must be the edges dealt to it, in dealt
  order and each once, and a tile's end marker must be granted after the
  last edge of its batch.

The ports do not show whether the second entry has reached the issue FIFO.
So a head formed where the rule would swap is a failure only when the
second entry was dealt at least 24 cycles before the request could have been
formed (no earlier than the new request two before it was presented). Where
the second was dealt later, the head is accepted as well.

``gat_edge_choice_queue_check`` sits at the edge queue's ports, where that
presence is known, and requires every pop to be swapped exactly when the
rule says so. It follows the last two formed from the pops, with tiles 5 and
4 after an end entry.

Counts in make's benches
~~~~~~~~~~~~~~~~~~~~~~~~

Each port checker prints its counts whenever a batch's last end marker is
granted. With the checkers in, all 11 runs of ``make bench-tile`` and all 12
of ``make bench-top`` pass. The last counts of each run (six tiles summed at
the top) are:

=====================  ======  =======  ==========  ===========  ===========  ========  =======  ======
run                    edges   swapped  swaps, in   start tag    lost, swap   end two   batch    reset
                                        FIFO        behind head  behind, re-  after a   started  in a
                                                                 played       swap      queued   batch
=====================  ======  =======  ==========  ===========  ===========  ========  =======  ======
tile workload             298       74          70           13           19         0        3       0
tile backtoback           250       55          50           11           34         2        5       0
tile collide               57       14           9            1            0         1        3       0
tile exact                 61       17          14            2            0         3        7       0
tile powerlaw            1765      516         513           25          179         0        2       0
tile random               769      215         213           15           53         0        3       0
tile random seed 2        769      215         211           15           30         0        3       0
tile reset_mid            444      104          99           20           39         1        4       1
tile reset_min            222       56          52            5           26         0        2       1
tile specials              55        9           8            7            6         1        1       0
tile starve               310       63          60            8           15         2        2       0
top workload            73728    19428       19408         1299         7024         3       18       0
top degree              24288     6500        6473          477         2333         6       23       0
top reset_core           7523     2073        1972          108          727         7       24       6
top reset_min            5194     1474        1062          119          573         0      108       6
top starve               8590     2002        1939          114          744        16       30       0
=====================  ======  =======  ==========  ===========  ===========  ========  =======  ======

The other top runs count alike. A lost request with a swapped edge behind
it and its replay, a record start behind a head that would otherwise be
passed, an end entry shortly after a swap, batches started with their
edges already queued, and a core reset with edges still queued are
therefore seen in the existing runs.

An end entry is never formed right after a swapped edge. A swap needs the
second entry to be a plain edge, and it leaves the passed edge at the head,
while the end entry is formed only from the head. So at least the passed
head edge comes between them. The closest case is a swap whose second entry
is the last edge before the end entry: the head edge is formed next and the
end entry right after it. The column "end two after a swap" counts exactly
that, and it is reached in 6 of the 11 tile runs and in 11 of the 12 top
runs, so no directed case was written for it.

The checker shifts its two histories (the times of the last two new
requests and whether the last two formed edges were swapped) one element
at a time. The simulator assigned a pattern such as ``'{new, history[0]}``
in place, so the second element took the new value as well. Before that was
changed the count of end entries after a swap stayed at 0 in every run, and
the 24-cycle test above took the last new request instead of the one two
before, which is stricter than described. No run failed from it, and the
counts above are from the corrected checker.

Sign-off's extra bench
~~~~~~~~~~~~~~~~~~~~~~

Sign-off's design check refuses any ``bind`` in a bench (``bench/inside``:
"2 places where the bench reaches inside the design" when the bind file was
listed in ``designs/*.json``), and the released benches cannot be changed.
Sign-off therefore runs the port checker through an extra bench of the
tile, listed under ``[[extra_bench]]`` in ``signoff/gat_tile.toml`` and
``signoff/gat_tile_final.toml``. Its top module ``gat_tile_choice_tb``
instantiates the released bench ``gat_tile_tb`` unchanged and the checker
beside it. The checker's inputs are hierarchical references to the bench's
own nets that connect to the tile's ports (``bench.xbar_req_valid`` and the
like), so nothing reaches into the design. The edge queue checker needs
the design's inner signals and is left out.

========================  =====================================================================
configuration             runs of the extra bench
========================  =====================================================================
``gat_tile.toml``         ``backtoback``, ``exact``, ``powerlaw``, ``random``,
                          ``random +seed=3``, ``reset_mid``, ``starve``
``gat_tile_final.toml``   the same, with the final revision's ``rel_random`` in place of
                          ``random +seed=3``
========================  =====================================================================

Every run has swaps (17 to 516), and ``backtoback``, ``exact``, ``reset_mid``
and ``starve`` also reach an end entry two after a swap. Each run took 0.02 to
0.05 s on a plain Verilator build of the same files.

The first form tried was accepted, so no wrapper was needed. Sign-off said,
for ``signoff run signoff/gat_tile.toml --only design,bench -j 4``:

* design: 14 of 14 items passed, with ``bench/inside`` "0 places where the
  bench reaches inside the design" and ``bench/runs`` "11 runs (at most
  12)".
* bench: 14 of 14 passed, with ``dut`` "gat_tile must stand once, as dut;
  found: gat_tile_tb.dut".

Both items name only the design's own bench. The design and bench checks
neither build nor run an extra bench. It is built and run only by coverage
and mutants, as sign-off's description of ``[[extra_bench]]`` says, and
whether the design check reads its files at all is not shown in its report.

The extra bench was seen to fail on a broken edge choice. A copy of the
committed sources was made under ``build/scratch/extra_bad`` with
``tests/edge_choice/swap_off.patch`` applied (``head_swap`` tied to 0), and
sign-off was run there; ``rtl/`` of the branch was not changed::

    root=$(pwd)
    mkdir -p build/scratch/extra_bad
    git archive HEAD | tar x -C build/scratch/extra_bad
    cd build/scratch/extra_bad
    patch -p1 < $root/tests/edge_choice/swap_off.patch
    signoff run signoff/gat_tile.toml --only design,bench -j 4 --out $root/build/signoff/extra_bad
    signoff run signoff/gat_tile.toml --only design,bench,coverage -j 4 --out $root/build/signoff/extra_bad_coverage
    signoff run signoff/gat_tile.toml --only mutants -j 4 --out $root/build/signoff/extra_bad_mutants

============================  ==================  ===================================================
checks on the broken copy     verdict             what failed
============================  ==================  ===================================================
design, bench                 PARTIAL, both pass  nothing: neither check runs the extra bench, and
                                                  the released bench passes with the swap off
design, bench, coverage       FAIL                coverage: "run test=backtoback of
                                                  gat_tile_choice_tb does not pass:
                                                  %Error: gat_edge_choice_check.sv:118: Assertion
                                                  failed ... cycle 311: head edge to tile 4
                                                  formed, where the rule forms the second edge to
                                                  tile 2 (last two formed: 4, 1)"
mutants                       FAIL                "with no mutant on, run test=backtoback of
                                                  gat_tile_choice_tb does not pass on the RTL as
                                                  Yosys reads it: ... cycle 308: head edge to tile
                                                  4 formed, where the rule forms the second edge
                                                  to tile 2"
============================  ==================  ===================================================

In the coverage run all seven runs of the extra bench failed, each at line
118 (the checker's ``fail``) with "head edge to tile H formed, where the
rule forms the second edge to tile S", first at cycle 311 (``backtoback``),
769 (``exact``), 305 (``powerlaw``), 364 (``random``), 297 (``random
+seed=3``), 330 (``reset_mid``) and 303 (``starve``). So a run of ``--only
design,bench`` cannot show a broken edge choice, and coverage or mutants
must be in the run for the extra bench to count.

On the intact tree both configurations pass. The final revision's run was
made in its copy from ``make final-tree``::

    signoff run signoff/gat_tile.toml --only lock,design,bench,coverage,mutants -j 4 \
      --out build/signoff/extra_mutants
    cd build/final/tree
    signoff run signoff/gat_tile_final.toml --only design,bench,coverage,mutants -j 4 \
      --out build/signoff/final_extra_mutants

========================  ====================  ==================  ==================
configuration             verdict               mutants, all        mutants, control
========================  ====================  ==================  ==================
``gat_tile.toml``         PARTIAL, all passed   29 of 30 (96.7%)    18 of 20 (90%)
``gat_tile_final.toml``   PARTIAL, all passed   29 of 30 (96.7%)    18 of 20 (90%)
========================  ====================  ==================  ==================

Coverage is 99.7% of lines and branches in both. The survivors are the same
three as without the extra bench: the register file's read enable stuck at
1 (``gat_rf128x64.sv:13``), the total accumulator's ``sum_near_forward``
stuck at 0 (``gat_accum.sv:217``) and the enable of the edge queue's tail
clock gate stuck at 1 (``gat_src_edge_queue.sv:64``). The last is release
1.0's logic: the tail then loads every cycle, but slots beyond the tail
count are written before they are read, so no output changes, and the proof
did not decide it in time. Nine mutants of the base draw lie in ``gat_issue``
and ``gat_src_edge_queue``, eight caught and the tail clock gate's enable
above, and none of them is on the edge choice itself (the swap condition of
``gat_issue.sv`` lines 112 to 114, or the head entry's shift). The extra bench
therefore adds no catch to this draw. It counts where a drawn mutant
breaks the edge choice, as the broken copy shows.

An extra bench does not count at a release. Sign-off's description of
``[[extra_bench]]`` says "counts for both checks, but not at a release",
and every coverage and mutants result above carries the note "by the
design's own bench alone, which is what binds at a release" (lines 99.7%,
all mutants 96.7%, control 90.0%). At ``--release`` the bars are judged on
the released bench alone, which passes with the swap turned off, so a
mutant of the edge choice caught only by the checker would count there as
a survivor. A ``--release`` run was not made.

Broken edge choices in make's bench
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each of four broken edge choices, given as patches in ``tests/edge_choice``,
fails the tile's ``random`` run. ``tests/edge_choice/run.sh PATCH [TEST...]``
applies one to a copy of the committed sources under ``build/scratch``,
builds the tile bench with both checkers bound and prints the first errors;
the RTL in ``rtl/`` is never changed::

    for m in swap_off neither_dropped inverted across_start; do
      tests/edge_choice/run.sh tests/edge_choice/$m.patch random
    done

=====================  ==================================  ===============================================
patch                  change to ``gat_issue``             first failures (``gat_edge_choice_check.sv``)
=====================  ==================================  ===============================================
``swap_off``           ``head_swap`` tied to 0             line 436 at 260 ns: "pop of the head where
                                                           the rule swaps", and line 118, cycle 305: "head
                                                           edge to tile 2 formed, where the rule forms the
                                                           second edge to tile 4"
``neither_dropped``    second's "neither of the last two"  line 436: "pop swapped where the rule takes the
                       test dropped                        head", and line 118, cycle 290: "second edge to
                                                           tile 3 formed ahead of the head edge to tile 2
                                                           against the rule"
``inverted``           swap condition inverted             line 436: "pop swapped where the rule takes the
                                                           head", and line 118, cycle 287: "second edge to
                                                           tile 2 formed ahead of the head edge to tile 2"
``across_start``       second may carry a record start     line 436: "pop swapped where the rule takes the
                                                           head", and line 118, cycle 335: "request to tile
                                                           5 ... is neither the head edge (tile 2) nor the
                                                           second"
=====================  ==================================  ===============================================

Only ``swap_off`` passes the released benches on their own. The three others
also fail the tile bench's order check, and ``across_start`` the edge queue's
``swap_bound`` assertion.

What is open
~~~~~~~~~~~~

* At a release the extra bench does not count for coverage or mutants, so
  there a broken edge choice is caught only where it breaks the released
  bench's own checks. ``swap_off`` does not.
* Sign-off runs only the port checker. A missed swap whose second entry was
  dealt less than 24 cycles before is not seen by it. The queue checker
  sees it, in make's runs only.
* The top's sign-off has no extra bench with the checker, so the six tiles
  at the top are checked for the edge choice only in ``make bench-top``.
* The current mutant draw holds no mutant of the swap condition, so the
  extra bench's catch in sign-off is shown by the broken copy above and not
  by a drawn mutant.

Release 1.2
-----------

Release 1.2's top is the variant ``base12`` of the base revision and
``final12`` of the final one, release 1.1's routed top of each revision
changed by the ECO of the dealer cap (eco/release12/top_eco.mk). Its tile is
release 1.1's, whose views are copied, and its sign-off configurations are
signoff/gat_top_release12.toml and signoff/gat_top_final_release12.toml.
They read the RTL from a design file that make writes beside the patched
copy of the RTL, take release 1.1's tile run as the tile's verdict, and
hold outline, pins, pin order, ports and placement to release 1.1's routed
top. Three checks belong to the ECO itself:

* ``make VARIANT=base12 eco-equiv-top`` (``final-eco-equiv-top`` with
  ``FINAL_VARIANT=final12``) proves the routed top equal to release 1.2's
  RTL with the equivalence checker (tools/README.rst), by a chain of two
  links as for release 1.1's tiles. The synth link compares the RTL with
  release 1.2's synthesized top, which is release 1.1's synthesized top
  with the ECO's edits, registers free and guided by the register table of
  release 1.2's own synthesis (``synth-top-12``). The route link compares
  that netlist with the routed top, registers paired by name. The tiles are
  boxes compared at their pins in both. ``make eco-equiv-top-repeat``
  tabulates repeated runs. With ``ECO12_EQ_NETLIST`` naming release 1.1's
  routed top the route link fails (INCONCLUSIVE, unmatched registers), and
  with ``ECO12_EQ_SYNTH`` naming release 1.1's synthesized top the synth
  link fails (NOT-EQUIVALENT at ``in_ready``).
* ``eco/release12/eco_record_top.py`` compares the ECO'd top's DEF with
  release 1.1's and writes what changed, which ``make eco-tables-top``
  turns into the tables of the record. It fails on a line it cannot read
  and has no bar.
* ``make VARIANT=base12 eco-timing-top`` times release 1.1's top and the
  ECO'd one in each mode at each corner, a session each, on the flow's
  extraction. It is a report and has no bar.

``make VARIANT=base12 scan-shift-top`` runs the scan shift simulation as for
any variant. The own checks of the sections above were not run on release
1.2 (*Release 1.2's top: the dealer cap as a functional ECO*).

Dealer cap checker
------------------

Release 1.2 adds a queue cap to the dealer (eco/release12/dealer_cap.patch,
recorded in *Dealer queue cap of release 1.2*). While the tiles issue the
batch being dealt, which the batch unit shows as ``deal_issuing`` when its
count ``ends_ahead`` is -1, a source or edge beat that takes the tile choice
goes only to a tile whose queued-edge estimate is at most 228, that is 256
less two beats of 14 edges. One beat is the beat being dealt, and the other
the beat dealt five cycles before, which the estimate can lack. ``tb/gat_dealer_cap_check.sv`` holds two checkers,
bound by ``tb/gat_dealer_cap_bind.sv``:

================================  =====================================================
checker, bound into               asserts
================================  =====================================================
``gat_dealer_cap_check``,         a beat that takes the tile choice goes, while
``gat_dealer``                    ``deal_issuing`` is asserted, only to a tile whose
                                  ``estimate`` is at most 228; such a beat waits only
                                  when no tile may take it (a beat credit, a record
                                  credit unless the tile holds the source, and the cap
                                  while capping), so without the cap it waits for
                                  credits alone; the rest of a split beat is dealt
                                  whenever its tile has a beat credit, and the end beat
                                  whenever all six have one
``gat_dealer_cap_batch_check``,   ``ends_ahead`` equals the end beats dealt less the
``gat_batch``                     ``batch_go`` pulses since reset, that count is never
                                  below -1, and ``deal_issuing`` is asserted exactly
                                  when it is -1
================================  =====================================================

The checkers read the dealer's and the batch unit's inner signals, so they
are bound only in make's top bench. The Makefile adds them to the top bench
(``DEALER_CAP_CHECK``) wherever ``rtl/gat_dealer.sv`` has ``deal_issuing``,
which in this tree are the copies that carry the patch:
``make release12-bench-top`` (both revisions), ``tests/dealer_cap/run.sh``
and the release 1.2 variants of ``make rates``. The tile bench is built as
before. Release 1.2 has no sign-off configuration, and sign-off's design
check refuses a ``bind`` in any case.

Counts in make's benches
~~~~~~~~~~~~~~~~~~~~~~~~

The dealer's checker prints its counts at every end beat, and the batch
checker prints each new largest count of end beats ahead of ``batch_go``.
All 12 runs of each revision's top bench pass with the patch and the
checkers (run release12-bench-2, threshold 228). The last counts of the base
revision's runs and of the final revision's own runs are:

===============  ======  =======  ========  =======  ========  =======  ========  ======
run              end     capped   largest   cycles   largest   beats    largest   ends
                 beats   beats    at a      held by  at an     with no  with no   ahead,
                                  capped    the cap  end beat  cap      cap       most
                                  beat
===============  ======  =======  ========  =======  ========  =======  ========  ======
workload         3       6,302    228       9,433    251       610      544       0
ahb              2       435      228       97       242       34       22        0
config           5       940      228       2,246    244       1,142    486       0
degree           4       2,463    228       2,180    251       803      456       0
egress           2       407      191       0        194       426      496       1
errors           4       649      109       0        118       65       22        0
hot              2       906      228       1,360    241       304      376       0
reset_core       3       1,056    228       22       214       68       28        0
reset_fabric     3       486      228       145      242       686      494       1
reset_min        17      554      38        0        41        306      20        0
special          4       657      115       0        116       51       20        1
starve           5       907      228       158      247       152      224       1
rel_workload     3       6,319    228       9,475    245       593      512       0
rel_table        4       689      152       0        162       68       36        0
rel_boundary     5       254      228       151      237       1,039    352       1
rel_special      2       1,041    19        0        13        34       8         0
rel_after_reset  3       909      161       0        170       51       20        0
===============  ======  =======  ========  =======  ========  =======  ========  ======

The base runs that the final list keeps give the same counts in the final
revision. The cap holds beats in ten of the runs above, and in each of them
a capped beat is dealt at exactly 228. An end beat dealt ahead of its
batch's ``batch_go`` (ends ahead up to 1) is reached in five. The estimate
at an end beat is at most 251. With the first threshold of 242 it reached
268, 12 above the cap (run release12-bench-1), because the estimate lacks
the beat dealt five cycles before, which shows up in ``src_level`` a cycle
after it has left the dealer's history (*lamone-gat design review*, D1 and
D3). The second beat of room in the threshold covers that beat.

Broken caps
~~~~~~~~~~~

Each patch in ``tests/dealer_cap`` applies after the cap and breaks it in
one way. ``make dealer-cap-mutants`` runs ``tests/dealer_cap/run.sh`` for
the intact cap and for each patch. The script builds the top bench in a copy
of HEAD under build/scratch with both the edge choice and the cap checkers
bound, runs ``degree`` and ``workload`` and prints the first errors. The
target fails unless the intact cap passes both runs and every patch fails
one. ``NO_CAP_CHECK=1 tests/dealer_cap/run.sh PATCH degree workload``
builds the same bench without the cap checker.

====================  ==================================  ================================================  ============
patch                 change                              first failure in ``degree`` (cap checker)         bench alone
====================  ==================================  ================================================  ============
``cap_off``           no cap                              line 74 at 989 ns: "beat dealt to tile 3 with     passes both
                                                          estimate 230 (cap on ...)"
``next_batch``        cap also while dealing the next     line 88 at 2,983 ns: "beat waits while tiles      passes both
                      batch                               111111 may take it (cap off ...)"
``threshold_high``    threshold 229                       line 74 at 1,020 ns: "beat dealt to tile 2 with   passes both
                                                          estimate 229"
``threshold_low``     threshold 227                       line 88 at 1,021 ns: "beat waits while tiles      passes both
                                                          000100 may take it (cap on ...)"
``late_estimate``     the cap compares the estimate a     line 74 at 989 ns: "beat dealt to tile 3 with     passes both
                      cycle late, as the prototype did    estimate 230"
``second_capped``     the rest of a split beat waits on   line 97 at 1,005 ns: "rest of a split beat not    passes both
                      the cap                             dealt to tile 001000 with its beat credit"
``end_capped``        the end beat waits on the cap       line 102 at 1,977 ns: "end beat not dealt with    passes both
                                                          every beat credit"
``issuing_inverted``  ``deal_issuing`` at a count of 0    line 145 at 18 ns: "deal_issuing 1 with 0 end     passes both
                                                          beats ahead of batch_go"
====================  ==================================  ================================================  ============

The first failures above are from run dealer-cap-mutants-2 (``make
dealer-cap-mutants`` at commit 7ea8bd4, 811 s), with the threshold of 228.
Every patch also fails ``workload`` with the same check, and the intact cap
passes both, as in run dealer-cap-mutants-1 with the threshold of 242. Built
without the cap checker (run dealer-cap-alone-1, threshold 242, not run
again), every broken cap passes both runs, so only the checker sees them.
No broken cap deadlocked the bench. The cap on the next batch only delays it, because the tiles drain the current batch,
and after ``batch_go`` the queued edges belong to the issuing batch. A run
that reached the bench's time limit would count as failing.

What is open
~~~~~~~~~~~~

* The checkers run in make's top bench only. Release 1.2 has no sign-off
  configuration, so its coverage and mutant draw were not run, and sign-off
  would not count a bound checker.
* The rule is checked one cycle at a time. How long the cap may hold a beat
  is not bounded by any check. It rests on the tiles issuing every queued
  edge while the cap is on, and only the bench's time limit would catch a
  stall.
* The estimate is the dealer's own. The checkers do not compare it with
  the edges that the tiles really hold. The probe of ``make
  dealer-cap-review`` does, and counts the capped beats that leave a tile
  above 256 (*lamone-gat design review*, D1), which the checkers would
  pass. With the threshold of 228 it found none (run dealer-cap-review-2).

Dealer faults
-------------

A fault of the dealer must show at the top's ports, as sign-off's mutant
runs see it, without the RTL's assertions and without the checkers above.
Each patch in ``tests/dealer_mutants`` changes one line of
``rtl/gat_dealer.sv``. ``make dealer-mutants`` runs
``tests/dealer_mutants/run.sh`` for the intact dealer and for each patch,
on release 1.3's RTL (rtl/ with the dealer cap's and the register block's
patches) and on rtl/ as it stands. The script builds the top bench in a
copy of HEAD under build/scratch and runs ``starve``. A probe bound into
the dealer prints each tile's least record credit and the records dealt to
a tile with none, and checks nothing. The target fails unless the intact
dealer passes on both RTLs and every patch fails on both.

===============  ===================================  ===============================================
patch            change                               first failure in ``starve``
===============  ===================================  ===============================================
``need_record``  a source beat needs no record        "batch 5 destination 128: lane 0 got 3f50 want
                 credit (``need_record`` is 0 for a   [3f56,3f56] ..." at 8,749 ns on release 1.3
                 source beat)                         (8,748 ns on rtl/), with 6 records dealt to a
                                                      tile with none
===============  ===================================  ===============================================

Only the last batch of ``starve`` (batch 5) reaches this fault. It holds
600 sources of one edge each, all to tile 1, and follows a batch of 50
sources, so the dealer deals its records while the tiles still issue and
sweep that batch.
Each source takes a record credit but only one of the edge queue's 512
places, and every tile's 64 record credits are used up before the batch's
``batch_go``. The intact dealer then waits for credits. With the fault the
tile with the lowest estimate takes a 65th record, which overwrites a
queued one, and the batch's results are wrong from destination 128, the
first row of tile 1, on.

The least record credit of each run on release 1.3's RTL, over all six
tiles (run record-credits-1, ``tests/dealer_mutants/run.sh release13 none``
with the twelve runs at commit 8d64de9, 60 s):

==============  =====  =================
run             least  tiles 0 to 5
==============  =====  =================
workload        40     41 42 42 40 41 42
ahb             43     49 48 43 50 50 48
config          38     42 43 42 38 40 41
degree          5      7 7 11 5 9 6
egress          21     21 30 31 34 32 32
errors          52     57 55 52 57 59 57
hot             31     32 38 36 34 38 31
reset_core      44     48 46 50 49 48 44
reset_fabric    30     31 35 37 30 30 36
reset_min       60     62 63 62 63 60 62
special         58     59 58 59 59 59 59
starve          0      0 0 0 0 0 0
==============  =====  =================

Sources of one edge spread over all 768 destinations do not use the
credits up. In a trial with the last batch's destinations drawn from all
tiles (run record-credits-trial-1, the generator changed in a scratch copy)
the least credit was 19: the batch's 96 score beats come ahead of its
sources and each waits for its tile's score credit, so the dealer had
dealt 266 of its records at the batch's ``batch_go``, against 390 with the
committed batch.

The batch lengthens the ``starve`` run from 8,970 to 10,420 cycles, from
2.29 to 2.66 G instructions of the simulator's build (callgrind), and from
about 1.2 to 1.3 s (medians of ten runs beside other work).

Runs of the fault test, at commit 8d64de9:

* Run dealer-mutants-1 (``make dealer-mutants BUILD_JOBS=2``, 197 s): the
  intact dealer passes ``starve`` on release 1.3's RTL and on rtl/, and
  ``need_record`` fails it on both as in the table.
* The final revision with release 1.3's patches (a copy of
  ``build/fabric_reset/final13/tree``, built by hand with the final
  revision's cases): the intact dealer passes ``starve`` and
  ``need_record`` fails it at destination 128. ``make dealer-mutants``
  does not build the final revision.
* ``make final-bench-top``: all twelve runs of the final revision's list
  pass, ``starve`` included, with the final cases generated afresh.
* ``signoff run signoff/gat_top_release13.toml --only bench -j 4`` after
  ``make VARIANT=base13 eco13-design``: bench passes, 16 of 16 items, all
  twelve runs in 32 s with the build, and the rate figures are those of
  run eco13-signoff-base.

Sign-off's bench, coverage and mutant checks of release 1.3's top ran with
the new batch in CI's ``top-function`` step from a clean checkout of commit
870654e (run ci-local-1, four jobs, 864 s): bench 16 of 16, coverage 3 of
3 and mutants 2 of 2 items passed. ``make dealer-mutants`` passed in the
same run (252 s). Not run: the count tables of the edge choice and dealer
cap checkers above, whose ``starve`` rows still count five batches.

Metal gaps
----------

Every spacing rule of the kit on M1, M2 and M3 asks for 18 nm between two
shapes at least, and for 25 to 31 nm where short edges face each other.
Sign-off's drc runs the flow's KLayout deck, whose rules M1.S.1, M2.S.1
and M3.S.1 skip any pair of shapes where either has an edge of 36 nm or
less. A gap under 18 nm between the enclosure of one via and the end of
another via stack therefore passes it. On the top it also reads only a
sample of the windows (275 of 1,372). ``metal-gaps-tile`` and
``metal-gaps-top`` run ``scripts/drc/metal_gaps.drc`` in KLayout on the
level's whole GDS, through the tiles and cells, and fail on any two shapes
of M1, M2 or M3 closer than 18 nm, measured in any direction, whatever the
lengths of their edges. ``scripts/metal_gaps.py`` runs it, prints the first
20 markers, and fails where KLayout fails or its report is missing or does
not parse. ``BAD=1`` adds two M3 line ends 14 nm apart to a copy of the GDS.

The check does not measure the larger spacings at short edges (25 nm from
a line end, 27 and 31 nm between short edges). Written as plain edge
checks they flagged 4,114 pairs on M3 in the tile, laid by the router to
its own end-of-line rule, which counts a line end only within 12.5 nm of
its side. Those spacings are left to the router's rules and to sign-off's
deck.

Runs on the layouts of commit b13edcd and on release 1.3's repaired tops
(run metal-gaps-1, about 3.5 minutes for a top and 2 for a tile with four
to eight threads):

==============================================  ============================================
layout                                          markers
==============================================  ============================================
release 1.3's base top, commit b13edcd          4 on M3: gaps of 14 nm at (108.33, 103.16)
                                                and (415.74, 103.16) um, two each
the base tops of releases 1.0 to 1.2            the same 4
release 1.3's base and final tops, repaired     none
release 1.1's base and final tiles              none
the repaired base top with ``BAD=1``            1 on M3 at (1.000, 1.050) um, the added pair
==============================================  ============================================

The two gaps lie where a via of the top stands 14 nm above a via stack of
a tile's rail, which reaches 17 nm past the tile's outline, at the edge
that faces the spine (*Tile edges of release 1.3's top*).
