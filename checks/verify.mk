# ==============================================================================
# verify.mk - equivalence, scan shift, reset and bench checks
# ==============================================================================

include tools/verify.mk

VERIFY_DIR = build/verify

.PHONY: equiv equiv-layout scan-shift xcheck bench-event

# Cell and macro models of the kit
KIT_MODELS = $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
             $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
             $(foreach sram,$(SRAMS),$(KIT)/sg13g2_sram/verilog/$(sram).v)

# ------------------------------------------------------------------------------
# Layout netlist
# ------------------------------------------------------------------------------

# The layout to check, and its netlist
LAYOUT_DEF     ?= $(FINAL_DIR)/darbuka.def
LAYOUT_NETLIST  = $(VERIFY_DIR)/layout/darbuka.v

$(LAYOUT_NETLIST): $(LAYOUT_DEF) checks/def_netlist.tcl FORCE
	@mkdir -p $(@D)
	LEF_FILES='$(LAYOUT_LEFS)' DEF_FILE=$(LAYOUT_DEF) NETLIST_FILE=$@ \
	    openroad -exit -no_init -threads $(VERIFY_THREADS) checks/def_netlist.tcl > $@.log 2>&1 \
	    || { tail -20 $@.log; exit 1; }

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------

EQUIV_DIR     = $(VERIFY_DIR)/equiv
EQUIV_STAGES  = $(EQUIV_DIR)/in/stages
EQUIV_NETLIST ?= $(EQUIV_DIR)/synth/darbuka.v

$(EQUIV_DIR)/synth/inputs.stamp: FORCE
	$(call stamp,$(RTL_LIST) $(RTL_FILES) constraints/darbuka_func.sdc $(SYNTH_TOOL_FILES) tools/equiv.tcl,KEEP_REGISTERS)

$(EQUIV_DIR)/synth/darbuka.v: $(EQUIV_DIR)/synth/inputs.stamp
	$(call equiv_synthesize,$(RTL_LIST),constraints/darbuka_func.sdc,$@,$(EQUIV_STAGES),$(EQUIV_DIR)/synth/synth.log)

$(EQUIV_DIR)/in/ref.v: $(RTL_LIST) $(RTL_FILES)
	$(call equiv_reference,$(RTL_FILES),$@,)

# The scan outputs are tied low in the RTL and driven by the chains in the
# layout, so they leave both designs.
$(EQUIV_DIR)/in/ref_scan.v: $(RTL_LIST) $(RTL_FILES)
	$(call equiv_reference,$(RTL_FILES),$@,scan_out)

equiv: $(EQUIV_DIR)/synth/darbuka.v $(EQUIV_DIR)/in/ref.v
	cp $(EQUIV_NETLIST) $(EQUIV_DIR)/in/synth.v
	$(call equiv_check,$(EQUIV_DIR),synth,ref.v,synth.v,{})

# Shift mode is held off, as scan_en = 0 is the functional mode.
equiv-layout: $(EQUIV_DIR)/synth/darbuka.v $(EQUIV_DIR)/in/ref_scan.v $(LAYOUT_NETLIST)
	perl -0pe 's/,\s*scan_out\s*\)/)/; s/\boutput\s+(\[\d+:0\]\s+)?scan_out;/wire $$1scan_out;/' \
	    $(LAYOUT_NETLIST) > $(EQUIV_DIR)/in/layout.v
	@! grep -qw 'output.*scan_out' $(EQUIV_DIR)/in/layout.v || { echo "scan_out is still a port"; exit 1; }
	$(call equiv_check,$(EQUIV_DIR),layout,ref_scan.v,layout.v,{scan_en: 0})

# ------------------------------------------------------------------------------
# Scan shift
# ------------------------------------------------------------------------------

SCAN_DIR     = $(VERIFY_DIR)/scan_shift
SCAN_NETLIST ?= $(LAYOUT_NETLIST)

scan-shift: $(SCAN_NETLIST) $(KIT_MODELS)
	@mkdir -p $(SCAN_DIR)
	python3 checks/scan_shift.py $(SCAN_NETLIST) --out $(SCAN_DIR) --models $(KIT_MODELS) \
	    > $(SCAN_DIR)/chains.txt || { cat $(SCAN_DIR)/chains.txt; exit 1; }
	tail -1 $(SCAN_DIR)/chains.txt
	$(call simulate,-f $(SCAN_DIR)/files.f,scan_shift_tb,$(SCAN_DIR)/sim.log)
	@grep -x 'scan-shift: [0-9]* passed, [0-9]* failed' $(SCAN_DIR)/sim.log
	@grep -qx 'scan-shift: [1-9][0-9]* passed, 0 failed' $(SCAN_DIR)/sim.log

# ------------------------------------------------------------------------------
# Reset
# ------------------------------------------------------------------------------

XCHECK_DIR = $(VERIFY_DIR)/xcheck

xcheck: $(KIT_MODELS) $(RTL_FILES) checks/xcheck.sv
	@mkdir -p $(XCHECK_DIR)
	$(call simulate,$(KIT_MODELS) $(RTL_FILES) checks/xcheck.sv,xcheck,$(XCHECK_DIR)/sim.log)
	@grep '^xcheck: ' $(XCHECK_DIR)/sim.log
	@grep -qx 'xcheck: 1 passed, 0 failed' $(XCHECK_DIR)/sim.log

# ------------------------------------------------------------------------------
# Bench in four states
# ------------------------------------------------------------------------------

# The sign-off's bench runs from design.json, on the RTL with the kit's models.
# Verilator orders the processes woken by one edge in a fixed way of its own,
# so a race in the bench can pass there and still fail here.
BENCH_EVENT_DIR = $(VERIFY_DIR)/bench_event
BENCH_TOP       = $(shell python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
BENCH_FILES     = $(shell python3 -c 'import json; print(*json.load(open("design.json"))["bench"]["files"])')
BENCH_RUNS      = $(shell python3 -c 'import json; bench = json.load(open("design.json"))["bench"]; \
                      print(*(",".join(arg[1:] for arg in run.split()) for run in bench["plusargs"]))')
BENCH_PERIOD_NS = $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

bench-event: $(KIT_MODELS) $(RTL_FILES) $(BENCH_FILES) design.json
	@test -n "$(BENCH_RUNS)" -a -n "$(BENCH_PERIOD_NS)" || { echo "bench-event: no runs or clock in design.json"; exit 1; }
	rm -rf $(BENCH_EVENT_DIR)
	@mkdir -p $(BENCH_EVENT_DIR)
	$(call simulate_runs,$(KIT_MODELS) $(RTL_FILES) $(BENCH_FILES),$(BENCH_TOP),$(BENCH_RUNS),+period_ns=$(BENCH_PERIOD_NS),$(BENCH_EVENT_DIR))
	@for run in $(BENCH_RUNS); do \
	    log=$(BENCH_EVENT_DIR)/$$(echo "$$run" | tr / _).log; status=$$(cat $${log%.log}.exit 2>/dev/null); \
	    if test "$$status" = 0 && test "$$(tail -n 1 $$log)" = "BENCH PASS" && ! grep -q 'BENCH FAIL' $$log; then \
	        echo "passed $$run"; \
	    else \
	        echo "failed $$run, exit $${status:-none}: $$(grep -m 1 'BENCH FAIL' $$log || tail -n 1 $$log 2>/dev/null)"; \
	    fi; \
	done > $(BENCH_EVENT_DIR)/runs.txt
	@cat $(BENCH_EVENT_DIR)/runs.txt
	@echo "bench-event: $$(grep -c '^passed' $(BENCH_EVENT_DIR)/runs.txt) passed, $$(grep -c '^failed' $(BENCH_EVENT_DIR)/runs.txt) failed" \
	    | tee -a $(BENCH_EVENT_DIR)/runs.txt
	@grep -qx 'bench-event: [1-9][0-9]* passed, 0 failed' $(BENCH_EVENT_DIR)/runs.txt
