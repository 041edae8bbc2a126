Unit trial: exponent, lane multiplier, accumulator and rounding
===============================================================

The destination pipeline's hardest stages were synthesized and placed alone
at the slow corner before the rest of the tile, to see whether one stage
each fits 909 ps. The units are ``gat_exp`` (input register, D4 to D6),
``gat_lane_mul`` (input register, D7, D8), ``gat_accum`` (D8 and the D9
loop) and ``gat_round`` (D10).

All figures below come from one run of ``make unit-trial`` on the units as
they stood when they were first listed ready for trial synthesis.

Set-up
------

* Synthesis by ``tools/synth.tcl`` at SS (0.63 V, 100 C) with LVT, RVT and
  SLVT cells, registers kept by name and polarity, the same settings as the
  tile.
* Constraints ``constraints/gat_unit_trial.sdc``: 909 ps, 27 ps setup and
  8 ps hold uncertainty, 5% derates early and late. Each input is driven by
  a ``DFFHQNx1`` at zero input delay and each output carries 25 ps for the
  capturing flop's setup, so every port stands for a pipeline register.
* Placement by the stock flow with the router named in ``tools/tools.mk``:
  a square core at 50% utilization, place density 0.65, no macros. Timing
  is after detailed placement with placement parasitics and ideal clocks,
  before clock tree synthesis and before any timing repair.

Results
-------

=============  ============  ============  ===========  ==========  ========  =========
unit           synth cells   placed cells  SLVT share   setup WNS   TNS       hold WNS
=============  ============  ============  ===========  ==========  ========  =========
gat_exp        2,366         2,768         28.4%        +73 ps      0         +16.5 ps
gat_lane_mul   1,540         1,830         24.0%        +53 ps      0         +18.0 ps
gat_accum      1,332         1,630         14.6%        +62 ps      0         +19.0 ps
gat_round        659           855         24.4%        +54 ps      0         +33.9 ps
=============  ============  ============  ===========  ==========  ========  =========

Placed cells include the taps and the port buffers that placement adds.
WNS and TNS are setup slack against the full 909 ps less uncertainty,
derates and setup. Every unit meets timing at placement.

Worst paths
-----------

From the detailed placement report of each unit::

    gat_exp       logit_q[2]  -> y_d4[20]        arrival 788.0  required 861.2  slack  73.3
    gat_lane_mul  b_q[14]     -> high_half[24]   arrival 806.4  required 859.0  slack  52.6
    gat_accum     old_word[23] -> prod_sticky0_q arrival 797.1  required 858.7  slack  61.6
    gat_accum     prod_shift_q[0] -> sum[29]     arrival 784.3  required 852.0  slack  67.7
    gat_accum     sum -> sum[33] (the loop)      arrival 773.5  required 866.1  slack  92.6
    gat_round     sum[2]      -> class_one[1]    arrival 818.2  required 872.5  slack  54.3

* ``gat_exp``: the D4 product of the 27-bit logit and the 24-bit constant.
  It takes 28% SLVT cells, the most of the four.
* ``gat_lane_mul``: the upper half of the 24 by 24 significand product in D8.
* ``gat_accum``: in D8, the row word's exponent through the alignment
  distance into the sticky bit of the shifted product. In D9 the worst path
  starts at the registered, shifted product. The loop itself (``sum`` back
  into ``sum``, the near forward) has 93 ps to spare.
* ``gat_round``: from the D9 sum register (a port here) through the leading
  one count into the D10 class register. Inside the unit the worst path
  from a register has 369 ps to spare, so D10 is bound by the sum that
  arrives from D9.

What it means for the RTL
-------------------------

* The four stages fit one cycle each, with 50 to 75 ps to spare before the
  clock tree. That margin is small. Scan flops cost about 18 ps on each
  path, the tile's wires are longer than these 20 um cores, and the clock
  gates in front of every stage add skew, so no logic should be added to
  D4, D8, D9 or the D9 to D10 path.
* The exponent's D4 product carries the most SLVT cells. The tile limit is
  32% of cells, so the rest of the tile has to stay well below that share.
* Eight lanes of multiplier, accumulator and rounding come to about 28,000
  cells after synthesis, and the exponent to 2,400. The rest of the tile
  (source side, sweep, reciprocal, input buffer, hazard logic) has about
  16,000 of the planned 47,000.

Not checked
-----------

* No clock tree, no timing repair, no routing, and no hold repair. Hold
  slack is with ideal clocks only.
* Scan flops were not swapped in.
* The fast corner was not timed.
* The units were timed alone, so paths that cross into them from the
  tile's hazard and bypass logic are not covered.
