MURPHI_BUILD := build/murphi
MURPHI_CC    := cc -O2 -mcx16
MURPHI_THREADS ?= 4

# CROSSBAR SIZES
# sources-edges-depth, then flags. safety leaves out the liveness property,
# whose proof would take these sizes near or past five minutes. busy makes
# every source form a request whenever it may, which the larger sizes need to
# finish in time. choice lets a source form an edge ahead of its queue head to
# another tile, as release 1.1 does.
MURPHI_CROSSBAR := 2-2-1 2-3-1-safety 2-4-8-busy 3-2-1-busy-safety \
                   2-2-1-choice 2-3-1-safety-choice 2-4-8-busy-choice 3-2-1-busy-safety-choice

# RULES FOR THE COUNTEREXAMPLES
# model-counterexamples turns off each rule, or each group joined by +, and
# expects a counterexample.
MURPHI_CROSSBAR_RULES    := REFUSE_FOLLOWER LOST_FOR_CREDIT REPLAY_GAP+FOLLOWER_NOT_LOST
MURPHI_CHOICE_RULES      := PASS_OTHER_TILE
MURPHI_DESTINATION_RULES := TOTAL_BYPASS_D1 ROW_BYPASS_LAST FORWARD_D8 CARRY_SCORE HOLD_SCORE_READ HOLD_SCORE_SWEEP

.PHONY: model model-counterexamples murphi-force
.PRECIOUS: $(MURPHI_BUILD)/crossbar-%.m $(MURPHI_BUILD)/crossbar-without-%.m \
           $(MURPHI_BUILD)/crossbar-choice-without-%.m \
           $(MURPHI_BUILD)/destination-without-%.m $(MURPHI_BUILD)/%.run \
           $(MURPHI_BUILD)/%.trace.run

model: $(foreach size,$(MURPHI_CROSSBAR),$(MURPHI_BUILD)/crossbar-$(size).log) \
       $(MURPHI_BUILD)/destination.log

model-counterexamples: $(foreach rule,$(MURPHI_CROSSBAR_RULES),$(MURPHI_BUILD)/crossbar-without-$(rule).trace) \
                       $(foreach rule,$(MURPHI_CHOICE_RULES),$(MURPHI_BUILD)/crossbar-choice-without-$(rule).trace) \
                       $(foreach rule,$(MURPHI_DESTINATION_RULES),$(MURPHI_BUILD)/destination-without-$(rule).trace)

murphi_field = $(word $(1),$(subst -, ,$*))
murphi_flag  = $(filter $(1),$(wordlist 4,9,$(subst -, ,$*)))

# MODEL VARIANTS
$(MURPHI_BUILD)/crossbar-without-%.m: model/murphi/crossbar.m murphi-force
	@mkdir -p $(MURPHI_BUILD)
	sed $(foreach rule,$(subst +, ,$*) IDLE_CYCLES,-e 's/^  $(rule) *: true;/  $(rule) : false;/') $< > $@
	test "$$(grep -c $(foreach rule,$(subst +, ,$*),-e '^  $(rule) : false;') $@)" = $(words $(subst +, ,$*))

$(MURPHI_BUILD)/crossbar-choice-without-%.m: model/murphi/crossbar.m murphi-force
	@mkdir -p $(MURPHI_BUILD)
	sed -e 's/^  EDGE_CHOICE *: false;/  EDGE_CHOICE : true;/' \
	    $(foreach rule,$(subst +, ,$*) IDLE_CYCLES,-e 's/^  $(rule) *: true;/  $(rule) : false;/') $< > $@
	test "$$(grep -c -e '^  EDGE_CHOICE : true;' $(foreach rule,$(subst +, ,$*),-e '^  $(rule) : false;') $@)" = $(words EDGE_CHOICE $(subst +, ,$*))

$(MURPHI_BUILD)/crossbar-%.m: model/murphi/crossbar.m murphi-force
	@mkdir -p $(MURPHI_BUILD)
	sed -e 's/^  SOURCES : [0-9]*;/  SOURCES : $(call murphi_field,1);/' \
	    -e 's/^  EDGES   : [0-9]*;/  EDGES   : $(call murphi_field,2);/' \
	    -e 's/^  DEPTH   : [0-9]*;/  DEPTH   : $(call murphi_field,3);/' \
	    $(if $(call murphi_flag,safety),-e 's/^liveness /-- liveness /') \
	    $(if $(call murphi_flag,busy),-e 's/^  IDLE_CYCLES *: true;/  IDLE_CYCLES : false;/') \
	    $(if $(call murphi_flag,choice),-e 's/^  EDGE_CHOICE *: false;/  EDGE_CHOICE : true;/') $< > $@
	test "$$(grep -c -e '^  SOURCES : $(call murphi_field,1);' \
	                 -e '^  EDGES   : $(call murphi_field,2);' \
	                 -e '^  DEPTH   : $(call murphi_field,3);' $@)" = 3
	test "$$(grep -c '^  EDGE_CHOICE : true;' $@)" = $(if $(call murphi_flag,choice),1,0)

$(MURPHI_BUILD)/destination.m: model/murphi/destination.m murphi-force
	@mkdir -p $(MURPHI_BUILD)
	cp $< $@

$(MURPHI_BUILD)/destination-without-%.m: model/murphi/destination.m murphi-force
	@mkdir -p $(MURPHI_BUILD)
	sed -e 's/^  $* *: true;/  $* : false;/' $< > $@
	grep -q '^  $* : false;' $@

# VERIFIERS
# A counterexample run uses one thread, so that its trace is the same every time.
$(MURPHI_BUILD)/%.run: $(MURPHI_BUILD)/%.m
	@command -v rumur > /dev/null || { echo "model: rumur is not installed (Debian package rumur)"; exit 1; }
	rumur --quiet --threads $(MURPHI_THREADS) $< --output $(@:.run=.c)
	$(MURPHI_CC) -o $@ $(@:.run=.c) -lpthread

$(MURPHI_BUILD)/%.trace.run: $(MURPHI_BUILD)/%.m
	@command -v rumur > /dev/null || { echo "model: rumur is not installed (Debian package rumur)"; exit 1; }
	rumur --quiet --threads 1 $< --output $(@:.run=.c)
	$(MURPHI_CC) -o $@ $(@:.run=.c) -lpthread

# The lock keeps to one verifier at a time under make -j, because each takes MURPHI_THREADS threads.
$(MURPHI_BUILD)/%.log: $(MURPHI_BUILD)/%.run
	@echo "model: checking $*"
	@flock $(MURPHI_BUILD)/verifier.lock $< > $@.part 2>&1 || { grep -v 'thread [0-9]*:' $@.part | tail -n 60; echo "model: $* failed"; exit 1; }
	@grep -q 'No error found' $@.part
	@mv $@.part $@
	@grep -h 'states,' $@ | sed 's/^[[:space:]]*/model: $* passed, /'

$(MURPHI_BUILD)/%.trace: $(MURPHI_BUILD)/%.trace.run
	@echo "model: checking $*"
	@if flock $(MURPHI_BUILD)/verifier.lock $< > $@.part 2>&1; then echo "model: $* found no counterexample"; exit 1; fi
	@grep -q -e 'The following is the error trace' -e 'liveness property .* violated' $@.part
	@mv $@.part $@
	@grep -h -m 1 -e 'failed' -e 'violated' $@ | sed 's/^[[:space:]]*/model: $* gives /'
