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

# eco_round: a stamped post-route round of the top on signoff's parasitics of
# the layout before it. $(1) stage and flow variant, $(2) the stage before it,
# $(3) its inputs besides its script, $(4) its settings, $(5) the variant that
# signoff extracts, $(6) the folder of that extraction under build/signoff,
# $(7) the results copied as the round's start. The round's script is
# flow/baboon_adf/$(1).tcl, which ends its log with "$(1): done"; the flow's
# final report and GDS follow it.
define eco_round
status=0; \
$(STAMP) check $(1) $(TOP_STAMP_ARGS) --after $(2) $(addprefix --input ,flow/baboon_adf/$(1).tcl $(3)) \
  $(addprefix --value ,$(4)) $(addprefix --result $(TOP_WORK)/results/asap7/baboon_adf/$(1)/,6_final.odb 6_final.gds) \
  || status=$$?; \
if [ $$status -eq 1 ]; then \
  rm -f $(TOP_WORK)/stamps/$(1).json; \
  rm -rf $(TOP_WORK)/results/asap7/baboon_adf/$(1) $(TOP_WORK)/logs/asap7/baboon_adf/$(1) $(TOP_WORK)/reports/asap7/baboon_adf/$(1); \
  signoff run signoff/baboon_adf.toml --only parasitics -D variant=$(5) -j $(JOBS) --out build/signoff/$(6); \
  test -f build/signoff/$(6)/parasitics/SS.spef -a -f build/signoff/$(6)/parasitics/FF.spef; \
  cp -a $(7) $(TOP_WORK)/results/asap7/baboon_adf/$(1); \
  $(TOP_FLOW) FLOW_VARIANT=$(1) ECO_SPEF_DIR=$(abspath build/signoff/$(6)/parasitics) $(4) \
    run RUN_SCRIPT=$(CURDIR)/flow/baboon_adf/$(1).tcl RUN_LOG_NAME_STEM=6_0_$(1); \
  grep -q "^$(1): done" $(TOP_WORK)/logs/asap7/baboon_adf/$(1)/6_0_$(1).log; \
  $(TOP_FLOW) FLOW_VARIANT=$(1) do-6_report do-gds; \
  $(STAMP) write $(1) $(TOP_STAMP_ARGS) $(addprefix --result $(TOP_WORK)/results/asap7/baboon_adf/$(1)/,6_final.odb 6_final.gds); \
elif [ $$status -ne 0 ]; then \
  exit $$status; \
fi
endef

# Post-route timing ECO of the top, in flow variant eco: eco.tcl repairs a copy
# of the routed base on the parasitics that signoff extracts from it, routes
# the whole layout again, and the flow's final report and GDS follow. Its
# last round (top-eco-final) follows.
TOP_ECO_RESULTS = $(TOP_WORK)/results/asap7/baboon_adf/eco
# Run r4's ECO read +5.0 ps of hold at FF after repair and signoff -4.3 ps on
# the rerouted nets, so hold repair keeps 15 ps; its four slew misses lay on
# such nets too, so repair_design keeps the flow's slew margin. Run r6's ECO
# read +10.9 ps of setup after repair and signoff -3.3 ps once the halo's nets
# were routed again (14 ps lost), so setup repair keeps 25 ps.
ECO_SETTINGS = ECO_SETUP_MARGIN=25 ECO_HOLD_MARGIN=15 ECO_HOLD_SETUP_MARGIN=25 ECO_SLEW_MARGIN=20 NUM_CORES=12

top-eco: top-finish
	@$(call eco_round,eco,finish,flow/baboon_adf/eco_legalize.tcl,$(ECO_SETTINGS),base,baboon_adf.pre_eco,$(TOP_RESULTS_PATH))

# Final timing ECO round of the top, in flow variant eco_final:
# eco_final.tcl changes a copy of the timing ECO's routed layout only where
# signoff's parasitics of that layout show a miss (a late port register, a
# long wire over the slew target, setup and hold), and routes only the nets
# whose pins changed. On run r7 the first round's route left two drivers of
# slice inputs over the slew limit, which this round swaps to SLVT without
# drawing a wire. The threshold-voltage round (top-eco-vt) takes its result.
TOP_FINAL_RESULTS = $(TOP_WORK)/results/asap7/baboon_adf/eco_final
# The port skew limit is 5% of the period (55.5 ps); signoff read 58.4 ps
# where this session's late arrivals read 60.3, so 45 ps leaves margin. The
# slew target is 5 ps under the 320 ps limit, since this round times the same
# wires as signoff and redraws only the nets that it changes. Setup and hold are repaired
# only where they miss, since on run r7 the first round's layout met both in
# signoff and every new cell redraws wires.
ECO_FINAL_SETTINGS = ECO_PORT_SKEW=45 ECO_CLOCK_REACH=25 ECO_SLEW_TARGET=315 ECO_SETUP_MARGIN=0 ECO_HOLD_MARGIN=0 \
  ECO_HOLD_SETUP_MARGIN=15 NUM_CORES=12

top-eco-final: top-eco
	@$(call eco_round,eco_final,eco,flow/baboon_adf/eco_legalize.tcl flow/baboon_adf/grid_vias.tcl,$(ECO_FINAL_SETTINGS),eco,baboon_adf.eco_round,$(TOP_ECO_RESULTS))

# Threshold-voltage round of the top, in flow variant eco_vt: eco_vt.tcl times
# the last round's routed layout on signoff's parasitics of that layout, swaps
# the clock-buffer loads of a clock net over ECO_VT_CLOCK_SLEW ps to RVT, whose
# input capacitance is the least (3 ps under the 60 ps that the project's clock
# check applies at every corner, since the ECO revision must keep the tree),
# and swaps cells on paths under ECO_VT_MARGIN ps of setup slack to their SLVT
# flavor, which keeps every wire, so the layout is not routed again and
# signoff extracts the same wires. On run r10 the last round's route of four
# nets took 1.7 ps, and signoff read -1.0 ps at u_maint.operand[16]; one swap
# gave +5.1 ps on that extraction. Each swap is timed before the next, with
# the new cell's pin loads; the timing here read r10's layout as signoff did
# (-1.00 ps), and the margin of 5 ps is kept for a difference between the two.
# A swap that lowers the hold slack through the cell to under 5 ps is undone.
# signoff, the checks, the hand-off and the ECO revision take its result.
TOP_VT_RESULTS = $(TOP_WORK)/results/asap7/baboon_adf/eco_vt
ECO_VT_SETTINGS = ECO_VT_CLOCK_SLEW=57 ECO_VT_MARGIN=5 ECO_VT_HOLD_FLOOR=5 ECO_VT_LIMIT=100 NUM_CORES=4

top-eco-vt: top-eco-final
	@$(call eco_round,eco_vt,eco_final,,$(ECO_VT_SETTINGS),eco_final,baboon_adf.vt_round,$(TOP_FINAL_RESULTS))
