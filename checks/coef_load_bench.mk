# ==============================================================================
# coef_load_bench.mk - coefficient loader bench and its faults
# ==============================================================================

.PHONY: coef-load-cases coef-load-bench coef-load-faults coef-load-proof

COEF_LOAD_BENCH = tb/darbuka_coef_load_tb.sv
COEF_LOAD_CASES = tests/cases/coef_load
COEF_LOAD_DIR   = build/coef_load_bench

# Each run names its top: 16 lanes in the bench itself, 8 lanes in its
# second top. The start of the whole set places its TLAST in one read phase
# or the other at each lane count. F's passes place a TLAST taken 1 edge
# before the next beat elsewhere.
COEF_LOAD_TOP_16  = darbuka_coef_load_tb
COEF_LOAD_TOP_8   = darbuka_coef_load_tb8
COEF_LOAD_RUNS_16 = test=second_set,gap=1,start=275 test=second_set,gap=2,start=282 \
                    test=second_set,gap=3,start=275 test=second_set,gap=3,start=282 \
                    test=second_set,gap=4,start=275 test=second_set,gap=4,start=282 \
                    test=held_last,offset=0 test=held_last,offset=1 test=held_last,offset=0,pair=1 \
                    test=held_first test=held_new_set test=held_short_sets
COEF_LOAD_RUNS_8  = test=second_set,gap=1,start=307 test=second_set,gap=2,start=307 \
                    test=second_set,gap=3,start=100 test=second_set,gap=3,start=307 \
                    test=second_set,gap=4,start=100 test=second_set,gap=4,start=307 \
                    test=held_last,offset=0 test=held_last,offset=1 test=held_last,offset=0,pair=1 \
                    test=held_first test=held_new_set test=held_short_sets
COEF_LOAD_RUNS_F  = test=second_set,gap=1,start=296 $(wordlist 2,$(words $(COEF_LOAD_RUNS_16)),$(COEF_LOAD_RUNS_16))

# Revision A truncates and revision F rounds, each with its own clk period
COEF_LOAD_ARGS_A = +period_ns=$(BENCH_PERIOD_NS) +cases=$(COEF_LOAD_CASES)/truncate
COEF_LOAD_ARGS_F = +period_ns=$(F_PERIOD) +cases=$(COEF_LOAD_CASES)/round

# ------------------------------------------------------------------------------
# Cases
# ------------------------------------------------------------------------------

coef-load-cases:
	python3 model/gen_coef_load_cases.py --out $(COEF_LOAD_CASES)

# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------

# Runs $(3) of top $(2) on the RTL files $(1) with plusargs $(4), logs in
# $(5). A run passes as in sign-off: exit 0, BENCH PASS as its last line and
# no BENCH FAIL. No assertion of the RTL may fail either, and a failed one is
# named beside the run. Each result goes to $(5)/runs.txt, named by $(6).
define coef_load_runs
	rm -rf $(5)
	@mkdir -p $(5)
	$(call simulate_runs,$(KIT_MODELS) $(1) $(COEF_LOAD_BENCH),$(2),$(3),$(4),$(5))
	@for run in $(3); do \
	    log=$(5)/$$(echo "$$run" | tr / _).log; status=$$(cat $${log%.log}.exit 2>/dev/null); \
	    assertion=$$($(call sim_assert_failed,$$log)); \
	    if test "$$status" = 0 && test "$$(tail -n 1 $$log)" = "BENCH PASS" && ! grep -q 'BENCH FAIL' $$log \
	        && test -z "$$assertion"; then \
	        echo "passed $(6) $$run"; \
	    else \
	        reason=$$(grep -m 1 'BENCH FAIL' $$log 2>/dev/null); \
	        test -z "$$assertion" || reason="$${reason:+$$reason; }$$assertion"; \
	        echo "failed $(6) $$run, exit $${status:-none}: $${reason:-$$(tail -n 1 $$log 2>/dev/null)}"; \
	    fi; \
	done > $(5)/runs.txt
endef

COEF_LOAD_COUNT = $(words $(COEF_LOAD_RUNS_16) $(COEF_LOAD_RUNS_8) $(COEF_LOAD_RUNS_F))

coef-load-bench: $(F_SRC)/done $(KIT_MODELS) $(RTL_FILES) $(COEF_LOAD_BENCH) design.json
	@test -n "$(BENCH_PERIOD_NS)" -a -n "$(F_PERIOD)" || { echo "coef-load-bench: no clk period"; exit 1; }
	$(call coef_load_runs,$(RTL_FILES),$(COEF_LOAD_TOP_16),$(COEF_LOAD_RUNS_16),$(COEF_LOAD_ARGS_A),$(COEF_LOAD_DIR)/a16,a16)
	$(call coef_load_runs,$(RTL_FILES),$(COEF_LOAD_TOP_8),$(COEF_LOAD_RUNS_8),$(COEF_LOAD_ARGS_A),$(COEF_LOAD_DIR)/a8,a8)
	$(call coef_load_runs,$(call F_EXTRA_RTL,$(F_SRC)/rtl),$(COEF_LOAD_TOP_16),$(COEF_LOAD_RUNS_F),$(COEF_LOAD_ARGS_F),$(COEF_LOAD_DIR)/f16,f16)
	@cat $(COEF_LOAD_DIR)/a16/runs.txt $(COEF_LOAD_DIR)/a8/runs.txt $(COEF_LOAD_DIR)/f16/runs.txt > $(COEF_LOAD_DIR)/runs.txt
	@echo "coef-load-bench: $$(grep -c '^passed' $(COEF_LOAD_DIR)/runs.txt) passed, $$(grep -c '^failed' $(COEF_LOAD_DIR)/runs.txt) failed" \
	    >> $(COEF_LOAD_DIR)/runs.txt
	@cat $(COEF_LOAD_DIR)/runs.txt
	@grep -qx "coef-load-bench: $(COEF_LOAD_COUNT) passed, 0 failed" $(COEF_LOAD_DIR)/runs.txt

# ------------------------------------------------------------------------------
# Faults
# ------------------------------------------------------------------------------

# Each fault goes into a copy of the loader, base or F, and the run named
# beside it must end in the bench's own BENCH FAIL. A build error or a crash
# has no such line, so it is no catch. The cancel faults keep a pending
# last beat of an axis, and its mark, past the first beat of its next set,
# the block and divert faults let a held write at the head stop the queue,
# and the shift faults send the second of two held writes to the wrong
# bank. The drop faults keep the writes that a first beat of their axis
# replaces, so a third write of the solved axis stops the queue.
COEF_LOAD_FAULTS = coef_load_cancel:a16:test=second_set,gap=1,start=275 \
                   coef_load_cancel:a16:test=second_set,gap=2,start=282 \
                   coef_load_cancel:a8:test=second_set,gap=1,start=307 \
                   coef_load_cancel_f:f16:test=second_set,gap=2,start=282 \
                   coef_load_block:a16:test=held_last,offset=0 \
                   coef_load_block:a8:test=held_first \
                   coef_load_block_f:f16:test=held_first \
                   coef_load_shift:a16:test=held_last,offset=0,pair=1 \
                   coef_load_shift:a8:test=held_last,offset=0,pair=1 \
                   coef_load_shift_f:f16:test=held_last,offset=0,pair=1 \
                   coef_load_divert:a16:test=held_last,offset=0 \
                   coef_load_divert:a8:test=held_first \
                   coef_load_divert_f:f16:test=held_last,offset=0 \
                   coef_load_drop:a16:test=held_short_sets \
                   coef_load_drop:a8:test=held_short_sets \
                   coef_load_drop_f:f16:test=held_short_sets

fault_name   = $(word 1,$(subst :, ,$(1)))
fault_config = $(word 2,$(subst :, ,$(1)))
fault_run    = $(word 3,$(subst :, ,$(1)))
fault_dir    = $(COEF_LOAD_DIR)/faults/$(call fault_name,$(1))_$(call fault_config,$(1))_$(subst /,_,$(call fault_run,$(1)))

# Copy of the RTL folder for a configuration, and its file list
fault_source = $(if $(filter f16,$(call fault_config,$(1))),$(F_SRC)/rtl,rtl)
fault_files  = $(if $(filter f16,$(call fault_config,$(1))),$(call F_EXTRA_RTL,$(call fault_dir,$(1))/copy/rtl),$(addprefix $(call fault_dir,$(1))/copy/,$(RTL_FILES)))
fault_top    = $(if $(filter a8,$(call fault_config,$(1))),$(COEF_LOAD_TOP_8),$(COEF_LOAD_TOP_16))
fault_args   = $(if $(filter f16,$(call fault_config,$(1))),$(COEF_LOAD_ARGS_F),$(COEF_LOAD_ARGS_A))

coef-load-faults: $(F_SRC)/done $(KIT_MODELS) $(RTL_FILES) $(COEF_LOAD_BENCH)
	@rm -f $(COEF_LOAD_DIR)/faults.txt
	@mkdir -p $(COEF_LOAD_DIR)
	$(foreach fault,$(COEF_LOAD_FAULTS),\
	    rm -rf $(call fault_dir,$(fault))$(newline)\
	    mkdir -p $(call fault_dir,$(fault))/copy$(newline)\
	    cp -r $(call fault_source,$(fault)) $(call fault_dir,$(fault))/copy/$(newline)\
	    patch -d $(call fault_dir,$(fault))/copy -p1 -s --no-backup-if-mismatch \
	        < tests/faults/$(call fault_name,$(fault)).patch$(newline)\
	    $(call coef_load_runs,$(call fault_files,$(fault)),$(call fault_top,$(fault)),$(call fault_run,$(fault)),$(call fault_args,$(fault)),$(call fault_dir,$(fault))/runs,$(call fault_config,$(fault)))$(newline)\
	    @if grep -q 'BENCH FAIL' $(call fault_dir,$(fault))/runs/$(subst /,_,$(call fault_run,$(fault))).log; then \
	        echo "caught $(fault): $$(grep -m 1 'BENCH FAIL' $(call fault_dir,$(fault))/runs/$(subst /,_,$(call fault_run,$(fault))).log)"; \
	    else echo "missed $(fault)"; fi | tee -a $(COEF_LOAD_DIR)/faults.txt$(newline))
	@echo "coef-load-faults: $$(grep -c '^caught' $(COEF_LOAD_DIR)/faults.txt) caught, $$(grep -c '^missed' $(COEF_LOAD_DIR)/faults.txt) missed" \
	    | tee -a $(COEF_LOAD_DIR)/faults.txt
	@grep -qx "coef-load-faults: $(words $(COEF_LOAD_FAULTS)) caught, 0 missed" $(COEF_LOAD_DIR)/faults.txt

# ------------------------------------------------------------------------------
# Proof
# ------------------------------------------------------------------------------

COEF_PROOF       = checks/coef_load_proof.sby
COEF_PROOF_SV    = checks/coef_load_env.sv checks/coef_load_invariants.sv
COEF_PROOF_DIR   = $(COEF_LOAD_DIR)/proof
COEF_PROOF_DEPTH = $(shell sed -n 's/^prove: *depth //p' $(COEF_PROOF))
COEF_PROOF_FILES = mpc_pkg.sv mpc_seq.sv mpc_coef_load.sv

# RTL folders of the two loaders
COEF_PROOF_A = rtl
COEF_PROOF_F = $(F_SRC)/rtl

# The front end reads no implication in a concurrent assertion, so the proof
# reads copies with A |-> B written as !(A) || (B), which is the same
# property for a Boolean A. A copy that keeps an implication or lacks
# a_busy_head_held stops the target. The sby file reads the copies from
# $(COEF_PROOF_DIR).
define coef_proof_copy
	@mkdir -p $(COEF_PROOF_DIR)/$(1)
	for file in $(COEF_PROOF_FILES); do \
	    sed 's/^\( *\)\(.*[^ ]\) |-> \(.*\)$$/\1!(\2) || (\3)/' $(2)/$$file > $(COEF_PROOF_DIR)/$(1)/$$file || exit 1; done
	@! grep -n -e '|->' $(addprefix $(COEF_PROOF_DIR)/$(1)/,$(COEF_PROOF_FILES))
	@grep -q '^ *a_busy_head_held: assert property' $(COEF_PROOF_DIR)/$(1)/mpc_coef_load.sv
endef

# Loader $(1) passes when its proof, its cover and the sequencer's check at
# each lane count of $(2) all end in PASS, and the proof's model holds
# a_busy_head_held. A task that errs, times out or leaves no status fails.
define coef_proof_result
	@run=$(COEF_PROOF_DIR)/run_$(1); model=$$run/model/design_smt2.smt2; \
	status() { cut -d ' ' -f 1 $(COEF_PROOF_DIR)/run_$$1/status 2>/dev/null | grep . || echo none; }; \
	asserts=$$(grep -c '^; yosys-smt2-assert ' $$model 2>/dev/null); \
	step=$$(grep -o 'reached cover statement .* step [0-9]*' $${run}_cover/logfile.txt 2>/dev/null | grep -o '[0-9]*$$'); \
	tasks="proof $$(status $(1)), cover $$(status $(1)_cover)"; \
	for lanes in $(2); do tasks="$$tasks, sequencer at $$lanes lanes $$(status $(1)_seq$$lanes)"; done; \
	if test -z "$$(echo "$$tasks" | tr ',' '\n' | grep -v ' PASS$$')" && grep -q '^; yosys-smt2-assert [0-9]* a_busy_head_held$$' $$model; then \
	    echo "$(1) PASS: $$asserts assertions of the loader proved at depth $(COEF_PROOF_DEPTH) with a_busy_head_held," \
	        "cover reached in step $$step, environment kept by the sequencer at $$(echo $(2) | sed "s/ / and /g") lanes"; \
	else \
	    echo "$(1) FAIL: $$tasks, $${asserts:-0} assertions in the loader's model"; \
	fi >> $(COEF_LOAD_DIR)/proof.txt
endef

coef-load-proof: $(F_SRC)/done $(addprefix $(COEF_PROOF_A)/,$(COEF_PROOF_FILES)) $(COEF_PROOF) $(COEF_PROOF_SV)
	rm -rf $(COEF_PROOF_DIR) $(COEF_LOAD_DIR)/proof.txt
	$(call coef_proof_copy,base,$(COEF_PROOF_A))
	$(call coef_proof_copy,f,$(COEF_PROOF_F))
	timeout 600 sby -f -j 4 --prefix $(COEF_PROOF_DIR)/run $(COEF_PROOF) \
	    base base_cover base_seq16 base_seq8 f f_cover f_seq16 > $(COEF_PROOF_DIR)/sby.log 2>&1 || true
	$(call coef_proof_result,base,16 8)
	$(call coef_proof_result,f,16)
	@cat $(COEF_LOAD_DIR)/proof.txt
	@test "$$(grep -c '^[a-z]* PASS: ' $(COEF_LOAD_DIR)/proof.txt)" = 2
