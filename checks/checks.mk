# ==============================================================================
# checks.mk - the project's own checks and the test target
# ==============================================================================

SIGNOFF_CONFIG = signoff/darbuka.toml
# Options of every whole sign-off run by make signoff; the release run is
# make signoff SIGNOFF_FLAGS=--release.
SIGNOFF_FLAGS  =
PLACED_DEF     = $(LAYOUT_RESULTS)/3_place.def
CHECK_DIR      = build/checks

FINAL_DEF      = build/flow/final/darbuka.def
# More options of the floorplan target script, such as a reference layout
TARGETS_FLAGS ?=
LEAVES         = build/flow/final/clock_leaves.txt

.PHONY: test model-test bench early targets targets-final narrowing clock-tree route-check layout-check signoff \
        eco-b-grid eco-c-grid eco-d-grid eco-e-grid

# ------------------------------------------------------------------------------
# Function
# ------------------------------------------------------------------------------

model-test:
	python3 -m pytest -q model

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/bench

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

early: $(PLACE)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out build/signoff/early

targets: $(PLACE)
	@mkdir -p $(CHECK_DIR)
	python3 checks/floorplan_targets.py $(PLACED_DEF) $(addprefix --lef ,$(LAYOUT_LEFS)) \
	    --config flow/config.mk --area $(AREA) $(TARGETS_FLAGS) | tee $(CHECK_DIR)/targets.txt
	@grep -q '^targets: .* 0 failed$$' $(CHECK_DIR)/targets.txt

# The final stage writes the DEF that the later checks read.
$(FINAL_DEF): $(FINAL) ;

targets-final: $(FINAL)
	@mkdir -p $(CHECK_DIR)
	python3 checks/floorplan_targets.py $(FINAL_DEF) $(addprefix --lef ,$(LAYOUT_LEFS)) \
	    --config flow/config.mk --area $(AREA) --leaves $(LEAVES) $(TARGETS_FLAGS) | tee $(CHECK_DIR)/targets_final.txt
	@grep -q '^targets: .* 0 failed$$' $(CHECK_DIR)/targets_final.txt

# The narrowing stage keeps 2.0 ns of routed slow-corner slack for rounding.
narrowing: $(FINAL)
	@mkdir -p $(CHECK_DIR)
	$(call narrowing_slack,$(LAYOUT_RESULTS)/6_final.odb,$(LAYOUT_RESULTS)/6_final.sdc,$(LAYOUT_RESULTS)/6_final.spef,$(CHECK_DIR)/narrowing.txt)
	@awk '/^narrowing stage slack/ { found = 1; print; if ($$4 < 2.0) bad = 1 } END { exit (!found || bad) }' $(CHECK_DIR)/narrowing.txt

# Clock skew, insertion delay and the SRAMs' early clocks, routed, slow corner
clock-tree: $(FINAL)
	@mkdir -p $(CHECK_DIR)
	$(call clock_tree,$(LAYOUT_RESULTS)/6_final.odb,$(LAYOUT_RESULTS)/6_final.sdc,$(LAYOUT_RESULTS)/6_final.spef,$(CHECK_DIR)/clock_tree.txt)
	@cat $(CHECK_DIR)/clock_tree.txt
	@grep -q '^clock tree: [0-9]* passed, 0 failed$$' $(CHECK_DIR)/clock_tree.txt

# Every signal net routed, and no marker left by the detailed router. The
# sign-off routing check, which runs the router's checker afresh and traces
# every wire, takes about 25 minutes here and runs in make signoff.
route-check: $(FINAL)
	@mkdir -p $(CHECK_DIR)
	$(call route_check,$(LAYOUT_RESULTS)/6_final.odb,$(LAYOUT_REPORTS)/5_route_drc.rpt,$(CHECK_DIR)/route.txt)
	@cat $(CHECK_DIR)/route.txt
	@grep -q '^route check: passed$$' $(CHECK_DIR)/route.txt

# Macros legal, supplies connected, and slack in every mode and corner. The
# constraint checks (every endpoint constrained, no constraint that matches
# nothing, exceptions) run in make early on the placed layout, whose endpoints
# and constraint targets the clock tree and routing leave unchanged. On the
# routed layout they take about 16 minutes and run in make signoff.
layout-check: $(FINAL)
	signoff run $(SIGNOFF_CONFIG) --only macros,grid,slack --out build/signoff/layout

# ------------------------------------------------------------------------------
# ECO grid
# ------------------------------------------------------------------------------

# Supply special wiring of each revision against its start database, shape by
# shape, which covers the rails and straps on layers that signals share. The
# targets build nothing, so a missing DEF fails rather than starting an ECO.
GRID_DEF_b      ?= $(ECO_DIR)/b/final/darbuka.def
GRID_START_b    ?= $(FINAL_DEF)
GRID_REPORT_b   ?= $(ECO_DIR)/b/checks/grid.txt

GRID_DEF_c      ?= $(ECO_DIR)/c/final/darbuka.def
GRID_START_c    ?= $(ECO_DIR)/b/final/darbuka.def
GRID_REPORT_c   ?= $(ECO_DIR)/c/checks/grid.txt

GRID_DEF_d      ?= $(ECO_DIR)/d/final/darbuka.def
GRID_START_d    ?= $(ECO_DIR)/b/final/darbuka.def
GRID_REPORT_d   ?= $(ECO_DIR)/d/checks/grid.txt

GRID_DEF_e      ?= $(ECO_DIR)/e/final/darbuka.def
GRID_START_e    ?= $(ECO_DIR)/d/final/darbuka.def
GRID_REPORT_e   ?= $(ECO_DIR)/e/checks/grid.txt

eco-b-grid eco-c-grid eco-d-grid eco-e-grid: eco-%-grid:
	@mkdir -p $(dir $(GRID_REPORT_$*))
	python3 checks/supply_wiring.py $(GRID_DEF_$*) $(GRID_START_$*) 2>&1 | tee $(GRID_REPORT_$*)
	@grep -q '^supply wiring: .* 0 differ$$' $(GRID_REPORT_$*)

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

test: model-test bench bench-event early targets targets-final narrowing clock-tree route-check layout-check equiv-layout \
      scan-shift xcheck eco-b-bench eco-c-bench f-bench f-bench-event f-write-slot f-early f-checks f-equiv f-scan \
      f-extra-bench f-extra-mutants f-gate-enables f-gate-faults f-port-distance coef-load-bench coef-load-faults \
      coef-load-proof
	@echo "test: 30 passed, 0 failed"

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

# The whole sign-off of each revision, followed by the ECO's readings against
# it: revision A, then B on A's database, C on B's, D on B's, E on D's, and
# last the speed grade F on its own layout. The runs go one at a time: one
# used up to 33 GB of the machine with the own checks beside it (runs r28 and
# r29), and two side by side ran out of memory. Under make -j2 the layouts of
# the later revisions and the project's own checks of each layout are made
# beside the running sign-off. Runs outside continuous integration.
SIGNOFF_CORES ?= 9
signoff_run    = signoff run $(1) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

.PHONY: $(foreach revision,a b c d e f,signoff-run-$(revision) signoff-checks-$(revision))

signoff: $(foreach revision,a b c d e f,signoff-run-$(revision) signoff-checks-$(revision))

signoff-run-a: $(FINAL)
	$(call signoff_run,$(SIGNOFF_CONFIG))

signoff-checks-a: targets-final narrowing clock-tree route-check equiv-layout scan-shift xcheck

# $(1) revision, $(2) the revision signed off before it
define signoff_revision
signoff-run-$(1): build/eco/$(1)/final/done build/eco/$(1)/design.json | signoff-run-$(2)
	$$(call signoff_run,signoff/darbuka_$(1).toml)
	@mkdir -p build/eco/$(1)/checks
	python3 flow/eco_readings.py build/eco/$(1)/final/readings.tsv build/signoff/darbuka_$(1) \
	    > build/eco/$(1)/checks/readings.txt
	cat build/eco/$(1)/checks/readings.txt

signoff-checks-$(1): eco-$(1)-checks eco-$(1)-equiv eco-$(1)-scan
endef

$(eval $(call signoff_revision,b,a))
$(eval $(call signoff_revision,c,b))
$(eval $(call signoff_revision,d,c))
$(eval $(call signoff_revision,e,d))

signoff-run-f: $(F_LAYOUT) $(F_DIR)/design.json | signoff-run-e
	$(call signoff_run,signoff/darbuka_f.toml)

signoff-checks-f: f-checks f-equiv f-scan f-gate-enables f-port-distance

# ------------------------------------------------------------------------------
# Instance counts
# ------------------------------------------------------------------------------

# Placed instances of each final layout by class beside its synthesized
# count in the sign-off record: function cells (with the clock tree, repair
# and ECO cells), spare gates and flops, spare tie cells, other tie cells,
# physical cells and macros
.PHONY: instance-counts
instance-counts:
	python3 checks/instance_counts.py darbuka=$(FINAL_DEF) $(foreach revision,b c d e,darbuka_$(revision)=build/eco/$(revision)/final/darbuka.def) \
	    darbuka_f=$(F_FINAL)/darbuka.def $(addprefix --lef ,$(LAYOUT_LEFS)) --record runs/signoff.csv
