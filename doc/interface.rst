lamone-gat interface
====================

This note gives every port of ``gat_top`` and ``gat_tile``, the register map,
and the transfer rules at each port, including what happens where two requests
meet on one address or resource. Formats of the beats are in
*lamone-gat specification*, section *Data formats*. Widths are for ``LANES`` = 8.

Top ports
---------

All ports except ``hclk``, ``hrst_n`` and ``ahb_*`` belong to ``clk``.

==================  ====  =====  ===============================================
port                dir   width  meaning
==================  ====  =====  ===============================================
``clk``             in    1      core clock
``rst_n``           in    1      core reset, active low, asynchronous assertion
``hclk``            in    1      fabric clock
``hrst_n``          in    1      fabric reset, active low, asynchronous assertion
``in_valid``        in    1      ingress beat valid
``in_ready``        out   1      ingress beat accepted when both are high
``in_data``         in    256    ingress beat
``out_valid``       out   1      result beat valid
``out_ready``       in    1      result beat taken when both are high
``out_data``        out   128    one destination's BF16 results
``out_last``        out   1      the beat of destination 767
``ahb_hsel``        in    1      AHB-Lite select
``ahb_haddr``       in    12     byte address
``ahb_htrans``      in    2      transfer type (IDLE 0, BUSY 1, NONSEQ 2, SEQ 3)
``ahb_hwrite``      in    1      write
``ahb_hsize``       in    3      transfer size; only 2 (word) is accepted
``ahb_hwdata``      in    32     write data
``ahb_hready``      in    1      previous transfer complete
``ahb_hreadyout``   out   1      this slave's ready
``ahb_hresp``       out   1      0 OKAY, 1 ERROR
``ahb_hrdata``      out   32     read data
``scan_en``         in    1      scan shift enable, also the clock gates' test enable
``scan_in``         in    7      chains 0-3 through the tiles, 4-5 top ``clk``, 6 ``hclk``
``scan_out``        out   7      chain outputs, free while ``scan_en`` is 0
==================  ====  =====  ===============================================

Ingress and egress
~~~~~~~~~~~~~~~~~~

Both are valid/ready streams: a beat moves in a cycle in which valid and ready
are both high. ``in_ready`` may depend only on registers. ``in_valid`` may
fall, and ``in_data`` change, before the beat moves. ``out_valid`` stays
high and ``out_data`` stable until the beat is taken. While the core is in
reset or its tiles clear their macros, ``in_ready`` and ``out_valid`` are 0.

``in_ready`` and ``out_valid`` fall on the second ``clk`` edge after
``rst_n`` falls, or on the third when the pin falls just before an edge. An
ingress beat that moves after the pin falls, up to that edge, is dropped
with the reset, like every beat in flight.

AHB-Lite
~~~~~~~~

The slave takes a transfer when ``ahb_hsel``, ``ahb_hready`` and
``ahb_htrans[1]`` are high. Local registers answer with zero wait states.
An error takes two cycles: ``ahb_hreadyout`` low with ``ahb_hresp`` high, then
both high. Read data is valid in the data phase's last cycle. BUSY and IDLE
transfers get a zero-wait OKAY.

Around a fabric reset we count ``hclk`` edges from edge 0, the first rising
edge after ``hrst_n`` rises. The reset synchronizer takes the pin on edge 0,
its output rises after edge 1 and the register block leaves reset after
edge 2. While the synchronizer output is low, which covers the whole time
that the pin is low, every transfer completes at once with
``ahb_hreadyout`` high and OKAY:

* A read returns what the block holds. A read that completes on the third
  edge after the pin falls, or later, returns the reset values, except in
  STATUS [1:0], which follow the handshake and the core reset. A fall close
  before an edge can reach the block's reset an edge late, and the reset
  values then come from the fourth edge.
* A write is not performed then, except one whose data phase ends on the
  first edge after the pin falls (also on the second when the block takes
  the fall an edge late), which is performed as with the pin high unless it
  would have waited. Of the later writes the block keeps the last, and
  performs it after edge 2, ahead of any other transfer, if its address
  phase came on edge -1 or edge 0. An older one is dropped.

Edge -1 is the last cycle of the reset, in which AHB-Lite requires the
master to drive IDLE, so a write made there against that rule may be
performed. A write whose address phase came on edge -2 or earlier is never
performed as the block leaves reset.
A kept write is performed as a bus write would be. A core-bound one goes
through the handshake, and one to a bad address or size, or a core-bound one
while the core is in reset, is dropped with no error, because OKAY was
already given. A transfer whose data phase comes after the synchronizer
output rises, but before the block is out of reset and has performed the
kept write, waits with ``ahb_hreadyout`` low (at most two cycles) and then
completes as usual.

The synchronizer can take the pin an edge late when it rises close to edge
0, and every edge above then moves one later, so writes on edges 0 and 1
both complete at once. Of two writes that complete at once in these cycles
only the later is performed, so a master that writes on both edges can lose
the first write.

Tile ports (``gat_tile``)
-------------------------

All tile ports are on the edge that faces the spine, in three groups: ``src_``
toward the west, ``xbar_`` in the middle, ``res_`` toward the east, with
clock, reset, batch, configuration and scan ports between them.

======================  ====  =====  ==========================================
port                    dir   width  meaning
======================  ====  =====  ==========================================
``clk``                 in    1      core clock
``rst_n``               in    1      synchronous reset from the top's pipeline
``src_valid``           in    1      dealer beat for this tile
``src_kind``            in    2      0 record, 1 edges, 2 scores, 3 end
``src_data``            in    243    dealer beat (below)
``src_beat_credit``     out   1      one staging entry freed (pulse)
``src_score_credit``    out   1      one score-buffer entry freed after its
                                             last write (pulse)
``src_rec_credit``      out   1      one source-queue entry freed (pulse)
``src_level``           out   10     edges queued (staging, edge queue, issue stage)
``xbar_req_valid``      out   1      crossbar request
``xbar_req_dest``       out   3      destination tile of the request
``xbar_req_data``       out   157    payload
``xbar_grant``          in    1      grant for the request of the previous cycle
``xbar_in_valid``       in    1      crossbar delivery to this tile
``xbar_in_data``        in    157    payload
``xbar_in_credit``      out   1      one input-buffer entry freed (pulse)
``res_valid``           out   1      result beat (pulse, one per credit)
``res_data``            out   128    BF16 results of one row
``res_credit``          in    1      one result beat may be sent (pulse)
``tile_idle``           out   1      batch swept, holding, no score pending
``batch_go``            in    1      unit batch boundary (pulse)
``cfg_valid``           in    1      configuration write (pulse)
``cfg_addr``            in    5      0 slope, 16 + i relation entry i (final
                                             revision)
``cfg_data``            in    32     write data: slope in [15:0], or a
                                             relation entry's bias in [15:0] and
                                             gain in [31:16]
``scan_en``             in    1      scan shift enable
``scan_in``             in    4      scan chain inputs
``scan_out``            out   4      scan chain outputs
======================  ====  =====  ==========================================

Every tile input is registered at the port except ``scan_en``,
``xbar_grant`` (which steers the issue register's input mux) and
``xbar_in_*`` (registered in the destination side). Every output comes from a
flop, and ``xbar_req_*`` come straight from the issue register.

A ``cfg_`` write updates the tile's pending copy of one setting, and
``batch_go`` loads every pending copy into the active one (*lamone-gat
specification*, section *Batch boundary*). The final revision's tile takes
addresses 0 and 16 to 31, the base revision's tile address 0 only. Both
ignore every other address and, for the slope, ``cfg_data[31:16]``.

Dealer beat (``src_data``)
~~~~~~~~~~~~~~~~~~~~~~~~~~

======  ========  ===================================================
kind    name      fields
======  ========  ===================================================
0       record    [127:0] features, [143:128] score,
                  [239:144] up to six edges, [242:240] their number
1       edges     [223:0] up to fourteen edges, [227:224] their number
2       scores    [127:0] eight scores, [131:128] block, [132] batch parity
3       end       none
======  ========  ===================================================

Edges are tagged as they are in the edge queue: a bad edge arrives as an
empty slot (``11``). A record with ``LANES`` below 8 uses the low lanes.

Credits
~~~~~~~

A tile takes no dealer beat, result credit, configuration write or
``batch_go`` from the cycle its ``rst_n`` falls until it raises ``tile_idle``
after the reset, and the top sends none in that time. After reset every credit counter in the top starts full: 4 beat credits,
2 score credits and 64 record credits per tile for the dealer, 8 input-buffer
credits per tile for each crossbar output, and none for results. A tile
returns no credit while it clears its macros, and the counters never go below
zero or above their start value (an assertion in the top checks both).

Crossbar request and grant
~~~~~~~~~~~~~~~~~~~~~~~~~~

A tile presents at most one request a cycle, straight from its issue
register. The grant for the request of cycle t is registered in the spine at
the end of t and reaches the tile during t+1, where it steers the choice of
the request for t+2 without a register. In t+1 the crossbar refuses any
request of that input to the same output as a request that lost arbitration
in t, whatever the credits.

The tile presents a refused request again, with its payload unchanged, in
t+2. When the request of t+1 goes to the same tile as a refused request of
t, and so is refused as well, the tile presents no request in t+2 and
presents the two again in t+3 and t+4, in their order. So no request reaches
the crossbar ahead of an older refused request to its tile, and end markers
follow the edges of their pair.

Register map
------------

Word registers at byte addresses; any other address, and any size but a word,
gives ERROR. Core-bound registers cross to ``clk`` by the posted handshake.

======  ============  ====  ==========  =========================================
addr    name          type  reset       meaning
======  ============  ====  ==========  =========================================
0x000   ID            RO    0x47410800  [31:16] 0x4741, [15:8] ``LANES``,
                                        [7:0] revision, 0 at base and 1 in the
                                        final revision (reset 0x47410801)
0x004   SCRATCH       RW    0           fabric-side scratch
0x008   STATUS        RO    see below   [0] core in reset, [1] core-bound write
                                        pending, [2] sticky error, [3] batch in
                                        progress (1 from a batch boundary until
                                        every tile has swept that batch and has
                                        no score write pending), [4] tiles
                                        clearing, [31:5] read 0
0x010   SLOPE         RW    0x00003e4d  [15:0] LeakyReLU slope (BF16, 0.2)
0x014   CONTROL       WO    0           [0] write 1 to clear the counters and
                                        the sticky error
0x020   EDGES         RO    0           good edges dealt
0x024   BAD_EDGES     RO    0           edges dropped for an index of 768 or more
0x028   BAD_BEATS     RO    0           beats dropped (score beat for tile 6 or
                                        7, late score beat, edge beat with no
                                        source)
0x02c   BATCHES       RO    0           batch boundaries passed
0x030   RESULTS       RO    0           result beats sent on egress
0x100   REL_TABLE[i]  RW    0x3f800000  final revision only: relation entry
                                        *i* at 0x100 + 4i (i = 0 to 15),
                                        [15:0] bias and [31:16] gain, both
                                        BF16 (reset: bias +0, gain 1.0)
======  ============  ====  ==========  =========================================

SLOPE, CONTROL and REL_TABLE are core-bound. STATUS [4:2] and the
counters are shadow copies that the core refreshes by the status handshake,
at least once every 24 ``hclk`` cycles, and keep their last values while the
core is in reset. STATUS [1:0] are local. Counters wrap at 2^32, and a clear
wins over an event in the same cycle. A write to a read-only register is
ignored and answered OKAY with no wait. CONTROL reads as 0.

A read of SLOPE or REL_TABLE returns the register block's own copy, the last
value written since ``hrst_n`` (or the reset value). The core's copy returns to
the reset value on ``rst_n``, so software writes the configuration again
after a core reset.

SLOPE keeps bits [15:0] of a write and reads [31:16] as 0. REL_TABLE keeps
and returns all 32 bits. The core side passes a SLOPE write to all tiles as
``cfg_addr`` 0 with ``cfg_data[31:16]`` zero, and in the final revision a
write of REL_TABLE[i] as ``cfg_addr`` 16 + i with the whole word.

In the base revision 0x100 to 0x13c are not mapped: a read or write there
gives ERROR, like any other unmapped address, and nothing is stored.

Where requests meet
-------------------

=====================================  =========================================
case                                   outcome
=====================================  =========================================
two updates to one destination         both are added; their order is free and
                                       the result interval covers it
a score beat of batch b while batch    the dealer holds it (``in_ready`` falls)
b-2 is not yet swept                   until the boundary after b-2's sweep
two score beats for one row in one     the later one wins
batch
a score beat after the first source    dropped, counted in BAD_BEATS, sticky
beat of its batch                      error set
a configuration write during a batch   applied by every tile at the next
                                       boundary; a write that completes on the
                                       core side in the boundary's cycle is
                                       applied at the following one
two core-bound writes back to back     the second waits (HREADYOUT low) until
                                       the first is acknowledged, at most 12
                                       ``hclk`` cycles while ``clk`` is at
                                       least as fast as ``hclk`` (in the final
                                       revision, while the tiles clear after a
                                       core reset, until the clear ends); both
                                       are applied in order, and if both land
                                       before one boundary the later value is
                                       used
writes to SLOPE and to REL_TABLE       each register's last value before the
entries before one boundary            boundary is applied at that boundary,
                                       all together in every tile
a core-bound read while a write is     answered at once from the block's copy,
pending                                which already holds the new value
any core-bound access while the core   ERROR, nothing is performed
is in reset (STATUS [0])
a core-bound write pending when        the write is dropped; the next access
``rst_n`` falls                        waits until the hclk side sees the reset
a transfer while ``hrst_n`` is low     completed at once: HREADYOUT goes high
                                       as the pin falls, and from the next
                                       ``hclk`` edge every response is OKAY.
                                       A data phase in progress when
                                       ``hrst_n`` falls completes at once.
                                       A read returns the reset value from the
                                       third edge on (the fourth when the
                                       block takes the fall an edge late). An
                                       error whose first cycle the fall cuts
                                       short completes as OKAY, with no second
                                       cycle. A write whose data phase ends on
                                       the first ``hclk`` edge after the fall
                                       (also on the second when the block
                                       takes the fall an edge late) is
                                       performed whole, as with the pin high,
                                       or not at all where it would have
                                       waited. A core-bound write performed
                                       then, or pending as the pin falls,
                                       reaches the core whole or not at all.
                                       A later write is not performed, unless
                                       it came in the reset's last cycle
                                       (edge -1, as counted under AHB-Lite
                                       above)
a transfer whose address phase comes   on edge 0: completed at once with OKAY.
after ``hrst_n`` rises while the       A read returns the reset value, and a
block's synchronized reset is still    write is performed after edge 2. On
asserted                               edge 1 or 2: waits with HREADYOUT low
                                       until the block is out of reset and
                                       the edge 0 write, if any, is
                                       performed, then completes as usual.
                                       Every edge is one later if the
                                       synchronizer takes the pin late
two requests of one tile to one        the second is refused too; the tile
destination in consecutive cycles,     presents nothing in the next cycle, then
the first refused                      both again in their order
requests of one tile to different      their order at the crossbar is free
destinations
several tiles requesting one output    one round-robin grant if a credit is
in one cycle                           free; the rest are refused and presented
                                       again
``batch_go`` and a ``cfg_valid`` in    the tile applies the configuration it
the same cycle                         held before the write; the new value
                                       waits for the next boundary
an end beat and a record of the next   the record is queued behind the end
batch in one tile                      entry and issues after ``batch_go``
=====================================  =========================================
