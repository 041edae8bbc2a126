Release 1.2's top: the dealer cap as a functional ECO
=====================================================

Release 1.2 adds the dealer's queue cap (*Dealer queue cap of release 1.2*,
with its threshold of 228) to the top only. The tiles are release 1.1's and
stay as they are. We made the change as an ECO on release 1.1's routed top
of each revision, in the way release 1.1 changed its tiles (*Release 1.1:
the edge choice as a functional ECO*): ``make VARIANT=base12 finish-top``
builds it on ``base11``, and ``make final-finish-top FINAL_VARIANT=final12``
on ``final11``. ``ECO12_KEEP_START=1`` takes release 1.1's layouts as they
stand in the build folder, which is how the runs below were made, on copies
of a release 1.1 sign-off run's databases.

The ECO
-------

* The patch (``gat_dealer_cap_patch.sv``) is the cap written against flops
  that the routed top already has. It forms each tile's headroom, 228 less
  ``src_level`` and ``history[0]`` to ``[2]``, and compares it with the
  edges dealt to the tile this cycle. Those are ``history[0]``'s next value,
  taken from its flops' D pins, and zero for a tile not dealt, so the head
  beat's count need not be formed again. It holds the six ``below_cap``
  flops and forms ``deal_issuing`` from ``ends_ahead``.
* Synthesis maps the patch alone (``patch.sdc``), against the arrival of
  each input in release 1.1's routed top at SS: 283 cells, 6 of them flops.
* ``eco_plan_top.py`` finds the nets that the patch reads and the loads of
  each tile's ``beat_ok`` that belong to the tile choice. A random
  simulation of the netlist, 8,192 patterns at once, gives each load pin to
  the choice or to the rest (the split beat and the end beat) by the
  patterns in which it is observable, and stops on a pin seen on both sides
  or on neither. A buffer whose loads all go to the choice is moved whole.
  The new flops join scan chain 5 ahead of ``u_dealer.history[0][0]``.
* ``eco_top.tcl`` places the cells at seeds held to the dealer's core,
  legalizes them with every release 1.1 cell locked, routes the nets whose
  pins changed and repairs timing only where the ECO left a miss. Repair
  first sizes and buffers the new cells with every old cell held, then lets
  old cells change their threshold voltage only, which keeps their place
  and pins. A second round starts from the routed result of the first.
* The same edits applied to release 1.1's synthesized top give release
  1.2's synthesized top, which the equivalence chain and sign-off's equiv
  check read.

How the stage came to close
---------------------------

The first base run (top-eco12-base-1) placed the 391 cells of the first
patch and missed setup by 533.7 ps, and by 497.3 ps after repair::

   u_dealer.history[0][19]$_DFF_P_ -> u_dealer.below_cap[4]$_SDFF_PP1_  -506.0 (VIOLATED)
     eco12_0721/CON (FAx1_ASAP7_75t_R)   slew 253.7   164.3 ps

Each cell had started at the mean place of the cells on its nets, and a
tile's ``src_level`` counted at the tile's corner, so the seeds ran 180 um
along the spine. The spine around the dealer is about 95% full, so
legalization then moved 50 cells over 12 rows, one by 74.4 um. We held the
seeds to the dealer's own registers and the choice's pins, 10 um around
them, and counted a tile's net at its load nearest the dealer
(top-eco12-base-2): -139.4 ps after the ECO and -58.3 ps after repair, with
no cell far from its seed.

Two paths then stayed. The head beat's count, formed again in the patch,
reached ``below_cap`` 60 ps late, and the choice paths through
``deal_issuing`` into the ingress registers were 25 ps late. Synthesizing
the patch against measured arrivals alone (top-eco12-base-3) gave a deeper
``deal_issuing`` tree and -85.6 ps, so we dropped it. Taking the dealt
edges from ``history[0]``'s D pins removed the count, 127 cells and the
load that it put on 39 ingress flops (top-eco12-base-4): -48.9 ps after the
ECO and +0.9 ps after repair, with 636 old cells changed to a faster
threshold voltage and a repair target of 5 ps.

The first netlist of that form compared the headroom as unsigned, since an
element of a packed signed array is unsigned, so a tile over the cap read
as room. The synth link of the equivalence chain found it::

   diagnosis: points that differ ... (6): _3389_[0]:data ...
   suspect: u_dealer.below_cap[0]$_SDFF_PP1_ ... net at its data
   Verdict: NOT-EQUIVALENT (exit 1)

After the fix, and with the threshold of 228 that release 1.2 took after its
review, base12 (top-eco12-base-6) missed by 61.3 ps after the ECO and met
after one round of repair, 971 old cells changing their threshold voltage.
final12 starts from a top with 0.5 ps of setup slack on the flow's
extraction, where base11 has 21.1 ps. At the threshold of 242
(top-eco12-final-2) it was still 15.3 ps short after one round, on ingress
paths whose old cells were all at the fastest threshold already, and a
second round from the routed and extracted result took it to +6.0 ps. At
228 (top-eco12-final-3) it missed by 91.9 ps after the ECO, 10.3 ps after
the first round and met by 5.2 ps after the second.

What the ECO changed and its timing
-----------------------------------

The tables below come from ``make eco-tables-top``
(``eco/release12/eco_tables.py``), which reads each revision's ECO folder:
``eco_record_top.py``'s comparison of the ECO'd DEF with release 1.1's, and
setup and hold of release 1.1's top and of the ECO'd one from
``make eco-timing-top``, each mode at each corner in a session of its own,
on the flow's extraction. Sign-off's own figures follow under *Sign-off*.

.. include:: release12_top_eco_tables.rst

Every resized instance changed its threshold voltage alone, in place, so
its wires stayed. The router also moved wires of nets next to the ones it
routed again, which is why more nets changed than the ECO routed (534 in
base12). The new wiring uses M1 to M7, as the top's own does.

.. image:: gat_top_eco12.png

The base top around the dealer after the ECO, cells only, the new cells
highlighted (``make VARIANT=base12 eco-picture-top``, run top-eco12-base-6).
The two columns on the right are the edge of the 10 um band around the
dealer's core, where the cells that its seeds had pulled further east
found sites.

Checks of the ECO
-----------------

* Equivalence (``make VARIANT=base12 eco-equiv-top``, doc/checks.rst,
  *Release 1.2*): release 1.2's RTL against release 1.2's synthesized top,
  registers free and guided by the register table of release 1.2's own
  synthesis (2,967 points), then that netlist against the routed top,
  6,210 registers paired by name (15,319 points; final12 6,750 and
  16,399), the tiles as boxes in both. Five runs in a row of each revision
  gave EQUIVALENT in both links, the longest in 17 s (table above). The chain fails on release 1.1's top: the route link with
  release 1.1's routed netlist gives INCONCLUSIVE, unmatched registers
  (exit 2), since it has no ``below_cap``, and the synth link with release
  1.1's synthesized top gives NOT-EQUIVALENT, the first difference at
  ``in_ready``.
* Scan: the six flops are on chain 5, 2,926 flops in release 1.1 and 2,932
  in base12 (final: 2,929 and 2,935), and ``make VARIANT=base12
  scan-shift-top`` and ``make final-scan-shift-top FINAL_VARIANT=final12``
  give SCAN SHIFT PASS through all seven chains.
* Sign-off's [frozen] table (signoff/gat_top_release12.toml) keeps outline,
  pins, pin order, ports and placement against release 1.1's routed top,
  and signoff/gat_top_final_release12.toml against final11. ``signoff run
  --only frozen,slack,electrical`` passed all three on both revisions
  (runs eco12-partial-base and eco12-partial-final), frozen with nothing
  listed under except. Sign-off's worst setup was +7.8 ps in base12 and
  +16.7 ps in final12, its worst hold +11.6 ps and +7.3 ps.

Sign-off
--------

Whole runs of the sign-off command on both ECO'd tops, at commit 4816c07
and with release 1.1's tiles judged by their own runs of release-signoff-4,
gave SIGNOFF PASS (runs/release12_signoff_top.txt and
runs/release12_signoff_top_final.txt):

==============================  ==================  ==================
figure                          base12              final12
==============================  ==================  ==================
run                             eco12-signoff-base  eco12-signoff-final
checks passed                   30                  29
setup, func, SS / FF (ps)       +7.8 / +169.0       +16.7 / +184.5
hold, func, SS / FF (ps)        +31.6 / +11.6       +17.8 / +7.3
[frozen]                        5 of 5 items        5 of 5 items
power at the workload (mW)      578.4               584.9
static IR drop, worst net (%)   1.85                1.87
==============================  ==================  ==================

Both ran beside each other and beside CI runs, so their times (drc alone
took 107 and 98 minutes) are not those of a quiet machine. The top's base
setup slack fell from release 1.1's +33.8 ps to +7.8 ps, on the cap's
paths through the dealer (runs/releases.rst).

What was not done
-----------------

* The flow's own single-corner timing of base12 reads -0.3 ps of setup at
  SS (TNS -0.7 ps) where the ECO stage's two-corner session read +3.0 ps.
  Sign-off's figure above decides.
* The threshold-voltage swaps add SLVT cells to the top. Counted from the
  DEFs, fill, taps and tiles apart, their share in base12 rose from 5.78% to
  6.37%, far under the specification's 32%, but the project's floorplan
  check, which holds that limit, was not run on release 1.2.
* The top's flat timing with the tiles, its drop check and the other own
  checks of *lamone-gat project checks* were not run on release 1.2, and
  neither were the hand-off views.
