# ==============================================================================
# revision_f.mk - revision F, the 180 MHz speed grade
# ==============================================================================

.PHONY: f-src f-synth f-outline f-place f-layout f-design f-bench f-bench-event f-equiv f-scan f-checks f-signoff \
        f-write-slot f-early f-targets f-spare-picture f-power-table f-gate-enables f-port-distance f-gate-slack f-skew

F_DIR     = build/f
F_SRC     = $(F_DIR)/src
F_THREADS ?= 8

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

# Revision F is revision C's sources, the frozen ones with both ECO patches,
# with F's RTL patch on top and F's flow files from flow/f laid over them.
# F's constraints set the core clock's period and read the block's.
F_PATCHES     = $(ECO_PATCHES_c) rtl/f/rtl.patch
F_FLOW        = $(sort $(wildcard flow/f/*))
F_FUNC_SDC    = constraints/darbuka_f_func.sdc
F_SHIFT_SDC   = constraints/darbuka_f_shift.sdc
F_OVERLAY     = $(F_FLOW) $(F_FUNC_SDC) $(F_SHIFT_SDC)

F_PERIOD = $(shell awk '$$1 == "set" && $$2 == "::core_period" { print $$3 }' $(F_FUNC_SDC))

$(F_SRC)/inputs.stamp: FORCE
	$(call stamp,$(ECO_SOURCES) $(F_PATCHES) $(F_OVERLAY),F_PERIOD)

$(F_SRC)/done: $(F_SRC)/inputs.stamp
	@test -n "$(F_PERIOD)" || { echo "no clk period in $(F_FUNC_SDC)"; exit 1; }
	cd $(F_SRC) && rm -rf rtl tb model tests constraints design.json Makefile tools flow checks signoff eco
	tar -c $(ECO_SOURCES) | tar -x -C $(F_SRC)
	for file in $(F_PATCHES); do \
	    patch -d $(F_SRC) -p1 -s --no-backup-if-mismatch < $$file || exit 1; done
	$(if $(F_FLOW),cp $(F_FLOW) $(F_SRC)/flow/)
	for mode in func shift; do \
	    { echo 'set ::core_period $(F_PERIOD)'; cat constraints/darbuka_$$mode.sdc; } > $(F_SRC)/constraints/darbuka_$$mode.sdc; done
	python3 -c 'import json, sys; \
	    design = json.load(open(sys.argv[1])); clock = design["clocks"][0]; \
	    assert clock["port"] == "clk", clock; \
	    clock["period_ns"] = clock["target_ns"] = float(sys.argv[2]); \
	    json.dump(design, open(sys.argv[1], "w"), indent=2)' $(F_SRC)/design.json $(F_PERIOD)
	touch $@

f-src: $(F_SRC)/done

# ------------------------------------------------------------------------------
# Synthesis, outline and layout
# ------------------------------------------------------------------------------

# The SRAM read takes most of the 5.55 ns period, so each bank clock leads its
# read registers by at least its lead with its slew at the macro within
# F_BANK_CLOCK_SLEW (specification, section 12.6). The parameter bank's macro
# is 0.11 ns slower than the others. The tree aims 0.10 ns further ahead of
# each to cover routing, because routing speeds the tree's long wires up more
# than the buffer chains of the bank clocks, and a chain lost up to 0.065 ns
# of its lead between the tree stage and the routed layout.
F_BANK_CLOCK_LEAD     = 0.60
F_PARAM_CLOCK_LEAD    = 0.78
F_SOLUTION_CLOCK_LEAD = 0.60
F_BANK_CLOCK_SLEW     = 0.35
F_SRAM_CLOCK_LEAD     = 0.70
F_PARAM_SRAM_LEAD     = 0.88

# Repair works every path to 0.10 ns, since sign-off's slack at the slow
# corner sits within a few ps of the flow's own. Hold repair works to 0.15 ns,
# because scan paths into gated registers lost up to 0.06 ns between the tree
# stage and sign-off's fast corner in run r27. Power recovery then downsizes
# cells on half of the paths with slack, above the setup margin.
F_SETUP_MARGIN  = 0.10
F_HOLD_MARGIN   = 0.15
F_RECOVER_POWER = 50

# Each signal port's buffer stands within this many um of its pin, so that
# the block drives its own long wires and the chip's driver sees only the
# pin. The clock ports are left to the tree.
F_PORT_REACH = 50

# Each stage runs in the copy by its own make, as revision A's do. The spare
# islands go in after global placement, partial blockages hold placement back
# at the channel mouths, the port buffers stand at their pins, and the edge
# strips keep their whole routing capacity.
F_CLOCK_LEADS = BANK_CLOCK_LEAD=$(F_BANK_CLOCK_LEAD) PARAM_CLOCK_LEAD=$(F_PARAM_CLOCK_LEAD) \
    SOLUTION_CLOCK_LEAD=$(F_SOLUTION_CLOCK_LEAD) BANK_CLOCK_SLEW=$(F_BANK_CLOCK_SLEW)
F_MAKE = $(MAKE) -C $(F_SRC) --no-print-directory THREADS=$(F_THREADS) VERIFY_THREADS=$(F_THREADS) \
    SRAM_CLOCK_LEAD=$(F_SRAM_CLOCK_LEAD) PARAM_SRAM_CLOCK_LEAD=$(F_PARAM_SRAM_LEAD) \
    SETUP_SLACK_MARGIN=$(F_SETUP_MARGIN) HOLD_SLACK_MARGIN=$(F_HOLD_MARGIN) TREE_RECOVER_POWER=$(F_RECOVER_POWER) SPARE_ISLANDS=1 CHANNEL_MOUTH_BLOCKAGES=1 EDGE_STRIP_CAPACITY=1 \
    PORT_BUFFER_REACH=$(F_PORT_REACH) $(F_CLOCK_LEADS)

f-synth: $(F_SRC)/done
	$(F_MAKE) synth
	cat $(F_SRC)/build/flow/synth/area.txt

# The outline of revision F keeps the block's north edge, so its core keeps
# the block's width and takes the height that 56% utilization needs. Only
# F's RTL freeze may write it.
f-outline: f-synth
	@mkdir -p flow/f
	python3 flow/floorplan.py $(F_SRC)/build/flow/synth/area.txt --keep-width flow/outline.mk \
	    --output flow/f/outline.mk

f-place: $(F_SRC)/done
	$(F_MAKE) place

# F's layout holds the spare islands of the specification's section 11.4,
# placed ahead of the clock tree, so that every spare flop is clocked and in
# a chain. Their report lists each spare at its final place.
F_LAYOUT    = $(F_DIR)/layout.done
F_FINAL     = $(F_SRC)/$(FINAL_DIR)
F_SPARE_DIR = $(F_DIR)/spares

$(F_LAYOUT): $(F_SRC)/done FORCE
	$(F_MAKE) layout
	@mkdir -p $(F_SPARE_DIR)
	$(call spare_report,$(F_FINAL)/darbuka.odb,$(F_SRC)/$(LAYOUT_REPORTS)/spare_islands.txt,$(F_SPARE_DIR)/spares.txt,$(F_SPARE_DIR)/report.txt)
	cat $(F_SPARE_DIR)/report.txt
	touch $@

f-layout: $(F_LAYOUT)

# ------------------------------------------------------------------------------
# Function
# ------------------------------------------------------------------------------

# The design file of the copy for sign-off, which reads from the project's
# root. Case data and the specification stay the project's own, and the
# flow's constraints are F's.
$(F_DIR)/design.json: $(F_SRC)/done
	python3 -c 'import json, sys; \
	    root = sys.argv[1]; design = json.load(open(root + "design.json")); \
	    design["files"] = [root + name for name in design["files"]]; \
	    design["bench"]["files"] = [root + name for name in design["bench"]["files"]]; \
	    design["flow"]["sdc"] = [sys.argv[3]]; \
	    json.dump(design, open(sys.argv[2], "w"), indent=2)' $(F_SRC)/ $@ $(F_FUNC_SDC)

f-design: $(F_DIR)/design.json

f-bench: $(F_DIR)/design.json
	signoff run signoff/darbuka_f.toml --only lock,design,bench --out build/signoff/bench_f

f-bench-event: $(F_SRC)/done
	$(F_MAKE) bench-event

# ------------------------------------------------------------------------------
# Checks of the layout
# ------------------------------------------------------------------------------

F_CHECK_DIR  = $(F_DIR)/checks
F_LAYOUT_DEF = LAYOUT_DEF=$(abspath $(F_FINAL)/darbuka.def)

f-equiv: $(F_LAYOUT)
	$(F_MAKE) equiv-layout $(F_LAYOUT_DEF)

# After f-equiv, whose make writes the same layout netlist in the copy
f-scan: $(F_LAYOUT) | f-equiv
	$(F_MAKE) scan-shift $(F_LAYOUT_DEF)

# Floorplan targets at F's outline with the block's north edge, the clock
# tree with F's bank clock lead, routing and the reset check. F's clock leaf
# report marks the leaves behind a clock gate, whose free slots do not count.
F_TARGETS_FLAGS = --north-reference $(abspath $(FINAL_DEF))

f-early: $(F_LAYOUT) $(F_DIR)/design.json
	signoff run signoff/darbuka_f.toml --early $(F_SRC)/$(PLACED_DEF) --out build/signoff/early_f

f-targets: $(F_LAYOUT) $(FINAL)
	$(F_MAKE) targets TARGETS_FLAGS='$(F_TARGETS_FLAGS)'

f-checks: $(F_LAYOUT) $(FINAL)
	@mkdir -p $(F_CHECK_DIR)
	python3 checks/floorplan_targets.py $(F_FINAL)/darbuka.def $(addprefix --lef ,$(LAYOUT_LEFS)) \
	    --config $(F_SRC)/flow/config.mk --area $(F_SRC)/$(AREA) --leaves $(F_FINAL)/clock_leaves.txt --leaf-clocks \
	    $(F_TARGETS_FLAGS) | tee $(F_CHECK_DIR)/targets.txt
	@grep -q '^targets: .* 0 failed$$' $(F_CHECK_DIR)/targets.txt
	$(F_CLOCK_LEADS) $(call clock_tree,$(F_FINAL)/darbuka.odb,$(F_SRC)/$(LAYOUT_RESULTS)/6_final.sdc,$(F_SRC)/$(LAYOUT_RESULTS)/6_final.spef,$(F_CHECK_DIR)/clock_tree.txt)
	@cat $(F_CHECK_DIR)/clock_tree.txt
	@grep -q '^clock tree: [0-9]* passed, 0 failed$$' $(F_CHECK_DIR)/clock_tree.txt
	$(call route_check,$(F_FINAL)/darbuka.odb,$(F_SRC)/$(LAYOUT_REPORTS)/5_route_drc.rpt,$(F_CHECK_DIR)/route.txt)
	@cat $(F_CHECK_DIR)/route.txt
	@grep -q '^route check: passed$$' $(F_CHECK_DIR)/route.txt
	$(F_MAKE) xcheck

# Cells on each signal port's net within F_PORT_REACH of its pin. PORT_DEF
# measures another revision's final DEF, with PORT_LAYOUT empty, so that F's
# layout is not started and a missing DEF fails.
PORT_DEF    ?= $(F_FINAL)/darbuka.def
PORT_LAYOUT ?= $(F_LAYOUT)
PORT_REPORT ?= $(F_CHECK_DIR)/port_distance.txt

f-port-distance: $(PORT_LAYOUT)
	@mkdir -p $(dir $(PORT_REPORT))
	python3 checks/port_distance.py $(PORT_DEF) $(addprefix --lef ,$(LAYOUT_LEFS)) --skip clk --skip pclk \
	    --limit $(F_PORT_REACH) | tee $(PORT_REPORT)
	@grep -q '^port distance: .* passed$$' $(PORT_REPORT)

# The earliest and latest clk registers of F's layout, each with its branch
# of the tree, timed as the clock tree check times them
f-skew: $(F_LAYOUT)
	@mkdir -p $(F_CHECK_DIR)
	$(call clock_skew,$(F_FINAL)/darbuka.odb,$(F_SRC)/$(LAYOUT_RESULTS)/6_final.sdc,$(F_SRC)/$(LAYOUT_RESULTS)/6_final.spef,$(F_CHECK_DIR)/clock_skew.txt)
	@cat $(F_CHECK_DIR)/clock_skew.txt

f-signoff: $(F_LAYOUT) $(F_DIR)/design.json
	$(call signoff_run,signoff/darbuka_f.toml)

# Power by unit and class from sign-off's instance power of F's layout, read
# with the DEF that the same run exported. The run is a whole sign-off or one
# of --only power.
F_SIGNOFF_RUN ?= $(SIGNOFF_OUT_f)

f-power-table:
	@test -f $(F_SIGNOFF_RUN)/power/instances.tsv || { echo "no power report in $(F_SIGNOFF_RUN)"; exit 1; }
	@mkdir -p $(F_DIR)/power
	python3 checks/power_table.py $(F_SIGNOFF_RUN)/power/instances.tsv $(F_SIGNOFF_RUN)/layout/final.def \
	    --lef $(LAYOUT_LEFS) --groups 40 --output $(F_DIR)/power/table.txt

# Enable slack of every clock gate, setup at the slow corner and hold at the
# fast one, and each gate group's place in the tree, from sign-off's timing
# of mode func and the DEF of the same run
F_TIMING_RUN ?= $(F_SIGNOFF_RUN)

f-gate-slack:
	@mkdir -p $(F_DIR)/power
	python3 checks/gate_slack.py $(F_TIMING_RUN) --mode func --def $(F_TIMING_RUN)/layout/final.def --lef $(LAYOUT_LEFS) \
	    --output $(F_DIR)/power/gate_slack.txt

# Spare cells drawn over F's units
f-spare-picture: $(F_LAYOUT)
	$(PYTHON_EXE) flow/floorplan_picture.py $(F_FINAL)/darbuka.def $(addprefix --lef ,$(LAYOUT_LEFS)) \
	    --spares spare_ --output doc/images/revision_f.png

# ------------------------------------------------------------------------------
# Clock gate enables
# ------------------------------------------------------------------------------

# No clock gate may take its enable from an input port through logic alone.
# The check reads F's synthesized and final netlists, which f-layout writes
# and this target reads after f-layout, so a missing one fails. It must fail on a
# netlist whose gate is enabled from a port through an AND gate.
F_GATE_SYNTH ?= $(F_SRC)/$(NETLIST)
F_GATE_FINAL ?= $(F_SRC)/$(LAYOUT_RESULTS)/6_final.v
F_GATE_CASE   = tests/cases/gate_enables/port_enable.v
F_GATE_DIR    = $(F_CHECK_DIR)/gate_enables
gate_enables  = python3 checks/gate_enables.py $(1) $(addprefix --liberty ,$(SLOW_LIBS)) --registers > $(2)

f-gate-enables: $(F_LAYOUT) $(F_GATE_CASE) checks/gate_enables.py
	@mkdir -p $(F_GATE_DIR)
	@$(call gate_enables,$(F_GATE_CASE),$(F_GATE_DIR)/port_enable.txt); status=$$?; \
	    grep -qx 'gate enables: 2 gates, 1 passed, 1 failed' $(F_GATE_DIR)/port_enable.txt \
	    && grep -qx '    reaches input ports en' $(F_GATE_DIR)/port_enable.txt && test $$status -eq 1 \
	    || { cat $(F_GATE_DIR)/port_enable.txt; echo "f-gate-enables: the gate enabled from a port did not fail"; exit 1; }
	@echo "f-gate-enables: the gate enabled from a port failed, as it must"
	$(call gate_enables,$(F_GATE_SYNTH),$(F_GATE_DIR)/synth.txt) || { cat $(F_GATE_DIR)/synth.txt; exit 1; }
	@tail -1 $(F_GATE_DIR)/synth.txt
	$(call gate_enables,$(F_GATE_FINAL),$(F_GATE_DIR)/final.txt) || { cat $(F_GATE_DIR)/final.txt; exit 1; }
	@tail -1 $(F_GATE_DIR)/final.txt

# ------------------------------------------------------------------------------
# Write slot
# ------------------------------------------------------------------------------

# A register between the sequencer's write slot and a bank must be matched by
# an earlier slot. The lane's assertion that a bank write never meets a read
# must fire in bench run coef on a copy whose loader delays every bank write
# by one cycle.
F_FAULT_DIR   = $(F_DIR)/late_bank_write
F_FAULT_RUN   = cases=tests/cases/round,test=coef
F_FAULT_PATCH = tests/faults/late_bank_write.patch

f-write-slot: $(F_SRC)/done $(F_FAULT_PATCH)
	rm -rf $(F_FAULT_DIR)
	mkdir -p $(F_FAULT_DIR)
	tar -c -C $(F_SRC) --exclude=./build --exclude=./done --exclude=./inputs.stamp . | tar -x -C $(F_FAULT_DIR)
	patch -d $(F_FAULT_DIR) -p1 -s --no-backup-if-mismatch < $(F_FAULT_PATCH)
	-$(MAKE) -C $(F_FAULT_DIR) --no-print-directory bench-event BENCH_RUNS='$(F_FAULT_RUN)' VERIFY_THREADS=4
	@grep -qx 'bench-event: 0 passed, 1 failed' $(F_FAULT_DIR)/build/verify/bench_event/runs.txt \
	    || { echo "f-write-slot: the delayed write passed bench run coef"; exit 1; }
	@grep -m 1 'a_read_write_apart' $(F_FAULT_DIR)/build/verify/bench_event/*.log \
	    || { echo "f-write-slot: the lane's write slot assertion did not fire"; exit 1; }
	@echo "f-write-slot: passed, the lane's assertion fired on the delayed write"
