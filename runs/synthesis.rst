First synthesis of the tile and the top
=======================================

This is the first synthesis of the whole tile and of the top, at the slow
corner (SS, 0.63 V, 100 C) with LVT, RVT and SLVT cells and ``LANES`` = 8.
The tile was built alone with its register files as black boxes. The top
was built with ``gat_tile`` as a black box, timed by the slow view that the
flow had written from the placed tile. Both come from one call of
``make synth-tile synth-top synth-units`` on the working tree whose input
stamps hash to ``02806d5ad63b`` (tile) and ``10c116622d13`` (top). The RTL
was still changing while these runs were made, so later runs will differ.

Results
-------

=====  =======  =========  ============  ==========  ===========  ======================
level  cells    registers  area (um2)    SLVT share  planned      synthesis estimate
=====  =======  =========  ============  ==========  ===========  ======================
tile   52,303   10,494     9,884         18.7%       47,000       909 ps missed by 30 ps
top    16,509    4,402     2,491 [1]      1.9%       27,000       met with 2 ps to spare
=====  =======  =========  ============  ==========  ===========  ======================

[1] Standard cells only. The report gives 66,781 um2 with the six tiles at
the area of their slow view.

The tile comes out 11% above its planned 47,000 cells and the top 39%
below its planned 27,000. Both stay well inside the limits of 94,000 and
54,000 cells. The planned tile size should move to about 52,000.

The counts by unit below come from a second build that keeps every module
(``make synth-units``), since the flat netlist names its gates without
their unit. That build has 54,327 cells in the tile and 16,509 at the top.

=================================  =======
tile unit                          cells
=================================  =======
``u_dst`` destination side         46,403
  ``u_pipe`` pipeline              43,701
    eight ``u_lane``               4,276 each, 34,208 in all
    ``u_exp``                      2,617
    ``u_total``                    2,155
    stage D1                       734
  ``u_input`` input buffer         1,583
  ``u_score``                      296
``u_src`` source side              6,157
  ``u_stage`` staging buffer       2,161
  ``u_issue`` issue window         2,119
  ``u_edges`` edge queue           1,326
  ``u_records`` record queue       210
``u_cfg``                          447
tile top level (port registers)    1,309
=================================  =======

=================================  =======
top unit                           cells
=================================  =======
``u_xbar`` crossbar                5,460
``u_dealer``                       2,815
``u_egress``                       2,350
``u_ingress``                      1,422
``u_regs`` register block (hclk)   767
``u_counters``                     640
``u_regs_core``                    440
``u_batch``                        183
reset synchronizers                6
top level (reset pipeline, glue)   2,420
=================================  =======

Port timing and the clock tree estimate
---------------------------------------

The first tile build missed 909 ps by 121 ps in the synthesis estimate, and
its worst port paths had the crossbar request outputs due 82 ps after the
clock edge::

    Path from u_src.u_issue.req_data[144]$_DFF_P_/QN to xbar_req_data[144]:
      starts at 13.292, arrives at 166.981, is needed at 81.836, slack -85.145

The estimate had put its own clock tree (154 ps, more behind the clock
gates) in front of every register, and so against every port. The port
budgets count from the mean clock arrival at the registers, which takes
that latency out again after the tree is built. The synthesis script now
sets a zero latency on every clock after reading the constraints, so that
ports are judged as sign-off judges them. On the same RTL:

========================  ==============  ==============
tile                      tree estimated  zero latency
========================  ==============  ==============
cells                     50,286          51,557
SLVT share                18.4%           27.6%
estimate at 909 ps        missed by 121   missed by 5
worst request port slack  -85 ps          +39 ps
========================  ==============  ==============

The SLVT share rose because the estimate then had time to spend. It moved
back to 18.7% with later RTL, and stays under the 32% limit in every build
so far, but nothing in synthesis holds it there.

Remaining tile misses in the estimate run from the destination pipeline's
hazard compare (``old_hit_write``) into the accumulator's D8 sticky bits,
and from the sweep's total register into the lanes' reciprocal exponent.
The estimate counts high-fanout nets as buffered, which ``report_checks``
in the same run does not, so that report shows -825 ps on a 45-load net
that the flow will buffer.

Checks on these netlists
------------------------

* ``make equiv-tile`` proved the tile netlist equal to its RTL, with the
  register files compared at their pins and ``scan_en`` held at 0
  (EQUIVALENT, 22 s). The same check on a copy with one AND2 turned into an
  OR2 ended NOT-EQUIVALENT at ``xbar_req_valid``.
* ``signoff run --early`` passed lock, sdc, constrained and exceptions on
  the tile netlist, on the tile's placed DEF (with its taps) and on the top
  netlist.

Unit trial before the tile
--------------------------

Before the whole tile, its four hardest destination stages (``gat_exp``,
``gat_lane_mul``, ``gat_accum``, ``gat_round``) were synthesized and placed
alone at SS between registers, with a trial constraint of 909 ps and the
tile's margins, ideal clocks and no repair. Each met one cycle after
placement, with 53 ps (lane multiplier, the upper half of the significand
product), 62 ps (accumulator, the row word's exponent into the shifted
product's sticky bit), 54 ps (rounding, fed by the D9 sum) and 73 ps
(exponent, the D4 product, with 28% SLVT cells, the most of the four) to
spare. It decided that D4, D8, D9 and the D9 to D10 path take no further
logic, that the rest of the tile must keep its SLVT share well below the
32% limit, and that the eight lanes of multiply, accumulate and rounding
come to about 28,000 cells. The trial's own target and constraints were
removed from the repository once the tile was laid out whole, since the
tile's runs time these stages in place.

Not checked
-----------

* The top netlist was not put through the equivalence checker.
* No fast-corner timing, no layout timing of the whole tile. The unit trial
  above was the only placed timing then.
* The SLVT share is reported, not enforced, by synthesis.
