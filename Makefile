# ==============================================================================
# Makefile - darbuka build
# ==============================================================================

.PHONY: all synth outline floorplan place cts route final layout floorplan-picture spare-picture handoff handoff-a handoff-b handoff-c \
        handoff-d handoff-e handoff-f \
        clean-flow FORCE
all: place

BUILD_DIR  = build/flow
RTL_LIST  ?= rtl/files.f
RTL_FILES  = $(shell sed -e 's|//.*||' -e '/^[[:space:]]*$$/d' -e '/^+/d' $(RTL_LIST))

KIT        = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAMS      = $(foreach size,256x64 256x48 256x32,RM_IHPSG13_1P_$(size)_c2_bm_bist)
SLOW_LIBS  = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
             $(foreach sram,$(SRAMS),$(KIT)/sg13g2_sram/lib/$(sram)_slow_1p08V_125C.lib)
SRAM_LEFS  = $(foreach sram,$(SRAMS),$(KIT)/sg13g2_sram/lef/$(sram).lef)

# The layout uses the platform's standard cell views, as sign-off does.
PLATFORM_VIEWS = $(FLOW_HOME)/platforms/ihp-sg13g2
LAYOUT_LIBS  = $(PLATFORM_VIEWS)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(wordlist 2,4,$(SLOW_LIBS))
LAYOUT_LEFS  = $(PLATFORM_VIEWS)/lef/sg13g2_tech.lef $(PLATFORM_VIEWS)/lef/sg13g2_stdcell.lef $(SRAM_LEFS)

# Registers of the 24-bit collection path that keep all bits
KEEP_REGISTERS ?= g_lane*.u_lane.u_update.g_result*.result_q* u_vrf.collect_q*

include tools/flow.mk
include tools/timing.mk

# ------------------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------------------

# A stamp holds the hashes of its stage's inputs and is rewritten only when
# one of them changes, so a stage reruns on a changed file, not a newer date.
# $(1) input files, $(2) variables
define stamp
	@mkdir -p $(@D)
	@{ $(foreach name,$(2),echo '$(name)=$($(name))';) sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@ changed"; fi
endef

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

SYNTH_DIR = $(BUILD_DIR)/synth
NETLIST   = $(SYNTH_DIR)/darbuka.v
AREA      = $(SYNTH_DIR)/area.txt

synth: $(AREA)

$(SYNTH_DIR)/inputs.stamp: FORCE
	$(call stamp,$(RTL_LIST) $(RTL_FILES) constraints/darbuka_func.sdc $(SYNTH_TOOL_FILES),KEEP_REGISTERS SPARE_CELLS)

$(NETLIST): $(SYNTH_DIR)/inputs.stamp
	$(call synthesize,$(RTL_LIST),constraints/darbuka_func.sdc,$@,$(SYNTH_DIR)/synth.log)

$(AREA): $(NETLIST) flow/cell_area.py
	python3 flow/cell_area.py $(NETLIST) --output $@ \
	    --liberty $(word 1,$(SLOW_LIBS)) $(addprefix --lef ,$(SRAM_LEFS))

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

LAYOUT_DIR = $(BUILD_DIR)/layout
OUTLINE    = flow/outline.mk
FLOORPLAN  = $(BUILD_DIR)/floorplan/done

# The outline was fixed at RTL freeze and is committed. This target writes it
# again from the present synthesis, which only a new RTL freeze may do.
outline: $(AREA)
	python3 flow/floorplan.py $(AREA) --output $(OUTLINE)

# The configuration includes the clock tree and routing settings, and the
# floorplan's timing repair reads their slack margins.
FLOORPLAN_FILES = $(OUTLINE) flow/config.mk flow/route.mk flow/pre_floorplan.tcl flow/tracks.tcl flow/fastroute.tcl \
                  flow/scan_swap.tcl flow/macro_place.tcl flow/post_macro_place.tcl \
                  flow/pins.tcl flow/regions.tcl flow/tapcell.tcl flow/pdn.tcl \
                  flow/write_def.tcl constraints/darbuka_func.sdc $(LAYOUT_TOOL_FILES)

floorplan: $(FLOORPLAN)

$(BUILD_DIR)/floorplan/inputs.stamp: $(AREA) FORCE
	$(call stamp,$(NETLIST) $(AREA) $(FLOORPLAN_FILES),SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN)

$(FLOORPLAN): $(BUILD_DIR)/floorplan/inputs.stamp
	rm -rf $(LAYOUT_DIR)
	$(LAYOUT_FLOW) do-yosys do-1_synth do-floorplan
	$(call write_def,$(LAYOUT_RESULTS)/2_floorplan.odb,$(LAYOUT_RESULTS)/2_floorplan.def)
	touch $@

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

PLACE      = $(BUILD_DIR)/place/done
PLACE_FILES = flow/scan_stitch.tcl flow/report_timing.tcl flow/picture.tcl flow/spare_islands.tcl flow/spare_plan.tcl \
              flow/channel_mouths.tcl $(wildcard flow/pin_buffers.tcl)

# Spare islands ahead of the clock tree, soft blockages at the channel
# mouths, and port buffers within PORT_BUFFER_REACH um of their pins, for
# revision F. The port buffers' script comes from F's own flow files.
SPARE_ISLANDS           ?= 0
CHANNEL_MOUTH_BLOCKAGES ?= 0
PORT_BUFFER_REACH       ?= 0

place: $(PLACE)

$(BUILD_DIR)/place/inputs.stamp: $(FLOORPLAN) FORCE
	$(call stamp,$(BUILD_DIR)/floorplan/inputs.stamp $(PLACE_FILES),SPARE_ISLANDS CHANNEL_MOUTH_BLOCKAGES PORT_BUFFER_REACH)

$(PLACE): $(BUILD_DIR)/place/inputs.stamp
	$(LAYOUT_FLOW) do-place
	$(call write_def,$(LAYOUT_RESULTS)/3_place.odb,$(LAYOUT_RESULTS)/3_place.def)
	$(call report_timing,$(LAYOUT_RESULTS)/3_place.odb,$(LAYOUT_RESULTS)/3_place.sdc,$(BUILD_DIR)/place/timing.txt)
	LEF_FILES='$(LAYOUT_LEFS)' \
	    DEF_FILE=$(LAYOUT_RESULTS)/3_place.def IMAGE_FILE=$(BUILD_DIR)/place/place.png \
	    QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/picture.tcl > $(BUILD_DIR)/place/picture.log 2>&1
	grep -E 'worst slack|tns' $(BUILD_DIR)/place/timing.txt
	touch $@

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

CTS       = $(BUILD_DIR)/cts/done
CTS_FILES = flow/reset_tree.tcl flow/post_cts.tcl flow/edge_strips.tcl

cts: $(CTS)

$(BUILD_DIR)/cts/inputs.stamp: $(PLACE) FORCE
	$(call stamp,$(BUILD_DIR)/place/inputs.stamp $(CTS_FILES),SRAM_CLOCK_LEAD PARAM_SRAM_CLOCK_LEAD TREE_RECOVER_POWER)

$(CTS): $(BUILD_DIR)/cts/inputs.stamp
	$(LAYOUT_FLOW) do-cts
	$(call write_def,$(LAYOUT_RESULTS)/4_cts.odb,$(LAYOUT_RESULTS)/4_cts.def)
	$(call report_timing,$(LAYOUT_RESULTS)/4_cts.odb,$(LAYOUT_RESULTS)/4_cts.sdc,$(BUILD_DIR)/cts/timing.txt)
	grep -E 'worst slack|tns' $(BUILD_DIR)/cts/timing.txt
	touch $@

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

ROUTE = $(BUILD_DIR)/route/done

route: $(ROUTE)

$(BUILD_DIR)/route/inputs.stamp: $(CTS) FORCE
	$(call stamp,$(BUILD_DIR)/cts/inputs.stamp,EDGE_STRIP_CAPACITY)

$(ROUTE): $(BUILD_DIR)/route/inputs.stamp
	$(LAYOUT_FLOW) do-route
	$(call write_def,$(LAYOUT_RESULTS)/5_1_grt.odb,$(LAYOUT_RESULTS)/5_1_grt.def)
	$(call write_def,$(LAYOUT_RESULTS)/5_route.odb,$(LAYOUT_RESULTS)/5_route.def)
	touch $@

# ------------------------------------------------------------------------------
# Final database, GDS and reports
# ------------------------------------------------------------------------------

# Sign-off reads the DEF and GDS here.
FINAL_DIR   = $(BUILD_DIR)/final
FINAL       = $(FINAL_DIR)/done
FINAL_FILES = flow/final_timing.tcl flow/clock_leaves.tcl flow/picture.tcl

# Most sinks on a clock leaf at the narrowing stage, u_regs and u_seq
LEAF_SINKS ?= 6

final: $(FINAL)
layout: $(FINAL)

$(FINAL_DIR)/inputs.stamp: $(ROUTE) FORCE
	$(call stamp,$(BUILD_DIR)/route/inputs.stamp $(FINAL_FILES),LEAF_SINKS)

$(FINAL): $(FINAL_DIR)/inputs.stamp
	$(LAYOUT_FLOW) do-finish
	$(LAYOUT_FLOW) do-gds
	cp $(LAYOUT_RESULTS)/6_final.odb $(FINAL_DIR)/darbuka.odb
	cp $(LAYOUT_RESULTS)/6_final.def $(FINAL_DIR)/darbuka.def
	cp $(LAYOUT_RESULTS)/6_final.gds $(FINAL_DIR)/darbuka.gds
	cp $(LAYOUT_REPORTS)/6_corners.rpt $(FINAL_DIR)/corners.txt
	$(call clock_leaves,$(FINAL_DIR)/darbuka.odb,$(FINAL_DIR)/clock_leaves.txt,$(LEAF_SINKS))
	LEF_FILES='$(LAYOUT_LEFS)' \
	    DEF_FILE=$(FINAL_DIR)/darbuka.def IMAGE_FILE=$(FINAL_DIR)/layout.png \
	    QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/picture.tcl > $(FINAL_DIR)/picture.log 2>&1
	cat $(FINAL_DIR)/corners.txt
	touch $@

# The floorplan picture of the README and the specification: cells coloured
# by unit, macros outlined, wires and grid left out.
floorplan-picture: $(FINAL)
	$(PYTHON_EXE) flow/floorplan_picture.py $(FINAL_DIR)/darbuka.def $(addprefix --lef ,$(LAYOUT_LEFS)) \
	    --output doc/images/floorplan.png

# Revision D with its spare cells drawn above the units
spare-picture: build/eco/d/final/done
	$(PYTHON_EXE) flow/floorplan_picture.py build/eco/d/final/darbuka.def $(addprefix --lef ,$(LAYOUT_LEFS)) \
	    --spares spare_ --output doc/images/spares.png

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

# GDS, abstract LEF, netlist, a SPEF of each RC corner, constraints of both
# modes, a timing model of each mode and corner, and the pin order. Each model
# is written with its own corner's SPEF, the constraints with the slow one.
HANDOFF_DIR   = build/handoff
HANDOFF_FILES = flow/handoff_views.tcl flow/timing_model.tcl flow/extract_corner.tcl flow/parasitics.tcl
HANDOFF_MODES = func shift

# The block's constraints, one file a mode as NAME_MODE.sdc
BLOCK_CONSTRAINTS = constraints/darbuka

# Models and constraints are timed with sign-off's Liberty files: the
# platform's cell library (0.1.3) and the kit's SRAM views. The kit's own cell
# library (0.1.4) is not used here. $(1) cell corner, $(2) SRAM corner
CORNER_LIBS     = $(PLATFORM_VIEWS)/lib/sg13g2_stdcell_$(1).lib \
                  $(foreach sram,$(SRAMS),$(KIT)/sg13g2_sram/lib/$(sram)_$(2).lib)
MODEL_LIBS_slow = $(call CORNER_LIBS,slow_1p08V_125C,slow_1p08V_125C)
MODEL_LIBS_typ  = $(call CORNER_LIBS,typ_1p20V_25C,typ_1p20V_25C)
MODEL_LIBS_fast = $(call CORNER_LIBS,fast_1p32V_m40C,fast_1p32V_m55C)

# Sign-off's extraction of each corner, beside the hand-off SPEF of that corner
SIGNOFF_SPEF_slow = slow_1p08V_125C.spef
SIGNOFF_SPEF_typ  = typ_1p20V_25C.spef
SIGNOFF_SPEF_fast = fast_1p32V_m40C.spef

# Sign-off output folder of each revision, for make spef-compare-REVISION and
# model-check-REVISION
SIGNOFF_OUT_a ?= build/signoff/darbuka
SIGNOFF_OUT_b ?= build/signoff/darbuka_b
SIGNOFF_OUT_c ?= build/signoff/darbuka_c
SIGNOFF_OUT_d ?= build/signoff/darbuka_d
SIGNOFF_OUT_e ?= build/signoff/darbuka_e
SIGNOFF_OUT_f ?= build/signoff/darbuka_f

MODEL_CHECK_DIR = build/model_check

define newline


endef

# $(1) revision, $(2) folder of its final database, $(3) stage that builds it,
# $(4) its constraints as NAME_MODE.sdc
define handoff_revision
$$(HANDOFF_DIR)/$(1)/inputs.stamp: $(3) FORCE
	$$(call stamp,$(2)/darbuka.odb $(2)/darbuka.def $(2)/darbuka.gds $$(HANDOFF_FILES) $$(foreach mode,$$(HANDOFF_MODES),$(4)_$$(mode).sdc),HANDOFF_MODES MODEL_LIBS_slow MODEL_LIBS_typ MODEL_LIBS_fast)

$$(HANDOFF_DIR)/$(1)/done: $$(HANDOFF_DIR)/$(1)/inputs.stamp
	find $$(@D) -mindepth 1 ! -name inputs.stamp -delete
	cp $(2)/darbuka.gds $$(@D)/
	DEF_FILE=$(2)/darbuka.def LEF_FILES='$$(LAYOUT_LEFS)' SPEF_DIR=$$(@D) \
	    RCX_RULES=$$(PLATFORM_VIEWS)/IHP_rcx_patterns.rules \
	    openroad -no_splash -no_init -exit -threads $$(THREADS) flow/extract_corner.tcl > $$(@D)/extract.log 2>&1 \
	    || { tail -20 $$(@D)/extract.log; exit 1; }
	$$(call handoff_views,$(2)/darbuka.odb,$$(@D))
	$$(foreach mode,$$(HANDOFF_MODES),$$(call timing_model,$(2)/darbuka.odb,$$(@D)/darbuka_slow.spef,$$(MODEL_LIBS_slow),$(4)_$$(mode).sdc,$$(@D)/$$(mode).log,SDC_OUT=$$(@D)/darbuka_$$(mode).sdc)$$(newline))
	$$(foreach mode,$$(HANDOFF_MODES),$$(foreach corner,slow typ fast,$$(call timing_model,$(2)/darbuka.odb,$$(@D)/darbuka_$$(corner).spef,$$(MODEL_LIBS_$$(corner)),$(4)_$$(mode).sdc,$$(@D)/$$(mode)_$$(corner).log,DARBUKA_IDEAL_DRIVE=1 MODEL_FILE=$$(@D)/darbuka_$$(mode)_$$(corner).lib)$$(newline)))
	ls -l $$(@D)
	touch $$@

handoff-$(1): $$(HANDOFF_DIR)/$(1)/done

# Each hand-off SPEF against sign-off's extraction of the same layout. All
# three corners are compared before the target fails.
spef-compare-$(1): $$(HANDOFF_DIR)/$(1)/done
	@test -d $$(SIGNOFF_OUT_$(1)) || { echo "sign-off output $$(SIGNOFF_OUT_$(1)) of revision $(1) not found"; exit 1; }
	@status=0; $$(foreach corner,slow typ fast,python3 checks/spef_compare.py --plain-unit \
	    $$(HANDOFF_DIR)/$(1)/darbuka_$$(corner).spef $$(SIGNOFF_OUT_$(1))/parasitics/$$(SIGNOFF_SPEF_$$(corner)) || status=1;) \
	    exit $$$$status

# The mode func models of the slow and fast corners, each read as one cell
# with the revision's constraints, against sign-off's slack at the same ports.
# The read-back takes the block's constraints unless it is given others.
model-check-$(1): $$(HANDOFF_DIR)/$(1)/done
	@test -d $$(SIGNOFF_OUT_$(1)) || { echo "sign-off output $$(SIGNOFF_OUT_$(1)) of revision $(1) not found"; exit 1; }
	python3 checks/model_readback.py $$(HANDOFF_DIR)/$(1) $$(SIGNOFF_OUT_$(1)) --output $$(MODEL_CHECK_DIR)/$(1) \
	    --cell-library slow=$$(word 1,$$(MODEL_LIBS_slow)) --cell-library fast=$$(word 1,$$(MODEL_LIBS_fast))$(if $(filter-out $(BLOCK_CONSTRAINTS),$(4)), --sdc $(4)_func.sdc)
endef

# Revision A from the layout, B to E from their ECO stages
$(eval $(call handoff_revision,a,$(FINAL_DIR),$(FINAL),$(BLOCK_CONSTRAINTS)))
$(eval $(call handoff_revision,b,build/eco/b/final,build/eco/b/final/done,$(BLOCK_CONSTRAINTS)))
$(eval $(call handoff_revision,c,build/eco/c/final,build/eco/c/final/done,$(BLOCK_CONSTRAINTS)))
$(eval $(call handoff_revision,d,build/eco/d/final,build/eco/d/final/done,$(BLOCK_CONSTRAINTS)))
$(eval $(call handoff_revision,e,build/eco/e/final,build/eco/e/final/done,$(BLOCK_CONSTRAINTS)))

# Revision F from its layout copy, with constraints of its own. Its make file
# is read here because the rule names F's layout stage as a prerequisite.
include flow/revision_f.mk
$(eval $(call handoff_revision,f,$(F_FINAL),$(F_LAYOUT),constraints/darbuka_f))

.PHONY: spef-compare-a spef-compare-b spef-compare-c spef-compare-d spef-compare-e spef-compare-f \
        model-check-a model-check-b model-check-c model-check-d model-check-e model-check-f

handoff: handoff-a handoff-b handoff-c handoff-d handoff-e handoff-f

# ------------------------------------------------------------------------------
# Cleaning
# ------------------------------------------------------------------------------

clean-flow:
	rm -rf $(BUILD_DIR)/synth $(BUILD_DIR)/floorplan $(BUILD_DIR)/place $(LAYOUT_DIR) \
	    $(BUILD_DIR)/cts $(BUILD_DIR)/route $(FINAL_DIR) $(HANDOFF_DIR)
include checks/checks.mk
include checks/verify.mk
include eco/eco.mk
include checks/kit_timing.mk
include flow/speed_paths.mk
include flow/f_spare_reach.mk
include flow/f_extra_bench.mk
include checks/coef_load_bench.mk
include flow/f_power.mk
