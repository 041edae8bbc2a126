# FABRIC RESET TESTS
# Two tests of the register block on a copy of the RTL of each revision: the
# testbench tb/gat_top_fabric_reset_tb.sv, in which a configuration word kept
# during the tiles' clear must reach the tiles across a fabric reset, and the
# cone check tests/fabric_reset/reset_cone.py, in which no flop input may take
# a reset synchronizer's output through logic. Each copy is rtl/, model/ and
# tb/ with the patches of its release applied, in build/fabric_reset/NAME/tree.
FABRIC_RESET := build/fabric_reset
FABRIC_RESET_PATCHES_base12 := eco/release12/dealer_cap.patch
FABRIC_RESET_PATCHES_final12 := eco/final.patch eco/release12/dealer_cap.patch
FABRIC_RESET_PATCHES_base13 := $(FABRIC_RESET_PATCHES_base12) eco/release13/regs_reset.patch
FABRIC_RESET_PATCHES_final13 := $(FABRIC_RESET_PATCHES_final12) eco/release13/regs_reset_final.patch

.PHONY: fabric-reset-tests fabric-reset-release12 fabric-reset-cone-gates fabric-reset-cone-netlist fabric-reset-late-fall

$(FABRIC_RESET)/%/tree: FORCE
	@rm -rf $@ && mkdir -p $@
	@git ls-files --cached --others --exclude-standard rtl model tb | tar cf - -T - | tar xf - -C $@
	@for patch in $(FABRIC_RESET_PATCHES_$*); do \
	  test -r $$patch || { echo "FAIL: $$patch is missing, so the copy $* cannot be made"; rm -rf $@; exit 1; }; \
	  patch -d $@ -p1 --no-backup-if-mismatch --forward --quiet < $$patch \
	    || { echo "FAIL: $$patch does not apply to the copy $*"; rm -rf $@; exit 1; }; \
	done
	@echo "$@: rtl, model and tb with $(FABRIC_RESET_PATCHES_$*)"

# The RTL under test is release 1.3's in both revisions unless a copy is
# named, for example FABRIC_RESET_BASE=build/release12/base.
FABRIC_RESET_BASE ?= $(FABRIC_RESET)/base13/tree
FABRIC_RESET_FINAL ?= $(FABRIC_RESET)/final13/tree

fabric-reset-tests: build/bench/icg_model.v $(FABRIC_RESET_BASE) $(FABRIC_RESET_FINAL)
	@status=0; \
	tests/fabric_reset/run.sh $(FABRIC_RESET_BASE) base $(FABRIC_RESET)/results/base || status=1; \
	tests/fabric_reset/run.sh $(FABRIC_RESET_FINAL) final $(FABRIC_RESET)/results/final || status=1; \
	[ $$status = 0 ] && echo "PASS: fabric reset tests of $(FABRIC_RESET_BASE) and $(FABRIC_RESET_FINAL)" \
	  || echo "FAIL: fabric reset tests of $(FABRIC_RESET_BASE) and $(FABRIC_RESET_FINAL)"; \
	exit $$status

# Release 1.2 has both faults, so in each revision every run with a fabric
# reset and the cone check must fail, the cone check naming the held word's
# flops, and every run without one must pass. In the sweep, a fall 5 ns or
# more before in_ready rises must lose the write and one after it must not.
FABRIC_RESET_FLOPS_base := write_toggle write_control write_data error_second deferred_data deferred_index
FABRIC_RESET_FLOPS_final := $(FABRIC_RESET_FLOPS_base) write_address

fabric-reset-release12: build/bench/icg_model.v $(FABRIC_RESET)/base12/tree $(FABRIC_RESET)/final12/tree
	@status=0; \
	for revision in base final; do \
	  results=$(FABRIC_RESET)/results/$${revision}12; \
	  tests/fabric_reset/run.sh $(FABRIC_RESET)/$${revision}12/tree $$revision $$results > /dev/null; \
	  summary=$$results/summary.txt; \
	  grep -q -E '^(PASS|FAIL) .*_fabric ' $$summary || { echo "FAIL: no fabric reset run of $$revision"; status=1; }; \
	  if grep -E '^PASS .*_fabric |^FAIL .*_control |^FAIL (setup|case|bench)' $$summary; then \
	    echo "FAIL: release 1.2 $$revision gives the lines above"; status=1; \
	  else \
	    echo "release 1.2 $$revision: $$(grep -c '^FAIL .*_fabric ' $$summary) runs with a fabric reset fail, $$(grep -c '^PASS .*_control ' $$summary) without pass"; \
	  fi; \
	  awk -v revision=$$revision '/^(PASS|FAIL) sweep/ { ns = $$4; sub(/^\(/, "", ns); runs++; \
	      if ($$6 == "before" && ns + 0 >= 5 && $$1 == "PASS") { print "FAIL: the write is kept at " $$3; bad = 1 } \
	      if ($$6 == "after" && $$1 == "FAIL") { print "FAIL: the write is lost at " $$3; bad = 1 } \
	      if ($$1 == "FAIL") last = $$3 " (" ns " ns " $$6 " in_ready rose)" } \
	    END { if (!runs) { print "FAIL: no sweep runs"; exit 1 } \
	      print "release 1.2 " revision ": the write is lost up to " last; exit bad }' $$summary \
	    || status=1; \
	  grep -q '^FAIL reset_cone ' $$summary \
	    || { echo "FAIL: the cone check passes on release 1.2 $$revision"; status=1; }; \
	  flops=$$( [ $$revision = base ] && echo '$(FABRIC_RESET_FLOPS_base)' || echo '$(FABRIC_RESET_FLOPS_final)'); \
	  for flop in $$flops; do \
	    grep -q "^FLOP u_regs\.$$flop " $$results/logs/reset_cone.log \
	      || { echo "FAIL: the cone check does not name u_regs.$$flop in release 1.2 $$revision"; status=1; }; \
	  done; \
	  echo "release 1.2 $$revision: the cone check names $$(grep -c '^FLOP' $$results/logs/reset_cone.log) registers"; \
	done; \
	[ $$status = 0 ] && echo "PASS: both tests catch release 1.2's faults in both revisions" || echo "FAIL: release 1.2 is not caught as expected"; \
	exit $$status

# The cone check on the two small netlists of tests/cases, which must pass
# on the clean one and name the faulty one's flop and clock gate.
fabric-reset-cone-gates:
	@mkdir -p $(FABRIC_RESET); status=0; \
	python3 tests/fabric_reset/reset_cone.py --netlist tests/cases/reset_cone_gates.v --top reset_cone_clean \
	  --work $(FABRIC_RESET)/gates/clean > $(FABRIC_RESET)/gates_clean.log 2>&1 || status=1; \
	python3 tests/fabric_reset/reset_cone.py --netlist tests/cases/reset_cone_gates.v --top reset_cone_faulty \
	  --work $(FABRIC_RESET)/gates/faulty > $(FABRIC_RESET)/gates_faulty.log 2>&1; \
	[ $$? = 1 ] || status=1; \
	grep -q '^FLOP u_regs.write_toggle_reg (D' $(FABRIC_RESET)/gates_faulty.log || status=1; \
	grep -q '^FLOP u_icg (ENA' $(FABRIC_RESET)/gates_faulty.log || status=1; \
	tail -n 1 $(FABRIC_RESET)/gates_clean.log; grep '^FLOP\|^FAIL' $(FABRIC_RESET)/gates_faulty.log; \
	[ $$status = 0 ] && echo "PASS: the cone check passes the clean netlist and names the faulty one's flop and clock gate" \
	  || echo "FAIL: the cone check misjudges a netlist of tests/cases/reset_cone_gates.v"; \
	exit $$status

# The cone check on a gate-level top, by default the routed top of VARIANT,
# with the tile's slow view for the tile's pins.
FABRIC_RESET_NETLIST ?= build/gat_top/pnr/results/asap7/gat_top/$(VARIANT)/6_final.v
FABRIC_RESET_TILE_LIBERTY ?= build/gat_tile/pnr/results/asap7/gat_tile/$(VARIANT)/gat_tile_slow.lib

fabric-reset-cone-netlist:
	python3 tests/fabric_reset/reset_cone.py --netlist $(FABRIC_RESET_NETLIST) --box-liberty $(FABRIC_RESET_TILE_LIBERTY) \
	  --work $(FABRIC_RESET)/netlist

# LATE FALL
# hrst_n falls 25 ps before an hclk edge, and regs_rst_n is forced to take
# the fall an edge late, as a flop that samples the falling synchronizer
# output may (and, in the write run, the core's copy of the fabric reset a
# clk edge late). Each run is made again with +late=0, where no flop is
# late, and must pass there. The late runs that fail stand as misses in
# runs/fabric_reset_tests.rst. The bench does not emulate the flops of
# release 1.2 that resolve apart in this window.
FABRIC_RESET_LATE_TREE ?= $(FABRIC_RESET_BASE)
FABRIC_RESET_LATE := $(FABRIC_RESET)/late_fall

fabric-reset-late-fall: build/bench/icg_model.v $(FABRIC_RESET_LATE_TREE)
	@rm -rf $(FABRIC_RESET_LATE) && mkdir -p $(FABRIC_RESET_LATE)
	@tree=$(FABRIC_RESET_LATE_TREE); \
	verilator --binary --timing --public-flat-rw -Wno-fatal -j 4 --top-module gat_top_late_fall_tb -Mdir $(FABRIC_RESET_LATE) \
	  -o Vgat_top_late_fall_tb $$tree/rtl/gat_pkg.sv $$(ls $$tree/rtl/*.sv | grep -v '/gat_pkg\.sv$$') \
	  $$tree/rtl/models/*.v build/bench/icg_model.v tb/gat_top_late_fall_tb.sv > $(FABRIC_RESET_LATE)/build.log 2>&1 \
	  || { tail -20 $(FABRIC_RESET_LATE)/build.log; echo "FAIL: the late fall bench does not build"; exit 1; }
	@status=0; \
	for run in error write read; do \
	  for late in 1 0; do \
	    log=$(FABRIC_RESET_LATE)/$${run}_late$$late.log; \
	    timeout 60 $(FABRIC_RESET_LATE)/Vgat_top_late_fall_tb +run=$$run +late=$$late > $$log 2>&1 || status=1; \
	    grep -E '^(ERROR|PASS|FAIL)' $$log || { echo "FAIL late_fall $$run: no verdict ($$log)"; status=1; }; \
	  done; \
	done; \
	exit $$status
