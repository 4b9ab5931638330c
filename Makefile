# Baboon-ADF build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
JOBS ?= 8

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME)
SLICE_FLOW = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/adf_slice/config.mk
TOP_FLOW = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/baboon_adf/config.mk
SLICE_RESULTS = build/adf_slice/results/asap7/adf_slice/base
TOP_RESULTS = build/baboon_adf/results/asap7/baboon_adf/base

.PHONY: help ci model traces traces-check bench bench-slice bench-top mutants \
	slice-synth slice-floorplan slice-gp slice-place slice-finish slice-views \
	top-synth top-floorplan top-gp top-place check-floorplan check-floorplan-faults \
	early early-slice early-top placed-slice lock clean-slice clean-top

help:
	@echo "make ci              the landing checks (what .ci/run calls)"
	@echo "make model           the reference model's self-checks and rate run"
	@echo "make traces          regenerate tests/cases/trace_*.mem from the model"
	@echo "make bench           signoff lock, design and bench checks at both levels"
	@echo "make mutants         the mutant check at both levels"
	@echo "make slice-place     the slice from RTL to detailed placement"
	@echo "make slice-finish    the slice from RTL to a routed, filled GDS"
	@echo "make slice-views     the slice abstract (LEF, Liberty per corner) for the top"
	@echo "make top-place       the top from RTL to detailed placement (needs slice-views)"
	@echo "make check-floorplan floorplan and scan targets on the placed databases"
	@echo "make early           signoff --early on both levels"
	@echo "make checks         the project's own checks (reset X-state, scan shift, Vt share, utilization, clocks)"

include mk/checks.mk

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

bench-top:
	signoff run signoff/baboon_adf.toml --only lock,design,bench,goals -j $(JOBS) --out build/signoff/baboon_adf.bench

mutants:
	signoff run signoff/adf_slice.toml --only mutants -j $(JOBS) --out build/signoff/adf_slice.mutants
	signoff run signoff/baboon_adf.toml --only mutants -j $(JOBS) --out build/signoff/baboon_adf.mutants

# slice flow
slice-synth:
	$(SLICE_FLOW) synth

slice-floorplan: slice-synth
	$(SLICE_FLOW) floorplan

slice-gp: slice-floorplan
	$(SLICE_FLOW) $(CURDIR)/$(SLICE_RESULTS)/3_3_place_gp.odb

slice-place: slice-floorplan
	$(SLICE_FLOW) place

slice-finish: slice-place
	$(SLICE_FLOW) finish

# views from the placed slice by default; SLICE_VIEW_SOURCE=6_final after routing
SLICE_VIEW_SOURCE ?= 3_place

slice-views: slice-place
	for corner in slow fast typ; do \
	  $(SLICE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/adf_slice/write_views.tcl VIEW_CORNER=$$corner VIEW_SOURCE=$(SLICE_VIEW_SOURCE) RUN_LOG_NAME_STEM=views_$$corner; \
	done

clean-slice:
	$(SLICE_FLOW) clean_all

# top flow
top-synth:
	$(TOP_FLOW) synth

top-floorplan: top-synth
	$(TOP_FLOW) floorplan

top-gp: top-floorplan
	$(TOP_FLOW) $(CURDIR)/$(TOP_RESULTS)/3_3_place_gp.odb

top-place: top-floorplan
	$(TOP_FLOW) place

clean-top:
	$(TOP_FLOW) clean_all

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

# landing checks
ci:
	bash scripts/ci.sh
