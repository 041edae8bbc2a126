Trial placement of the tile and the top
=======================================

Both levels were synthesized, floorplanned and placed at full size with
``make synth-tile place-tile abstract-tile synth-top place-top`` on the tree
of commit b41a1f9, at 909 ps, the slow corner (SS, 0.63 V, 100 C), scan flops
swapped in, clock gates in place, 5% derates early and late and the
specification's uncertainties. The top is placed with the tile's abstract
(LEF and slow, typical and fast Liberty written from the placed tile, one
corner a session). Clocks are ideal: there is no tree yet.

.. image:: gat_tile_placed.png

The tile, 155.52 x 103.14 um. The source-queue and edge-queue macros stand
on the west half, the four partial-sum macros and the total macro on the top
and east edges beside the accumulate logic, every pin edge facing the logic
with a 6 um channel. All ports are on the bottom edge.

.. image:: gat_top_placed.png

The top, 487.30 x 256.50 um: two rows of three tiles, the lower row
mirrored, channels of 10.37 um and a 50.22 um spine. The register block sits
in the channel under the AHB-Lite pins.

Results
-------

=====  ==========  ==========  ===========  ============  ===========  =========
level  cells       WNS (ps)    TNS (ps)     hold WNS      utilization  SLVT
=====  ==========  ==========  ===========  ============  ===========  =========
tile   56,328      -42.66      -3,803.8     +18.9 ps      62.7%        12.9%
top    32,503      -18.73      -25.5        +30.4 ps      (tiles)      2.4%
=====  ==========  ==========  ===========  ============  ===========  =========

Cell counts are after placement, with taps and the buffers of repair. Tile
utilization is standard-cell area over the core less the macros (8,565 um2
over 16,040 - 2,388 um2). Hold is at the slow corner only; the fast corner
is not timed before the clock tree.

Both levels are within 5% of the period (-45 ps), the bound before the first
full pass. The worst paths::

    tile: u_dst.u_pipe.g_lane[4].u_lane.u_mul.b_q[3] -> ...u_mul.low_part[23]
          -42.66 ps, the D7 partial product of a lane multiplier
    top:  u_tile_3/res_valid -> u_egress.queued[4]
          -18.73 ps, the result-valid wire from a lower-row tile at the west
          end to the egress at the east end of the spine

Earlier top run
---------------

The first top placement of this netlist missed by 69.64 ps on the crossbar
request path::

    u_tile_3/xbar_req_dest[1] -> ... -> u_xbar.g_output[5].u_arbiter.credits[0]
    arrival 919.82 ps, required 850.19 ps, slack -69.64 ps

Arbitration ended in the credit counter's update, and the one-cycle refusal
rule compared the registered destination with the incoming one. We moved the
credit update onto the grant register (the counter takes last cycle's grant,
and the check subtracts it from registers alone) and kept the refusal rule
per output, so it costs the request one gate. Grant behaviour is unchanged
and the top bench passes as before. The top's WNS went from -69.64 to
-18.73 ps.

=================  ==========  ==========
top, placed        before      after
=================  ==========  ==========
WNS (ps)           -69.64      -18.73
TNS (ps)           -1,147.0    -25.5
=================  ==========  ==========

The floorplan check passed at both levels. It was seen to fail on two bad
copies of the placed tile's DEF, one with ``res_valid`` moved to the west
edge (the pin-side and port-group checks failed, exit 1) and one with the
edge-queue macro turned from S to N (its 6 um channel left the core, exit 1).

Both placed netlists are proved equal to the RTL with ``scan_en`` held at 0:
the tile in 17 s, the top in 8 s with the tiles compared at their pins. A
copy of the top netlist with one AND2 changed to OR2 was found not
equivalent.

Not checked here: the fast corner, routing and its congestion, the clock
tree, scan stitching, and IR drop.
