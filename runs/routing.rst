First clock trees, routes and sign-off runs
===========================================

The runs that took both levels from the trial placement through the clock
tree, routing, the routed ECO and GDS, and the first sign-off runs of the
tile. Timing is at SS (0.63 V, 100 C) with 5% derates, after the tree,
unless a line says otherwise; "flow" figures are the routed ECO's on the
flow's own extraction, "sign-off" figures are the sign-off command's.
Trial runs went to flow variants of their own under build/ and were not
kept; each fix they found is in the commit named.

Tile
----

**tile-cts-1** (clock tree on the trial placement). The tree itself was
sound: 10,350 sinks, latency 301 to 337 ps, 36 ps of skew. Setup after
repair missed by 58.3 ps from ``xbar_grant`` to the enable of
``u_src.u_issue.u_fresh_gate`` (and 23.9 ps to ``u_replay_gate``)::

    337.8   clock network delay (propagated)
    600.0   input external delay              937.8 ^ xbar_grant
    ...     five cells                       1045.3   ICGx1 .../ENA
    171.2   clock network delay at the gate's own clock pin
    -66.2   library setup time                986.9   required

Diagnosis: the two payload registers load on an enable that follows the
grant in the same cycle. A clock gate takes that enable at its own clock
pin, about 170 ps ahead of the registers' clock, and its setup is 66 ps.
Fix: both registers take the enable as a multiplexer at the flops (commit
24bd442). Hold at the SRAM inputs needed 2,916 buffers.

**tile-route-1** (the same database routed). 331 router faults, all at
x = 118.4 um, the pin edge of ``u_dst.g_sum_rf[0]`` (M4 spacing, shorts and
end-of-line rules on M4 and M5). The router reached those M4 edge pins by
V4 from an M5 track 6 nm inside the macro's edge, where the macro's own M4
stands; at the other west-facing macros the nearest track lay 6 to 30 nm
outside. Fix: west pin edges are moved by whole sites until an M5 track lies
18 nm outside them (``flow/gat_tile/macros.tcl``, commit 9b7441b).

**tile-route-2** (commit 9b7441b). Routed with 0 faults in under two
minutes. Flow: setup -2.9 ps, hold +7.4 ps after the ECO. The tile's first
whole sign-off (**tile-signoff-1**, commit fcaf2e2's flow) passed 25 checks
and failed four:

* ``ir``: 1.0217% on VDD and 1.1113% on VSS against the tile's 0.7%, worst
  at ``clkbuf_leaf_24_clk`` (101.5, 87.8 um). Most of the tile read about
  1 mV; the peaks lay where rails end at an SRAM's halo with the last M5
  strap up to 5 um away.
* ``clocks``: port skew 75 ps at ``u_src.u_issue.fresh_data[48]`` (14 of
  1,061 port registers over 45 ps) and clock slew 144 ps at TT on 36 pins.
  Two SRAMs' clock pins had been hung straight on those leaves, whose BUFx4
  then drove 50 fF of macro pins and a long wire.
* ``electrical``: ten pins over the 320 ps slew limit by 18 ps, all loads
  of one INVx1 in the ``scan_en`` buffer tree.
* ``record``: no row yet in runs/signoff.csv.

**tile-signoff-2** (variant with M5 straps at 2.7 um, a clock buffer of its
own for each SRAM fed from the net above its nearest leaf, and slew repair
in the ECO). ``electrical`` and ``clocks`` passed; ``ir`` fell to 0.707% and
0.718%, now at ``u_src.u_records.g_macro[0]`` (4.2, 89.2 um); ``slack``
failed by 5.3 ps at SS from ``xbar_grant`` to
``u_src.u_issue.fresh_data[59]`` (26 endpoints). In the routed top the
top's part of that path (grant register, an inverter, the spine wire) took
212 ps of its 600 ps share.

**tile-signoff-3** (also the register-file grid's M5 at 1.35 um, and
``xbar_grant``'s budget split 500/382 ps; commit 30a6133). Flow: setup
+10.7 ps, hold +9.1 ps, 0 faults. Sign-off ``electrical``, ``slack``,
``ir`` and ``clocks`` all passed (run with ``--only`` those four).

Top
---

**top-route-1**. The router found no access point at any tile pin
(DRT-0073, 4,566 pins): the abstract closed every layer that the tile uses
over its whole area, pins included. Fix: the abstract keeps the layout's
shapes within 1 um of the edge, grown by one spacing, and closes the rest
(``flow/scripts/write_abstract.tcl``).

**top-route-2**. With the register block held in the channel between
``u_tile_0`` and ``u_tile_1``, global routing overflowed by 2,946 tracks,
tightest in that channel at 145% of capacity.

**top-route-3**. With the register block in the spine under the channel,
and soft blockages over all four channels, overflow rose to 13,076 tracks,
all between x = 140 and 180 um: horizontal congestion along the tile edges
and across the spine between the first two tile columns. About 1,660 wires
cross there (the dealer's buses to four tiles, the crossbar buses of the two
western tiles, the result buses of the western tiles), against about 1,370
free horizontal tracks in a 50.22 um spine.

**top-route-4** (spine 64.8 um). The first routes converged to 12 tracks of
overflow, but the router's repair then put 14,531 buffers into 12,796 nets
that run into or over the tiles, against switching neighbours (RSZ-9972),
which no limit asks for, and global routing stopped with GRT-0232. Fix: that
repair is turned off for the top (tools/, commit 48c002c); 12 buffers then
served the slew limits.

**top-route-5** (commits 48c002c, 9b7441b). Routed with 0 faults. Flow:
setup -20.3 ps, hold +3.7 ps. The worst paths ran from the lockup latches
into ``u_tile_0``'s scan inputs (functional mode) and from ``u_tile_1``'s
requests into an arbiter, behind five hold buffers (-11.5 ps). The tree
builder had balanced each tile's clock pin by the latest register of the
tile's view (422 ps), so the tiles' registers, whose mean lies near 300 ps,
came 60 to 110 ps before the top's, and hold repair padded the paths out of
the tiles.

**top-route-6** (buffers in front of each tile's clock pin). The tiles'
mean register arrival came within -7 to +17 ps of the top's mean
(675.2 ps at SS), with two or three BUFx4 a tile. Hold rose to +10.3 ps, and
the only misses left were the functional-mode paths from ``u_tile_5``'s last
scan flops to the ``scan_out`` ports on the west edge, -74.7 ps against half
a period outside. Fix: the scan pins keep a 100 ps outside share in
functional mode (commit 30a6133).

Both levels at commit 30a6133
-----------------------------

**tile-signoff-3** above is the tile of this commit. **top-route-7**: with
those tile views, the top routes with 0 faults; flow setup -0.0 ps, hold
+9.2 ps. The buffers in front of the tiles' clock pins (one or two BUFx4
each) put the tiles' mean register arrival 3 to 15 ps after the top's mean
at the clock-tree stage (641.0 ps at SS). After routing, the top's own
registers came out at 595.8 ps (extracted), while the tiles' pins kept
their latency, so the tiles' registers now stand 14 to 35 ps after the
top's mean against the mean insertion measured inside the tile (301.2 ps);
the project's flat timing of the top with six tile netlists and their
parasitics passes at SS and FF.

Whole sign-off runs
-------------------

**tile-signoff-4** (commit 42cf802; the layout of commit 30a6133's flow,
which the later commits leave unchanged, and the RTL with its assertions
guarded). SIGNOFF PASS: 28 checks passed, frozen, antenna, rebuilt, levels
and faults not applicable. Setup +13.1 ps, hold +8.6 ps, static drop 0.49%
(VDD) and 0.58% (VSS), 93.3 mW at the workload, 52,245 synthesized cells,
mutants and coverage passed. Excerpt: runs/signoff_tile.txt; figures in
runs/signoff.csv. (tile-signoff-3, the same layout on the RTL before the
assertion guards, also gave SIGNOFF PASS.)

**top-signoff-1** (commit 82d292d's flow, tile views of the same commit).
22 checks passed; failed:

* ``crossings``: the qualified entry named ``u_regs.write_target``, which
  no RTL has; the register is ``write_control`` (35 crossings unlisted).
* ``equiv`` and ``rtl``: 24 of 2,712 macro inputs differ, the tiles'
  ``scan_in`` pins, which the layout feeds through the lockup latches and
  the synthesized netlist and the RTL straight from the previous tile;
  ``rtl`` also left 77 registers undecided (``u_counters.bad_q`` and
  others). ``[[inserted]]`` takes ports only, so these stay open.
* ``routing``: 2,352 end-of-line keep-out faults on M5 between the top's
  wires that end on tile pins and the tile abstract's obstruction of the
  pin's own wire. The merged layout's ``drc`` passed (72 minutes).
* ``ir``: 3.14% on VDD against the top's 2.3%, fed at 45 um bumps, with
  M8 and M9 at 10.8 um per rail.
* ``gatesim``: every run stopped at time 0 on a tile assertion, live while
  the tile's reset pipeline held random values.
* ``levels``: the tile's PASS was on older RTL.

**top-signoff-2** (abstract without the pins' own wires, M8 and M9 at
5.4 um, 40 um bumps, guarded assertions, the crossing entry mended). Stopped
by hand after ``lvs`` found 39 shorts, VDD to VSS among them: without the
pins' own wires in the abstract, the top's router had laid wires across
them. The abstract keeps them again (commit eec3cd6).

**top-signoff-3** (commit 4049ad8: the abstract with its pins' own wires,
M8 and M9 at 5.4 um per rail, bumps 40 um apart, guarded assertions).
``lvs``, ``crossings``, ``gatesim``, ``slack``, ``clocks``, ``electrical``
and ``ir`` pass: static drop 1.85% (VDD) and 1.58% (VSS) against the top's
2.3%, so tile and top together read 2.34% and 2.16% against 3%. Still
failing: ``equiv`` and ``rtl`` at the tiles' scan inputs (24 of 2,712 macro
inputs, behind the lockup latches; ``rtl`` also 77 undecided registers) and
``routing`` (2,372 end-of-line faults at the tile pins). Excerpt:
runs/signoff_top.txt.
