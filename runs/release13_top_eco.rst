Release 1.3's top: the register block's resets as a functional ECO
==================================================================

Release 1.3 mends two faults of the register block in both revisions
(*lamone-gat integration notes*, *Release 1.3*). The core side cleared a
configuration write that it kept during the tiles' clear when ``hrst_n``
pulsed, and the hclk flops decoded the reset state from the fabric
reset synchronizer's output, which falls asynchronously. The RTL change is
eco/release13/regs_reset.patch (regs_reset_final.patch in the final
revision), applied after release 1.2's dealer cap to a copy of rtl/:

* ``gat_regs_core``: ``cfg_waiting`` and ``cfg_valid`` are reset by the
  core reset alone, and ``write_new`` is gated by the handshake's reset, so
  that the core takes no new word while it sees the fabric reset.
* ``gat_regs``: every flop takes the reset state from ``rst_n``, the
  synchronizer output's registered copy (``regs_rst_n``). HREADYOUT is
  forced high and HRESP's first cycle is gated straight from the output,
  and ``error_second`` takes ``error_first`` only while HREADY is low, so
  that an error whose first cycle the fall cuts short has no second.

The tests that show both faults on release 1.2 and their absence on 1.3
are in runs/fabric_reset_tests.rst. The tiles are release 1.1's and stay
as they are. We made the change as an ECO on release 1.2's routed top of
each revision: ``make VARIANT=base13 finish-top`` on ``base12`` and ``make
final-finish-top FINAL_VARIANT=final13`` on ``final12``.

The ECO
-------

* The patch (eco/release13/gat_regs_reset_patch.sv) is combinational:
  HREADYOUT and HRESP behind the rewired block, ``error_second``'s next
  state, and the kept write's next states and the held word's load enable
  on the core side. Synthesis maps it alone (``patch.sdc``): 14 cells.
* ``eco_plan_top.py`` moves every load of the synchronizer output in the
  register block (five gates) to the copy of ``regs_rst_n`` of the same
  polarity that stands nearest it. Substituting ``rst_n`` for the output
  everywhere in the block gives the mended flops; only the output ports
  need the output itself, and the patch adds it there. The held word's
  enable and its inverse are found by a random simulation of the netlist
  (8,192 patterns): the nets whose value equals the toggle's difference and
  not CONTROL (and, in the final revision, no word kept). Their loads that
  reach only the held word's registers move to the patch's ``take`` and
  ``hold``. The old next-state gates of ``cfg_valid`` and ``cfg_waiting``,
  and the buffers and inverters of the enable that have no load left, are
  removed (10 cells in base13, 7 in final13).
* Release 1.2's ECO stage (eco/release12/eco_top.tcl) places the new cells
  at their seeds, legalizes them with every old cell locked, routes the
  nets whose pins changed and repairs where the ECO left a miss. It is the
  same script as release 1.2's; the plan carries the removals.
* The same edits on release 1.2's synthesized top give release 1.3's
  synthesized top for the equivalence chain. Where that netlist keeps only
  the inverse of ``tiles_ready``, the plan adds an inverter of its own.

How the stage came to close
---------------------------

The first plan stopped on the routed netlist, which has a tie cell named
after the synchronizer's flop (``u_fabric_reset_sync.stage2$_DFF_PN0__39``),
so a register is now the one flop of that name. The first layout of the
final revision then met after one round of repair: the ECO left 78 slew
and load faults and -90.8 ps at SS on the held word's enable, which drives
74 mux pins from one patch gate, and repair buffered it to +5.2 ps.

The late fall bench then showed that with ``regs_rst_n`` taking the fall
an edge late, an error's first cycle cut short by the fall left
``error_second`` set, and the next transfer got a one-cycle ERROR
(runs/fabric_reset_tests.rst). The second patch gates ``error_second`` by
HREADY, which takes one more patch output to its D. The ECO runs below are
of that patch (commit 8912d82, made again at 4cd79a7):

==========================  ===========================  ===========================
figure (flow's extraction)  base13                       final13
==========================  ===========================  ===========================
start, setup at SS          -0.3 ps                      +5.7 ps
after the edits             +3.0 ps, 33 slew/load        -17.2 ps, 78 slew/load
                            faults                       faults
after one round of repair   +3.0 ps                      +6.4 ps
hold at SS / FF             +25.9 / +9.9 ps              +27.0 / +11.1 ps
cells added / removed       18 / 10                      16 / 7
==========================  ===========================  ===========================

The start figures are the ECO stage's two-corner session of release 1.2's
top; its single-corner sessions below read -0.3 ps (base) and +5.7 ps
(final).

What the ECO changed and its timing
-----------------------------------

The tables come from ``make eco-tables-top-13`` (release 1.2's
``eco_tables.py`` on both revisions' ECO folders), on the flow's
extraction. Sign-off's own figures follow under *Sign-off*.

.. include:: release13_top_eco_tables.rst

No old cell was resized or moved. The final top's start has fewer cells
than release 1.2's record gives (37,402 against 38,546), because its
layouts were built again in this build, and the final top's synthesis gave
24,847 cells where release-signoff-4's gave 24,841 (*What was not done*).

.. image:: gat_top_eco13.png

The base top around the register block after the ECO, cells only, the new
cells highlighted (``make VARIANT=base13 eco-picture-top``): the fabric
side's cells by the AHB logic at the left, the core side's by the core
side of the block at the bottom.

Checks of the ECO
-----------------

* Equivalence (``make VARIANT=base13 eco-equiv-top`` and ``make
  final-eco-equiv-top FINAL_VARIANT=final13``): release 1.3's RTL against
  release 1.3's synthesized top, registers free and guided by the register
  table of release 1.3's own synthesis, then that netlist against the
  routed top, register by register, the tiles as boxes. EQUIVALENT in both
  links of both revisions (base 12 s and 3 s). The chain fails on release
  1.2's netlists: the synth link with release 1.2's synthesized top gives
  NOT-EQUIVALENT at ``ahb_hresp``, the route link with release 1.2's
  routed top NOT-EQUIVALENT at ``u_regs_core.cfg_data[14]``.
* Scan: the ECO adds no flop, and ``make VARIANT=base13 scan-shift-top``
  and ``make final-scan-shift-top FINAL_VARIANT=final13`` give SCAN SHIFT
  PASS through all seven chains (chain 6, the fabric clock's, 297 flops).
* The reset cone check passes on both routed tops (runs/fabric_reset_tests.rst).
* Sign-off's [frozen] table (signoff/gat_top_release13.toml and
  signoff/gat_top_final_release13.toml) keeps outline, pins, pin order,
  ports and placement against release 1.2's routed top, with the removed
  cells listed under except and a reason. ``signoff run --only frozen`` on
  the first base layout passed 6 of 6 items.

Sign-off
--------

Whole runs of the sign-off command on both ECO'd tops, with ``--record``,
on the sources of commit 93823c4 (run from the working tree at 3deec50,
whose base [frozen] exceptions and pending wording were committed in
76bb979 and 93823c4),
gave SIGNOFF PASS (runs/release13_signoff_top.txt and
runs/release13_signoff_top_final.txt). Release 1.1's tiles were judged by
their own whole runs on the same build, both SIGNOFF PASS (gat_tile-base11,
30 checks; gat_tile-final11, 29 checks, setup +2.8 ps). A first whole run
of the base top without ``--record`` had passed every other check and
failed ``record`` alone, since runs/signoff.csv had no row for
``gat_top-base13``; the final top's first run was stopped for the same
reason.

==============================  ==================  ===================
figure                          base13              final13
==============================  ==================  ===================
run                             eco13-signoff-base  eco13-signoff-final
checks passed                   30                  29
setup, func, SS / FF (ps)       +7.6 / +169.0       +20.8 / +187.6
hold, func, SS / FF (ps)        +32.1 / +11.6       +22.3 / +11.2
[frozen]                        6 of 6 items        6 of 6 items
cells added / removed (frozen)  18 / 10             16 / 7
power at the workload (mW)      578.4               584.8
static IR drop, worst net (%)   1.85                1.87
drc (sampled windows)           pass, 5,027 s       pass, 5,191 s
==============================  ==================  ===================

Both ran beside each other and beside a CI run, so their times are not
those of a quiet machine. Against release 1.2 (eco12-signoff-base and
-final) the base top's setup moves from +7.8 to +7.6 ps and the final's
from +16.7 to +20.8 ps, on a final release 1.2 top of this build.

The project's own checks of the base revision pass on the same build
(``make -k VARIANT=base13 project-checks``): four-state reset at both
levels, flat timing with six tile netlists (setup +0.36 ps at SS, from
``u_batch.ends_ahead[6]`` into the ingress skid register, a path of the
dealer cap; hold +6.43 ps at FF, tile 2 to the crossbar), the clock trees
(654.7 ps of 700 at the top), port budgets, SLVT 8.4% of the top's cells
and IR drop 1.06% and 1.09% of the rails. ``make VARIANT=base13 handoff``
wrote the base revision's views.

What was not done
-----------------

* The final revision's layouts were built twice in this build folder. The
  second build's synthesis of the final top gave 24,847 cells, against
  24,841 in the first and in release-signoff-4: its log rates two builds of
  the same effort 0.0% apart, and the second ran while the machine was
  loaded. The final tops of releases 1.1 and 1.2 in this build are
  therefore not release-signoff-4's layouts, and release 1.3's final top
  is the ECO on this build's release 1.2 top, which its [frozen] table
  names. Whether that synthesis repeats on a quiet machine was not tried.
* The final revision's release 1.3 ECO, equivalence, scan shift and timing
  ran with ``ECO13_KEEP_START=1`` on the final layouts of release 1.2 in
  the build folder, which make had built from the same commit's scripts.
* No ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout was run
  for release 1.3, so its whole runs are not release runs. The final
  revision's own checks and hand-off views were not run on release 1.3.
* runs/releases.rst and runs/revisions.rst still compare releases 1.0 to
  1.2; release 1.3's figures stand in the table above only.
