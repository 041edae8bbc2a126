Tile edges of release 1.3's top
===============================

Release 1.3's base top, built from a clean checkout of commit b13edcd, had
two M3 gaps of 14 nm, at (108.33, 103.16) and (415.74, 103.16) um. The kit
asks for 18 nm at least. Sign-off's drc passed them. Its deck skips any
pair of M1 to M3 shapes where either has an edge of 36 nm or less, and on
the top it reads only a sample of the windows (*lamone-gat project
checks*, *Metal gaps*). The project's check ``make metal-gaps-top`` found
them on the same build, four markers of 14 nm (run metal-gaps-1):

.. code-block:: text

   M3.gap edge-pair: (108.31275,103.157;108.34,103.157)|(108.342,103.171;108.324,103.171)
   M3.gap edge-pair: (415.736,103.157;415.75725,103.157)|(415.746,103.171;415.728,103.171)

Cause
-----

Both gaps lie on the edge of a lower-row tile that faces the spine
(y = 103.14 um). The tile's rows put a VDD or VSS rail on each of its two
long edges, and each rail is half outside the outline. The rail's via
stacks up to the M5 stripes, every 2.7 um, reach past the outline with it.
The tile's GDS holds these shapes past its outline (pieces after
merging):

=====  ========================  ===============================  ===================
layer  edge at the tile's y = 0  edge at the tile's y = 103.14    furthest past (nm)
=====  ========================  ===============================  ===================
M1     1 (the whole rail)        6                                9
M2     1 (the whole rail)        6                                9
M3     58                        32                               17
M4     58                        32                               12
M5     58                        32                               23
=====  ========================  ===============================  ===================

Both rows of tiles face the spine with the tile's y = 0 edge, the lower row
being mirrored, and the other edge faces the die's edge.

The tile's abstract stops at its outline (``SIZE 155.52 BY 103.14``), so
the top's router did not see them. At both places the router put a VIA23
of a top net 14 nm above the M3 pad of a stack. The top via's M3 end is
18 nm wide and the stack's pad 90 nm long, so M3.S.1 of the deck skips the
pair, and the other M3 rules skip it as well. Where a gap falls depends on
the top's routing, so the final top (below) has its own two.

Repair
------

The repair is a stage of its own after the register block's ECO
(eco/release13/edge_repair.tcl, made by ``make VARIANT=base13 finish-top``
and ``make final-finish-top FINAL_VARIANT=final13``).
eco/release13/tile_edges.py lists the tile's shapes past its outline from
its GDS and LEF. The stage places them with each tile as obstructions
(1,704 in the top), finds every net whose wiring breaks the router's own
spacing rules against one (18 nm on M1 to M3, 24 nm on M4 and M5, 20 nm
corner to corner on M1 to M3, 25 nm from a line end), takes their wires
away and routes them again from incremental global routes. It then checks
the same rules again and fails on any net still too close or any router
fault. The obstructions are removed before the database is written, since
the tiles' own shapes stand for them in the GDS. No cell moves, and the
netlist does not change.

The flow's own timing (slow and fast corners, extracted with the fill in
place, before and after the stage, run edge-repair-1):

==========  ======================  ===========================  =================================
revision    nets routed again       setup WNS slow (ps)          hold WNS fast (ps)
==========  ======================  ===========================  =================================
base        ``_08564_``,            -0.4 before, -0.4 after      +10.0 before, +10.0 after
            ``net6568``
final       ``net3376``,            +5.7 before, +5.7 after      +11.1 before, +11.1 after
            ``net7381``
==========  ======================  ===========================  =================================

The router left no violation and no antenna fault in either revision. The
ECO stage before the repair reports +3.0 ps (base) and +6.4 ps (final) on
its own extraction, which it takes before the fill goes in. The same base
database extracted with the fill reads -0.36 ps in the flow's timer on
``u_ingress.skid_data[63]``, the same as after the repair. Sign-off's
timing is in the section below.

The picture shows the first place after the repair, with the 14 nm gap of
the layout before it in black. The tile's rail (M2, blue) and its stack of
three V2 cuts (red) with its M3 pad (green) run across the middle. The top
net's via now stands 51 nm to the right and 14 nm up, where it had stood
above the stack's right end. The picture was written by ``python3
scripts/picture_gds.py build/gat_top/pnr/results/asap7/gat_top/base13/6_final.gds
108.13 102.98 108.53 103.38 runs/gat_top_edge13.png --size 600 --markers
REPORT``, where REPORT is the metal gap check's report of run metal-gaps-1
on the GDS of commit b13edcd.

.. image:: gat_top_edge13.png

Checks
------

``make metal-gaps-tile metal-gaps-top`` on every layout of release 1.3
(run metal-gaps-1):

======================================================  ===========================
layout                                                  gaps under 18 nm on M1-M3
======================================================  ===========================
base top of releases 1.0 and 1.1                        4 markers, the two gaps
base top of release 1.2                                 4 markers, the two gaps
base top of release 1.3, commit b13edcd                 4 markers, the two gaps
base top of release 1.3, repaired                       none
final top of release 1.3, repaired                      none
base tile and final tile of release 1.1                 none
======================================================  ===========================

The final top was not built without the repair. The stage's own rules
found two M3 nets there, as in the base top.

The routed base tops of releases 1.0 and 1.1 (one layout) and of release
1.2 have the same four markers at the same two places: the gaps come from
the base top's routing, and the ECOs of releases 1.2 and 1.3 left them as
they were. Those tops are the starting points of release 1.3's ECO chain
and are not repaired. Release 1.3 replaces them.

Sign-off
--------

Whole sign-off runs of the repaired tops, with release 1.1's tiles judged
by their own runs on the same build (runs edges-signoff-tile, base tile,
SIGNOFF PASS with 30 checks in 26 minutes, and edges-signoff-tile-final,
final tile, SIGNOFF PASS with 28 checks in 33 minutes):

==================  ==========================  ==========================
figure              base (edges-signoff-base)   final (edges-signoff-final)
==================  ==========================  ==========================
verdict             **SIGNOFF PASS**, 30        **SIGNOFF PASS**, 29
                    checks passed               checks passed
setup WNS, SS       +7.6 ps                     +20.8 ps
hold WNS            +11.6 ps                    +11.2 ps
power, workload     578.4 mW                    584.8 mW
drc                 pass, 275 of 1,372 windows  pass, 275 of 1,372 windows
time                55 minutes, 8 jobs          50 minutes, 8 jobs
==================  ==========================  ==========================

Every figure is that of runs eco13-signoff-base and eco13-signoff-final
to the last digit that sign-off writes, but the final top's wire length,
777,493 um against 777,494 um, which runs/signoff.csv takes. The two top
runs went side by side, the final one started 40 minutes after the base
one. The [frozen] table against release 1.2's routed top passes as it stands,
in each revision, since the repair moves no cell. Excerpts: release13_edges_signoff_top.txt
and release13_edges_signoff_top_final.txt.

``make -k VARIANT=base13 project-checks`` on the repaired base top passes
every check (run edges-project-checks-base, 23 minutes): flat setup
+0.36 ps at SS on a dealer cap path and hold +6.43 ps at FF, the same as
before the repair, IR drop 1.06% and 1.09% of the rails, and no metal gap.
CI from a clean checkout of commit 870654e (run ci-local-1) made the
repaired base top and passed its equivalence chain with release 1.3's RTL,
its scan shift simulation and its metal gap check.

Not run
-------

* The final top's project checks, its ECO equivalence chain and its scan
  shift simulation were not run after the repair. The repair changes no
  netlist, and sign-off's equiv and rtl checks in run edges-signoff-final
  passed on it.
* The larger spacings that the kit asks at short edges (25 to 31 nm) are
  judged by the router's rules and by sign-off's deck in its windows, and
  measured by no check of the project's.
* The tile's abstract still stops at its outline, and the base flow's
  routing of the top (release 1.0) does not know the shapes. Only release
  1.3's stage repairs them.
