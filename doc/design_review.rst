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

Review of release 1.1's edge choice
-----------------------------------

Release 1.1 lets the tile's issue stage form the second queued edge of a
record ahead of the head (*lamone-gat specification*, section *Edge
choice*). It changes the order of a tile's requests after the RTL freeze, so
it had the same review: one reader with only the requirements, the
specification, the interface and the change itself (that section and the
modules ``gat_issue``, ``gat_src_edge_queue`` and ``gat_src_side``), working
cases cycle by cycle through the changed RTL by hand. Nothing was simulated
for this review. No functional fault was found: every case below keeps
order per destination tile, loses and duplicates nothing, and keeps every
end marker behind its pair's edges. The findings are four gaps in what the
specification states or what the released tests can see, one ECO hazard in
scan and one timing note.

Tests named ``check:NAME`` are assertions of a checker module bound into
``gat_src_side`` of every tile in both benches, and ``case:NAME`` directed
tile cases. Neither exists yet, so each is written out below precisely
enough to be coded from this text. The existing assertions named are those
of ``gat_issue`` and ``gat_src_edge_queue``.

.. list-table::
   :header-rows: 1
   :widths: 5 30 10 30 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - The released benches cannot tell a wrong choice from a right one.
       Order across destination tiles is free at the ports, and results
       within the interval do not depend on the order of edges from one
       tile. So with ``head_swap`` tied low (release 1.0's order), with
       the test of the second edge's tile against ``formed_last`` removed
       (which lets two edges to one tile change places), or with
       ``formed_before`` loading ``formed_dest``, we expect every bench run
       to pass and such mutants of the new logic to survive. This is
       reasoned, not run; the benches were not read, so whether a run
       fails on the lower rate of release 1.0's order is not known here.
     - moderate
     - A checker bound into ``gat_src_side`` (the five checks below).
       It must be seen to fail once on each of the three mutants named.
     - check:choice, check:swap_fifo, check:tile_order, check:bypass,
       check:history (all below)
   * - E2
     - The six new flops (``formed_last`` and ``formed_before``) are added
       to the signed-off 1.0 layouts by a functional ECO. If the ECO adds
       them as plain flops, or as scan flops left off the chains, they
       break the rule that every flop but the synchronizers' is a scan
       flop, and a chain that does take them is six flops longer than in
       release 1.0, in every tile and in the top chains 0 to 3 that pass
       through the tiles.
     - moderate
     - The ECO swaps the six flops for scan flops and stitches them into
       one chain of the tile by location. The chain lengths of the 1.1
       netlists are recorded and used by the scan shift simulation.
     - scan shift simulation through every chain of the 1.1 tile and top
       netlists, with each chain's length read from that netlist (one
       chain of each tile 6 flops longer than in 1.0, and the top chain
       through it 36 longer); the CI check of chains on the placed tile,
       which must count the six flops
   * - E3
     - The specification says that the last two requests formed count end
       markers and that reset clears them to tile 0, but not that
       ``batch_go`` keeps them. A model that clears them at the boundary
       differs from the RTL at the first edge of every batch after the
       first (E10: tiles 5 and 4 are kept, and the first edge to tile 5
       is swapped although no request is in flight).
     - minor
     - Specification: state that the boundary leaves them, so every batch
       after the first starts from tiles 5 and 4 and the first batch after
       a reset from 0 and 0. No RTL change: the swap is legal, and the
       rates measured include it.
     - check:history; case:choice_boundary (below)
   * - E4
     - "The next edge in the issue FIFO ... carries no record start tag"
       also fits an end-of-batch entry, and the specification does not say
       that a head that starts a record forms nothing, and swaps nothing,
       until its record is read ahead, nor that an edge pushed into entry 1
       in the cycle of the decision is not seen. The RTL does all three
       (E8, E11, E13); a model written from the words alone could swap an
       edge past the end entry or form the second edge ahead of its record.
     - minor
     - Specification: the second is entry 1 as held at the start of the
       cycle, and must be an edge tagged ``00``; an end entry is never
       passed, and a head that starts a record waits for its look-ahead.
     - assertion ``swap_bound`` (entry 1 valid and tagged ``00``, head not
       an end entry); check:choice
   * - E5
     - Which edge is formed depends on when slots reach the issue FIFO,
       which no document gives, so the order of requests at the tile port
       cannot be predicted from the specification. That is allowed (order
       across destination tiles is free, *lamone-gat interface*, *Where
       requests meet*), but a bench that compares the port's order with
       a model's fails.
     - minor
     - None needed in the design. Checks predict the choice from the FIFO
       itself (check:choice) and compare order only per destination tile
       (check:tile_order).
     - check:choice, check:tile_order
   * - E6
     - The choice adds a path from ``fifo[1]``, ``fifo[0]`` and the six
       flops through four 3-bit comparators and ``head_swap`` into the
       select of the formed fields (``fresh_data``, ``spare_fields``,
       ``fresh_dest``, ``spare_dest``, ``formed_last``) and of entry 0's
       multiplexer. It does not touch the grant: ``head_swap`` depends on
       flops alone, and the grant-steered multiplexers in front of
       ``req_data`` and ``fresh_data`` are unchanged.
     - minor
     - None in the RTL. The ECO'd layouts are timed at both corners like
       any other change.
     - tile sign-off timing of both revisions' 1.1 layouts; the
       ``xbar_grant`` port budget is unchanged

The checks of E1 to E5, for the checker bound into ``gat_src_side``. It
keeps its own queue of every slot that the staging buffer writes into the
edge queue (``pack_slots`` and ``pack_count``, in order), its own copy of
the last two destinations formed (h1, h2), and the records written to the
source queue in order.

* check:history. h1 and h2 are 0 after reset. On every formed request h2
  takes h1 and h1 the request's tile: for an edge, bits [9:7] of the slot
  that left the checker's queue; for the end entry, 0; for the five
  markers after it, 1 to 5. ``batch_go`` leaves them. Each cycle
  ``formed_last`` equals h1 and ``formed_before`` equals h2.
* check:choice. In every cycle with ``head_pop`` and a head that is not an
  end entry, ``head_swap`` is high exactly when ``second_valid`` is high
  (the issue FIFO holds two slots or more), entry 1 is tagged ``00``, the
  head's tile is h1 or h2 and entry 1's tile is neither. In every other cycle ``head_swap`` is low.
* check:swap_fifo. While ``head_valid`` is high ``head_slot`` equals the
  first slot of the checker's queue, and while ``second_valid`` is high
  ``second_slot`` equals the second. A
  pop removes the first slot, and a swapped pop the second, after which
  the first slot loses its start tag (``01`` becomes ``00``).
* check:tile_order. Records are numbered in the order the source queue is
  written, and each slot takes the number of its record as it enters the
  checker's queue (a start tag moves to the next). Each removed edge is
  appended, with its record, to a list for its destination tile. Each granted
  request (``last_valid`` and ``grant`` in ``gat_issue``) that is an edge
  must equal the front of its tile's list in row, relation, feature slice
  and score, and takes it off. When the end marker for tile k is granted,
  the list of tile k is empty.
* check:bypass. A slot at entry 0 sees at most two swapped pops before it
  is itself popped.

The cases below held. Each gives the trace, the reason it is safe and the
test that should cover it. In the traces cycle n is the time between two
clock edges, values are the flops' in n and take effect in n+1, a slot is
written name:tag:tile with tags S (record start), E (edge) and X (end of
batch), and L and B are ``formed_last`` and ``formed_before``.

.. list-table::
   :header-rows: 1
   :widths: 5 30 10 30 25

   * - id
     - worked case
     - severity
     - fix
     - covered by
   * - E7
     - A lost request with a swapped pop behind it, its replay, and a
       second loss that makes a refused pair (trace E7).
     - holds
     - None needed: the swap only changes which slot is formed, and the
       replay works on what was formed, so go-back replay and the
       refused-pair rule act as in release 1.0.
     - case:choice_replay (the queue of trace E7, with the crossbar losing
       p in cycles 2, 4 and 6: presented order q p b p c p a - p a d);
       assertions ``replay_unchanged``, ``refused_in_order``,
       ``same_dest_refused``; check:tile_order
   * - E8
     - End markers after a swap (trace E8).
     - holds
     - None needed: a swap needs entry 1 tagged ``00``, so the end entry is
       never passed and reaches the head only after the held edge is
       formed; markers then enter L and B like edges.
     - case:choice_end; check:history, check:tile_order (every marker
       granted after its tile's list is empty)
   * - E9
     - A record start behind the head, and a head that starts a record and
       is swapped, with the swapped edge waiting in the spare entry
       (trace E9).
     - holds
     - None needed: entry 1 tagged ``01`` is never taken, and a swap of a
       start head consumes the record and clears the head's tag, so the
       record is read once and both edges carry it.
     - case:choice_record; check:swap_fifo, check:tile_order (record of
       every granted edge)
   * - E10
     - Back-to-back batches: history and parity across ``batch_go``
       (trace E10).
     - holds
     - None needed in the RTL (E3 for the specification): nothing is formed
       or swapped while ``hold`` is high, and parity changes with the
       sixth marker, before any edge of the next batch is formed.
     - case:choice_boundary; check:history
   * - E11
     - Record look-ahead not ready when the head starts a record.
     - holds
     - None needed: ``take_edge`` needs ``next_valid`` for a start head and
       ``head_swap`` needs ``take_edge``, so nothing is formed and entry 1,
       which needs the same record, waits too. A head tagged ``00`` does
       not wait for the look-ahead, and its swap takes ``current_rec``.
     - check:choice (low while the start head waits); case:choice_record
       with the source queue's read held back
   * - E12
     - A core reset in mid-batch with a swap due (trace E12).
     - holds
     - None needed: ``fifo_count``, the six flops and every issue register
       reset together, and entry 1 is read only once two slots have been
       pushed after the reset.
     - top:reset_core (reset in mid-traffic); check:history (0 and 0 at
       the first edge after reset); case:choice_reset
   * - E13
     - A slot pushed into entry 1 in the cycle of the decision: count 1
       with h:E:1 and L = 1, and b:E:2 arriving. ``second_valid`` is low,
       so h is formed and b lands at entry 0. With no pop, b lands at entry
       1 and takes part from the next cycle.
     - holds
     - None needed: the decision reads flops only (E4 asks the
       specification to say so).
     - check:choice
   * - E14
     - A full FIFO: count 8 with h:E:1 and s:E:2 in entries 0 and 1, L = 1.
       The swap gives ``fifo_base`` 7, entries 1 to 6 take entries 2 to 7,
       entry 0 keeps h and the count is 7. No push meets a count of 8,
       because a word is fetched only while count and pending word are 4
       or less and the tail only while the count is 5 or less.
     - holds
     - None needed.
     - assertion ``fifo_bound``; check:swap_fifo
   * - E15
     - Order per destination tile, nothing lost or duplicated, and a head
       passed for ever.
     - holds
     - None needed. The head's tile is in {L, B} and a swapped edge's is
       not, so the two differ, and slots behind the head keep their order
       among themselves. Each pop takes exactly one slot, entry 0 or
       entry 1. A head passed once has tile L or B; after a swap of s1 the
       set is {s1, L}, so only a head of tile L can be passed again, and
       after s2 the set is {s2, s1}, which excludes it. A head is passed
       at most twice.
     - check:tile_order, check:bypass
   * - E16
     - Scan shift through the new flops and the FIFO's clock gate.
     - holds in the RTL (E2 for the ECO)
     - None needed in the RTL: the six flops are on the ungated ``clk``
       with a synchronous reset, which the scan multiplexer bypasses in
       shift. ``scan_en`` opens ``u_fifo_gate`` in shift, and in function
       ``head_swap`` implies ``head_pop``, which opens the gate, so the
       tag clear of entry 0 is never lost to a closed gate. With
       ``scan_en`` high in function an entry outside the shift or push
       range is not assigned and keeps its value.
     - assertion ``swap_bound`` (``head_pop`` with every swap); the scan
       shift simulation of E2

Trace E7. Before cycle 1, q (tile 5) was formed in cycle -1 and p (tile 1)
in cycle 0, so L = 1 and B = 5. A request formed in cycle n is presented in
n+2 when nothing is refused, and its grant is seen in n+3::

  cycle  FIFO            L B  pop/swap  formed      presented  grant seen
  1      a:E:1 b:E:2     1 5  1/1       b -> fresh  q
         c:E:3 d:E:4
  2      a c d           2 1  1/1       c -> fresh  p          q: 1
  3      a d             3 2  1/0       a -> spare  b          p: 0
  4      d               1 3  0/0       (spare      p (t+2)    b: 1
                                        full)
  5      d               1 3  1/0       d -> fresh  c          p: 1
  6      -               4 1                        a
  7                                                 d

In cycle 3 the refused p and the presented b go to different tiles, so p is
repeated in 4 and c, not a, follows it. Release 1.0 formed p a b c d, a
followed p to tile 1 in cycle 3 and was refused with it, nothing was
presented in 4, and d went in 9 instead of 7. If p loses again in cycle 4,
c is presented in 5, p again in 6 and a in 7. If p then loses in 6 as well,
a in 7 follows a loss to its tile and is refused by the crossbar's rule:
``replay_valid`` is set, nothing is presented in 8, p in 9, a in 10 and d
in 11, as *Tile source side* requires of a refused pair. The rule could
not keep a from p here, because p was three requests back when a was
formed.

Trace E8. L = 2, B = 3, and the FIFO holds a:E:2 b:E:4 x:X::

  cycle  FIFO        L B  pop/swap  formed
  0      a b x       2 3  1/1       b (tile 4)
  1      a x         4 2  1/0       a (tile 2), entry 1 is the end entry
  2      x           2 4  1/0       end entry: marker to tile 0
  3-7    -           0 2            markers to tiles 1 to 5
  8                  5 4            hold, parity changed

The markers to tiles 2 and 4 are formed in cycles 4 and 6, after a and b,
so pair order keeps them behind both.

Trace E9. With current record Q and look-ahead R ready (``next_valid``),
the FIFO holds a:E:2 (record Q) and s:S:4 (record R), with L = 2. Entry 1
is tagged ``01``, so a is formed with Q and s waits; a swap would have
formed s with ``current_rec``, which is Q. In the second part the FIFO holds
s:S:2 b:E:4 c:E:2 with L = 2 and B = 0, and ``fresh`` holds a request that
is not taken in cycle 0 (its predecessor was refused), so the formed edge
goes to the spare entry::

  cycle  FIFO         L B  pop/swap  formed          record
  0      s b c        2 0  1/1       b -> spare      R (consume)
  1      s':E:2 c     4 2  0/0       none, spare     b moves to fresh
                                     full            with current_rec = R
  2      s' c         4 2  1/0       s'              R from current_rec

In cycle 0 ``consume`` loads R into ``current_rec`` and asks the source queue
for the next record, and entry 0 keeps s with its tag cleared. When b moves
from the spare entry into ``fresh`` it takes ``current_rec``, which is still
R, because nothing is formed while the spare entry is full. In cycle 2 s' is
no longer a start, so it needs no look-ahead and takes R as well. Had the
tag been kept, s' would have waited for the next record, consumed it and
carried its features.

Trace E10. After trace E8, L = 5 and B = 4. The next batch's slots
s:S:5 e:E:0 f:E:5 wait behind the end entry. While ``hold`` is high
``take_edge`` and ``head_swap`` are low and entry 0 keeps its start tag.
``batch_go`` comes in cycle g. In g+1, with R' read ahead, s (tile 5) is in
{5, 4} and e (tile 0) is not, so e is formed first with R' and the new
parity, and s follows in g+2 with ``current_rec`` = R'. No request is in
flight at the boundary, so this swap avoids nothing and here puts s and f,
both to tile 5, next to each other. That is legal and inside the measured
rates.

Trace E12. The tile's ``rst_n`` falls for cycle r with FIFO a:E:1 b:E:2 and
L = 1. In r ``head_swap`` may still be high from the old flops, and the
gated FIFO may shift once, but at the end of r ``fifo_count``, L, B,
``fresh``, ``spare``, the request, replay and look-ahead flags are cleared,
``hold`` is set and parity is 0. From r+1 ``head_valid`` and
``second_valid`` are low, so nothing is popped or swapped. After the clear
and ``batch_go`` the FIFO fills from entry 0, and entry 1 (which may still
hold b, or X after power-up) is compared only when ``fifo_count`` is 2 or
more, after a new slot was written there. The first batch after the reset
starts from L = B = 0.

Covering tests as built
~~~~~~~~~~~~~~~~~~~~~~~

The checks proposed above were built as two checkers in
``tb/gat_edge_choice_check.sv`` (*lamone-gat project checks*, section *Edge
choice checker*), not as a module bound into ``gat_src_side``, and the
directed cases were not written. The situations of the cases are reached by
the existing runs, which the checkers count.

==========  ==================================================================
finding     test as built
==========  ==================================================================
E1          ``gat_edge_choice_check`` (the tile's ports: every new request
            against the rule, the last two formed, the swapped head without
            its start tag, grants per tile in dealt order and each once) in
            every tile of ``make bench-tile`` and ``make bench-top`` and in
            sign-off's extra bench ``gat_tile_choice_tb``;
            ``gat_edge_choice_queue_check`` (every pop swapped exactly when
            the rule says) in make's benches. Seen to fail on four broken
            edge choices, among them the three mutants named (tests/edge_choice).
E2          The scan shift simulation of each release 1.1 tile (chain 2 of
            the base tile grows from 2,587 to 2,593 flops) and sign-off's
            equiv and rtl checks with ``scan_en`` held low.
E3, E4      The specification's *Edge choice* now states both; the checkers
            follow it (the last two formed kept across ``batch_go``, tiles 0
            after reset) and ``swap_bound`` holds in every run.
E5          The port checker predicts the choice from its own model of the
            queue and compares order only per destination tile.
E6          Sign-off's slack check of both release 1.1 tiles.
E7 to E14   The counts of the checkers: lost requests with a swapped edge
            behind them and their replays, record starts behind a head, end
            entries two after a swap, batches started with edges queued and
            core resets with edges queued are each reached in several runs
            of both benches (*lamone-gat project checks*). No directed case
            was written for any of them.
E15         Per-tile order, loss and duplication: the port checker. The
            bound of two passes a head (check:bypass) was not built.
E16         ``swap_bound`` and the scan shift simulation, as E2.
==========  ==================================================================

At a release, sign-off counts mutants by the design's own bench alone, so
a mutant of the edge choice that only the checkers see is a survivor there.

Review of release 1.2's dealer cap
----------------------------------

Release 1.2 adds a queue cap to the dealer (*lamone-gat specification*,
sections *Top ingress and dealer* and *Batch boundary*). It changes the top
after the RTL freeze, so it had the same review, by a reader who had no part
in the change and had the requirements, the specification, the patch and
its record. Each case was worked through the patched RTL cycle by cycle and
then run, either as a directed case on the dealer and the batch unit with a
model of the tiles (``case:NAME``) or as a run of the top bench with the cap
checker and a probe that compares the dealer's estimate with what each tile
holds (``top:NAME``). ``make dealer-cap-review`` runs both and the broken
caps below (run dealer-cap-review-1).

One fault was found. The queued-edge estimate, which the cap and the tile
choice share, misses one beat for one cycle, because ``src_level`` shows a
beat a cycle later than the estimate assumes. For the cap (D1) the patch
now takes a threshold of 228, two beats below the cap, and its case
level_gap passes (run dealer-cap-review-2). The tile choice (D2) is left as
it is, so choice_gap stays a listed miss and ``make dealer-cap-review``
still fails on it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 10 30 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - The estimate is ``src_level`` plus the edges dealt in the last four
       cycles (``LEVEL_DELAY``), but ``src_level`` shows a beat from the
       fifth cycle after its deal, behind the dealer bus register, the
       tile's input register, the staging buffer's ``beat_slots`` (counted a
       cycle late to keep the adder off the level register's path), the
       level register and the tile's output register. ``below_cap`` in
       cycle n therefore lacks the beat dealt in n-5. A tile at 228 takes 14
       edges in n and 14 in n+1 and holds 256, and in n+5 it shows 242 and
       takes a third beat, reaching 270. In the top bench's degree run 823
       of 2,410 capped beats went to a tile holding more than its estimate
       and 304 left it above 256, at most 270. Credits still bound every
       queue, because the cap only removes tiles from the choice.
     - moderate
     - Fixed. The threshold is now two beats below the cap (228), so a tile
       under it by the estimate holds at most 242 and at most 256 with the
       beat being dealt. It costs no logic. A fifth history entry
       (``LEVEL_DELAY`` 5, 24 flops and a fifth term in each estimate) was
       measured as the alternative (runs trace-review-1 and review-fix-1,
       below).
     - case:level_gap (passes, run dealer-cap-review-2); the probe's
       counts in every top:NAME
   * - D2
     - The tile choice of releases 1.0 to 1.2 reads comparisons registered
       from the estimate of the cycle before. So in cycle n it ignores the
       beat dealt in n-1, as the specification said, and also the beat dealt
       in n-6, which it did not say (it had ``src_level`` showing a beat from
       the third cycle). With the cap off, tile 0 takes 14 edges in cycle n
       and holds 114 while the others hold 110. A source presented in n+6
       goes to tile 0 on an estimate of 100, while in n+2 to n+5, n+7 and n+8
       it goes to tile 1.
     - minor
     - The specification now states both delays. No change to releases 1.0
       and 1.1, whose layouts are signed off and whose rates were all
       measured with it. The error is one beat for one cycle, inside rule
       1's window of 32 edges. D1's fifth entry would remove it in release
       1.2.
     - case:choice_gap (listed miss, fails; passes with the fifth entry,
       fails with the threshold of 228)
   * - D3
     - The cap checker and the directed cases written with the patch check
       the dealer's own estimate, so every run passed while a capped beat
       left a tile above 256 in eight of the twelve top runs, and the
       record left an estimate of 268 at an end beat, 12 above the cap,
       untraced. It is D1: with the first threshold a beat dealt at 242
       leaves the estimate at 256, and the beat that it missed shows up in
       ``src_level`` afterwards.
     - minor
     - The probe models each tile's ``src_level`` from the dealer bus, a
       bus beat from the fourth cycle and a grant from the second, and
       counts capped beats given to a tile above its estimate and those that
       leave it above 256. The checker still checks the rule as the RTL
       states it.
     - probe in every top:NAME (``src_level`` as modelled in all 874,968
       tile-cycles; seen to fail with a model one cycle short);
       case:level_gap

The cases below held. Each names the test that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 10 30 25

   * - id
     - worked case
     - severity
     - fix
     - covered by
   * - D4
     - End beat with uneven queues. While capping, tile 0 holds 500 and
       tiles 1 to 5 hold 100 to 180. Five edge beats go to the other tiles
       and none to tile 0, and the end beat goes to all six in one cycle with
       tile 0 at 500, since it waits for beat credits alone.
       ``deal_issuing`` falls in the next cycle.
     - holds
     - None needed.
     - case:uneven_end; the checker's end beat rule
   * - D5
     - Back-to-back batches. Batch 1 is dealt whole, end beat included,
       while the tiles issue batch 0 (``ends_ahead`` 1), and no beat of it
       is capped. After batch 1's ``batch_go`` batch 2 is still open and
       uncapped (count 0). Batch 3's ``batch_go`` before its end beat turns
       the cap on, and a beat at 400 waits until a tile drains to 200.
     - holds
     - None needed.
     - case:back_to_back; the batch checker (``ends_ahead`` exact and never
       below -1) in every top:NAME
   * - D6
     - ``batch_go``. With every tile at 300, beats of the next batch are
       dealt uncapped up to and including the cycle of its ``batch_go``,
       and none after it. An end beat in the cycle of its own ``batch_go``
       leaves ``ends_ahead`` at 0, so that batch is never capped. The count
       cannot be -1 at a ``batch_go``, because the waiting count equals
       ``ends_ahead`` plus the open flag, and -1 leaves nothing waiting.
     - holds
     - None needed. The specification (*Batch boundary*) now gives the
       cycles.
     - case:cap_at_go, case:first_end_with_go, case:back_to_back
   * - D7
     - Core reset in mid-batch, with a beat held by the cap and with the
       rest of a split beat due. One reset edge sets ``below_cap`` to all
       ones and ``ends_ahead`` to 0 and clears the rest, and the first
       record after the reset goes to tile 0 uncapped with every tile at
       300.
     - holds
     - None needed.
     - case:reset; top:reset_core, top:reset_min with the checker
   * - D8
     - Credits exhausted. The one tile under the cap has no beat credit:
       the beat waits, although the tiles above the cap have credits, and
       goes to that tile when a credit returns. A tile without beat or
       record credits is passed over for the next lowest under the cap. The
       rest of a split beat waits for its credit and then goes above the
       cap.
     - holds
     - None needed.
     - case:credits_under_cap, case:credits; broken cap ``cap_yields``;
       top:starve, whose last batch of one-edge sources uses up every
       tile's record credits before its ``batch_go`` (fails with the
       dealer fault of ``make dealer-mutants``)
   * - D9
     - Liveness. Every tile above 228 and a beat waiting. While capping,
       every queued edge belongs to the issuing batch and drains, and the
       beat goes in the cycle after the first tile shows 228 (174 cycles
       in the case).
     - holds
     - None needed. Only the bench's time limit would catch a stall.
     - case:drain, case:threshold
   * - D10
     - Scan shift through the six ``below_cap`` flops. They are on the
       ungated ``clk`` with a synchronous reset, which the scan
       multiplexer bypasses in shift. The top ECO must add them as scan
       flops and stitch them, so one top chain grows by six.
     - holds in the RTL, not run
     - The ECO swaps and stitches them as release 1.1 did in the tiles.
     - scan shift simulation of the ECO'd top (``make VARIANT=base12
       scan-shift-top``), not yet run because that top does not exist
   * - D11
     - Dealing credits and the crossbar protocol. The cap only masks
       ``beat_ok`` into the choice. The credit counters, the rest of a split
       beat and the end beat use ``beat_ok`` as before. The crossbar model
       takes each source's queue as given and leaves the dealer out
       (*Protocol models*, *Crossbar model*), so any queue that the cap
       makes is among its inputs.
     - holds
     - None needed. ``make model`` was not run for this review, because the
       models read no file that the patch changes.
     - credit assertions of ``gat_dealer`` in every top:NAME
   * - D12
     - Timing. The cap adds a path from the tile port ``src_level`` through
       a four-term sum and two comparisons, selected by the deal, into
       ``below_cap`` (-12.3 ps in the dealer alone with 300 ps for the
       port, run dealer-synth-1). D1's fifth entry would add a term to the
       estimate sums, the dealer's worst path.
     - minor
     - None in the RTL until the top is synthesized with the patch.
     - sign-off timing of the release 1.2 top, not yet run

Broken caps. Each patch in tests/dealer_cap_review applies after the cap.
``make dealer-cap-review`` runs the directed cases on each without the cap
checker and requires a case other than the listed misses to fail. With the
threshold of 228 (run dealer-cap-review-2) the failing cases are the same as
in run dealer-cap-review-1, and cap_yields also fails level_gap:

======================  ==============================================  ============================
patch                   change                                          failing cases
======================  ==============================================  ============================
``below_strict``        below 228 instead of at most                    threshold, consecutive,
                                                                        credits
``cap_yields``          the cap gives way when no tile under it has a   threshold, consecutive,
                        credit                                          back_to_back,
                                                                        credits_under_cap,
                                                                        cap_at_go, reset,
                                                                        level_gap
``next_batch_capped``   cap also while dealing the next batch           threshold, uneven_end,
                                                                        back_to_back, cap_at_go,
                                                                        reset
``rest_capped``         the rest of a split beat waits on the cap       credits
``stale_estimate``      the comparison of this cycle's estimate, a      consecutive
                        cycle late
``without_beat``        the next estimate without this cycle's beat     consecutive
======================  ==============================================  ============================

Prototypes of the fixes of D1. Each was applied after the cap and measured
like release 1.2 on the 20 cases of ``make rates`` with the degree and
workload runs (run trace-review-1). Least and mean over the cases, in edges a kcycle, and means of the degree
run's batch of sources of 64 edges:

=======================================  ============  ============  ============
figure                                   release 1.2   fifth entry   threshold
                                                                     228
=======================================  ============  ============  ============
sources of 64 edges, least and mean      3,518  3,582  3,516  3,576  3,514  3,585
sources of 1 to 100 edges                3,525  3,586  3,504  3,574  3,510  3,579
sources of 7 to 10 edges                 3,529  3,575  3,514  3,574  3,529  3,573
workload                                 3,629  3,649  3,633  3,649  3,629  3,648
largest queue at the end beat, any case  266           260           250
mean queue at the end beat               249           245           235
record copies up to the end beat         191           268           194
=======================================  ============  ============  ============

Release 1.2's column repeats run rates-release12-1 figure for figure. Both
fixes keep every figure above 3,500 on the 20 cases, with less margin on the
least figures, and neither gains rate. The fifth entry also removes D2, but
it adds 24 flops and a term to the dealer's worst path, and because the
holder of a source is no longer seen lighter than it is, rule 1 keeps the
source less often (10 beats a batch instead of 40) and 78 more record copies
are sent. The threshold of 228 costs nothing in logic or timing and bounds a
tile at 256. It was adopted for release 1.2, with D2 left as it is in
releases 1.0 and 1.1. The patch now carries it, so its prototype file was
removed from runs/, and the fifth entry stays there as the measured
alternative.

With each prototype the review cases and the top bench were run again (run
review-fix-1). With the fifth entry all 24 pass, and the probe finds the
estimate short only by the rest of a split beat, at most 8 edges (degree
run: 45 of the capped beats above the estimate, 31 leaving a tile above
256, at most 264). With the threshold of 228 level_gap passes, while the
cases that test the value 242 (threshold, consecutive, credits) and the cap
checker, whose limit is 242, fail as they must. With the threshold in the
patch they and the checker now test 228 (run dealer-cap-review-2).
