lamone-gat design review
========================

The plan was reviewed before design work by readers who had only the
requirements and the plan, working concrete cases through it. A second
reading of the plan found four more cases (S1 to S4), and the protocol model found a fifth (S5). Every finding below was
fixed in the plan or the specification, and names the test or run that covers
it. Test names are the bench runs (``tile:NAME`` for ``gat_tile_tb``,
``top:NAME`` for ``gat_top_tb``), the protocol models (``model:xbar`` and
``model:rmw`` for the crossbar and destination models of *Protocol models*) and the flow runs recorded in runs/.

.. list-table::
   :header-rows: 1
   :widths: 5 30 10 30 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The issue window lets a request overtake a refused one to the same
       output, and an end marker overtake a lost edge, so a destination
       sweeps before its last edge.
     - serious
     - Go-back replay: the crossbar refuses, for one cycle, an input at an
       output where it just lost, so a younger request to the same
       destination never passes a refused one, and refused requests are
       replayed oldest first. End markers follow their pair's edges.
     - model:xbar, tile:starve, top:starve
   * - R2
     - Next-batch scores written on arrival are read by current-batch edges.
       Serial score loading and sweep cost about 1,500 cycles a batch.
     - serious
     - Two score slots chosen by batch parity. A score beat of batch b waits
       until batch b-2 is swept. Throughput is measured over the edge phase
       of back-to-back batches, with turnaround printed beside it.
     - model:rmw, tile:backtoback, tile:collide, top:workload
   * - R3
     - A 64-edge source dealt to one tile is written at four edges a cycle,
       and the in-order dealer waits behind it.
     - serious
     - Edges are dealt one beat at a time with record copies, a four-beat
       staging buffer per tile, and the tile with the fewest queued edges.
     - top:degree
   * - R4
     - Two back-to-back core-bound AHB writes tear the held register or lose
       the second. A zero-wait read of a core counter cannot cross.
     - serious
     - Posted writes with HREADYOUT low while the held register is busy, at
       most 12 ``hclk`` cycles. Core status and counters read from ``hclk``
       shadow registers.
     - top:ahb
   * - R5
     - The first AHB transfer after ``hrst_n`` rises gets OKAY while the
       block is still in its synchronized reset, and is lost.
     - serious
     - While the synchronized reset is asserted every transfer completes at
       once with OKAY, as AHB requires of a slave in reset. The last write
       so completed is kept and performed as the reset ends, ahead of other
       transfers, if its address phase came on the first ``hclk`` edge after
       ``hrst_n`` rises or on the edge before. The window is two cycles
       because the synchronizer can take the pin an edge late, so a write
       made against AHB-Lite in the reset's last cycle may be performed. Of
       two writes in the window only the later is performed.
     - top:reset_fabric, which writes while ``hrst_n`` is low and on the
       first edge after it rises, and top:reset_min, which writes right
       after each minimum-length reset. The synchronizer taking the pin an
       edge late is not simulated.
   * - R6
     - An edge to index 900 is never granted, so the unit hangs.
     - serious
     - The dealer drops and counts bad indices and bad score beats, and sets
       a sticky error bit.
     - top:errors
   * - R7
     - With macros counted, 8% more logic cannot move utilization from 61%
       to 66%.
     - serious
     - Tile utilization is standard-cell area over the core area less the
       macros.
     - floorplan check on the placed tile, in CI
   * - R8
     - A full FP32 add with a bypass mux does not fit 909 ps at SS.
     - serious
     - The accumulate loop only aligns and adds an unnormalized sum.
       Normalizing and rounding follow in the next stage.
     - unit trial at SS (synthesis record in runs/), model:rmw
   * - R9
     - At real stage depths the pipeline needs 16 cycles, above the bound
       of 14.
     - serious
     - Fixed-point logit, LeakyReLU folded into the exp constant, relation
       gain beside exp. An assertion in the destination pipeline checks the
       bound on every uncontended entry.
     - assertion in every tile and top run
   * - R10
     - Reading the partial-sum row in the stage before the add leaves too
       little time after the macro's access.
     - moderate
     - The row is read a cycle earlier and registered, with a bypass window
       of four.
     - model:rmw, unit trial at SS (synthesis record in runs/)
   * - R11
     - The reciprocal of a large finite total is subnormal, so every lane
       flushes to zero.
     - moderate
     - The reciprocal keeps a 10-bit exponent into the lane multiply.
     - tile:specials, top:special
   * - R12
     - The static IR-drop split starves the top level.
     - moderate
     - 0.7% for the tile and 2.3% for the top, bumps at most 45 um apart, a
       dense M8/M9 mesh.
     - sign-off ir check at both levels: tile 0.49% (VDD) and 0.58% (VSS)
       in run tile-signoff-4, top 1.85% and 1.58% fed at bumps 40 um apart
       in run top-signoff-3 (3.14% at 45 um with a sparser M8/M9 mesh, run
       top-signoff-1); the project's ir-total check
   * - S1
     - A tile that finishes a batch early issues next-batch edges into a
       tile that is still summing the current batch, which mixes batches or
       fills the shared input buffer and hangs the unit.
     - serious
     - One unit boundary: ``batch_go`` to all tiles once every tile has swept
       and every score beat is written. Tiles hold next-batch edges until
       then.
     - top:workload, top:degree, model:xbar
   * - S2
     - Scores two batches ahead overwrite the slot still in use when the
       middle batch is short.
     - serious
     - The dealer holds a score beat of batch b until batch b-2 is swept.
     - top:starve (a one-source middle batch; fails with the hold taken
       out), model:rmw
   * - S3
     - A configuration write during the sweep gives one batch two settings
       in different tiles.
     - serious
     - Configuration is applied by every tile at ``batch_go`` only.
     - top:config, tile:backtoback
   * - S4
     - Sources of 7 to 10 edges need a record copy per beat, so the dealer
       falls below 3.5 edges a cycle.
     - serious
     - A record beat carries six edges, and the next beat of a source stays
       on the tile that holds its record unless that tile is 32 edges ahead.
     - top:degree, which measures 3,494 edges a thousand cycles for sources
       of 7 to 10 edges, listed as pending; its accounting shows no record
       copy in that batch, and the loss in the crossbar's conflicts and the
       tiles' spread at the batch's end (runs/, *Dealer rate with sources
       of 7 to 10 edges*). A third attempt, which lets the tile's issue
       stage form a queued edge to another tile ahead of one that would
       follow a request to the same tile, measures 3,523 and is not in the
       released design; it awaits this review and a sign-off of both tiles.
   * - S5
     - With the one-cycle refusal rule, a refused request whose follower goes
       to the same tile is refused again when replayed in the next cycle, and
       the pair is refused in turn for ever.
     - serious
     - A refusal by the rule itself is not a loss, and the tile leaves one
       empty cycle before replaying such a pair in order.
     - model:xbar (both rules off gives the lock-up), the issue stage's
       assertions in every run

Review of the relation-aware attention drop
-------------------------------------------

The final revision's drop (a 16-entry table of BF16 logit bias and message
gain in each tile, *lamone-gat specification*, sections *Logit* and *Gain
product*) changed the architecture, so the changed plan had the same review:
one reader with only the requirements and the changed specification and
interface, working concrete cases through them. Six cases held as planned:
a table write during a batch (the write waits 3 to 6 ``hclk`` cycles behind
another and is applied at the next boundary), all sixteen relations in one
batch, a gain of zero (lane sums stay +0, infinite or NaN features still
give NaN), a bias that drives the weight to zero or to infinity, hot
destinations with mixed relations and forwarding between two relations back
to back (the relation matters only up to D4; forwarding matches on the row
alone), with the latency unchanged at 13 cycles from the tile's crossbar
input. Tests named ``final tile:NAME`` and ``final top:NAME`` are runs of
the final revision's benches.

.. list-table::
   :header-rows: 1
   :widths: 5 30 10 30 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - After a core reset the tiles clear their macros for about 133
       ``clk`` cycles, and the core side keeps one configuration write that
       arrives then. A later write replaced the kept one, so of the 17 words
       that software writes after a core reset only the last reached the
       tiles.
     - serious
     - Final revision: while a write is kept, the next is not taken and its
       acknowledge waits until the clear ends (up to about 100 ``hclk``
       cycles), so every word arrives in order; the specification states
       the wait and STATUS [4] to poll. At base the one configuration
       register, SLOPE, is served by the last write.
     - final top:rel_after_reset (a core reset, then SLOPE and all 16
       entries written back to back: the longest write waits 92 ``hclk``
       cycles, and each lost word would put a result of the next batch
       outside its interval; with results as if only the last word had
       arrived it fails)
   * - F2
     - A table of 17 words takes about 119 ``hclk`` cycles to write, and
       boundaries can be 768 ``clk`` cycles apart, so an update made while
       batches stream can straddle a boundary, and one batch runs with part
       of the new table.
     - moderate
     - The specification states that a table change takes effect as a whole
       only if the next batch is held back until the last word is written;
       no commit register was added, since the tile pins are frozen.
     - final tile:rel_boundary, final top:rel_boundary
   * - F3
     - The plan gives no size for the drop; the reader's estimate was
       +10.4% of tile area, about 67% utilization synthesized and 75%
       routed in the frozen outline.
     - moderate
     - Measured: +7.9% cells and +7.1% area synthesized, 68.7% placed,
       and routed clean in the base outline (runs/, *Final revision*).
     - final tile-route-1
   * - F4
     - The tile's IR share (0.7%) had been missed at base in an early run,
       and the drop adds current under frozen M6 straps.
     - moderate
     - The base tile reads 0.49% and 0.58% (run tile-signoff-4); the final
       tile is judged by its own sign-off run.
     - final tile sign-off ``ir``
   * - F5
     - After a reset of one domain the table read back over AHB-Lite may
       differ from the one the tiles use.
     - moderate
     - As for SLOPE, reads return the register block's copy, and a core
       reset returns the tiles' copies to their defaults: software writes
       the configuration again after either reset (interface, register map).
     - top:reset_core, top:reset_fabric (SLOPE); final top:rel_table (after
       a core reset the block keeps its copy and a batch runs under the
       neutral table; after a fabric reset the block reads reset values and
       the core keeps its table)
   * - F6
     - A write in the boundary's cycle is applied at the following boundary
       only if ``cfg_valid`` and ``batch_go`` take the same number of flops
       to every tile.
     - minor
     - Both are registered once at the top and once at the tile port.
     - final tile:rel_boundary
   * - F7
     - The usable bias range is not stated: a logit of 88.72 gives an
       infinite weight, and a bias of -infinity does not make a weight zero
       at the reset slope.
     - minor
     - The thresholds are stated in the specification's *Logit* section.
     - final tile:rel_specials
   * - F8
     - For destinations with tiny totals the bench's acceptance interval
       is wide enough to pass a wrong gain.
     - minor
     - Cases keep such destinations out of the random runs; the neutral and
       special runs compare bit for bit.
     - final tile:rel_neutral, final tile:rel_specials
   * - F9
     - The growth of the register block's region, the slack of D1 to D3
       and the area and slack change of the drop are not recorded.
     - minor
     - Recorded for both levels against the base (runs/, *Final revision*).
     - final tile-route-1, final top-route-1

F8 was not tested with a planted fault (a wrong entry picked in a case of
tiny totals); the runs named compare their special and neutral results bit
for bit.
