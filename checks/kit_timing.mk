# ==============================================================================
# kit_timing.mk - final layouts timed with the kit's cell library
# ==============================================================================

.PHONY: kit-timing-a kit-timing-b kit-timing-c kit-timing-d kit-timing-e kit-timing-f

KIT_TIMING_DIR     = build/kit_timing
KIT_TIMING_THREADS = 4

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# Cell library 0.1.4 is the kit's own, 0.1.3 the platform's copy that the
# layout flow and sign-off read. The SRAM views are the kit's in both, equal
# to those that sign-off reads.
KIT_CELL_LIB_0.1.4 = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_$(1).lib
KIT_CELL_LIB_0.1.3 = $(PLATFORM_VIEWS)/lib/sg13g2_stdcell_$(1).lib

# Cell corner, SRAM corner and RC corner of each timing corner
KIT_CORNER_slow = slow_1p08V_125C slow_1p08V_125C slow
KIT_CORNER_fast = fast_1p32V_m40C fast_1p32V_m55C fast

# $(1) corner, $(2) library revision
kit_timing_libs = $(call KIT_CELL_LIB_$(2),$(word 1,$(KIT_CORNER_$(1)))) \
                  $(foreach sram,$(SRAMS),$(KIT)/sg13g2_sram/lib/$(sram)_$(word 2,$(KIT_CORNER_$(1))).lib)

KIT_TIMING_RUNS = $(foreach mode,func shift,$(foreach corner,slow fast,$(foreach library,0.1.4 0.1.3,$(mode)_$(corner)_$(library))))

# ------------------------------------------------------------------------------
# Revisions
# ------------------------------------------------------------------------------

# Revision A from the layout, B to E from their ECO stages and F from its
# layout copy. Each layout is read as it stands, and its stage is never
# rebuilt from here.
KIT_TIMING_LAYOUT_a = $(FINAL_DIR)
KIT_TIMING_LAYOUT_b = build/eco/b/final
KIT_TIMING_LAYOUT_c = build/eco/c/final
KIT_TIMING_LAYOUT_d = build/eco/d/final
KIT_TIMING_LAYOUT_e = build/eco/e/final
KIT_TIMING_LAYOUT_f = $(F_FINAL)

# Constraints of each revision as NAME_MODE.sdc
KIT_TIMING_CONSTRAINTS_a = $(BLOCK_CONSTRAINTS)
KIT_TIMING_CONSTRAINTS_b = $(BLOCK_CONSTRAINTS)
KIT_TIMING_CONSTRAINTS_c = $(BLOCK_CONSTRAINTS)
KIT_TIMING_CONSTRAINTS_d = $(BLOCK_CONSTRAINTS)
KIT_TIMING_CONSTRAINTS_e = $(BLOCK_CONSTRAINTS)
KIT_TIMING_CONSTRAINTS_f = constraints/darbuka_f

KIT_TIMING_REVISIONS = a b c d e f

# $(1) revision
define kit_timing_revision
$$(KIT_TIMING_DIR)/$(1)/extract.stamp: FORCE
	$$(call stamp,$$(KIT_TIMING_LAYOUT_$(1))/darbuka.def flow/extract_corner.tcl flow/parasitics.tcl,PLATFORM_VIEWS LAYOUT_LEFS)

$$(KIT_TIMING_DIR)/$(1)/timing.stamp: FORCE
	$$(call stamp,$$(KIT_TIMING_LAYOUT_$(1))/darbuka.def flow/library_timing.tcl $$(foreach mode,func shift,$$(KIT_TIMING_CONSTRAINTS_$(1))_$$(mode).sdc),KIT PLATFORM_VIEWS SRAMS LAYOUT_LEFS)

# Parasitics of the slow, typical and fast RC corners, as the hand-off has them
$$(KIT_TIMING_DIR)/$(1)/parasitics.done: $$(KIT_TIMING_DIR)/$(1)/extract.stamp
	rm -f $$@ $$(@D)/darbuka_*.spef
	DEF_FILE=$$(KIT_TIMING_LAYOUT_$(1))/darbuka.def LEF_FILES='$$(LAYOUT_LEFS)' SPEF_DIR=$$(@D) \
	    RCX_RULES=$$(PLATFORM_VIEWS)/IHP_rcx_patterns.rules \
	    openroad -no_splash -no_init -exit -threads $$(KIT_TIMING_THREADS) flow/extract_corner.tcl > $$(@D)/extract.log 2>&1 \
	    || { tail -20 $$(@D)/extract.log; exit 1; }
	test -s $$(@D)/darbuka_slow.spef && test -s $$(@D)/darbuka_fast.spef
	touch $$@

# The summary takes the block's constraints unless it is given others.
$$(KIT_TIMING_DIR)/$(1)/summary.txt: $$(foreach run,$$(KIT_TIMING_RUNS),$$(KIT_TIMING_DIR)/$(1)/$$(run).txt) checks/kit_timing.py
	python3 checks/kit_timing.py $$(@D) --revision $(1) --layout $$(KIT_TIMING_LAYOUT_$(1))/darbuka.def --output $$@$(if $(filter-out $(BLOCK_CONSTRAINTS),$(KIT_TIMING_CONSTRAINTS_$(1))), --constraints $(KIT_TIMING_CONSTRAINTS_$(1)))
	cat $$@

kit-timing-$(1): $$(KIT_TIMING_DIR)/$(1)/summary.txt
endef

# One timing session a mode, corner and library, of about 3 minutes and 2 GB,
# so make -j8 runs all of a revision at once. The open timer reads the final
# DEF, as at sign-off. The router's own timer was seen to differ from sign-off
# by about 1 ps on the same parasitics.
# $(1) revision, $(2) mode, $(3) corner, $(4) library revision
define kit_timing_run
$$(KIT_TIMING_DIR)/$(1)/$(2)_$(3)_$(4).txt: $$(KIT_TIMING_DIR)/$(1)/parasitics.done $$(KIT_TIMING_DIR)/$(1)/timing.stamp
	rm -f $$@
	DEF_FILE=$$(KIT_TIMING_LAYOUT_$(1))/darbuka.def LEF_FILES='$$(LAYOUT_LEFS)' \
	    SPEF_FILE=$$(@D)/darbuka_$(word 3,$(KIT_CORNER_$(3))).spef LIB_FILES='$$(call kit_timing_libs,$(3),$(4))' \
	    SDC_FILE=$$(KIT_TIMING_CONSTRAINTS_$(1))_$(2).sdc REPORT_FILE=$$@ \
	    openroad -no_splash -no_init -exit -threads $$(KIT_TIMING_THREADS) flow/library_timing.tcl > $$@.log 2>&1 \
	    || { tail -20 $$@.log; exit 1; }
	test -s $$@
endef

$(foreach revision,$(KIT_TIMING_REVISIONS),$(eval $(call kit_timing_revision,$(revision))))
$(foreach revision,$(KIT_TIMING_REVISIONS),$(foreach mode,func shift,$(foreach corner,slow fast,$(foreach library,0.1.4 0.1.3,\
    $(eval $(call kit_timing_run,$(revision),$(mode),$(corner),$(library)))))))
