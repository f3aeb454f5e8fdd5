# ==============================================================================
# verify.mk - eqcheck and poppy commands of the checks
# ==============================================================================

EQCHECK        ?= eqcheck
POPPY          ?= poppy
VERIFY_THREADS ?= 4
EQUIV_BUDGET_S ?= 3600
SIM_TIMEOUT_S  ?= 1800
RUN_TIMEOUT_S  ?= 60

comma := ,
EQUIV_LIBERTY = $(subst ' ','$(comma) ',$(patsubst %,'%',$(SLOW_LIBS)))

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------

# The flow's synthesis script, run again with its stages kept for the checker.
# $(1) file list, $(2) SDC, $(3) netlist, $(4) stages folder, $(5) log
define equiv_synthesize
	@mkdir -p $(dir $(3)) $(dir $(4))
	rm -rf $(4)
	KEEP_REGISTERS='$(KEEP_REGISTERS)' $(GATESYN) tools/equiv.tcl $(1) $(2) $(3) $(4) $(VERIFY_THREADS) \
	    > $(5) 2>&1 || { tail -20 $(5); exit 1; }
endef

# $(1) sources, $(2) reference, $(3) outputs that the netlist lacks
define equiv_reference
	@mkdir -p $(dir $(2))
	$(GATESYN) ref --top darbuka $(addprefix --lib ,$(SLOW_LIBS)) $(addprefix --remove-port ,$(3)) \
	    --threads $(VERIFY_THREADS) --findings $(2).findings -o $(2) $(1) > $(2).log 2>&1 || { tail -20 $(2).log; exit 1; }
endef

# The checker refuses a path through a symbolic link and inputs in its working
# folder, so it runs in the real folder with the inputs in in/. Only exit 0 is
# a proof: 1 is a difference, 2 no answer, 3 to 5 a refused or failed run.
# $(1) working folder, $(2) job name, $(3) reference in in/, $(4) netlist in in/,
# $(5) held inputs
define equiv_check
	sed -e "s|@REFERENCE@|$(3)|g" -e "s|@NETLIST@|$(4)|" -e "s|@LIBERTY@|$(EQUIV_LIBERTY)|" \
	    -e "s|@CONSTANTS@|$(5)|" -e "s|@THREADS@|$(VERIFY_THREADS)|" -e "s|@BUDGET@|$(EQUIV_BUDGET_S)|" \
	    -e "s|@NAME@|$(2)|g" tools/eqcheck.yaml > $(1)/$(2).yaml
	cd $$(realpath $(1)) && { $(EQCHECK) --config $(2).yaml > $(2).out 2>&1; echo $$? > $(2).exit; }
	@grep 'Verdict:' $(1)/$(2).out || tail -20 $(1)/$(2).out
	@test "$$(cat $(1)/$(2).exit)" = 0 && grep -q 'Verdict: EQUIVALENT (exit 0)' $(1)/$(2).out \
	    || { echo "$(2): not proved, exit $$(cat $(1)/$(2).exit)"; exit 1; }
endef

# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------

# Four states from an unknown start, cells without timing.
# $(1) sources and options, $(2) top, $(3) log
define simulate
	timeout $(SIM_TIMEOUT_S) $(POPPY) sim $(1) --top $(2) -nospecify --timescale 1ns/1ps --seed 1 \
	    --threads $(VERIFY_THREADS) --build-threads $(VERIFY_THREADS) > $(3) 2>&1 || { tail -20 $(3); exit 1; }
endef

# A failed immediate or concurrent assertion takes two lines of the log, the
# mark below and then its time in ps and its scope. poppy also exits 1, while
# a bench that finds nothing wrong itself still ends with BENCH PASS.
SIM_ASSERT_FAIL = [ProcAssertFail]

# First failed assertion in log $(1), on one line, or nothing
define sim_assert_failed
awk -v mark='$(SIM_ASSERT_FAIL)' 'index($$0, mark) { text = $$0; getline; sub(/^ +/, ""); print text " " $$0; exit }' $(1) 2>/dev/null
endef

# The bench's runs one after another, four states from an unknown start, each
# with its exit code beside its log. A run is named by its plusargs without
# the leading + and joined by commas, and its files by that name with _ for /.
# $(1) sources, $(2) top, $(3) runs, $(4) plusargs of every run, $(5) folder
define simulate_runs
	for run in $(3); do \
	    log=$(5)/$$(echo "$$run" | tr / _); \
	    timeout $(RUN_TIMEOUT_S) $(POPPY) sim $(1) $$(echo "+$$run" | sed 's/,/ +/g') $(4) --top $(2) -nospecify \
	        --timescale 1ns/1ps --seed 1 --threads $(VERIFY_THREADS) --build-threads $(VERIFY_THREADS) \
	        > $$log.log 2>&1; echo $$? > $$log.exit; \
	done
endef
