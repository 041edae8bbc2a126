Release 1.1's ECO proof on every run
====================================

Release 1.1's tiles are release 1.0's routed tiles changed by a functional
ECO, and ``make VARIANT=base11 eco-equiv-tile`` proves the ECO'd routed
netlist equal to release 1.1's RTL. Until commit dbebb46 that was a single
proof of the routed netlist against the RTL, registers free and without
synthesis hints. Rebuilt from a clean checkout of bde610e, it gave
INCONCLUSIVE (no-proof) on the base tile after about 26 minutes, beside the
final top's sign-off run, where run release-signoff-3 had proved the same
inputs in 40 s.

Cause
-----

We ran the single proof again on the same base tile, unchanged inputs, in
the working build:

==========  =======  ============================  ============  ========
run         threads  beside                        verdict       wall s
==========  =======  ============================  ============  ========
single-1    4        nothing                       INCONCLUSIVE  1,564
single-2    1        nothing (load 3)              EQUIVALENT    68
single-3    1        two other proofs (load 10)    EQUIVALENT    84
single-4    1        two other proofs (load 10)    INCONCLUSIVE  1,640
single-5    4        two other proofs (load 10)    INCONCLUSIVE  1,566
==========  =======  ============================  ============  ========

Each INCONCLUSIVE run ended near its 1,800 s budget with "no relation
between the registers was found". Its diagnosis paired the registers by
name with the wrong polarity (6,154 points differ, the first ``res_data[0]``,
with the suspect "may have to be the complement") and found no partner for
49 registers of the RTL (``u_src.u_stage.g_entry[0].data`` bits and
``u_recip.base[24]``), which synthesis dropped as unused. Every one of the
tile's registers is held inverted, since the ASAP7 flops have only a QN
output. Without hints the checker has to find that relation by search, and
how long the search takes changes from run to run, with one thread as with
four and alone as under load. Release 1.0's own proof of its routed tile
never met this, because it is given the hints of the synthesis that made
the netlist. Those hints describe release 1.0's netlist, not the ECO'd one,
which is why the job had left them out.

Fix
---

The proof is now a chain of two links (doc/checks.rst, *Release 1.1*):

=====  =====================================  ======================================  ======================  ======
link   golden                                 candidate                               registers               points
=====  =====================================  ======================================  ======================  ======
synth  release 1.1's RTL                      release 1.1's synthesized netlist       free, with synthesis's  2,063
                                              (release 1.0's with the ECO's edits)    register table
route  release 1.1's synthesized netlist      the ECO'd routed netlist                10,506 paired by name   22,775
=====  =====================================  ======================================  ======================  ======

Both hold ``scan_en`` at 0, as the single proof did, whose 2,063 points
the synth link keeps. The synth link's only hint is the register table
(``ladder.txt``) of release 1.1's own synthesis, which names each register's
instance, fate and polarity; it matches the ECO'd netlist's registers but
for six of the edge choice. The final revision's links hold 2,141 and
25,329 points (11,770 registers paired).

Runs
----

The chain was run five times in a row with no hint on the synth link
(``make VARIANT=base11 eco-equiv-repeat ECO_EQ_RUNS=5``, 16:18 to 16:22,
two single proofs of the table above running beside it), then once every
4.5 minutes beside the base top's whole sign-off run (run chain-loaded-1,
loads 9 to 13):

=============  =====================  ====================  =========
runs           synth link (s)         route link (s)        verdict
=============  =====================  ====================  =========
alone, 1-5     41, 38, 22, 22, 47     3.7, 3.4, 3.1, 3.6,   all EQ
                                      2.8
loaded, 1-5    25, 23, 27, 22, 22     3.8, 3.7, 3.6, 3.5,   all EQ
                                      3.1
loaded, 6      1,800 (budget)         not reached           INCONCL.
=============  =====================  ====================  =========

The sixth loaded run ended INCONCLUSIVE at its budget with 28 points
undecided (budget-exhausted, the first ``_7121_[0]``): the synth link
without a hint has the same weakness as the single proof. With the register table as its hint
(commit 6823be7), the chain was then run six times in a row beside the
same top run (``make VARIANT=base11 eco-equiv-repeat ECO_EQ_RUNS=6``,
17:28 to 17:33, load 14 to 18):

===  ==============  ==============  ==========
run  synth link (s)  route link (s)  verdict
===  ==============  ==============  ==========
1    32.9            5.3             EQUIVALENT
2    34.1            5.3             EQUIVALENT
3    31.4            5.9             EQUIVALENT
4    42.3            4.8             EQUIVALENT
5    26.5            4.7             EQUIVALENT
6    22.2            4.0             EQUIVALENT
===  ==============  ==============  ==========

After the top run had ended, five more runs in a row (17:39 to 17:43, with
rate simulations of other work beside them, load 9 to 14) gave EQUIVALENT
each time: the synth link in 34.5, 43.2, 56.9, 21.3 and 46.3 s, the route
link in 3.1 to 3.6 s. The base top's sign-off run that served as the load
passed (SIGNOFF PASS, 31 checks, on the tiles rebuilt by the ECO at this
commit). The final revision's chain, with the hint, gave EQUIVALENT in
45.2 s and 2.6 s (``make final-eco-equiv-tile FINAL_VARIANT=final11``).

In a whole sign-off run
-----------------------

Run release-signoff-4 is ``make signoff SIGNOFF_FLAGS=--release`` from a
clean checkout of commit 064b8fa, with an empty build folder, on this
15-core machine. It rebuilt release 1.0's layouts, made release 1.1's by the
ECO and ran the chain as ``make signoff`` schedules it, each revision's
beside the other revision's whole top run:

==========  ==============  ==============  ==========  ============================
revision    synth link (s)  route link (s)  verdict     beside
==========  ==============  ==============  ==========  ============================
base        36.8            6.4             EQUIVALENT  the final top's sign-off run
final       86.0            4.6             EQUIVALENT  the base top's sign-off run
==========  ==============  ==============  ==========  ============================

The links held the points of the records above (base 2,063 and 22,775 with
10,506 registers paired; final 2,141 and 25,329 with 11,770). The run's
other steps are in *Runs*.

Seen to fail
------------

* Route link, ``ECO_EQ_NETLIST`` naming release 1.0's routed base tile:
  NOT-EQUIVALENT (exit 1), "names do not pair all registers", the first
  difference at ``xbar_req_data[145]``.
* Synth link, ``ECO_EQ_SYNTH`` naming release 1.0's synthesized base
  tile: NOT-EQUIVALENT (exit 1), without a hint and again with the
  register table as hint.
* ``scripts/equiv_runs.py --expect EQUIVALENT`` on the folder of those two
  runs: "0 of 2 reports gave EQUIVALENT", exit 1.

Not done
--------

* The single proof's search is the checker's own, and we did not find out
  what in it changes from run to run; the chain avoids needing it.
* The route link runs with the checker's control rule off (doc/checks.rst).
