# RELEASE 1.2
# Release 1.2 adds the dealer's queue cap to release 1.1 as
# eco/release12/dealer_cap.patch, a patch on rtl/. Its layouts do not exist
# yet, so rtl/ stays release 1.1 and the patch is applied to copies: of the
# sources in build/release12/base, and of the final revision's copy in
# build/release12/final. In each copy the top bench binds the cap checker
# into the dealer (DEALER_CAP_CHECK in the Makefile), and the tile bench is
# built as in the tree. The rates of release 1.2 come from make rates.
RELEASE12_PATCH := eco/release12/dealer_cap.patch
RELEASE12_BASE := build/release12/base
RELEASE12_FINAL := build/release12/final

.PHONY: release12-trees release12-bench-top dealer-cap-mutants

release12-trees: final-tree
	rm -rf $(RELEASE12_BASE) $(RELEASE12_FINAL)
	mkdir -p $(RELEASE12_BASE) $(RELEASE12_FINAL)
	git ls-files --cached --others --exclude-standard | grep -v '^build$$' | tar cf - -T - | tar xf - -C $(RELEASE12_BASE)
	tar cf - --exclude=./build -C $(FINAL_TREE) . | tar xf - -C $(RELEASE12_FINAL)
	for copy in $(RELEASE12_BASE) $(RELEASE12_FINAL); do \
	  patch -d $$copy -p1 --no-backup-if-mismatch --forward --quiet < $(RELEASE12_PATCH) || exit 1; \
	  mkdir -p $$copy.work && ln -sfn $(CURDIR)/$$copy.work $$copy/build; \
	done

# Both copies' top benches run their own lists: twelve runs each.
release12-bench-top: release12-trees
	$(MAKE) --no-print-directory -C $(RELEASE12_BASE) bench-top
	$(MAKE) --no-print-directory -C $(RELEASE12_FINAL) bench-top VARIANT=final

# BROKEN CAPS
# Each patch of tests/dealer_cap, applied after the cap, must fail a run of
# the top bench with the checker bound; the intact cap must pass them all.
DEALER_CAP_MUTANTS := $(sort $(wildcard tests/dealer_cap/*.patch))
DEALER_CAP_TESTS ?= degree workload

dealer-cap-mutants:
	@rm -f build/scratch/dealer_cap/summary.txt; mkdir -p build/scratch/dealer_cap; \
	for mutant in none $(DEALER_CAP_MUTANTS); do \
	  tests/dealer_cap/run.sh $$mutant $(DEALER_CAP_TESTS) | tee -a build/scratch/dealer_cap/summary.txt; \
	done; \
	status=0; \
	grep -qx 'PASSES intact' build/scratch/dealer_cap/summary.txt || { echo "the intact cap fails a run"; status=1; }; \
	for mutant in $(DEALER_CAP_MUTANTS); do \
	  name=$$(basename $$mutant .patch); \
	  grep -qx "CAUGHT $$name" build/scratch/dealer_cap/summary.txt || { echo "$$name was not caught"; status=1; }; \
	done; \
	exit $$status

# REVIEW CASES
# The directed cases of the cap's review and the top bench's runs with the
# cap checker and the estimate probe, then each broken cap of
# tests/dealer_cap_review on the directed cases without the checker, where
# a case other than the listed misses must fail. The listed misses fail on
# the cap as patched, so this target fails until their findings are fixed.
DEALER_CAP_REVIEW_MUTANTS := $(sort $(wildcard tests/dealer_cap_review/*.patch))

.PHONY: dealer-cap-review
dealer-cap-review:
	@mkdir -p build/scratch; summary=build/scratch/dealer_cap_review_summary.txt; status=0; \
	tests/dealer_cap_review/run.sh all > $$summary || status=1; \
	cat $$summary; \
	for mutant in $(DEALER_CAP_REVIEW_MUTANTS); do \
	  name=$$(basename $$mutant .patch); \
	  CHECKER=0 tests/dealer_cap_review/run.sh unit $$mutant > build/scratch/dealer_cap_review_$$name.txt; \
	  caught=$$(grep '^FAIL ' build/scratch/dealer_cap_review_$$name.txt | grep -v '(listed miss' | sed 's/ (.*//; s/^FAIL unit //' | tr '\n' ' '); \
	  if [ -n "$$caught" ]; then echo "CAUGHT $$name by $$caught" | tee -a $$summary; \
	  else echo "SURVIVED $$name" | tee -a $$summary; status=1; fi; \
	done; \
	echo "summary in $$summary"; \
	exit $$status

# DRAIN TRACE
# The degree run's batch of sources of 64 edges traced cycle by cycle for
# releases 1.1 and 1.2 on 20 cases, as make trace-degree64 does for 1.1
# and 1.0, with the lost cycles by class in build/trace-release12/summary.txt.
.PHONY: trace-degree64-release12
trace-degree64-release12: build/bench/icg_model.v
	python3 scripts/degree64_trace.py --seeds 1-20 --variants base-1.1 --out $(CURDIR)/build/trace-release12 \
		--prototype base-1.2=$(RELEASE12_PATCH)
