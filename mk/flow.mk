# Flow stages

STAMP = $(PYTHON) scripts/stage_stamp.py
FLOW_STAGES = synth floorplan place cts route finish

# ORFS targets of each stage
# The do- targets skip ORFS's own date checks on earlier stages, which the
# stamps replace. Synthesis keeps the plain target, because after
# clean_synth it has nothing left to compare.
ORFS_TARGETS_synth = synth
ORFS_TARGETS_floorplan = do-floorplan
ORFS_TARGETS_place = do-place
ORFS_TARGETS_cts = do-cts
ORFS_TARGETS_route = do-route
ORFS_TARGETS_finish = do-finish do-gds

# result databases of each stage
STAGE_RESULTS_synth = 1_synth.odb
STAGE_RESULTS_floorplan = 2_floorplan.odb
STAGE_RESULTS_place = 3_place.odb
STAGE_RESULTS_cts = 4_cts.odb
STAGE_RESULTS_route = 5_route.odb
STAGE_RESULTS_finish = 6_final.odb 6_final.gds

STAGE_NUMBER_synth = 1
STAGE_NUMBER_floorplan = 2
STAGE_NUMBER_place = 3
STAGE_NUMBER_cts = 4
STAGE_NUMBER_route = 5
STAGE_NUMBER_finish = 6

# the stage $(1) and every later one
stages_from = $(wordlist $(STAGE_NUMBER_$(1)),$(words $(FLOW_STAGES)),$(FLOW_STAGES))

# --result arguments of level $(1) (SLICE or TOP) and stage $(2)
stage_results = $(addprefix --result $($(1)_RESULTS_PATH)/,$(STAGE_RESULTS_$(2)))

# Run stage $(2) of level $(1) after stage $(3) when its stamp differs.
# A stale stage is cleared with every later one, and its stamp is written
# only after ORFS succeeds, so an interrupted run is rebuilt next time.
define flow_stage
status=0; \
$(STAMP) check $(2) $($(1)_STAMP_ARGS) $(if $(3),--after $(3)) $(call stage_results,$(1),$(2)) || status=$$?; \
if [ $$status -eq 1 ]; then \
  rm -f $(patsubst %,$($(1)_WORK)/stamps/%.json,$(call stages_from,$(2))); \
  $($(1)_FLOW) $(addprefix clean_,$(call stages_from,$(2))); \
  $($(1)_FLOW) $(ORFS_TARGETS_$(2)); \
  $(STAMP) write $(2) $($(1)_STAMP_ARGS) $(call stage_results,$(1),$(2)); \
elif [ $$status -ne 0 ]; then \
  exit $$status; \
fi
endef

SLICE_STAMP_ARGS = --config flow/adf_slice/config.mk --work $(SLICE_WORK) --views $(SLICE_VIEWS)
TOP_STAMP_ARGS = --config flow/baboon_adf/config.mk --work $(TOP_WORK) --views $(SLICE_VIEWS)
SLICE_RESULTS_PATH = $(SLICE_WORK)/results/asap7/adf_slice/base
TOP_RESULTS_PATH = $(TOP_WORK)/results/asap7/baboon_adf/base

.PHONY: $(addprefix slice-,$(FLOW_STAGES)) $(addprefix top-,$(FLOW_STAGES)) slice-views top-eco

# slice stages
slice-synth:
	@$(call flow_stage,SLICE,synth,)

slice-floorplan: slice-synth
	@$(call flow_stage,SLICE,floorplan,synth)

slice-place: slice-floorplan
	@$(call flow_stage,SLICE,place,floorplan)

slice-cts: slice-place
	@$(call flow_stage,SLICE,cts,place)

slice-route: slice-cts
	@$(call flow_stage,SLICE,route,cts)

slice-finish: slice-route
	@$(call flow_stage,SLICE,finish,route)

# slice views from the placed slice by default; SLICE_VIEW_SOURCE=6_final after routing
SLICE_VIEW_SOURCE ?= 3_place
VIEW_STAGE_3_place = place
VIEW_STAGE_6_final = finish
VIEW_STAGE = $(VIEW_STAGE_$(SLICE_VIEW_SOURCE))
VIEW_FILES = $(addprefix $(SLICE_VIEWS)/,adf_slice.lef adf_slice_slow.lib adf_slice_fast.lib adf_slice_typ.lib)

slice-views: slice-$(VIEW_STAGE)
	@status=0; \
	$(STAMP) check views $(SLICE_STAMP_ARGS) --after $(VIEW_STAGE) --input flow/common/write_views.tcl \
	  --value VIEW_SOURCE=$(SLICE_VIEW_SOURCE) $(addprefix --result ,$(VIEW_FILES)) || status=$$?; \
	if [ $$status -eq 1 ]; then \
	  rm -f $(SLICE_WORK)/stamps/views.json $(VIEW_FILES); \
	  for corner in slow fast typ; do \
	    $(SLICE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/common/write_views.tcl VIEW_CORNER=$$corner VIEW_SOURCE=$(SLICE_VIEW_SOURCE) \
	      VIEW_DIR=$(abspath $(SLICE_VIEWS)) VIEW_SDC=$(CURDIR)/constraints/adf_slice.func.sdc RUN_LOG_NAME_STEM=views_$$corner; \
	  done; \
	  $(STAMP) write views $(SLICE_STAMP_ARGS) $(addprefix --result ,$(VIEW_FILES)); \
	elif [ $$status -ne 0 ]; then \
	  exit $$status; \
	fi

# top stages, which read the slice views as they stand
top-synth:
	@$(call flow_stage,TOP,synth,)

top-floorplan: top-synth
	@$(call flow_stage,TOP,floorplan,synth)

top-place: top-floorplan
	@$(call flow_stage,TOP,place,floorplan)

top-cts: top-place
	@$(call flow_stage,TOP,cts,place)

top-route: top-cts
	@$(call flow_stage,TOP,route,cts)

top-finish: top-route
	@$(call flow_stage,TOP,finish,route)

# Post-route timing ECO of the top, in flow variant eco: eco.tcl repairs a copy
# of the routed base on the parasitics that signoff extracts from it, routes
# the changes, and the flow's final report and GDS follow. Its last round
# (top-eco-final) follows.
TOP_ECO_RESULTS = $(TOP_WORK)/results/asap7/baboon_adf/eco
TOP_ECO_SPEF = build/signoff/baboon_adf.pre_eco/parasitics
# Run r4's ECO read +5.0 ps of hold at FF after repair and signoff -4.3 ps on
# the rerouted nets, so hold repair keeps 15 ps; its four slew misses lay on
# such nets too, so repair_design keeps the flow's slew margin. Run r6's ECO
# read +10.9 ps of setup after repair and signoff -3.3 ps once the halo's nets
# were routed again (14 ps lost), so setup repair keeps 25 ps.
ECO_SETTINGS = ECO_SETUP_MARGIN=25 ECO_HOLD_MARGIN=15 ECO_HOLD_SETUP_MARGIN=25 ECO_SLEW_MARGIN=20 ECO_HALO=2 NUM_CORES=12
ECO_RESULTS = $(addprefix --result $(TOP_ECO_RESULTS)/,6_final.odb 6_final.gds)

top-eco: top-finish
	@status=0; \
	$(STAMP) check eco $(TOP_STAMP_ARGS) --after finish --input flow/baboon_adf/eco.tcl --input flow/baboon_adf/eco_legalize.tcl \
	  $(addprefix --value ,$(ECO_SETTINGS)) $(ECO_RESULTS) || status=$$?; \
	if [ $$status -eq 1 ]; then \
	  rm -f $(TOP_WORK)/stamps/eco.json; \
	  rm -rf $(TOP_ECO_RESULTS) $(TOP_WORK)/logs/asap7/baboon_adf/eco $(TOP_WORK)/reports/asap7/baboon_adf/eco; \
	  signoff run signoff/baboon_adf.toml --only parasitics -D variant=base -j $(JOBS) \
	    --out build/signoff/baboon_adf.pre_eco; \
	  test -f $(TOP_ECO_SPEF)/SS.spef -a -f $(TOP_ECO_SPEF)/FF.spef; \
	  cp -a $(TOP_RESULTS_PATH) $(TOP_ECO_RESULTS); \
	  $(TOP_FLOW) FLOW_VARIANT=eco ECO_SPEF_DIR=$(abspath $(TOP_ECO_SPEF)) $(ECO_SETTINGS) \
	    run RUN_SCRIPT=$(CURDIR)/flow/baboon_adf/eco.tcl RUN_LOG_NAME_STEM=6_0_eco; \
	  grep -q "^eco: done" $(TOP_WORK)/logs/asap7/baboon_adf/eco/6_0_eco.log; \
	  $(TOP_FLOW) FLOW_VARIANT=eco do-6_report do-gds; \
	  $(STAMP) write eco $(TOP_STAMP_ARGS) $(ECO_RESULTS); \
	elif [ $$status -ne 0 ]; then \
	  exit $$status; \
	fi

# Final timing ECO round of the top, in flow variant eco_final:
# eco_final.tcl changes a copy of the timing ECO's routed layout only where
# signoff's parasitics of that layout show a miss (a late port register, a
# long wire over the slew target, setup and hold), and routes only the nets
# whose pins changed. On run r7 the first round's route left two drivers of
# slice inputs over the slew limit, which this round swaps to SLVT without
# drawing a wire. signoff, the checks, the hand-off and the ECO revision take
# its result.
TOP_FINAL_RESULTS = $(TOP_WORK)/results/asap7/baboon_adf/eco_final
TOP_FINAL_SPEF = build/signoff/baboon_adf.eco_round/parasitics
# The port skew limit is 5% of the period (55.5 ps); signoff read 58.4 ps
# where this session's late arrivals read 60.3, so 45 ps leaves margin. The
# slew target is 5 ps under the 320 ps limit, since this round times the same
# wires as signoff and redraws only the nets that it changes. Setup and hold are repaired
# only where they miss, since on run r7 the first round's layout met both in
# signoff and every new cell redraws wires.
ECO_FINAL_SETTINGS = ECO_PORT_SKEW=45 ECO_CLOCK_REACH=25 ECO_SLEW_TARGET=315 ECO_SETUP_MARGIN=0 ECO_HOLD_MARGIN=0 \
  ECO_HOLD_SETUP_MARGIN=15 NUM_CORES=12
ECO_FINAL_RESULTS = $(addprefix --result $(TOP_FINAL_RESULTS)/,6_final.odb 6_final.gds)

top-eco-final: top-eco
	@status=0; \
	$(STAMP) check eco_final $(TOP_STAMP_ARGS) --after eco --input flow/baboon_adf/eco_final.tcl --input flow/baboon_adf/eco_legalize.tcl \
	  --input flow/baboon_adf/grid_vias.tcl $(addprefix --value ,$(ECO_FINAL_SETTINGS)) $(ECO_FINAL_RESULTS) || status=$$?; \
	if [ $$status -eq 1 ]; then \
	  rm -f $(TOP_WORK)/stamps/eco_final.json; \
	  rm -rf $(TOP_FINAL_RESULTS) $(TOP_WORK)/logs/asap7/baboon_adf/eco_final $(TOP_WORK)/reports/asap7/baboon_adf/eco_final; \
	  signoff run signoff/baboon_adf.toml --only parasitics -D variant=eco -j $(JOBS) \
	    --out build/signoff/baboon_adf.eco_round; \
	  test -f $(TOP_FINAL_SPEF)/SS.spef -a -f $(TOP_FINAL_SPEF)/FF.spef; \
	  cp -a $(TOP_ECO_RESULTS) $(TOP_FINAL_RESULTS); \
	  $(TOP_FLOW) FLOW_VARIANT=eco_final ECO_SPEF_DIR=$(abspath $(TOP_FINAL_SPEF)) $(ECO_FINAL_SETTINGS) \
	    run RUN_SCRIPT=$(CURDIR)/flow/baboon_adf/eco_final.tcl RUN_LOG_NAME_STEM=6_0_eco_final; \
	  grep -q "^eco_final: done" $(TOP_WORK)/logs/asap7/baboon_adf/eco_final/6_0_eco_final.log; \
	  $(TOP_FLOW) FLOW_VARIANT=eco_final do-6_report do-gds; \
	  $(STAMP) write eco_final $(TOP_STAMP_ARGS) $(ECO_FINAL_RESULTS); \
	elif [ $$status -ne 0 ]; then \
	  exit $$status; \
	fi

# Threshold-voltage round of the top, in flow variant eco_vt: eco_vt.tcl times
# the last round's routed layout on signoff's parasitics of that layout and
# swaps cells on paths under ECO_VT_MARGIN ps of setup slack to their SLVT
# flavor, which keeps every wire, so the layout is not routed again and
# signoff extracts the same wires. On run r10 the last round's route of four
# nets took 1.7 ps, and signoff read -1.0 ps at u_maint.operand[16]; one swap
# gave +5.1 ps on that extraction. Each swap is timed before the next, with
# the new cell's pin loads; the timing here read r10's layout as signoff did
# (-1.00 ps), and the margin of 5 ps is kept for a difference between the two.
# A swap that lowers the hold slack through the cell to under 5 ps is undone.
# signoff, the checks, the hand-off and the ECO revision take its result.
TOP_VT_RESULTS = $(TOP_WORK)/results/asap7/baboon_adf/eco_vt
TOP_VT_SPEF = build/signoff/baboon_adf.vt_round/parasitics
ECO_VT_SETTINGS = ECO_VT_MARGIN=5 ECO_VT_HOLD_FLOOR=5 ECO_VT_LIMIT=100 NUM_CORES=4
ECO_VT_RESULTS = $(addprefix --result $(TOP_VT_RESULTS)/,6_final.odb 6_final.gds)

top-eco-vt: top-eco-final
	@status=0; \
	$(STAMP) check eco_vt $(TOP_STAMP_ARGS) --after eco_final --input flow/baboon_adf/eco_vt.tcl \
	  $(addprefix --value ,$(ECO_VT_SETTINGS)) $(ECO_VT_RESULTS) || status=$$?; \
	if [ $$status -eq 1 ]; then \
	  rm -f $(TOP_WORK)/stamps/eco_vt.json; \
	  rm -rf $(TOP_VT_RESULTS) $(TOP_WORK)/logs/asap7/baboon_adf/eco_vt $(TOP_WORK)/reports/asap7/baboon_adf/eco_vt; \
	  signoff run signoff/baboon_adf.toml --only parasitics -D variant=eco_final -j $(JOBS) \
	    --out build/signoff/baboon_adf.vt_round; \
	  test -f $(TOP_VT_SPEF)/SS.spef -a -f $(TOP_VT_SPEF)/FF.spef; \
	  cp -a $(TOP_FINAL_RESULTS) $(TOP_VT_RESULTS); \
	  $(TOP_FLOW) FLOW_VARIANT=eco_vt ECO_SPEF_DIR=$(abspath $(TOP_VT_SPEF)) $(ECO_VT_SETTINGS) \
	    run RUN_SCRIPT=$(CURDIR)/flow/baboon_adf/eco_vt.tcl RUN_LOG_NAME_STEM=6_0_eco_vt; \
	  grep -q "^eco_vt: done" $(TOP_WORK)/logs/asap7/baboon_adf/eco_vt/6_0_eco_vt.log; \
	  $(TOP_FLOW) FLOW_VARIANT=eco_vt do-6_report do-gds; \
	  $(STAMP) write eco_vt $(TOP_STAMP_ARGS) $(ECO_VT_RESULTS); \
	elif [ $$status -ne 0 ]; then \
	  exit $$status; \
	fi
