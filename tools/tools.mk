# TOOLS
GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck

# The flow runs the place-and-route tool through OpenROAD's variable. It
# draws no picture, so pictures come from OpenROAD itself.
OPENROAD_EXE := $(shell command -v $(LAYPNR))
OPENROAD_VIEW ?= openroad

# Settings of the place-and-route tool's own, per level (tools/pnr_*.tcl),
# which the floorplan stage sources by LAMONE_TOOL_SETTINGS.
TOOL_SETTINGS_gat_top := $(abspath tools/pnr_top.tcl)
# Those of a routed ECO's repair, which an ECO stage sources by
# LAMONE_ECO_SETTINGS.
ECO_TOOL_SETTINGS := $(abspath tools/pnr_eco.tcl)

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

# Scan is compared with scan_en held low (the job's constants). The scan
# outputs leave the reference and become wires in the netlist's copy, and
# the lockup latches in front of the tiles become plain connections, so that
# the tiles' scan pins see the reference's chain.
# $(call equivalence,TOP,FILE_LIST,NETLIST,STAGES,JOB_TEMPLATE,RUN_DIR[,BLACKBOX])
define equivalence
rm -rf $(6) && mkdir -p $(6)/in
$(GATESYN) ref --top $(1) $(addprefix --lib ,$(SS_LIBERTY)) $(addprefix --blackbox ,$(7)) --findings $(6)/in/findings.txt \
	--remove-port scan_out -o $(6)/in/ref.v $$(cat $(2)) > $(6)/ref.log 2>&1 || { tail -20 $(6)/ref.log; exit 1; }
python3 scripts/equivalence_netlist.py --internal scan_out --bypass 'scan_lockup_*:D:Q' $(3) $(6)/in/$(1).v
cp -r $(4) $(6)/in/stages
sed -e "s|@LIBERTY@|[$(subst $(space),$(comma) ,$(strip $(foreach lib,$(SS_LIBERTY),'$(lib)')))]|" $(5) > $(6)/job.yaml
cd $$(realpath $(6)) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; status=$$?; \
	grep -E "Verdict|difference" eqcheck.log | tail -3; exit $$status
endef
# A netlist against a netlist of the same registers (a link of a chain of
# proofs): both copies lose the scan outputs, the candidate's lockup latches
# become plain connections, and registers are paired one to one by name.
# BOXES, where given, declares the black boxes of both (equivalence_boxes).
# $(call equivalence_netlists,TOP,GOLDEN_NETLIST,NETLIST,JOB_TEMPLATE,RUN_DIR[,BOXES])
define equivalence_netlists
rm -rf $(5) && mkdir -p $(5)/in
$(if $(6),cp $(6) $(5)/in/ref.v.boxes)
python3 scripts/equivalence_netlist.py --internal scan_out $(2) $(5)/in/golden.v
python3 scripts/equivalence_netlist.py --internal scan_out --bypass 'scan_lockup_*:D:Q' $(3) $(5)/in/$(1).v
sed -e "s|@LIBERTY@|[$(subst $(space),$(comma) ,$(strip $(foreach lib,$(SS_LIBERTY),'$(lib)')))]|" $(4) > $(5)/job.yaml
cd $$(realpath $(5)) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; status=$$?; \
	grep -E "Verdict|difference" eqcheck.log | tail -3; exit $$status
endef
# The black-box declarations that the reference reader writes beside its
# netlist, for a link between two netlists of a design with boxes.
# $(call equivalence_boxes,TOP,FILE_LIST,BLACKBOX,DIR)
define equivalence_boxes
rm -rf $(4) && mkdir -p $(4)
$(GATESYN) ref --top $(1) $(addprefix --lib ,$(SS_LIBERTY)) $(addprefix --blackbox ,$(3)) \
	-o $(4)/ref.v $$(cat $(2)) > $(4)/ref.log 2>&1 || { tail -20 $(4)/ref.log; exit 1; }
test -s $(4)/ref.v.boxes
endef
comma := ,
empty :=
space := $(empty) $(empty)

# GATE-LEVEL SIMULATION
# A netlist runs from X with the kit's cell models, their timing off.
# $(call gate_sim,FILE_LIST,INCLUDE_DIR,TOP,LOG)
SIM_THREADS ?= 4
SIM_SEED ?= 1

define gate_sim
$(POPPY) sim -f $(1) +incdir+$(2) --top $(3) --seed $(SIM_SEED) --threads $(SIM_THREADS) \
	-nospecify --timescale 1ns/1ps > $(4) 2>&1
endef
