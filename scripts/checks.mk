# PROJECT CHECKS
# Each target prints its figures and ends with a PASS or FAIL line. BAD=1
# runs it on a damaged input, which it must fail. The simulator recipe comes
# from tools/tools.mk and the floorplan check from flow/flow.mk.
CHECKS := build/checks
CHECK_THREADS ?= 4
BAD ?= 0
ASAP7 := $(FLOW_HOME)/platforms/asap7
CHECK_TILE_VIEWS = build/gat_tile/pnr/results/asap7/gat_tile/$(VARIANT)
CHECK_TOP_VIEWS = build/gat_top/pnr/results/asap7/gat_top/$(VARIANT)
SPEC := doc/spec.rst

# Wire values before extraction are the flow's own.
CHECK_RC_ENV := PLATFORM_DIR=$(ASAP7) CHECK_RC=flow/scripts/set_rc.tcl

.PHONY: project-checks xcheck-tile xcheck-top flat-timing clock-check-tile clock-check-top port-budgets ir-total \
	metal-gaps-tile metal-gaps-top

project-checks: xcheck-tile xcheck-top flat-timing clock-check-tile clock-check-top port-budgets ir-total \
	metal-gaps-tile metal-gaps-top

# Liberty of a corner (SS, TT or FF) with the register files, which have a
# typical view only.
corner_liberty = $(foreach vt,LVT RVT SLVT,$(wildcard $(ASAP7)/lib/NLDM/asap7sc7p5t_*_$(vt)_$(1)_nldm_2*.lib*)) \
	$(ASAP7)/lib/NLDM/fakeregfile_128x64.lib $(ASAP7)/lib/NLDM/fakeregfile_64x64.lib

# Latest of the named results of a level: $(call latest_result,DIR,FILES)
latest_result = $(firstword $(foreach file,$(2),$(wildcard $(1)/$(file))))
PLACED_STAGES := 6_final.odb 5_3_fillcell.odb 5_2_route.odb 5_1_grt.odb 4_cts.odb 3_place.odb
TREE_STAGES := 6_final.odb 5_3_fillcell.odb 5_2_route.odb 5_1_grt.odb 4_cts.odb

# Extracted parasitics of a layout: the final SPEF beside the final database.
extracted_spef = $(if $(and $(filter %/6_final.odb,$(1)),$(wildcard $(dir $(1))6_final.spef)),$(dir $(1))6_final.spef)

# FOUR-STATE RESET CHECK
# The kit's cell models are written for RVT. The LVT and SLVT cells have
# the same function, so renamed copies of the models stand in for them.
KIT_MODELS = $(wildcard $(ASAP7)/verilog/stdcell/asap7sc7p5t_*.v) $(ASAP7)/verilog/stdcell/empty.v
XCHECK_TILE_NETLIST ?= $(firstword $(wildcard $(CHECK_TILE_VIEWS)/6_final.v) build/gat_tile/synth/gat_tile.v)
XCHECK_TOP_NETLIST ?= $(firstword $(wildcard $(CHECK_TOP_VIEWS)/6_final.v) build/gat_top/synth/gat_top.v)
XCHECK_TILE_CASE ?= random
XCHECK_TOP_CASE ?= reset_min

$(CHECKS)/cells/models.f: $(KIT_MODELS)
	mkdir -p $(@D)
	for vt in L SL; do for model in $(KIT_MODELS); do \
	  sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$model > $(@D)/$$(basename $$model .v)_$$vt.v; done; done
	{ printf '%s\n' $(KIT_MODELS); ls $(@D)/*_L.v $(@D)/*_SL.v; } > $@

# A damaged netlist for BAD=1: one control flop keeps its unknown start.
XCHECK_BAD_FLOP_gat_tile := tile_idle$$_DFF_P_
XCHECK_BAD_FLOP_gat_top := u_ingress.ready_q$$_DFF_P_

# $(call xcheck,LEVEL,NETLISTS,CASE)
define xcheck
@mkdir -p $(CHECKS)/xcheck/$(1)
@netlists="$(2)"; \
if [ "$(BAD)" = 1 ]; then \
  tclsh scripts/xcheck/unknown_flop.tcl $(firstword $(2)) $(CHECKS)/xcheck/$(1)/bad.v '$(XCHECK_BAD_FLOP_$(1))' || exit 1; \
  netlists="$(CHECKS)/xcheck/$(1)/bad.v $(wordlist 2,9,$(2))"; \
fi; \
for netlist in $$netlists; do [ -r $$netlist ] || { echo "XCHECK FAIL: missing netlist $$netlist"; exit 1; }; done; \
{ printf '%s\n' $$netlists; cat $(CHECKS)/cells/models.f scripts/xcheck/$(1).f; echo "+case=$(3)"; } > $(CHECKS)/xcheck/$(1)/files.f; \
echo "four-state reset check of $(1) on $$netlists"; \
start=$$(date +%s); \
timeout 1800 $(call gate_sim,$(CHECKS)/xcheck/$(1)/files.f,scripts/xcheck,$(1)_xcheck,$(CHECKS)/xcheck/$(1)/sim.log); status=$$?; \
grep -E '^XCHECK|^ERROR' $(CHECKS)/xcheck/$(1)/sim.log; \
echo "simulation took $$(( $$(date +%s) - start )) s, log $(CHECKS)/xcheck/$(1)/sim.log"; \
if [ $$status -ne 0 ] || [ "$$(grep '^XCHECK' $(CHECKS)/xcheck/$(1)/sim.log | tail -n 1)" != "XCHECK PASS" ]; then \
  echo "XCHECK FAIL ($(1))"; exit 1; fi
endef

xcheck-tile: $(CHECKS)/cells/models.f
	$(call xcheck,gat_tile,$(XCHECK_TILE_NETLIST),$(XCHECK_TILE_CASE))

xcheck-top: $(CHECKS)/cells/models.f
	$(call xcheck,gat_top,$(XCHECK_TOP_NETLIST) $(XCHECK_TILE_NETLIST),$(XCHECK_TOP_CASE))

# FLAT TIMING
# Each level comes in as its final netlist and SPEF once routed; before
# that, as the netlist of its latest database with parasitics estimated
# from the placement, or else as its synthesized netlist without any.
# OpenSTA's own sta times them, the timer that sign-off's timing runs: the
# place-and-route tool's timer adds a delay for inputs of a gate that it
# takes to switch together, which sign-off does not, and which put one path
# inside a tile 66 ps apart between the flat design and the tile alone
# (tools/README.rst, Flat timing). The estimate of parasitics before
# routing needs a database, so it stays with the place-and-route tool.
FLAT_STA ?= sta
FLAT_TILE_LAYOUT = $(call latest_result,$(CHECK_TILE_VIEWS),$(PLACED_STAGES))
FLAT_TOP_LAYOUT = $(call latest_result,$(CHECK_TOP_VIEWS),$(PLACED_STAGES))

# $(call flat_level,LEVEL,LAYOUT,SYNTH_NETLIST): writes LEVEL.v, LEVEL.spef and LEVEL.source
define flat_level
@mkdir -p $(CHECKS)/flat
@if [ -n "$(call extracted_spef,$(2))" ]; then \
  cp $(dir $(2))6_final.v $(CHECKS)/flat/$(1).v && cp $(call extracted_spef,$(2)) $(CHECKS)/flat/$(1).spef && \
  echo "extracted $(2)" > $(CHECKS)/flat/$(1).source; \
elif [ -n "$(2)" ]; then \
  FLAT_ESTIMATE_DB=$(2) FLAT_ESTIMATE_NETLIST=$(CHECKS)/flat/$(1).v FLAT_ESTIMATE_SPEF=$(CHECKS)/flat/$(1).spef \
    FLAT_LIBERTY="$(call corner_liberty,SS)" $(CHECK_RC_ENV) \
    $(OPENROAD_EXE) -exit -no_init -threads $(CHECK_THREADS) scripts/flat_timing.tcl > $(CHECKS)/flat/$(1).estimate.log 2>&1 \
    || { tail -5 $(CHECKS)/flat/$(1).estimate.log; exit 1; }; \
  echo "estimated $(2)" > $(CHECKS)/flat/$(1).source; \
else \
  cp $(3) $(CHECKS)/flat/$(1).v && rm -f $(CHECKS)/flat/$(1).spef && echo "none $(3)" > $(CHECKS)/flat/$(1).source; \
fi
endef

flat-timing:
	$(call flat_level,gat_tile,$(FLAT_TILE_LAYOUT),build/gat_tile/synth/gat_tile.v)
	$(call flat_level,gat_top,$(FLAT_TOP_LAYOUT),build/gat_top/synth/gat_top.v)
	@cat $(CHECKS)/flat/gat_tile.source $(CHECKS)/flat/gat_top.source
	@sources="$$(cut -d' ' -f1 $(CHECKS)/flat/gat_tile.source $(CHECKS)/flat/gat_top.source | sort -u)"; \
	parasitics=$$(echo $$sources | tr ' ' '+'); \
	tree=0; case "$(FLAT_TILE_LAYOUT) $(FLAT_TOP_LAYOUT)" in *3_place.odb*|" "*|*" ") ;; *) tree=1;; esac; \
	sdc=constraints/gat_top_func.sdc; \
	if [ "$(BAD)" = 1 ]; then \
	  sed -e 's/create_clock -name clk -period 909/create_clock -name clk -period 600/' $$sdc > $(CHECKS)/flat/bad.sdc; \
	  sdc=$(CHECKS)/flat/bad.sdc; fi; \
	failed=0; for corner in slow fast; do \
	  case $$corner in slow) liberty="$(call corner_liberty,SS)";; fast) liberty="$(call corner_liberty,FF)";; esac; \
	  FLAT_CORNER=$$corner FLAT_LIBERTY="$$liberty" FLAT_PARASITICS=$$parasitics FLAT_TREE=$$tree FLAT_SDC=$$sdc \
	  FLAT_TILE_NETLIST=$(CHECKS)/flat/gat_tile.v FLAT_TOP_NETLIST=$(CHECKS)/flat/gat_top.v \
	  FLAT_TILE_SPEF=$$(ls $(CHECKS)/flat/gat_tile.spef 2>/dev/null) FLAT_TOP_SPEF=$$(ls $(CHECKS)/flat/gat_top.spef 2>/dev/null) \
	  FLAT_REPORT=$(CHECKS)/flat/paths_$$corner.txt \
	  $(FLAT_STA) -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/flat_timing.tcl > $(CHECKS)/flat/$$corner.log 2>&1 || failed=1; \
	  sed -n '/^Flat timing of/,$$p' $(CHECKS)/flat/$$corner.log; \
	  grep -q '^FLAT TIMING' $(CHECKS)/flat/$$corner.log || { tail -5 $(CHECKS)/flat/$$corner.log; echo "FLAT TIMING FAIL ($$corner): no verdict"; failed=1; }; \
	  FLAT_CORNER=$$corner FLAT_LIBERTY="$$liberty" FLAT_PARASITICS=$$(cut -d' ' -f1 $(CHECKS)/flat/gat_top.source) FLAT_TREE=$$tree FLAT_SDC=$$sdc \
	  FLAT_TILE_VIEW=$(CHECK_TILE_VIEWS)/gat_tile_$$corner.lib FLAT_TOP_NETLIST=$(CHECKS)/flat/gat_top.v \
	  FLAT_TILE_SPEF= FLAT_TOP_SPEF=$$(ls $(CHECKS)/flat/gat_top.spef 2>/dev/null) \
	  $(FLAT_STA) -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/flat_timing.tcl > $(CHECKS)/flat/alone_$$corner.log 2>&1 || failed=1; \
	  sed -n '/^Timing of gat_top alone/,$$p' $(CHECKS)/flat/alone_$$corner.log; \
	  grep -q '^FLAT TIMING' $(CHECKS)/flat/alone_$$corner.log || { tail -5 $(CHECKS)/flat/alone_$$corner.log; echo "FLAT TIMING FAIL ($$corner, top alone): no verdict"; failed=1; }; \
	done; exit $$failed

# CLOCK TREE
# The latest layout with a built tree; CLOCK_TILE_LAYOUT or CLOCK_TOP_LAYOUT
# can name another, such as a trial. Utilization and the SLVT share come
# from the floorplan check, run on a DEF of the same layout.
CLOCK_TILE_LAYOUT ?= $(call latest_result,$(CHECK_TILE_VIEWS),$(TREE_STAGES))
CLOCK_TOP_LAYOUT ?= $(call latest_result,$(CHECK_TOP_VIEWS),$(TREE_STAGES))

# $(call clock_check,LEVEL,LAYOUT,EXTRA_LIBERTY_BY_CORNER,LEFS)
define clock_check
@mkdir -p $(CHECKS)/clock
@[ -n "$(2)" ] || { echo "CLOCK CHECK FAIL ($(1)): no clock-tree database in $(if $(filter gat_tile,$(1)),$(CHECK_TILE_VIEWS),$(CHECK_TOP_VIEWS))"; exit 1; }
@spec=$(SPEC); \
if [ "$(BAD)" = 1 ]; then \
  perl -0pe 's/(insertion delay is\s+budgeted at\s+)[0-9.]+(\s+ps)/$${1}1$$2/g' $(SPEC) > $(CHECKS)/clock/bad_spec.rst; \
  ! cmp -s $(SPEC) $(CHECKS)/clock/bad_spec.rst || { echo "CLOCK CHECK FAIL ($(1)): BAD=1 found no insertion budget to damage"; exit 1; }; \
  spec=$(CHECKS)/clock/bad_spec.rst; fi; \
failed=0; for corner in slow fast; do \
  case $$corner in slow) liberty="$(call corner_liberty,SS)";; fast) liberty="$(call corner_liberty,FF)";; esac; \
  extra=$(3); CLOCK_TILE_LIBERTY=$${extra/CORNER/$$corner}; [ -z "$$extra" ] || liberty="$$liberty $$CLOCK_TILE_LIBERTY"; \
  CLOCK_LEVEL=$(1) CLOCK_CORNER=$$corner CLOCK_LAYOUT=$(2) CLOCK_LIBERTY="$$liberty" CLOCK_TILE_LIBERTY=$$CLOCK_TILE_LIBERTY \
  CLOCK_SDC=constraints/$(1)_func.sdc CLOCK_SPEF=$(call extracted_spef,$(2)) CLOCK_SPEC=$$spec $(CHECK_RC_ENV) \
  CLOCK_DEF_OUT=$$([ $$corner = slow ] && echo $(CHECKS)/clock/$(1).def) \
  $(OPENROAD_EXE) -exit -no_init -threads $(CHECK_THREADS) scripts/clock_check.tcl > $(CHECKS)/clock/$(1)_$$corner.log 2>&1 || failed=1; \
  sed -n '/^Clock tree of/,$$p' $(CHECKS)/clock/$(1)_$$corner.log; \
  grep -q '^CLOCK CHECK' $(CHECKS)/clock/$(1)_$$corner.log || { tail -5 $(CHECKS)/clock/$(1)_$$corner.log; echo "CLOCK CHECK FAIL ($$corner): no verdict"; failed=1; }; \
done; \
$(call check_floorplan,$(1),$(CHECKS)/clock/$(1).def,$(4)) > $(CHECKS)/clock/$(1)_floorplan.log 2>&1; \
lines=$$(grep -E '^(PASS|FAIL)  (utilization|SLVT)' $(CHECKS)/clock/$(1)_floorplan.log); \
echo; echo "Final layout, from the floorplan check ($(CHECKS)/clock/$(1)_floorplan.log):"; echo "$$lines" | sed 's/^/  /'; \
want=$(if $(filter gat_tile,$(1)),2,1); \
[ "$$(echo "$$lines" | grep -c .)" -eq $$want ] || { echo "CLOCK CHECK FAIL: utilization or SLVT line missing"; failed=1; }; \
echo "$$lines" | grep -q '^FAIL' && failed=1; \
if [ $$failed -ne 0 ]; then echo "CLOCK CHECK FAIL ($(1))"; exit 1; fi; echo "CLOCK CHECK PASS ($(1))"
endef

clock-check-tile:
	$(call clock_check,gat_tile,$(CLOCK_TILE_LAYOUT),,$(PLATFORM_LEFS))

clock-check-top:
	$(call clock_check,gat_top,$(CLOCK_TOP_LAYOUT),$(CHECK_TILE_VIEWS)/gat_tile_CORNER.lib,$(PLATFORM_LEFS) $(CHECK_TILE_VIEWS)/gat_tile.lef)

# TILE PORT BUDGETS
port-budgets:
	@mkdir -p $(CHECKS)/budgets
	@sdc=constraints/gat_tile_func.sdc; \
	if [ "$(BAD)" = 1 ]; then \
	  sed -e 's/^set input_budget .*/set input_budget 880/' $$sdc > $(CHECKS)/budgets/bad.sdc; sdc=$(CHECKS)/budgets/bad.sdc; fi; \
	failed=0; for corner in slow fast; do \
	  case $$corner in slow) liberty="$(call corner_liberty,SS)";; fast) liberty="$(call corner_liberty,FF)";; esac; \
	  BUDGET_CORNER=$$corner BUDGET_LIBERTY="$$liberty" BUDGET_VIEW=$(CHECK_TILE_VIEWS)/gat_tile_$$corner.lib \
	  BUDGET_SDC=$$sdc BUDGET_ALLOW=signoff/gat_tile.toml BUDGET_WORK=$(CHECKS)/budgets \
	  $(OPENROAD_EXE) -exit -no_init -threads $(CHECK_THREADS) scripts/port_budgets.tcl > $(CHECKS)/budgets/$$corner.log 2>&1 || failed=1; \
	  sed -n '/^Tile port budgets/,$$p' $(CHECKS)/budgets/$$corner.log; \
	  grep -q '^PORT BUDGETS' $(CHECKS)/budgets/$$corner.log || { tail -5 $(CHECKS)/budgets/$$corner.log; echo "PORT BUDGETS FAIL ($$corner): no verdict"; failed=1; }; \
	done; exit $$failed

# STATIC IR DROP OF BOTH LEVELS
# The limit on the sum is the two levels' shares in their limits files.
# Cells draw the power of sign-off's power run of their level (IR_TILE_POWER,
# IR_TOP_POWER), and IR_DEFAULT_ACTIVITY=1 takes the timer's default
# activity in its place. The top is fed at the bump plan that sign-off
# reads, which must be the one that the generator gives for the layout.
IR_TILE_LAYOUT = $(call latest_result,$(CHECK_TILE_VIEWS),$(PLACED_STAGES))
IR_TOP_LAYOUT = $(call latest_result,$(CHECK_TOP_VIEWS),$(PLACED_STAGES))
# Releases 1.2 and 1.3 carry release 1.1's tile, judged by release 1.1's run.
IR_TILE_POWER ?= build/signoff/gat_tile-$(patsubst %13,%11,$(VARIANT:%12=%11))/power/instances.tsv
IR_TOP_POWER ?= build/signoff/gat_top-$(VARIANT)/power/instances.tsv
IR_DEFAULT_ACTIVITY ?= 0
IR_LIMITS := signoff/gat_tile.limits.toml signoff/gat_top.limits.toml

# BUMP PLAN
# VDD and VSS bumps on M9 with 16 um pads, each net on a 40 um square grid
# and VSS offset by half a pitch. The grid's straps are fixed from the
# floorplan on, so the plan is drawn from the floorplan's DEF.
BUMP_PLAN := signoff/gat_top_sources.toml
# The tops of releases 1.1 to 1.3 keep release 1.0's floorplan and have
# none of their own, so their plan is drawn from release 1.0's.
BUMP_PLAN_DEF = $(firstword $(wildcard $(CHECK_TOP_VIEWS)/2_floorplan.def) \
	build/gat_top/pnr/results/asap7/gat_top/$(patsubst %13,%,$(patsubst %12,%,$(VARIANT:%11=%)))/2_floorplan.def)
BUMP_PITCH := 40
BUMP_PAD := 16
bump_plan = python3 scripts/bump_plan.py --def $(BUMP_PLAN_DEF) --pitch $(1) --pad $(BUMP_PAD) --output $(2)

.PHONY: bump-plan
bump-plan:
	$(call bump_plan,$(BUMP_PITCH),$(BUMP_PLAN))

# $(call ir_level,LEVEL,LAYOUT,EXTRA_LIBERTY,POWER)
define ir_level
IR_LEVEL=$(1) IR_LAYOUT=$(2) IR_LIBERTY="$(call corner_liberty,TT) $(3)" IR_SDC=constraints/$(1)_func.sdc \
  IR_SPEF=$(call extracted_spef,$(2)) IR_WORK=$(CHECKS)/ir IR_RESULT=$(CHECKS)/ir/$(1).txt \
  IR_POWER=$(4) IR_DEFAULT_ACTIVITY=$(IR_DEFAULT_ACTIVITY) IR_SOURCES=$$sources \
  IR_TILE_RESULT=$(CHECKS)/ir/gat_tile.txt $(CHECK_RC_ENV) \
  $(OPENROAD_EXE) -exit -no_init -threads $(CHECK_THREADS) scripts/ir_drop.tcl > $(CHECKS)/ir/$(1).log 2>&1 \
  || { tail -5 $(CHECKS)/ir/$(1).log; exit 1; }; \
sed -n '/^Static IR drop of/,$$p' $(CHECKS)/ir/$(1).log
endef

# BAD=1 feeds the top from a plan at four times the pitch.
ir-total:
	@mkdir -p $(CHECKS)/ir
	@rm -f $(CHECKS)/ir/gat_tile.txt $(CHECKS)/ir/gat_top.txt
	@[ -n "$(IR_TILE_LAYOUT)" ] && [ -n "$(IR_TOP_LAYOUT)" ] || { echo "IR DROP FAIL: no placed layout of both levels"; exit 1; }
	@sources=$(BUMP_PLAN); \
	$(call bump_plan,$(BUMP_PITCH),$(CHECKS)/ir/plan.toml) || { echo "IR DROP FAIL: no bump plan for $(BUMP_PLAN_DEF)"; exit 1; }; \
	cmp -s <(grep -v '^#' $(CHECKS)/ir/plan.toml) <(grep -v '^#' $(BUMP_PLAN)) \
	  || { echo "IR DROP FAIL: $(BUMP_PLAN) is not the plan for $(BUMP_PLAN_DEF) (make bump-plan writes it)"; exit 1; }; \
	if [ "$(BAD)" = 1 ]; then \
	  $(call bump_plan,$$(( 4 * $(BUMP_PITCH) )),$(CHECKS)/ir/bad_plan.toml) || exit 1; sources=$(CHECKS)/ir/bad_plan.toml; fi; \
	$(call ir_level,gat_tile,$(IR_TILE_LAYOUT),,$(IR_TILE_POWER)); \
	$(call ir_level,gat_top,$(IR_TOP_LAYOUT),$(CHECK_TILE_VIEWS)/gat_tile_typical.lib,$(IR_TOP_POWER)); \
	IR_LEVEL=total IR_LIMITS="$(IR_LIMITS)" IR_TILE_RESULT=$(CHECKS)/ir/gat_tile.txt IR_TOP_RESULT=$(CHECKS)/ir/gat_top.txt \
	  tclsh scripts/ir_drop.tcl

# METAL GAPS
# Every gap under 18 nm on M1 to M3 over the whole die. Sign-off's deck
# passes such a gap where either shape has an edge of 36 nm or less, and
# reads a sample of the top's windows. BAD=1 adds two M3 line ends 14 nm
# apart to a copy of the GDS.
metal_gaps = python3 scripts/metal_gaps.py $(1) $(2) $(CHECKS)/metal_gaps/$(2)-$(VARIANT)$(if $(filter 1,$(BAD)),-bad) \
	--threads $(CHECK_THREADS) $(if $(filter 1,$(BAD)),--bad)

metal-gaps-tile:
	$(call metal_gaps,$(CHECK_TILE_VIEWS)/6_final.gds,gat_tile)

metal-gaps-top:
	$(call metal_gaps,$(CHECK_TOP_VIEWS)/6_final.gds,gat_top)
