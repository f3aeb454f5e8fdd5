# ==============================================================================
# f_power.mk - revision F's own power estimate on the workload
# ==============================================================================

include tools/power.mk

.PHONY: f-power-activity f-power

F_POWER_DIR = $(F_DIR)/power

# ------------------------------------------------------------------------------
# Activity
# ------------------------------------------------------------------------------

# F's RTL runs the bench's workload run, and a SAIF file holds every signal
# over the window. The window runs from the last output beat of the first
# control period to that of the fourth, three whole periods (26,970 cycles at
# 8,990 a period). F_POWER_WINDOW=run takes the whole run instead, as
# sign-off's power check does.
F_POWER_WINDOW ?= periods
F_ACTIVITY_DIR  = $(F_POWER_DIR)/activity_$(F_POWER_WINDOW)
F_ACTIVITY      = $(F_ACTIVITY_DIR)/activity.txt
F_POWER_BENCH   = flow/f_power_bench.sv flow/f_power_main.cpp

# F's RTL in the order of its design file, and the bench's run named
# workload there, as sign-off runs it
F_POWER_RTL = $(addprefix $(F_SRC)/,$(shell python3 -c 'import json, sys; \
    print(*json.load(open(sys.argv[1]))["files"])' $(F_SRC)/design.json 2>/dev/null))
F_POWER_RUN = $(shell python3 -c 'import json, sys; \
    runs = [run for run in json.load(open(sys.argv[1]))["bench"]["plusargs"] if "+test=workload" in run.split()]; \
    print(runs[0] if len(runs) == 1 else "")' $(F_SRC)/design.json 2>/dev/null)

$(F_ACTIVITY): $(F_SRC)/done $(F_POWER_BENCH) flow/f_activity.py
	@test -n "$(F_POWER_RUN)" || { echo "f-power-activity: no single workload run in $(F_SRC)/design.json"; exit 1; }
	rm -rf $(F_ACTIVITY_DIR)
	@mkdir -p $(F_ACTIVITY_DIR)
	$(call saif_bench,-DFUNCTIONAL $(KIT_MODELS) $(F_POWER_RTL) $(F_SRC)/tb/darbuka_tb.sv \
	    flow/f_power_bench.sv,darbuka_power_bench,flow/f_power_main.cpp,$(F_ACTIVITY_DIR)/obj,$(F_ACTIVITY_DIR)/build.log)
	cd $(F_SRC) && timeout $(SIM_TIMEOUT_S) $(abspath $(F_ACTIVITY_DIR))/obj/Vdarbuka_power_bench $(F_POWER_RUN) \
	    +period_ns=$(F_PERIOD) +power_window=$(F_POWER_WINDOW) +saif=$(abspath $(F_ACTIVITY_DIR))/activity.saif \
	    > $(abspath $(F_ACTIVITY_DIR))/run.log 2>&1 || { tail -20 $(abspath $(F_ACTIVITY_DIR))/run.log; exit 1; }
	@test "$$(grep -v -e '^- ' -e '^POWER ' $(F_ACTIVITY_DIR)/run.log | tail -n 1)" = "BENCH PASS" && ! grep -q 'BENCH FAIL' $(F_ACTIVITY_DIR)/run.log \
	    || { echo "f-power-activity: the workload run failed"; exit 1; }
	grep '^POWER window' $(F_ACTIVITY_DIR)/run.log
	python3 flow/f_activity.py $(F_ACTIVITY_DIR)/activity.saif --scope darbuka_power_bench/darbuka_power_bench/bench/dut \
	    --cycles $$(sed -n 's/^POWER window \([0-9]*\) cycles.*/\1/p' $(F_ACTIVITY_DIR)/run.log) --period $(F_PERIOD) \
	    --window "$(F_POWER_WINDOW) of $(F_POWER_RUN)" --output $@

f-power-activity: $(F_ACTIVITY)

# ------------------------------------------------------------------------------
# Estimate
# ------------------------------------------------------------------------------

# Power is judged at sign-off's corner, the kit's typical one, with the
# flow's own libraries. A stage's database, constraints and parasitics are
# F's own unless F_POWER_ODB, F_POWER_SDC and F_POWER_SPEF name others.
STAGE          ?= cts
F_POWER_CORNER  = typ_1p20V_25C
F_FLOW_CORNER   = slow_1p08V_125C
F_POWER_LIBS    = $(PLATFORM_VIEWS)/lib/sg13g2_stdcell_$(F_POWER_CORNER).lib \
                  $(foreach sram,$(SRAMS),$(KIT)/sg13g2_sram/lib/$(sram)_$(F_POWER_CORNER).lib)

F_STAGE_RESULTS = $(F_SRC)/$(LAYOUT_RESULTS)
F_ODB_place     = $(F_STAGE_RESULTS)/3_place.odb
F_ODB_cts       = $(F_STAGE_RESULTS)/4_cts.odb
F_ODB_final     = $(F_FINAL)/darbuka.odb
F_SDC_place     = $(F_STAGE_RESULTS)/3_place.sdc
F_SDC_cts       = $(F_STAGE_RESULTS)/4_cts.sdc
F_SDC_final     = $(F_STAGE_RESULTS)/6_final.sdc
F_SPEF_final    = $(F_STAGE_RESULTS)/6_final.spef

F_POWER_ODB  ?= $(F_ODB_$(STAGE))
F_POWER_SDC  ?= $(F_SDC_$(STAGE))
F_POWER_SPEF ?= $(F_SPEF_$(STAGE))
F_POWER_OUT   = $(F_POWER_DIR)/$(STAGE)_$(F_POWER_WINDOW)

f-power: $(F_ACTIVITY)
	@case "$(STAGE)" in place|cts|final) ;; *) echo "f-power: STAGE is place, cts or final, not $(STAGE)"; exit 1;; esac
	@for file in $(F_POWER_ODB) $(F_POWER_SDC) $(F_POWER_SPEF); do \
	    test -f $$file || { echo "f-power: no $$file"; exit 1; }; done
	rm -rf $(F_POWER_OUT)
	@mkdir -p $(F_POWER_OUT)
	$(call power_estimate,STAGE=$(STAGE) ODB_FILE=$(F_POWER_ODB) SDC_FILE=$(F_POWER_SDC) SPEF_FILE='$(F_POWER_SPEF)' \
	    ACTIVITY_FILE=$(F_ACTIVITY) LIB_FILES='$(F_POWER_LIBS)' RC_FILE=$(PLATFORM_VIEWS)/setRC.tcl \
	    FLOW_CORNER=$(F_FLOW_CORNER) POWER_CORNER=$(F_POWER_CORNER) REPORT_FILE=$(F_POWER_OUT)/power.txt,$(F_POWER_OUT))
	@cat $(F_POWER_OUT)/power.txt
