# ==============================================================================
# f_extra_bench.mk - revision F's extra bench and its faults
# ==============================================================================

.PHONY: f-extra-cases f-extra-bench f-extra-mutants f-gate-faults

F_EXTRA_TOP     = darbuka_f_extra_tb
F_EXTRA_BENCH   = tb/darbuka_f_extra_tb.sv
F_EXTRA_CASES   = tests/cases/f_extra
F_EXTRA_DIR     = $(F_DIR)/extra_bench
F_EXTRA_THREADS ?= 3

# The runs are those of the bench's section in F's sign-off configuration,
# named as bench-event names them.
F_EXTRA_RUNS = $(shell python3 -c 'import sys, tomllib; \
    config = tomllib.load(open("signoff/darbuka_f.toml", "rb")); \
    benches = [bench for bench in config.get("extra_bench", []) if bench["top"] == sys.argv[1]]; \
    print(*(",".join(arg[1:] for arg in run.split()) for bench in benches for run in bench["plusargs"]))' $(F_EXTRA_TOP))

# F's RTL in the order of its design file, from folder $(1)
F_EXTRA_RTL = $(addprefix $(1)/,$(shell python3 -c 'import json, sys; \
    print(*(name.split("/", 1)[1] for name in json.load(open(sys.argv[1]))["files"]))' $(F_SRC)/design.json))

# ------------------------------------------------------------------------------
# Cases
# ------------------------------------------------------------------------------

f-extra-cases:
	python3 model/gen_f_extra_cases.py --out $(F_EXTRA_CASES)

# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------

# Every run of the bench on the RTL in $(1), four states from an unknown
# start, logs in $(2). A run passes as in sign-off: exit 0, BENCH PASS as its
# last line and no BENCH FAIL. The list of results goes to $(2)/runs.txt.
define f_extra_runs
	rm -rf $(2)
	@mkdir -p $(2)
	$(call simulate_runs,$(KIT_MODELS) $(call F_EXTRA_RTL,$(1)) $(F_EXTRA_BENCH),$(F_EXTRA_TOP),$(F_EXTRA_RUNS),+period_ns=$(F_PERIOD),$(2))
	@for run in $(F_EXTRA_RUNS); do \
	    log=$(2)/$$(echo "$$run" | tr / _).log; status=$$(cat $${log%.log}.exit 2>/dev/null); \
	    if test "$$status" = 0 && test "$$(tail -n 1 $$log)" = "BENCH PASS" && ! grep -q 'BENCH FAIL' $$log; then \
	        echo "passed $$run"; \
	    else \
	        echo "failed $$run, exit $${status:-none}: $$(grep -m 1 'BENCH FAIL' $$log || tail -n 1 $$log 2>/dev/null)"; \
	    fi; \
	done > $(2)/runs.txt
	@cat $(2)/runs.txt
endef

f-extra-bench: VERIFY_THREADS = $(F_EXTRA_THREADS)
f-extra-bench: $(F_SRC)/done $(KIT_MODELS) $(F_EXTRA_BENCH)
	@test -n "$(F_EXTRA_RUNS)" -a -n "$(F_PERIOD)" || { echo "f-extra-bench: no runs of $(F_EXTRA_TOP) or no clk period"; exit 1; }
	$(call f_extra_runs,$(F_SRC)/rtl,$(F_EXTRA_DIR)/f)
	@echo "f-extra-bench: $$(grep -c '^passed' $(F_EXTRA_DIR)/f/runs.txt) passed, $$(grep -c '^failed' $(F_EXTRA_DIR)/f/runs.txt) failed" \
	    | tee -a $(F_EXTRA_DIR)/f/runs.txt
	@grep -qx "f-extra-bench: $(words $(F_EXTRA_RUNS)) passed, 0 failed" $(F_EXTRA_DIR)/f/runs.txt

# ------------------------------------------------------------------------------
# Faults
# ------------------------------------------------------------------------------

# Each fault goes into a copy of F's RTL, and the run named beside it must
# end in the bench's own BENCH FAIL. A build error or a crash has no such
# line, so it is no catch. The first two are mutants 3 and 90 of F's
# sign-off draw.
F_EXTRA_FAULTS = stage6_bound_row:test=bounds ready_after_last:test=sets late_bank_write:test=sets

f-extra-mutants: VERIFY_THREADS = $(F_EXTRA_THREADS)
f-extra-mutants: f-extra-bench
	@rm -f $(F_EXTRA_DIR)/faults.txt
	$(foreach fault,$(F_EXTRA_FAULTS),\
	    rm -rf $(F_EXTRA_DIR)/$(word 1,$(subst :, ,$(fault)))$(newline)\
	    mkdir -p $(F_EXTRA_DIR)/$(word 1,$(subst :, ,$(fault)))/copy$(newline)\
	    cp -r $(F_SRC)/rtl $(F_EXTRA_DIR)/$(word 1,$(subst :, ,$(fault)))/copy/$(newline)\
	    patch -d $(F_EXTRA_DIR)/$(word 1,$(subst :, ,$(fault)))/copy -p1 -s --no-backup-if-mismatch \
	        < tests/faults/$(word 1,$(subst :, ,$(fault))).patch$(newline)\
	    $(call f_extra_runs,$(F_EXTRA_DIR)/$(word 1,$(subst :, ,$(fault)))/copy/rtl,$(F_EXTRA_DIR)/$(word 1,$(subst :, ,$(fault)))/runs)$(newline)\
	    @if grep -q 'BENCH FAIL' $(F_EXTRA_DIR)/$(word 1,$(subst :, ,$(fault)))/runs/$(word 2,$(subst :, ,$(fault))).log; then \
	        echo "caught $(fault)"; else echo "missed $(fault)"; fi | tee -a $(F_EXTRA_DIR)/faults.txt$(newline))
	@echo "f-extra-mutants: $$(grep -c '^caught' $(F_EXTRA_DIR)/faults.txt) caught, $$(grep -c '^missed' $(F_EXTRA_DIR)/faults.txt) missed" \
	    | tee -a $(F_EXTRA_DIR)/faults.txt
	@grep -qx "f-extra-mutants: $(words $(F_EXTRA_FAULTS)) caught, 0 missed" $(F_EXTRA_DIR)/faults.txt

# ------------------------------------------------------------------------------
# Clock gates tied open
# ------------------------------------------------------------------------------

# Each datapath gate of the lane tied open in a copy of F's sources: seven
# must end in their group's hold assertion, and the three that only reload a
# value they hold must pass.
f-gate-faults: $(F_SRC)/done checks/clock_gate_faults.sh
	VERIFY_THREADS=$(F_EXTRA_THREADS) bash checks/clock_gate_faults.sh $(F_SRC) $(F_DIR)/gate_faults
