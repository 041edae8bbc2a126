Fabric reset tests of the register block
========================================

Release 1.2's register block has two faults in both revisions. A
configuration word that the core side keeps during the tiles' clear is
dropped by a fabric reset, although the write was acknowledged and
``hrst_n`` keeps the core's configuration (*lamone-gat integration notes*,
*Resets* and *Start-up and after a core reset*). And the reset states that
gate writes into the held register (``quiet``, ``settling``, ``active``) are
decoded straight from the output of ``u_fabric_reset_sync``, which the pin
clears asynchronously, so the held word's flops can resolve apart when the
pin falls near an ``hclk`` edge. Release 1.3 mends both as
eco/release13/regs_reset.patch and regs_reset_final.patch, applied after
the dealer cap. The tests below were written from the documents. They were
first run at commit 09727ab on the patches of commit 5faf1f4, and last at
commit 4cd79a7 on the patches of commit 8912d82 (*The late fall and the
second mend* below), on copies of rtl/, model/ and tb/ with each release's
patches (build/fabric_reset/NAME/tree).

Tests
-----

* **Kept write across a fabric reset** (tb/gat_top_fabric_reset_tb.sv,
  ``make fabric-reset-tests``). After both resets and the clear, ``rst_n``
  is held low for the minimum length (14.544 ns, 16 ``clk`` cycles). The
  bench reads STATUS until [0] is 0, writes SLOPE = 0x00003f80, reads
  STATUS until [1] is 0 and requires [4] at 1 and ``in_ready`` at 0 there.
  It then holds ``hrst_n`` low for the minimum length, requires
  ``in_ready`` still at 0 when the pin rises, and sends one batch of 8
  sources with 6 edges each to 16 destinations in all six tiles (three
  edges a destination, scores near -4). All 768 result beats are checked
  against the model's results at slope 1.0, which are exact for three
  updates a destination. The seed of the batch is taken only where every
  destination's results at 1.0 and at the reset slope 0x3e4d differ, so a
  lost write fails all 16. The case is written at each run by the copy's
  own model (tests/fabric_reset/gen_case.py). The read of SLOPE afterwards
  must give the block's own copy, the reset value after the pulse. The
  control run is the same without the pulse.
  In the final revision the same two runs are made with REL_TABLE[5] =
  0xc0203fc0 (bias +1.5, gain -2.5) in place of SLOPE, every edge selecting
  entry 5. Each run is made at four phases of ``hclk`` (``+seed`` 1 to 4).
  A sweep moves the fall from 0 to 98 ``hclk`` cycles after the
  acknowledge, in single cycles from 82 on, across the rise of
  ``in_ready``.
* **Reset cones** (tests/fabric_reset/reset_cone.py). Yosys elaborates
  ``gat_top`` with ``read_slang``, the tile and the kit cells as boxes,
  maps every cell to single-bit gates and flattens it. The script walks
  forward from each reset synchronizer's output (``u_fabric_reset_sync``,
  ``u_core_reset_sync``) through the combinational gates, and fails on
  every flop D, enable or synchronous reset, clock-gate enable and box
  input that it reaches. The D input of a flop reached through buffers and
  inverters only is a plain copy and is allowed, and paths that end at top
  outputs are listed but allowed. The same script reads a gate-level
  netlist with the ASAP7 Liberty, where a cell's data inputs come from its
  ``ff`` or ``latch`` group, ``SI`` and ``SE`` are left out, and a macro's
  pins come from its own Liberty (``make fabric-reset-cone-netlist``).
* **Late fall** (tb/gat_top_late_fall_tb.sv, ``make
  fabric-reset-late-fall``). ``hrst_n`` falls 25 ps before an ``hclk``
  edge and ``regs_rst_n`` is forced to take the fall one edge late, as the
  flop that samples the falling synchronizer output may. The ``error`` run
  cuts an ERROR response short and expects OKAY for the next transfer. The
  ``write`` run makes a SLOPE write whose address phase comes on the edge
  after the fall, with the core's copy of the fabric reset also one ``clk``
  edge late. With no flop late no word may reach the tiles, and with the
  flops late at most the word written, whole. The ``read`` run expects
  SCRATCH's reset value from a read that completes on the third edge after
  the fall, or on the fourth with ``regs_rst_n`` late. Each run is
  repeated with no flop late.

Results
-------

``make fabric-reset-release12`` expects the kept-write runs with a pulse
and the cone check to fail on release 1.2, the cone check naming the held
word's flops, and the control runs to pass. In the sweep a fall 5 ns or
more before ``in_ready`` rises must lose the write, and one after it must
not. It passed in both revisions. ``make fabric-reset-tests`` passed on
release 1.3 in both revisions. Each target takes about two minutes.

=====================================  ==============  ===============  ==============  ===============
test                                   1.2 base        1.2 final        1.3 base        1.3 final
=====================================  ==============  ===============  ==============  ===============
kept SLOPE, ``hrst_n`` pulsed          FAIL 4 of 4     FAIL 4 of 4      pass 4 of 4     pass 4 of 4
kept SLOPE, no pulse                   pass 4 of 4     pass 4 of 4      pass 4 of 4     pass 4 of 4
kept REL_TABLE[5], ``hrst_n`` pulsed   not mapped      FAIL 4 of 4      not mapped      pass 4 of 4
kept REL_TABLE[5], no pulse            not mapped      pass 4 of 4      not mapped      pass 4 of 4
sweep of the fall (26 runs)            FAIL at 0-87    FAIL at 0-87     pass 26         pass 26
reset cones, RTL                       FAIL, 11 regs   FAIL, 14 regs    pass            pass
late fall ``error``                    not run         not run          pass            pass
late fall ``write``                    not run         not run          pass            pass
late fall ``read``                     not run         not run          pass            pass
late fall, no flop late (3 runs)       not run         not run          pass            pass
=====================================  ==============  ===============  ==============  ===============

The 1.2 columns are ``make fabric-reset-release12`` at commit 4cd79a7, the
1.3 columns ``make fabric-reset-tests`` and ``make fabric-reset-late-fall``
(base, and with ``FABRIC_RESET_LATE_TREE`` the final copy) at the same
commit.

On release 1.2 the pulsed run ends with every destination at the reset
slope:

.. code-block:: text

   195.131 ns: wrote 00003f80 to 0x010, STATUS 00000010, 12.4 ns after rst_n rose
   210.300 ns: hrst_n low for 14.544 ns from 0 hclk cycles after the acknowledge, released with in_ready 0
   308.606 ns: in_ready rose 109 clk cycles later
   destination 18: lane 0 got bfa5 want [c000,c000] lane 1 got 3fbc want [3fb7,3fb7] ...
   ERROR 1170.338 ns: 16 of 768 destinations are not the results of SLOPE 00003f80 (first at 18); 16 fit the reset configuration
   FAIL fabric_reset slope_fabric (1 errors)

In the sweep the write is lost when the pin falls 3.2 ns or more before
``in_ready`` rises (delay 87) and kept from 1.9 ns before it (delay 88),
in both revisions. The cone check names the held word's flops, the
deferred write and ``error_second``, and also SCRATCH and the block's copy
of SLOPE, whose load enables decode ``active`` as well:

.. code-block:: text

   u_fabric_reset_sync: 1 plain copies (regs_rst_n), output ports ahb_hreadyout, ahb_hresp
   u_core_reset_sync: 8 plain copies (batch_rst_n, counters_rst_n, dealer_rst_n, egress_rst_n, ingress_rst_n, regs_core_rst_n, tile_rst_early_n, xbar_rst_n), output ports none
   FLOP u_regs.deferred_age (D, 3 inputs) depends on u_fabric_reset_sync: u_regs.rst_sync_n > u_regs.quiet > u_regs.deferred_capture
   FLOP u_regs.error_second (D, 1 inputs) depends on u_fabric_reset_sync: u_regs.rst_sync_n > u_regs.active > u_regs.error_first
   FLOP u_regs.write_toggle (D, 1 inputs) depends on u_fabric_reset_sync: u_regs.rst_sync_n > u_regs.active > u_regs.deferred_live > u_regs.deferred_perform > u_regs.write_any > u_regs.write_core
   FAIL: 11 registers take a reset synchronizer's output through logic

The 11 registers of the base revision are ``deferred_age``, ``_data``,
``_core``, ``_bad`` and ``_index``, ``write_data``, ``write_control``,
``write_toggle``, ``error_second``, ``slope`` and ``scratch``. The final
revision adds ``deferred_table``, ``write_address`` and ``relations``. On
release 1.3 only the two output ports stay in the fabric synchronizer's
cone. ``make fabric-reset-cone-gates`` passes the clean netlist of
tests/cases/reset_cone_gates.v, in which a buffered plain copy and a scan
flop's SI take the synchronizer output, and names the faulty one's scan
flop (by its D) and clock gate.

Gate-level netlists
-------------------

The netlist mode was run on copies of the routed tops' ``6_final.v`` from
the build folder of the layout runs, taken while the release 1.3 runs were
still at work there, with release 1.1's tile slow views for the tiles'
pins. None of them is a signed-off database, so these are probes and not
results of a release.

=====================  ===============  ======  ======================  =================
netlist                written          flops   result                  registers named
=====================  ===============  ======  ======================  =================
release 1.2 base       09:33            6,172   FAIL                    the RTL's 11
release 1.2 final      10:19            6,712   FAIL                    the RTL's 14
release 1.3 base       09:55            6,172   PASS                    none
release 1.3 final      10:22            6,712   PASS                    none
=====================  ===============  ======  ======================  =================

At commit 4cd79a7 the check passes on the routed tops of release 1.3 that
the whole sign-off runs judge (``make VARIANT=base13
fabric-reset-cone-netlist`` and ``make final-fabric-reset-cone-netlist
FINAL_VARIANT=final13``): only regs_rst_n and the two output ports take
the fabric synchronizer's output.

All but 16 of each netlist's flops are scan flops (``SDFHx*``), and the
netlists name the same registers as the RTL, through the scan flops' D
pins. That a scan input fed from the synchronizer output is left out is
shown by the clean small netlist only, because no such scan input was
found in the routed tops.

The late fall and the second mend
---------------------------------

On the first patches (commit 5faf1f4) the late fall bench, as first
written, failed three runs on release 1.3. Two were faults of the mend or
gaps of the documents, one a gap of the documents alone:

* ``error``: with ``regs_rst_n`` late the block still counts as active for
  a cycle while the synchronizer output is low. ``error_second``, set by
  an ERROR's first cycle that the fall had cut short to OKAY, gave the next
  transfer a one-cycle ERROR with HREADYOUT forced high, against *lamone-gat
  interface*, *Where requests meet* ("from the next hclk edge every
  response is OKAY"). Mend (commit 8912d82): ``error_second`` takes
  ``error_first`` only while HREADY is low, so a first cycle that completes
  has no second. The run passes on both revisions.
* ``write``: a SLOPE write whose data phase ends on the second edge after
  the fall is performed whole when ``regs_rst_n`` takes the fall late, and
  the core applies it when its own copy of the fabric reset is late too.
  The word is never torn. The interface now states this outcome (a write
  ending on the first edge after the fall, or on the second when the block
  takes the fall an edge late, is performed whole or not at all), and the
  run checks that no word reaches the tiles with no flop late and at most
  the word written, whole, with the flops late.
* ``read``: with ``regs_rst_n`` late the reset values show from the fourth
  edge after the fall, on release 1.2 as well. The interface now gives the
  fourth edge for that case, and the run reads on it.

Misses and what was not checked
-------------------------------

* The late fall bench was not run on release 1.2 in its present form.
  Its ``error`` run failed on commit 5faf1f4's patches, so that check has
  been seen to fail. The ``write`` run's check that a word reaching the
  tiles is whole has not: no copy produces a torn word in zero-delay
  simulation, and the torn word of release 1.2 is shown by the cone check
  alone.
* ``error_second`` now reads ``ahb_hready``, which the interconnect forms
  from HREADYOUT, so the pin's fall can still reach that flop through the
  bus outside the block, as it reaches ``phase_valid`` and the address
  phase's registers; the cone check stops at the block's ports.
* Every simulation is zero-delay. No real metastability is simulated, only
  the forced late outcomes above, and the torn held word of release 1.2 is
  shown by the cone check alone.
* The sweep runs at one phase of the clocks, with SLOPE only.
* The locked top bench runs in sign-off's bench check, on release 1.3's
  base RTL in run fn13-base (16 of 16) and in the whole sign-off runs of
  both tops (runs/release13_top_eco.rst).
