# FINAL REVISION
# The final revision adds relation-aware attention (a 16-entry table of
# logit bias and message gain in each tile) to the frozen base. Its RTL,
# model, bench and case-generator changes are eco/final.patch. The base's
# sources stay as they are: the patch is applied to a copy of them in
# build/final/tree, the cases are generated there afresh, and every target
# of this Makefile is then made in that copy with VARIANT=final, its build
# folder being build/final/work. The final layouts start from the base's
# databases, which FINAL_BASE_BUILD names (eco/flow). The design files
# (designs/*.json) are written afresh in the copy, from its RTL and cases,
# with the bench runs that eco/runs lists.
FINAL_TREE := build/final/tree
FINAL_WORK := build/final/work
FINAL_BASE_BUILD := $(CURDIR)/build
FINAL_COPIED := Makefile designs rtl model tb tests constraints flow scripts signoff tools eco doc runs/signoff.csv
FINAL_SOURCES = $(shell git ls-files --cached --others --exclude-standard $(FINAL_COPIED) 2>/dev/null || find $(FINAL_COPIED) -type f)

.PHONY: final-tree final-%

# runs/signoff.csv is copied but not stamped: a recorded base run rewrites
# it, and must not renew the copy under a run at work in it.
build/final/tree.sha: FORCE
	$(call stamp,$(sort $(filter-out doc/% runs/%,$(FINAL_SOURCES))) eco/final.patch)

# The cases take the generators a quarter of an hour on one core, so they
# are made four at a time, kept in build/final/cases and made again only
# when the patched model changes.
# A new copy is made beside the old one and then put in its place, and the
# old one is kept until the next, so that a run still at work in it is not
# cut off.
$(FINAL_TREE)/.applied: build/final/tree.sha
	rm -rf $(FINAL_TREE).new $(FINAL_TREE).old
	mkdir -p $(FINAL_TREE).new $(FINAL_WORK)
	@tar cf - $(sort $(FINAL_SOURCES)) | tar xf - -C $(FINAL_TREE).new
	cd $(FINAL_TREE).new && patch -p1 --no-backup-if-mismatch --forward --quiet < $(CURDIR)/eco/final.patch
	@cd $(FINAL_TREE).new && sha256sum model/*.py > ../cases.sha.new; \
	if cmp -s ../cases.sha.new ../cases.sha && [ -d ../cases ]; then \
	  echo "cases of the final revision: unchanged model, kept"; rm ../cases.sha.new; \
	else \
	  echo "cases of the final revision: generating"; \
	  for generator in gen_tile_cases gen_top_cases; do \
	    python3 -c "import sys; sys.path.insert(0, 'model'); import $$generator as g; \
	      print(' '.join(sorted(set(g.CASES) | set(getattr(g, 'FINAL_CASES', {})))))" | tr ' ' '\n' \
	      | xargs -P 4 -n 1 python3 model/$$generator.py > /dev/null || exit 1; \
	  done \
	  && rm -rf ../cases && cp -r tests/cases ../cases && mv ../cases.sha.new ../cases.sha || exit 1; \
	fi; \
	rm -rf tests/cases && cp -r ../cases tests/cases
	cp eco/runs/gat_tile.runs eco/runs/gat_top.runs $(FINAL_TREE).new/designs/
	cd $(FINAL_TREE).new && tclsh designs/design_json.tcl
	ln -sfn $(abspath $(FINAL_WORK)) $(FINAL_TREE).new/build
	touch $(FINAL_TREE).new/.applied
	if [ -d $(FINAL_TREE) ]; then mv $(FINAL_TREE) $(FINAL_TREE).old; fi
	mv $(FINAL_TREE).new $(FINAL_TREE)

final-tree: $(FINAL_TREE)/.applied

# make final-TARGET makes TARGET in the final revision's copy, for example
# final-bench-tile, final-finish-tile or final-signoff-tile.
# The base's floorplans, cut down to outline, rows, tracks, pins and macros
# (eco/floorplan_def.py), made for each level whose base floorplan exists.
FINAL_MACROS_gat_tile := ^fakeregfile_
FINAL_MACROS_gat_top := ^gat_tile$$
FINAL_FLOORPLAN = $(abspath build/final/floorplan_$(1).def)

.PHONY: final-floorplans
final-floorplans:
	@for level in gat_tile gat_top; do \
	  base=$(FINAL_BASE_BUILD)/$$level/pnr/results/asap7/$$level/base/2_floorplan.def; \
	  out=build/final/floorplan_$$level.def; \
	  pattern=$$( [ $$level = gat_tile ] && echo '$(FINAL_MACROS_gat_tile)' || echo '$(FINAL_MACROS_gat_top)'); \
	  [ -r $$base ] || continue; \
	  python3 eco/floorplan_def.py $$base "$$pattern" $$out.new || exit 1; \
	  if cmp -s $$out.new $$out; then rm $$out.new; else mv $$out.new $$out; fi; \
	done

# FINAL_VARIANT = final11 makes the target for release 1.1 of the final
# revision (eco/release11/release11.mk).
FINAL_VARIANT ?= final

final-%: $(FINAL_TREE)/.applied final-floorplans
	$(MAKE) --no-print-directory -C $(FINAL_TREE) $* VARIANT=$(FINAL_VARIANT) FLOW_CONFIG_ROOT=eco/flow SIGNOFF_SUFFIX=_final \
	  SIGNOFF_LOCK=$(abspath $(SIGNOFF_LOCK)) \
	  FINAL_FLOORPLAN_gat_tile=$(call FINAL_FLOORPLAN,gat_tile) FINAL_FLOORPLAN_gat_top=$(call FINAL_FLOORPLAN,gat_top) \
	  FLOW_EXTRA_INPUTS_gat_tile=$(call FINAL_FLOORPLAN,gat_tile) FLOW_EXTRA_INPUTS_gat_top=$(call FINAL_FLOORPLAN,gat_top)

# A recorded run of the final revision writes its figures to the copy's
# runs/signoff.csv: its rows are taken back into the base's file, whose own
# rows stay.
.PHONY: merge-final-records
merge-final-records:
	@test -r $(FINAL_TREE)/runs/signoff.csv || { echo "no runs/signoff.csv in $(FINAL_TREE)"; exit 1; }
	awk -F, 'NR == FNR { if (FNR > 1 && $$1 ~ /-final[0-9]*$$/) final[++n] = $$0; next } \
	  FNR > 1 && $$1 ~ /-final[0-9]*$$/ { old[++m] = $$0; next } { print } \
	  END { if (n) for (i = 1; i <= n; i++) print final[i]; else for (i = 1; i <= m; i++) print old[i] }' \
	  $(FINAL_TREE)/runs/signoff.csv runs/signoff.csv > runs/signoff.csv.new
	mv runs/signoff.csv.new runs/signoff.csv
	@echo "PASS: $$(grep -c -E -- '-final[0-9]*,' runs/signoff.csv) rows of the final revision in runs/signoff.csv"

# BASE AGAINST FINAL
# The table of runs/revisions.rst, from the whole sign-off runs of both
# revisions at both levels of the release (scripts/compare_revisions.py):
# release 1.2's tops, and release 1.1's tiles, which release 1.2 carries.
.PHONY: compare-revisions
compare-revisions:
	python3 scripts/compare_revisions.py runs/revisions.rst \
	  gat_tile build/signoff/gat_tile-base11/report.json $(FINAL_WORK)/signoff/gat_tile-final11/report.json \
	  gat_top build/signoff/gat_top-base12/report.json $(FINAL_WORK)/signoff/gat_top-final12/report.json

# RELEASES SIDE BY SIDE
# The tables of runs/releases.rst (scripts/compare_releases.py): release
# 1.0's figures (run release-signoff-2, runs/release10_figures.json), release
# 1.1's (runs/release11_figures.json, written by make release11-figures from
# release 1.1's whole runs), release 1.2's whole runs, and the least rates
# of runs/rates.rst.
.PHONY: compare-releases release11-figures
compare-releases:
	python3 scripts/compare_releases.py runs/releases.rst runs/rates.rst 1.2 \
	  1.0=runs/release10_figures.json runs/release11_figures.json -- \
	  gat_tile-base build/signoff/gat_tile-base11/report.json \
	  gat_top-base build/signoff/gat_top-base12/report.json \
	  gat_tile-final $(FINAL_WORK)/signoff/gat_tile-final11/report.json \
	  gat_top-final $(FINAL_WORK)/signoff/gat_top-final12/report.json

RELEASE11_RUN ?= release-signoff-4
release11-figures:
	python3 scripts/compare_releases.py --extract runs/release11_figures.json 1.1 $(RELEASE11_RUN) \
	  build/signoff/gat_tile-base11/report.json build/signoff/gat_top-base11/report.json \
	  $(FINAL_WORK)/signoff/gat_tile-final11/report.json $(FINAL_WORK)/signoff/gat_top-final11/report.json
