# DEALER FAULTS
# Each patch of tests/dealer_mutants is a one-line fault of the dealer. On
# release 1.3's RTL and on rtl/ as it stands, the intact dealer must pass
# the listed top bench runs and every fault must fail one of them.
DEALER_MUTANTS := $(sort $(wildcard tests/dealer_mutants/*.patch))
DEALER_MUTANT_TESTS ?= starve

.PHONY: dealer-mutants
dealer-mutants:
	@summary=build/scratch/dealer_mutants/summary.txt; mkdir -p $$(dirname $$summary); rm -f $$summary; status=0; \
	[ -n "$(DEALER_MUTANTS)" ] || { echo "FAIL: no fault in tests/dealer_mutants"; exit 1; }; \
	for release in release13 rtl; do \
	  for mutant in none $(DEALER_MUTANTS); do \
	    tests/dealer_mutants/run.sh $$release $$mutant $(DEALER_MUTANT_TESTS) | tee -a $$summary; \
	  done; \
	  grep -qx "PASSES intact on $$release" $$summary || { echo "FAIL: the intact dealer fails a run on $$release"; status=1; }; \
	  for mutant in $(DEALER_MUTANTS); do \
	    name=$$(basename $$mutant .patch); \
	    grep -qx "CAUGHT $$name on $$release" $$summary || { echo "FAIL: $$name was not caught on $$release"; status=1; }; \
	  done; \
	done; \
	[ $$status = 0 ] && echo "PASS: every dealer fault caught on release13 and rtl"; \
	exit $$status
