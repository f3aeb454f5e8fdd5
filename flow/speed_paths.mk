# ==============================================================================
# speed_paths.mk - revision C timed at the 180 MHz clock
# ==============================================================================

.PHONY: speed-paths

SPEED_PATHS_DIR     = build/speed_paths/c
SPEED_PATHS_LAYOUT  = build/eco/c/final
SPEED_PATHS_RC      = build/signoff/darbuka_c/parasitics
SPEED_PATHS_THREADS = 4

# Endpoints are written down to 1.0 ns so that every group shows its worst,
# and those below the 0.15 ns guard are counted and listed.
SPEED_PATHS_LIMIT = 1.0
SPEED_PATHS_GUARD = 0.15

# Cell corner, SRAM corner and sign-off RC corner of each timing corner
SPEED_CORNER_slow = slow_1p08V_125C slow_1p08V_125C slow_1p08V_125C
SPEED_CORNER_fast = fast_1p32V_m40C fast_1p32V_m55C fast_1p32V_m40C

# $(1) corner, $(2) library revision, as in the cell library timing
speed_paths_libs = $(call KIT_CELL_LIB_$(2),$(word 1,$(SPEED_CORNER_$(1)))) \
                   $(foreach sram,$(SRAMS),$(KIT)/sg13g2_sram/lib/$(sram)_$(word 2,$(SPEED_CORNER_$(1))).lib)

SPEED_SDC_func  = constraints/darbuka_f_func.sdc
SPEED_SDC_shift = constraints/darbuka_f_shift.sdc

# Revision C's own 6.25 ns constraints, to confirm that the period alone moves
# every slack
SPEED_SDC_base  = constraints/darbuka_func.sdc

# Run name, mode, corner, library revision and check
SPEED_PATHS_RUNS = func_slow_0.1.3:func:slow:0.1.3:setup \
                   func_slow_0.1.4:func:slow:0.1.4:setup \
                   shift_slow_0.1.3:shift:slow:0.1.3:setup \
                   shift_slow_0.1.4:shift:slow:0.1.4:setup \
                   hold_fast_0.1.3:func:fast:0.1.3:hold \
                   hold_fast_0.1.4:func:fast:0.1.4:hold \
                   base_slow_0.1.3:base:slow:0.1.3:setup

$(SPEED_PATHS_DIR)/inputs.stamp: FORCE
	$(call stamp,$(SPEED_PATHS_LAYOUT)/darbuka.def $(foreach corner,slow fast,$(SPEED_PATHS_RC)/$(word 3,$(SPEED_CORNER_$(corner))).spef) \
	    flow/speed_paths.tcl $(SPEED_SDC_func) $(SPEED_SDC_shift) $(SPEED_SDC_base),KIT PLATFORM_VIEWS SRAMS LAYOUT_LEFS SPEED_PATHS_LIMIT)

# One timing session at a time, of 2 to 3 minutes and 2 GB each, because
# other jobs share the machine; make runs these in order without -j.
# $(1) run, $(2) mode, $(3) corner, $(4) library revision, $(5) check
define speed_paths_run
$$(SPEED_PATHS_DIR)/$(1).txt: $$(SPEED_PATHS_DIR)/inputs.stamp
	rm -f $$@
	DEF_FILE=$$(SPEED_PATHS_LAYOUT)/darbuka.def LEF_FILES='$$(LAYOUT_LEFS)' \
	    SPEF_FILE=$$(SPEED_PATHS_RC)/$(word 3,$(SPEED_CORNER_$(3))).spef LIB_FILES='$$(call speed_paths_libs,$(3),$(4))' \
	    SDC_FILE=$$(SPEED_SDC_$(2)) CHECK=$(5) SLACK_LIMIT=$$(SPEED_PATHS_LIMIT) REPORT_FILE=$$@ \
	    openroad -no_splash -no_init -exit -threads $$(SPEED_PATHS_THREADS) flow/speed_paths.tcl > $$@.log 2>&1 \
	    || { tail -20 $$@.log; exit 1; }
	test -s $$@
endef

speed_paths_field = $(word $(2),$(subst :, ,$(1)))
speed_paths_define = $(call speed_paths_run,$(call speed_paths_field,$(1),1),$(call speed_paths_field,$(1),2),$(call speed_paths_field,$(1),3),$(call speed_paths_field,$(1),4),$(call speed_paths_field,$(1),5))
$(foreach run,$(SPEED_PATHS_RUNS),$(eval $(call speed_paths_define,$(run))))

# Tables by loop stage and interface
SPEED_PATHS_REPORTS = $(foreach run,$(SPEED_PATHS_RUNS),$(SPEED_PATHS_DIR)/$(call speed_paths_field,$(run),1).txt)

$(SPEED_PATHS_DIR)/summary.txt: $(SPEED_PATHS_REPORTS) flow/speed_paths.py
	rm -f $@ $@.new
	{ python3 flow/speed_paths.py $(@D)/func_slow_0.1.3.txt --beside $(@D)/func_slow_0.1.4.txt \
	      --guard $(SPEED_PATHS_GUARD) --worst 15 --list $(@D)/guard_0.1.3.txt \
	      --period-check $(@D)/base_slow_0.1.3.txt 0.70 \
	  && python3 flow/speed_paths.py $(@D)/func_slow_0.1.4.txt --guard $(SPEED_PATHS_GUARD) --list $(@D)/guard_0.1.4.txt --quiet \
	  && python3 flow/speed_paths.py $(@D)/shift_slow_0.1.3.txt --beside $(@D)/shift_slow_0.1.4.txt --guard $(SPEED_PATHS_GUARD) \
	  && python3 flow/speed_paths.py $(@D)/hold_fast_0.1.3.txt --beside $(@D)/hold_fast_0.1.4.txt --guard 0.0; \
	} > $@.new
	mv $@.new $@
	cat $@

speed-paths: $(SPEED_PATHS_DIR)/summary.txt
