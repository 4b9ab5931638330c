# Functional ECO revision

# The frozen RTL, model and testbench stay as they are, so make still rebuilds
# the base revision. The ECO's changes are the patches in eco/, applied in name
# order to a copy, which designs/baboon_adf_eco.json names file by file.
ECO_SOURCE = build/eco/src
ECO_PATCHES = $(sort $(wildcard eco/*.patch))

.PHONY: eco-source eco-traces eco-bench issue-check eco-issue-check top-eco-rev top-eco-rev-slew top-eco-rev-timing eco-rev-equiv eco-frozen-check eco-count \
	eco-rev-layout checks-eco-rev

# copy the sources and apply the patches
# Every hunk must apply where it was made, without offset or fuzz, so that a
# change of a frozen file stops here instead of shifting a hunk.
eco-source:
	@test -n "$(ECO_PATCHES)" || { echo "eco-source: no patch in eco/"; exit 1; }
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)/tests
	cp -r rtl model tb designs $(ECO_SOURCE)/
	cp -r tests/cases $(ECO_SOURCE)/tests/
	for patch in $(ECO_PATCHES); do \
	  echo "eco-source: $$patch"; \
	  patch -p1 -d $(ECO_SOURCE) --dry-run --batch --forward --fuzz=0 -i $(CURDIR)/$$patch > $(ECO_SOURCE)/patch.log 2>&1 \
	    || { cat $(ECO_SOURCE)/patch.log; echo "eco-source: $$patch does not apply"; exit 1; }; \
	  if grep -q "succeeded at" $(ECO_SOURCE)/patch.log; then \
	    cat $(ECO_SOURCE)/patch.log; echo "eco-source: $$patch applies only with an offset or fuzz"; exit 1; \
	  fi; \
	  patch -p1 -d $(ECO_SOURCE) --batch --forward --fuzz=0 --no-backup-if-mismatch -i $(CURDIR)/$$patch; \
	done
	rm -f $(ECO_SOURCE)/patch.log

# regenerate the port traces from the patched model, inside the copy
eco-traces: eco-source
	cd $(ECO_SOURCE) && $(PYTHON) model/make_traces.py

eco-bench: eco-traces top-place
	signoff run signoff/baboon_adf_eco.toml --only lock,design,bench,placement,goals -D variant=base -D stage=3_place \
	  -j 4 --out build/signoff/baboon_adf_eco.bench

# Issue-window and crossing assertions
# The bench that signoff runs may not reach inside the design, so the
# assertions of tb/adf_issue_check.sv, bound into adf_issue, and of
# tb/adf_crossing_check.sv, bound into adf_maint, run in a build of the same
# bench outside signoff, on each revision's RTL. A netlist has neither unit, so
# they cover the RTL only. A run name carries its plusargs after commas
# (reset_take,period_ns=20 runs +test=reset_take +period_ns=20).
ISSUE_CHECK_RUNS ?= teardown regport reset_cycles reset_take reset_take,period_ns=20
ISSUE_CHECK_RTL = adf_pkg adf_clock_gate adf_sync adf_sram_256x64 adf_sram_256x128 adf_secded_enc adf_secded_dec \
	adf_slice adf_ingress adf_issue adf_dispatch adf_rob adf_maint adf_regport baboon_adf

# build the bench from source folder $(1) in $(2), then run each run and judge its log
define issue_check
rm -rf $(2)
mkdir -p $(2)
@echo "$(3): building the bench with the issue-window and crossing assertions"
verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -j 4 --top-module baboon_adf_tb \
  --Mdir $(2)/obj -o bench -I$(1)/tb -I$(1)/rtl sim/fakeram_256x64.v sim/fakeram_256x128.v \
  scripts/checks/xreset/icg_model.v $(foreach module,$(ISSUE_CHECK_RTL),$(1)/rtl/$(module).sv) \
  $(1)/tb/adf_tb_pkg.sv $(1)/tb/adf_issue_check.sv $(1)/tb/adf_crossing_check.sv $(1)/tb/baboon_adf_tb.sv \
  > $(2)/build.log 2>&1 \
  || { tail -n 20 $(2)/build.log; echo "$(3): build failed"; exit 1; }
failed=0; \
for run in $(ISSUE_CHECK_RUNS); do \
  plusargs="+test=$$(echo $$run | sed 's/,/ +/g')"; \
  $(2)/obj/bench $$plusargs > $(2)/$$run.log 2>&1 || true; \
  if grep -q "^BENCH PASS" $(2)/$$run.log && ! grep -q "BENCH FAIL\|Assertion failed\|%Error" $(2)/$$run.log; then \
    echo "$(3): $$plusargs passed"; \
  else \
    grep -m 5 "ERROR\|Assertion failed\|%Error" $(2)/$$run.log || tail -n 5 $(2)/$$run.log; \
    echo "$(3): $$plusargs FAILED, log in $(2)/$$run.log"; \
    failed=1; \
  fi; \
done; \
exit $$failed
endef

issue-check:
	$(call issue_check,.,build/issue_check/base,issue-check)

eco-issue-check: eco-source
	$(call issue_check,$(ECO_SOURCE),build/issue_check/eco,eco-issue-check)

# Layout of the ECO revision (flow variant eco_rev): the patched RTL is
# synthesized into the variant, and flow/baboon_adf/eco_function.tcl patches
# a copy of the base's routed top at each changed register's D pin, with the
# spare cells first
TOP_ECO_REV_RESULTS = $(TOP_WORK)/results/asap7/baboon_adf/eco_rev
ECO_REV_SETTINGS = ECO_SPARE_RADIUS=60 ECO_LATE_RADIUS=10 ECO_HALO=2 ECO_SLEW_TARGET=315 ECO_CELL_LIMIT=200 \
  ECO_TAP_SLEW=280 ECO_TAP_RESERVE=4 ECO_KEEP_SLACK=50 NUM_CORES=12
ECO_REV_RESULTS = $(addprefix --result $(TOP_ECO_REV_RESULTS)/,1_2_yosys.v 6_final.odb 6_final.gds)
ECO_REV_RTL = $(ECO_SOURCE)/rtl/adf_pkg.sv \
  $(filter-out %/adf_pkg.sv %/adf_slice.sv $(wildcard $(ECO_SOURCE)/rtl/adf_sram_*.sv),$(sort $(wildcard $(ECO_SOURCE)/rtl/*.sv)))

top-eco-rev: top-eco-vt eco-source
	@status=0; \
	$(STAMP) check eco_rev $(TOP_STAMP_ARGS) --after eco_vt --input flow/baboon_adf/eco_function.tcl \
	  --input flow/baboon_adf/eco_function_netlist.tcl --input flow/baboon_adf/eco_legalize.tcl --input flow/baboon_adf/eco_swaps.tcl \
	  $(addprefix --input ,$(ECO_PATCHES)) \
	  $(addprefix --value ,$(ECO_REV_SETTINGS)) $(ECO_REV_RESULTS) || status=$$?; \
	if [ $$status -eq 1 ]; then \
	  rm -f $(TOP_WORK)/stamps/eco_rev.json; \
	  rm -rf $(TOP_ECO_REV_RESULTS) $(TOP_WORK)/logs/asap7/baboon_adf/eco_rev \
	    $(TOP_WORK)/reports/asap7/baboon_adf/eco_rev $(TOP_WORK)/objects/asap7/baboon_adf/eco_rev; \
	  cp -a $(TOP_VT_RESULTS) $(TOP_ECO_REV_RESULTS); \
	  rm -f $(TOP_ECO_REV_RESULTS)/1_*; \
	  $(TOP_FLOW) FLOW_VARIANT=eco_rev VERILOG_FILES="$(abspath $(ECO_REV_RTL))" synth; \
	  $(TOP_FLOW) FLOW_VARIANT=eco_rev $(ECO_REV_SETTINGS) \
	    run RUN_SCRIPT=$(CURDIR)/flow/baboon_adf/eco_function.tcl RUN_LOG_NAME_STEM=6_0_eco_function; \
	  grep -q "^eco_function: done" $(TOP_WORK)/logs/asap7/baboon_adf/eco_rev/6_0_eco_function.log; \
	  $(TOP_FLOW) FLOW_VARIANT=eco_rev run RUN_SCRIPT=$(CURDIR)/flow/baboon_adf/eco_swaps.tcl RUN_LOG_NAME_STEM=6_0_eco_swaps; \
	  grep -q "^eco_swaps: done" $(TOP_WORK)/logs/asap7/baboon_adf/eco_rev/6_0_eco_swaps.log; \
	  cp $(TOP_ECO_REV_RESULTS)/6_1_fill.odb $(TOP_ECO_REV_RESULTS)/6_1_function.odb; \
	  cp $(TOP_ECO_REV_RESULTS)/6_1_fill.sdc $(TOP_ECO_REV_RESULTS)/6_1_function.sdc; \
	  $(TOP_FLOW) FLOW_VARIANT=eco_rev do-6_report do-gds; \
	  $(STAMP) write eco_rev $(TOP_STAMP_ARGS) $(ECO_REV_RESULTS); \
	elif [ $$status -ne 0 ]; then exit $$status; fi
	$(MAKE) --no-print-directory top-eco-rev-slew

# Slew repair of the ECO revision on its routed layout
# (flow/baboon_adf/eco_slew.tcl), a stage of its own after the ECO script: a
# net that the ECO script's taps and Vt swaps leave with a cell pin over
# ECO_SLEW_TARGET ps gets a buffer that takes the patch's loads, and is
# routed again. It starts from the ECO script's layout (6_1_function.odb),
# is given the count of changed cells so far with its list of resized cells,
# times on the final report's extraction of that layout, and keeps its own
# layout as 6_1_slew.odb.
# ECO_SLEW_LIMIT is the specification's slew limit at SS.
ECO_SLEW_SETTINGS = ECO_SLEW_TARGET=315 ECO_SLEW_LIMIT=320 ECO_CELL_LIMIT=200 ECO_HALO=2 ECO_KEEP_SLACK=50 NUM_CORES=12
ECO_LOGS = $(TOP_WORK)/logs/asap7/baboon_adf/eco_rev

top-eco-rev-slew:
	@status=0; \
	$(STAMP) check eco_rev_slew $(TOP_STAMP_ARGS) --after eco_rev --input flow/baboon_adf/eco_slew.tcl \
	  --input flow/baboon_adf/eco_legalize.tcl $(addprefix --value ,$(ECO_SLEW_SETTINGS)) $(ECO_REV_RESULTS) || status=$$?; \
	if [ $$status -eq 1 ]; then \
	  set -e; \
	  rm -f $(TOP_WORK)/stamps/eco_rev_slew.json $(TOP_ECO_REV_RESULTS)/6_1_slew.odb $(TOP_ECO_REV_RESULTS)/6_1_slew.sdc; \
	  cp $(TOP_ECO_REV_RESULTS)/6_1_function.odb $(TOP_ECO_REV_RESULTS)/6_1_fill.odb; \
	  cp $(TOP_ECO_REV_RESULTS)/6_1_function.sdc $(TOP_ECO_REV_RESULTS)/6_1_fill.sdc; \
	  $(TOP_FLOW) FLOW_VARIANT=eco_rev do-6_report; \
	  $(PYTHON) scripts/checks/eco_count.py --list 100000 $(TOP_VT_RESULTS)/6_final.odb $(TOP_ECO_REV_RESULTS)/6_1_function.odb \
	    > $(ECO_LOGS)/6_0_eco_slew_count.log; \
	  changed=$$(sed -n 's/^eco-count: \([0-9]*\) cells changed in all.*/\1/p' $(ECO_LOGS)/6_0_eco_slew_count.log); \
	  test -n "$$changed" || { echo "top-eco-rev-slew: eco_count.py gave no count"; exit 1; }; \
	  $(TOP_FLOW) FLOW_VARIANT=eco_rev $(ECO_SLEW_SETTINGS) ECO_CELLS_CHANGED=$$changed \
	    ECO_COUNT_LOG=$(abspath $(ECO_LOGS))/6_0_eco_slew_count.log \
	    run RUN_SCRIPT=$(CURDIR)/flow/baboon_adf/eco_slew.tcl RUN_LOG_NAME_STEM=6_0_eco_slew; \
	  grep -q "^eco_slew: done" $(ECO_LOGS)/6_0_eco_slew.log; \
	  cp $(TOP_ECO_REV_RESULTS)/6_1_fill.odb $(TOP_ECO_REV_RESULTS)/6_1_slew.odb; \
	  cp $(TOP_ECO_REV_RESULTS)/6_1_fill.sdc $(TOP_ECO_REV_RESULTS)/6_1_slew.sdc; \
	  $(TOP_FLOW) FLOW_VARIANT=eco_rev do-6_report; \
	  $(STAMP) write eco_rev_slew $(TOP_STAMP_ARGS) $(ECO_REV_RESULTS); \
	elif [ $$status -ne 0 ]; then exit $$status; fi
	$(MAKE) --no-print-directory top-eco-rev-timing

# Setup repair of the ECO revision by Vt swaps on its routed layout
# (flow/baboon_adf/eco_timing.tcl), a stage of its own after the slew
# repair, whose layout (6_1_slew.odb) it starts from. It is given the count
# of changed cells so far, times on the last final report's extraction,
# whose wires a Vt swap leaves as they are, and fails where a cell pin's slew
# is then over ECO_SLEW_LIMIT ps.
ECO_TIMING_SETTINGS = ECO_SETUP_MARGIN=3 ECO_CELL_LIMIT=200 ECO_SLEW_LIMIT=320 NUM_CORES=4

top-eco-rev-timing:
	@status=0; \
	$(STAMP) check eco_rev_timing $(TOP_STAMP_ARGS) --after eco_rev_slew --input flow/baboon_adf/eco_timing.tcl \
	  $(addprefix --value ,$(ECO_TIMING_SETTINGS)) $(ECO_REV_RESULTS) || status=$$?; \
	if [ $$status -eq 1 ]; then \
	  set -e; \
	  rm -f $(TOP_WORK)/stamps/eco_rev_timing.json; \
	  cp $(TOP_ECO_REV_RESULTS)/6_1_slew.odb $(TOP_ECO_REV_RESULTS)/6_1_fill.odb; \
	  cp $(TOP_ECO_REV_RESULTS)/6_1_slew.sdc $(TOP_ECO_REV_RESULTS)/6_1_fill.sdc; \
	  $(PYTHON) scripts/checks/eco_count.py $(TOP_VT_RESULTS)/6_final.odb $(TOP_ECO_REV_RESULTS)/6_1_slew.odb \
	    > $(TOP_WORK)/logs/asap7/baboon_adf/eco_rev/6_0_eco_timing_count.log; \
	  changed=$$(sed -n 's/^eco-count: \([0-9]*\) cells changed in all.*/\1/p' \
	    $(TOP_WORK)/logs/asap7/baboon_adf/eco_rev/6_0_eco_timing_count.log); \
	  test -n "$$changed" || { echo "top-eco-rev-timing: eco_count.py gave no count"; exit 1; }; \
	  $(TOP_FLOW) FLOW_VARIANT=eco_rev $(ECO_TIMING_SETTINGS) ECO_CELLS_CHANGED=$$changed \
	    run RUN_SCRIPT=$(CURDIR)/flow/baboon_adf/eco_timing.tcl RUN_LOG_NAME_STEM=6_0_eco_timing; \
	  grep -q "^eco_timing: done" $(TOP_WORK)/logs/asap7/baboon_adf/eco_rev/6_0_eco_timing.log; \
	  $(TOP_FLOW) FLOW_VARIANT=eco_rev do-6_report do-gds; \
	  $(STAMP) write eco_rev_timing $(TOP_STAMP_ARGS) $(ECO_REV_RESULTS); \
	elif [ $$status -ne 0 ]; then exit $$status; fi

# the ECO's netlist against the synthesized patched RTL, registers and slices
# cut at their pins
ECO_REV_EQUIV = build/eco_rev_equiv
ECO_REV_LIBS = $(filter-out %FAKE.lib,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_SS_*.lib*))
eco-rev-equiv: top-eco-rev
	mkdir -p $(ECO_REV_EQUIV)
	CHECK_DB=$(TOP_ECO_REV_RESULTS)/6_final.odb CHECK_NETLIST=$(ECO_REV_EQUIV)/final.v \
	  openroad -no_init -no_splash -exit scripts/checks/write_netlist.tcl > $(ECO_REV_EQUIV)/netlist.log
	$(PYTHON) scripts/eco_equiv.py $(TOP_ECO_REV_RESULTS)/1_2_yosys.v $(ECO_REV_EQUIV)/final.v \
	  --libs $(ECO_REV_LIBS) --boxes $(SLICE_VIEWS)/adf_slice_slow.lib --out $(ECO_REV_EQUIV)

# cells that the ECO revision adds, removes, resizes or moves against the
# timing ECO's top that it starts from, at most 200
# The frozen exceptions name the base gates that the ECO script replaces,
# which differ with each layout of the base
eco-frozen-check: top-eco-rev
	$(PYTHON) scripts/checks/eco_frozen.py $(TOP_WORK)/logs/asap7/baboon_adf/eco_rev/6_0_eco_function.log \
	  signoff/baboon_adf_eco.toml

eco-count: top-eco-rev
	$(PYTHON) scripts/checks/eco_count.py $(TOP_VT_RESULTS)/6_final.odb $(TOP_ECO_REV_RESULTS)/6_final.odb

# Project checks on the ECO revision
# top-eco-rev copies the timing ECO's results, 6_final.odb included, before it
# patches them, so a revision whose build stopped halfway is recognised by its
# missing stamp and is never judged.
ECO_REV_CHECKS = check-xreset check-scan check-flat check-clocks check-vt check-util check-ir

eco-rev-layout:
	@test -f $(TOP_WORK)/stamps/eco_rev_timing.json -a -f $(TOP_ECO_REV_RESULTS)/6_final.odb \
	  || { echo "eco-rev-layout: no finished ECO revision in $(TOP_ECO_REV_RESULTS); run make top-eco-rev"; exit 1; }

checks-eco-rev:
	$(MAKE) --no-print-directory -k $(ECO_REV_CHECKS) CHECKS_REVISION=eco_rev
