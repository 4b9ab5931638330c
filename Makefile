# Baboon-ADF build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
JOBS ?= 8

# Build folders of both levels. The signoff configurations read build/ only.
WORK_ROOT ?= build
SLICE_WORK = $(WORK_ROOT)/adf_slice
TOP_WORK = $(WORK_ROOT)/baboon_adf
SLICE_VIEWS = $(SLICE_WORK)/views
SLICE_RESULTS = $(SLICE_WORK)/results/asap7/adf_slice/base
TOP_RESULTS = $(TOP_WORK)/results/asap7/baboon_adf/base

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME)
SLICE_FLOW = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/adf_slice/config.mk \
	WORK_HOME=$(abspath $(SLICE_WORK)) SLICE_VIEWS=$(abspath $(SLICE_VIEWS))
TOP_FLOW = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/baboon_adf/config.mk \
	WORK_HOME=$(abspath $(TOP_WORK)) SLICE_VIEWS=$(abspath $(SLICE_VIEWS)) \
	SLICE_GDS=$(abspath $(SLICE_RESULTS))/6_final.gds

.PHONY: help ci model traces traces-check bench bench-slice bench-top mutants \
	coverage coverage-slice coverage-top slice-gp top-gp check-floorplan check-floorplan-faults \
	early early-slice early-top placed-slice lock clean-slice clean-top \
	handoff handoff-slice handoff-top handoff-eco-rev handoff-all signoff release pictures top-eco top-eco-final top-eco-vt bumps bumps-check

help:
	@echo "make ci              the landing checks (what .ci/run calls)"
	@echo "make model           the reference model's self-checks and rate run"
	@echo "make traces          regenerate tests/cases/trace_*.mem from the model"
	@echo "make bench           signoff lock, design and bench checks at both levels"
	@echo "make mutants         the mutant check at both levels"
	@echo "make coverage        the coverage check at both levels"
	@echo "make slice-place     the slice from RTL to detailed placement (also -synth, -floorplan, -cts, -route)"
	@echo "make slice-finish    the slice from RTL to a routed, filled GDS"
	@echo "make slice-views     the slice abstract (LEF, Liberty per corner) for the top"
	@echo "make top-place       the top from RTL to detailed placement (needs slice-views)"
	@echo "make top-finish      the top from RTL to a routed, filled GDS"
	@echo "make signoff         both levels to GDS, signoff run of each, the project's own checks, hand-off,"
	@echo "                     then the ECO revision's top, its cell count, equivalence, signoff run, checks, hand-off"
	@echo "make release         signoff run --release of the slice, the top and the ECO revision, after make signoff"
	@echo "make bumps           the supply bump feed points of signoff's IR check, from the top's floorplan"
	@echo "make handoff         GDS, LEF, Liberty, netlists, SPEF and SDC of both levels in build/handoff"
	@echo "make handoff-eco-rev the same views of the ECO revision's top in build/handoff/baboon_adf_eco"
	@echo "make handoff-all     the hand-off views of both revisions"
	@echo "make top-eco         the top's post-route timing ECO (variant eco)"
	@echo "make top-eco-final   its last round on signoff's parasitics (variant eco_final)"
	@echo "make top-eco-vt      SLVT swaps on that round's extracted layout, no wire changed (variant eco_vt), which signoff judges"
	@echo "make top-eco-rev     the ECO revision's top (variant eco_rev), patched from the timing ECO's last round,"
	@echo "                     with its slew repair (top-eco-rev-slew) and setup repair (top-eco-rev-timing) stages"
	@echo "make eco-count       cells added, removed, resized or moved by the ECO revision (at most 200)"
	@echo "make eco-rev-equiv   the ECO revision's netlist against its patched RTL"
	@echo "make check-floorplan floorplan and scan targets on the placed databases"
	@echo "make early           signoff --early on both levels"
	@echo "make checks          the project's own checks (reset X-state, scan shift, Vt share, utilization, clocks)"
	@echo "make checks-eco-rev  the same checks on the ECO revision's top, in build/checks/eco_rev"

include mk/checks.mk
include mk/eco.mk

# reference model
model:
	$(PYTHON) model/check_model.py
	$(PYTHON) model/adf_model.py --rate --cycles 50000 --warmup 5000

traces:
	$(PYTHON) model/make_traces.py

traces-check:
	$(PYTHON) model/make_traces.py --check

# function checks
lock:
	signoff lock

bench: bench-slice bench-top

bench-slice:
	signoff run signoff/adf_slice.toml --only lock,design,bench -j $(JOBS) --out build/signoff/adf_slice.bench

# The outline goal needs the die area, which the placement check measures on
# the placed top
bench-top: top-place
	signoff run signoff/baboon_adf.toml --only lock,design,bench,placement,goals -D variant=base -D stage=3_place \
	  -j $(JOBS) --out build/signoff/baboon_adf.bench

mutants:
	signoff run signoff/adf_slice.toml --only mutants -j $(JOBS) --out build/signoff/adf_slice.mutants
	signoff run signoff/baboon_adf.toml --only mutants -j $(JOBS) --out build/signoff/baboon_adf.mutants

coverage: coverage-slice coverage-top

coverage-slice:
	signoff run signoff/adf_slice.toml --only coverage -j $(JOBS) --out build/signoff/adf_slice.coverage

coverage-top:
	signoff run signoff/baboon_adf.toml --only coverage -j $(JOBS) --out build/signoff/baboon_adf.coverage

# Flow stages
# Each stage of both levels is rebuilt when the content of its inputs
# changes, not their dates (mk/flow.mk, scripts/stage_stamp.py).
include mk/flow.mk

# global placement alone, on a current floorplan
slice-gp: slice-floorplan
	$(SLICE_FLOW) -o $(abspath $(SLICE_RESULTS))/2_floorplan.odb -o $(abspath $(SLICE_RESULTS))/2_floorplan.sdc \
	  $(abspath $(SLICE_RESULTS))/3_3_place_gp.odb

top-gp: top-floorplan
	$(TOP_FLOW) -o $(abspath $(TOP_RESULTS))/2_floorplan.odb -o $(abspath $(TOP_RESULTS))/2_floorplan.sdc \
	  $(abspath $(TOP_RESULTS))/3_3_place_gp.odb

clean-slice:
	$(SLICE_FLOW) clean_all
	rm -rf $(SLICE_WORK)/stamps

clean-top:
	$(TOP_FLOW) clean_all
	rm -rf $(TOP_WORK)/stamps

# floorplan and scan targets
check-floorplan:
	$(PYTHON) scripts/check_floorplan.py slice $(SLICE_RESULTS)/3_place.odb
	$(PYTHON) scripts/check_floorplan.py top $(TOP_RESULTS)/3_place.odb

check-floorplan-faults:
	$(PYTHON) scripts/check_floorplan.py cases

# placement, macros and supply connections of the placed slice
placed-slice:
	signoff run signoff/adf_slice.toml --only placement,macros,grid -D stage=3_place -j $(JOBS) --out build/signoff/adf_slice.placed

# early sign-off of constraints and taps
early: early-slice early-top

early-slice:
	signoff run signoff/adf_slice.toml --early $(SLICE_RESULTS)/3_place.odb -j $(JOBS) --out build/signoff/adf_slice.early

early-top:
	signoff run signoff/baboon_adf.toml --early $(TOP_RESULTS)/1_2_yosys.v -j $(JOBS) --out build/signoff/baboon_adf.early

# Supply bump feed points of signoff's IR check, from the top's floorplan
BUMPS = signoff/baboon_adf.bumps.toml
bumps: top-floorplan
	ODB=$(TOP_RESULTS)/2_floorplan.odb OUT=$(BUMPS) openroad -no_init -no_splash -exit scripts/bump_sources.tcl

bumps-check: top-floorplan
	ODB=$(TOP_RESULTS)/2_floorplan.odb OUT=$(TOP_WORK)/bumps.toml openroad -no_init -no_splash -exit scripts/bump_sources.tcl
	diff -q $(BUMPS) $(TOP_WORK)/bumps.toml || { echo "bumps-check: $(BUMPS) differs from the floorplan's; run make bumps"; exit 1; }

# Hand-off views
# The copies come from the current databases and from the last full
# signoff run of each level, which extracts the SPEF.
HANDOFF = build/handoff
SLICE_HANDOFF = $(HANDOFF)/adf_slice
TOP_HANDOFF = $(HANDOFF)/baboon_adf

handoff: handoff-slice handoff-top

handoff-slice:
	$(MAKE) --no-print-directory slice-views SLICE_VIEW_SOURCE=6_final
	rm -rf $(SLICE_HANDOFF)
	mkdir -p $(SLICE_HANDOFF)
	cp $(SLICE_RESULTS)/6_final.gds $(SLICE_HANDOFF)/adf_slice.gds
	cp $(SLICE_VIEWS)/adf_slice.lef $(SLICE_HANDOFF)/adf_slice.lef
	for corner in slow fast typ; do \
	  cp $(SLICE_VIEWS)/adf_slice_$$corner.lib $(SLICE_HANDOFF)/adf_slice_$$corner.lib; \
	done
	cp $(SLICE_RESULTS)/6_final.v $(SLICE_HANDOFF)/adf_slice.v
	cp $(SLICE_RESULTS)/1_2_yosys.v $(SLICE_HANDOFF)/adf_slice_synth.v
	cp constraints/adf_slice.func.sdc constraints/adf_slice.shift.sdc $(SLICE_HANDOFF)/
	$(call copy_spef,build/signoff/adf_slice,$(SLICE_HANDOFF),adf_slice)
	@echo "handoff: $$(ls $(SLICE_HANDOFF) | wc -l) files in $(SLICE_HANDOFF)"

handoff-top:
	$(MAKE) --no-print-directory top-eco-vt
	$(call top_handoff,eco_vt,$(TOP_VT_RESULTS),$(TOP_HANDOFF),$(TOP_RESULTS)/1_2_yosys.v,build/signoff/baboon_adf)

# The ECO revision's slice is the base's, whose views serve both revisions
ECO_REV_HANDOFF = $(HANDOFF)/baboon_adf_eco

handoff-eco-rev:
	$(MAKE) --no-print-directory top-eco-rev
	$(call top_handoff,eco_rev,$(TOP_ECO_REV_RESULTS),$(ECO_REV_HANDOFF),$(TOP_ECO_REV_RESULTS)/1_2_yosys.v,build/signoff/baboon_adf_eco)

# both revisions; make handoff alone stays the base's, which needs no ECO layout
handoff-all:
	$(MAKE) --no-print-directory handoff
	$(MAKE) --no-print-directory handoff-eco-rev

# Write the top's views of flow variant $(1) from its results $(2) into $(3),
# with the synthesized netlist $(4) and the SPEF of signoff output $(5). LEF
# and Liberty come from 6_final as the slice's do, one session per corner and
# without the SDC's driving cells.
define top_handoff
rm -rf $(3)
mkdir -p $(3)
cp $(2)/6_final.gds $(3)/baboon_adf.gds
for corner in slow fast typ; do \
  $(TOP_FLOW) FLOW_VARIANT=$(1) run RUN_SCRIPT=$(CURDIR)/flow/common/write_views.tcl VIEW_CORNER=$$corner VIEW_SOURCE=6_final \
    VIEW_DIR=$(abspath $(3)) VIEW_SDC=$(CURDIR)/constraints/baboon_adf.func.sdc \
    VIEW_MACRO_LIBS=$(abspath $(SLICE_VIEWS))/adf_slice_@.lib RUN_LOG_NAME_STEM=handoff_$$corner \
    VIEW_NOTCH=$$(tclsh flow/baboon_adf/outline.tcl quarter $(SLICE_VIEWS)/adf_slice.lef); \
done
rm -f $(3)/baboon_adf_*.sdc
cp $(2)/6_final.v $(3)/baboon_adf.v
cp $(4) $(3)/baboon_adf_synth.v
cp constraints/baboon_adf.func.sdc constraints/baboon_adf.shift.sdc $(3)/
$(call copy_spef,$(5),$(3),baboon_adf)
@echo "handoff: $$(ls $(3) | wc -l) files in $(3)"
endef

# copy the SPEF of every corner from signoff output $(1) to $(2) as $(3)_CORNER.spef
define copy_spef
count=0; \
for spef in $(1)/parasitics/*.spef; do \
  [ -f "$$spef" ] || break; \
  cp "$$spef" $(2)/$(3)_$$(basename "$$spef"); \
  count=$$((count + 1)); \
done; \
if [ $$count -eq 0 ]; then \
  echo "handoff: no SPEF in $(1)/parasitics; run signoff on this level first"; \
  exit 1; \
fi
endef

# Full rebuild and sign-off
# Only the default build folders are judged, because the signoff
# configurations name them. scripts/make_signoff.sh runs the steps side by
# side where none reads what another writes: the slice's signoff run beside
# the top's flow, and the base top's judging beside the ECO revision's build
# and judging. The top's run waits for the slice's, whose result its levels
# check reads. When the ECO revision's layout fails, none of its later steps
# run, since the copy that its build starts from would be judged in its place.
signoff:
	@[ "$(WORK_ROOT)" = build ] || { echo "signoff: WORK_ROOT must be build, not $(WORK_ROOT)"; exit 1; }
	MAKE="$(MAKE)" bash scripts/make_signoff.sh

# Release bars on every configuration, after make signoff. Each run keeps its
# own folder and log, and every verdict is printed; any but PASS fails.
RELEASE_OUT = build/signoff/release
release:
	@mkdir -p $(RELEASE_OUT); failed=""; \
	for config in adf_slice baboon_adf baboon_adf_eco; do \
	  echo "release: signoff run of $$config"; \
	  signoff run signoff/$$config.toml --release -j $(JOBS) --out $(RELEASE_OUT)/$$config \
	    > $(RELEASE_OUT)/$$config.log 2>&1 || failed="$$failed $$config"; \
	  echo "release: $$config: $$(tail -n 1 $(RELEASE_OUT)/$$config.log)"; \
	  grep -q '^SIGNOFF PASS' $(RELEASE_OUT)/$$config.log || failed="$$failed $$config"; \
	done; \
	if [ -n "$$failed" ]; then echo "release: not released:$$failed"; exit 1; fi

# routed layout pictures for runs/ (the slice, the top and its ECO revision), and
# the top's VDD drop map from make check-ir
pictures:
	QT_QPA_PLATFORM=offscreen PICTURE_WIDTH=400 PICTURE_DB=$(SLICE_RESULTS)/6_final.odb \
	  PICTURE_PNG=runs/adf_slice_routed.png openroad -no_init -no_splash -exit flow/common/save_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_WIDTH=800 PICTURE_DB=$(TOP_VT_RESULTS)/6_final.odb \
	  PICTURE_PNG=runs/baboon_adf_routed.png openroad -no_init -no_splash -exit flow/common/save_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_WIDTH=800 PICTURE_DB=$(TOP_ECO_REV_RESULTS)/6_final.odb \
	  PICTURE_PNG=runs/baboon_adf_eco_routed.png openroad -no_init -no_splash -exit flow/common/save_picture.tcl
	$(PYTHON) scripts/ir_map.py build/checks/ir/VDD.voltage.csv runs/baboon_adf_vdd_drop.png --supply 0.7 \
	  --limit-pct 1.75 --die $$(tclsh flow/baboon_adf/outline.tcl die $(SLICE_VIEWS)/adf_slice.lef | cut -d' ' -f3-4)

# landing checks
ci:
	bash scripts/ci.sh
