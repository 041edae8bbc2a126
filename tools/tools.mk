# TOOLS
GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck

# The flow runs the place-and-route tool through OpenROAD's variable. It
# draws no picture, so pictures come from OpenROAD itself.
OPENROAD_EXE := $(shell command -v $(LAYPNR))
OPENROAD_VIEW ?= openroad

TOOL_VERSIONS := $(shell $(GATESYN) --version; $(LAYPNR) -version; $(EQCHECK) --version)

# SYNTHESIS
# $(call synthesize,TOP,FILE_LIST,SDC,OUT_DIR,BLACKBOX or -,BLOCK_LIBERTY..)
define synthesize
mkdir -p $(4)
SYNTH_THREADS=$(SYNTH_THREADS) $(GATESYN) tools/synth.tcl $(1) $(2) $(3) $(4) $(5) $(6) > $(4)/synth.log 2>&1 \
	|| { tail -20 $(4)/synth.log; exit 1; }
grep -E "FLOW-040|FLOW-042|ERROR" $(4)/synth.log || true
endef

# EQUIVALENCE
# The checker refuses a path through a link and inputs in its working
# folder, so it runs in the real build folder with its inputs one below.
SS_LIBERTY = $(foreach vt,LVT RVT SLVT,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)) \
	$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib \
	$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib

# $(call equivalence,TOP,FILE_LIST,NETLIST,STAGES,JOB_TEMPLATE,RUN_DIR[,BLACKBOX])
define equivalence
rm -rf $(6) && mkdir -p $(6)/in
$(GATESYN) ref --top $(1) $(addprefix --lib ,$(SS_LIBERTY)) $(addprefix --blackbox ,$(7)) --findings $(6)/in/findings.txt \
	-o $(6)/in/ref.v $$(cat $(2)) > $(6)/ref.log 2>&1 || { tail -20 $(6)/ref.log; exit 1; }
cp $(3) $(6)/in/$(1).v
cp -r $(4) $(6)/in/stages
sed -e "s|@LIBERTY@|[$(subst $(space),$(comma) ,$(strip $(foreach lib,$(SS_LIBERTY),'$(lib)')))]|" $(5) > $(6)/job.yaml
cd $$(realpath $(6)) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; status=$$?; \
	grep -E "Verdict|difference" eqcheck.log | tail -3; exit $$status
endef
comma := ,
empty :=
space := $(empty) $(empty)
