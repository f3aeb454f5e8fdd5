# ==============================================================================
# eco.mk - functional ECOs on the routed database
# ==============================================================================

.PHONY: eco-b eco-c eco-b-equiv eco-c-equiv eco-b-scan eco-c-scan eco-b-design eco-c-design \
        eco-b-checks eco-c-checks eco-b-bench eco-c-bench eco-b-readings eco-c-readings \
        eco-b-paths eco-c-paths eco-d-paths eco-e-paths

ECO_DIR      = build/eco
ECO_THREADS ?= 6

# ------------------------------------------------------------------------------
# Revisions
# ------------------------------------------------------------------------------

# Each revision is its patches in order, the registers that they change and
# the database that it starts from. Registers that appear in the new netlist
# are found without a list.
ECO_PATCHES_b   ?= $(sort $(wildcard eco/flag/*.patch))
ECO_REGISTERS_b ?= eco/flag/registers
ECO_START_b     ?= build/flow/final/darbuka.odb
ECO_START_SDC_b ?= build/flow/layout/results/ihp-sg13g2/darbuka/base/6_final.sdc

ECO_PATCHES_c   ?= $(ECO_PATCHES_b) $(sort $(wildcard eco/round/*.patch))
ECO_REGISTERS_c ?= eco/round/registers
ECO_START_c     ?= $(ECO_DIR)/b/final/darbuka.odb
ECO_START_SDC_c ?= $(ECO_DIR)/b/final/darbuka.sdc

ECO_PATCH_FILE_b = $(ECO_DIR)/b/patch/patch.tcl
ECO_PATCH_FILE_c = $(ECO_DIR)/c/patch/patch.tcl
ECO_LAYOUT_b     = eco_layout
ECO_LAYOUT_c     = eco_layout

# Revision D is revision B with islands of spare cells, which the spare
# script places in place of a patch. Its sources are B's.
ECO_PATCHES_d    ?= $(ECO_PATCHES_b)
ECO_REGISTERS_d  ?= $(ECO_REGISTERS_b)
ECO_START_d      ?= $(ECO_DIR)/b/final/darbuka.odb
ECO_START_SDC_d  ?= $(ECO_DIR)/b/final/darbuka.sdc
ECO_PATCH_FILE_d  = flow/spares.tcl
ECO_LAYOUT_d      = eco_layout

# Revision E is ECO 1 on revision D in metal and via layers alone: C's
# sources, synthesized onto the spare types, and every new gate bound to a
# free spare cell of D.
SPARE_CELLS = $(sort $(shell awk '/^set [a-z]+_island \{/ { inside = 1; next } /^\}/ { inside = 0 } \
                  inside && $$1 ~ /^sg13g2_/ { print $$1 }' flow/spare_plan.tcl))
ECO_PATCHES_e       ?= $(ECO_PATCHES_c)
ECO_REGISTERS_e     ?= $(ECO_REGISTERS_c)
ECO_START_e         ?= $(ECO_DIR)/d/final/darbuka.odb
ECO_START_SDC_e     ?= $(ECO_DIR)/d/final/darbuka.sdc
ECO_PATCH_FILE_e     = $(ECO_DIR)/e/patch/patch.tcl
ECO_LAYOUT_e         = eco_metal
ECO_SYNTH_FLAGS_e    = SPARE_CELLS='$(SPARE_CELLS)'
ECO_PATCH_INPUTS_e   = $(ECO_DIR)/d/final/spares.txt
ECO_PATCH_FLAGS_e    = --spares $(ECO_DIR)/d/final/spares.txt --region '$(NARROWING_REGISTERS)' --reach 40

# Registers of the narrowing stage, around which the spare count is taken
NARROWING_REGISTERS = ^u_vrf\.(collect_q|bcast_q|src_q)\[

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------

# The sources that a patched copy needs to synthesize and check itself
ECO_SOURCES = $(sort $(shell git ls-files -- rtl tb model tests constraints design.json Makefile \
                  tools flow checks signoff eco 2>/dev/null) $(wildcard eco/eco.mk))

# Layout settings are read from the flow's own files.
eco_setting = $(shell sed -n 's/^export $(1) *= *//p' flow/config.mk flow/route.mk)

ECO_FILL_CELLS  = $(call eco_setting,FILL_CELLS)
ECO_END_ITER    = $(call eco_setting,DETAILED_ROUTE_END_ITERATION)
ECO_LAYERS      = $(call eco_setting,MIN_ROUTING_LAYER) $(call eco_setting,MAX_ROUTING_LAYER)
ECO_FAST_LIBS   = $(PLATFORM_VIEWS)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                  $(foreach sram,$(SRAMS),$(KIT)/sg13g2_sram/lib/$(sram)_fast_1p32V_m55C.lib)

ECO_FAST_KIT_LIBS = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                  $(foreach sram,$(SRAMS),$(KIT)/sg13g2_sram/lib/$(sram)_fast_1p32V_m55C.lib)

# Slack that new and touched paths are mended to: revision A's worst setup at
# the slow corner and worst hold at the fast corner, mode func, from the
# release run r16. The kit library's corners are mended to zero.
export ECO_SETUP_TARGET = 0.276
export ECO_HOLD_TARGET  = 0.083

# Revision A's leaves near the spine carry at most 6 sinks, so that an ECO's
# flops can take the slots up to the fanout limit of 8 (design review DR-5).
ECO_LEAF_SINKS = 8

# Guards over the targets, from the difference between the ECO's reading of
# its ten worst new or touched paths and sign-off's reading of the same
# layout (run r17)
export ECO_SETUP_GUARD = 0.045
export ECO_HOLD_GUARD  = 0.005

# Extraction of each round, by the hand-off's script in the open tool
export ECO_EXTRACT_EXE     = openroad
export ECO_EXTRACT_THREADS = $(ECO_THREADS)
export ECO_LEF_FILES       = $(LAYOUT_LEFS)

# Rounds of mending after detailed routing
export ECO_ROUTED_ROUNDS = 3

ECO_LAYOUT_FILES = flow/eco.tcl flow/extract_corner.tcl flow/parasitics.tcl flow/fastroute.tcl flow/config.mk flow/route.mk tools/flow.mk
ECO_LAYOUT_FILES_b = $(ECO_LAYOUT_FILES)
ECO_LAYOUT_FILES_c = $(ECO_LAYOUT_FILES)
ECO_LAYOUT_FILES_d = flow/spare_plan.tcl $(ECO_LAYOUT_FILES)
ECO_LAYOUT_FILES_e = flow/eco_metal.tcl $(filter-out flow/eco.tcl,$(ECO_LAYOUT_FILES))

# ------------------------------------------------------------------------------
# Stages of one revision
# ------------------------------------------------------------------------------

# $(1) revision
define eco_revision

ECO_$(1) = $(ECO_DIR)/$(1)
ECO_RESULTS_$(1) = $(ECO_DIR)/$(1)/layout/results/ihp-sg13g2/darbuka/eco_$(1)

# Patched copy of the sources, synthesized by its own make
$$(ECO_$(1))/src/inputs.stamp: FORCE
	$$(call stamp,$$(ECO_SOURCES) $$(ECO_PATCHES_$(1)))

$$(ECO_$(1))/src/done: $$(ECO_$(1))/src/inputs.stamp
	@test -n "$$(strip $$(ECO_PATCHES_$(1)))" || { echo "revision $(1) has no patch"; exit 1; }
	cd $$(ECO_$(1))/src && rm -rf rtl tb model tests constraints design.json Makefile tools flow checks signoff eco
	tar -c $$(ECO_SOURCES) | tar -x -C $$(ECO_$(1))/src
	for file in $$(ECO_PATCHES_$(1)); do \
	    patch -d $$(ECO_$(1))/src -p1 -s --no-backup-if-mismatch < $$$$file || exit 1; done
	touch $$@

$$(ECO_$(1))/netlist.v: $$(ECO_$(1))/src/done FORCE
	$$(MAKE) -C $$(ECO_$(1))/src --no-print-directory synth THREADS=$$(ECO_THREADS) $$(ECO_SYNTH_FLAGS_$(1))
	cmp -s $$(ECO_$(1))/src/$$(NETLIST) $$@ || cp $$(ECO_$(1))/src/$$(NETLIST) $$@

# Netlist, places and clock leaves of the start database
$$(ECO_$(1))/start/inputs.stamp: FORCE
	$$(call stamp,$$(ECO_START_$(1)) flow/eco_start.tcl flow/physical_cells.tcl flow/clock_leaves.tcl tools/flow.mk)

$$(ECO_$(1))/start/done: $$(ECO_$(1))/start/inputs.stamp
	$$(call eco_start,$$(ECO_START_$(1)),$$(@D)/darbuka.v,$$(@D)/places.txt)
	$$(call clock_leaves,$$(ECO_START_$(1)),$$(@D)/clock_leaves.txt,8)
	touch $$@

# Patch script
$$(ECO_$(1))/patch/inputs.stamp: $$(ECO_$(1))/netlist.v $$(ECO_$(1))/start/done FORCE
	$$(call stamp,$$(ECO_$(1))/netlist.v $$(ECO_$(1))/start/inputs.stamp $$(ECO_REGISTERS_$(1)) flow/eco_patch.py $$(ECO_PATCH_INPUTS_$(1)))

$$(ECO_$(1))/patch/patch.tcl: $$(ECO_$(1))/patch/inputs.stamp
	python3 flow/eco_patch.py --netlist $$(ECO_$(1))/netlist.v --start $$(ECO_$(1))/start/darbuka.v \
	    --places $$(ECO_$(1))/start/places.txt --leaves $$(ECO_$(1))/start/clock_leaves.txt \
	    --registers $$(ECO_REGISTERS_$(1)) --liberty $$(word 1,$$(LAYOUT_LIBS)) \
	    $$(addprefix --lef ,$$(wordlist 2,99,$$(LAYOUT_LEFS))) --prefix eco_$(1) --tcl $$@ $$(ECO_PATCH_FLAGS_$(1)) \
	    > $$(@D)/patch.txt || { cat $$(@D)/patch.txt; exit 1; }
	tail -3 $$(@D)/patch.txt

# Placement, routing and timing of the patch, then the stock flow's report
# and GDS merge on the database that it wrote
$$(ECO_$(1))/final/inputs.stamp: $$(ECO_PATCH_FILE_$(1)) FORCE
	$$(call stamp,$$(ECO_PATCH_FILE_$(1)) $$(ECO_START_$(1)) $$(ECO_START_SDC_$(1)) $$(ECO_LAYOUT_FILES_$(1)),ECO_SETUP_TARGET ECO_HOLD_TARGET ECO_SETUP_GUARD ECO_HOLD_GUARD ECO_ROUTED_ROUNDS ECO_EXTRACT_EXE ECO_LEF_FILES)

$$(ECO_$(1))/final/done: $$(ECO_$(1))/final/inputs.stamp
	rm -rf $$(ECO_$(1))/layout
	mkdir -p $$(ECO_RESULTS_$(1))
	$$(call $$(ECO_LAYOUT_$(1)),$$(ECO_START_$(1)),$$(ECO_START_SDC_$(1)),$$(ECO_PATCH_FILE_$(1)),eco_$(1),$$(ECO_RESULTS_$(1))/6_1_fill.odb,$$(ECO_$(1))/layout)
	cp $$(ECO_START_SDC_$(1)) $$(ECO_RESULTS_$(1))/6_1_fill.sdc
	$$(call eco_finish,$$(ECO_$(1))/layout,eco_$(1),$$(ECO_$(1))/netlist.v)
	cp $$(ECO_RESULTS_$(1))/6_final.odb $$(@D)/darbuka.odb
	cp $$(ECO_RESULTS_$(1))/6_final.def $$(@D)/darbuka.def
	cp $$(ECO_RESULTS_$(1))/6_final.gds $$(@D)/darbuka.gds
	cp $$(ECO_RESULTS_$(1))/6_final.v $$(@D)/darbuka.v
	cp $$(ECO_RESULTS_$(1))/6_1_fill.sdc $$(@D)/darbuka.sdc
	cp $$(ECO_RESULTS_$(1))/6_final.spef $$(@D)/darbuka.spef
	cp $$(ECO_$(1))/layout/reports/ihp-sg13g2/darbuka/eco_$(1)/6_corners.rpt $$(@D)/corners.txt
	cp $$(ECO_$(1))/layout/changes.txt $$(ECO_$(1))/layout/setup.rpt $$(ECO_$(1))/layout/hold.rpt \
	    $$(ECO_$(1))/layout/readings.tsv $$(@D)/
	test ! -f $$(ECO_$(1))/layout/spares.txt || cp $$(ECO_$(1))/layout/spares.txt $$(@D)/
	cat $$(wildcard $$(ECO_$(1))/patch/patch.txt) $$(ECO_$(1))/layout/eco.txt > $$(@D)/eco.txt
	tail -8 $$(@D)/eco.txt
	cat $$(@D)/corners.txt
	touch $$@

eco-$(1): $$(ECO_$(1))/final/done

# Equivalence of the final netlist with the patched RTL, scan_en at 0, by the
# patched copy's own check
$$(ECO_$(1))/equiv/inputs.stamp: $$(ECO_$(1))/final/done FORCE
	$$(call stamp,$$(ECO_$(1))/final/darbuka.def $$(ECO_$(1))/src/inputs.stamp)

$$(ECO_$(1))/equiv/done: $$(ECO_$(1))/equiv/inputs.stamp
	rm -f $$(@D)/verdict.txt
	$$(MAKE) -C $$(ECO_$(1))/src --no-print-directory equiv-layout \
	    LAYOUT_DEF=$$(abspath $$(ECO_$(1))/final/darbuka.def) VERIFY_THREADS=$$(ECO_THREADS)
	grep 'Verdict:' $$(ECO_$(1))/src/build/verify/equiv/layout.out > $$(@D)/verdict.txt
	touch $$@

eco-$(1)-equiv: $$(ECO_$(1))/equiv/done

# Scan chains of the final netlist, shifted in simulation
eco-$(1)-scan: $$(ECO_$(1))/final/done
	$$(MAKE) -C $$(ECO_$(1))/src --no-print-directory scan-shift \
	    LAYOUT_DEF=$$(abspath $$(ECO_$(1))/final/darbuka.def) VERIFY_THREADS=$$(ECO_THREADS)

# The design file of the patched sources for sign-off, which reads from the
# project's root. The case data and the specification stay the project's own.
$$(ECO_$(1))/design.json: $$(ECO_$(1))/src/done
	python3 -c 'import json, sys; \
	    root = sys.argv[1]; design = json.load(open(root + "design.json")); \
	    design["files"] = [root + name for name in design["files"]]; \
	    design["bench"]["files"] = [root + name for name in design["bench"]["files"]]; \
	    json.dump(design, open(sys.argv[2], "w"), indent=2)' $$(ECO_$(1))/src/ $$@

eco-$(1)-design: $$(ECO_$(1))/design.json

# The project's own layout checks on the revision's final database:
# floorplan and scan targets with clock-leaf slots and free area, narrowing
# stage slack, clock tree, routing, the patched RTL's reset X check and the
# supply wiring against the start database
eco-$(1)-checks: $$(ECO_$(1))/final/done
	@mkdir -p $$(ECO_$(1))/checks
	$$(call clock_leaves,$$(ECO_$(1))/final/darbuka.odb,$$(ECO_$(1))/checks/clock_leaves.txt,$$(ECO_LEAF_SINKS))
	python3 checks/floorplan_targets.py $$(ECO_$(1))/final/darbuka.def $$(addprefix --lef ,$$(LAYOUT_LEFS)) \
	    --config flow/config.mk --area $$(AREA) --leaves $$(ECO_$(1))/checks/clock_leaves.txt --leaf-sinks $$(ECO_LEAF_SINKS) \
	    | tee $$(ECO_$(1))/checks/targets.txt
	@grep -q '^targets: .* 0 failed$$$$' $$(ECO_$(1))/checks/targets.txt
	$$(call narrowing_slack,$$(ECO_$(1))/final/darbuka.odb,$$(ECO_$(1))/final/darbuka.sdc,$$(ECO_$(1))/final/darbuka.spef,$$(ECO_$(1))/checks/narrowing.txt)
	@awk '/^narrowing stage slack/ { found = 1; print; if ($$$$4 < $$(NARROWING_MIN_$(1))) bad = 1 } END { exit (!found || bad) }' \
	    $$(ECO_$(1))/checks/narrowing.txt
	$$(call clock_tree,$$(ECO_$(1))/final/darbuka.odb,$$(ECO_$(1))/final/darbuka.sdc,$$(ECO_$(1))/final/darbuka.spef,$$(ECO_$(1))/checks/clock_tree.txt)
	@grep -q '^clock tree: [0-9]* passed, 0 failed$$$$' $$(ECO_$(1))/checks/clock_tree.txt
	$$(call route_check,$$(ECO_$(1))/final/darbuka.odb,$$(ECO_$(1))/layout/final_drc.rpt,$$(ECO_$(1))/checks/route.txt)
	@cat $$(ECO_$(1))/checks/route.txt
	@grep -q '^route check: passed$$$$' $$(ECO_$(1))/checks/route.txt
	$$(MAKE) -C $$(ECO_$(1))/src --no-print-directory xcheck
	$$(MAKE) --no-print-directory eco-$(1)-grid

# The ECO's reading of its worst new or touched paths against sign-off's
# reading of the same layout, after a sign-off run of the revision
eco-$(1)-readings: $$(ECO_$(1))/final/done
	@mkdir -p $$(ECO_$(1))/checks
	python3 flow/eco_readings.py $$(ECO_$(1))/final/readings.tsv build/signoff/darbuka_$(1) \
	    > $$(ECO_$(1))/checks/readings.txt
	cat $$(ECO_$(1))/checks/readings.txt

# Sign-off's worst path into each endpoint of the ECO's readings, timed as
# the ECO times, against sign-off path for path
eco-$(1)-paths: $$(ECO_$(1))/final/done
	@mkdir -p $$(ECO_$(1))/paths
	python3 flow/eco_readings.py $$(ECO_$(1))/final/readings.tsv build/signoff/darbuka_$(1) \
	    --write-paths $$(ECO_$(1))/paths/paths.tsv
	$$(call eco_paths,$$(ECO_$(1))/final/darbuka.odb,$$(ECO_$(1))/final/darbuka.sdc,$$(ECO_$(1))/paths)
	python3 flow/eco_readings.py $$(ECO_$(1))/final/readings.tsv build/signoff/darbuka_$(1) \
	    --timed $$(ECO_$(1))/paths/timed.tsv --setup-guard $$(ECO_SETUP_GUARD) --hold-guard $$(ECO_HOLD_GUARD) \
	    > $$(ECO_$(1))/paths/paths.txt; status=$$$$?; cat $$(ECO_$(1))/paths/paths.txt; exit $$$$status

# The revision's bench, from its own sign-off configuration
eco-$(1)-bench: $$(ECO_$(1))/design.json
	signoff run signoff/darbuka_$(1).toml --only lock,design,bench --out build/signoff/bench_$(1)

endef

$(eval $(call eco_revision,b))
$(eval $(call eco_revision,c))
$(eval $(call eco_revision,d))
$(eval $(call eco_revision,e))

# Revision B's start is revision A's final database, which the layout builds.
$(ECO_DIR)/b/start/inputs.stamp: $(if $(filter $(FINAL_DIR)/%,$(ECO_START_b)),$(FINAL))

# The rounding stage of revision C holds positive slack; revision B keeps the
# reserve of netlist freeze for it.
NARROWING_MIN_b = 2.0
NARROWING_MIN_c = 0.0
NARROWING_MIN_d = 2.0
NARROWING_MIN_e = 0.0

# Revision C starts from the final database of revision B.
$(ECO_DIR)/c/start/inputs.stamp: $(if $(filter $(ECO_DIR)/b/%,$(ECO_START_c)),$(ECO_DIR)/b/final/done)

# Revision D starts from the final database of revision B and synthesizes
# B's sources for the final report and the equivalence check.
$(ECO_DIR)/d/final/inputs.stamp: $(ECO_DIR)/b/final/done $(ECO_DIR)/d/netlist.v
$(ECO_DIR)/d/start/inputs.stamp: $(ECO_DIR)/b/final/done

# Guards of revisions D and E, from the agreement that run r18 measured
# between the ECO's readings of its ten worst new or touched paths and
# sign-off's: within 2.8 ps for setup and 0.2 ps for hold
ECO_MEASURED_GUARDS = $(ECO_DIR)/d/final/inputs.stamp $(ECO_DIR)/d/final/done \
                      $(ECO_DIR)/e/final/inputs.stamp $(ECO_DIR)/e/final/done eco-d-paths eco-e-paths
$(ECO_MEASURED_GUARDS): private ECO_SETUP_GUARD = 0.003
$(ECO_MEASURED_GUARDS): private ECO_HOLD_GUARD  = 0.001

# Revision E starts from the final database of revision D and its spares.
$(ECO_DIR)/e/start/inputs.stamp: $(ECO_DIR)/d/final/done

# ------------------------------------------------------------------------------
# Spare plan
# ------------------------------------------------------------------------------

# Each change mapped onto the spare types as a plain ECO, for the count of the
# cells that it needs: ECO 2 against revision A and ECO 1 against revision B,
# as revisions B and C make them. Only their patch scripts are built.
ECO_PATCHES_flagspares      ?= $(ECO_PATCHES_b)
ECO_REGISTERS_flagspares    ?= $(ECO_REGISTERS_b)
ECO_START_flagspares        ?= $(ECO_START_b)
ECO_START_SDC_flagspares    ?= $(ECO_START_SDC_b)
ECO_SYNTH_FLAGS_flagspares   = SPARE_CELLS='$(SPARE_CELLS)'

ECO_PATCHES_roundspares     ?= $(ECO_PATCHES_c)
ECO_REGISTERS_roundspares   ?= $(ECO_REGISTERS_c)
ECO_START_roundspares       ?= $(ECO_START_c)
ECO_START_SDC_roundspares   ?= $(ECO_START_SDC_c)
ECO_SYNTH_FLAGS_roundspares  = SPARE_CELLS='$(SPARE_CELLS)'

$(eval $(call eco_revision,flagspares))
$(eval $(call eco_revision,roundspares))
$(ECO_DIR)/flagspares/start/inputs.stamp: $(if $(filter $(FINAL_DIR)/%,$(ECO_START_flagspares)),$(FINAL))
$(ECO_DIR)/roundspares/start/inputs.stamp: $(ECO_DIR)/b/final/done

# The [frozen] exceptions of revisions B and C: their new flops and the cells
# that each ECO removed, rewritten from the ECO's list of changes
.PHONY: frozen-except
frozen-except: $(ECO_DIR)/b/final/done $(ECO_DIR)/c/final/done
	python3 flow/frozen_except.py signoff/darbuka_b.toml $(ECO_DIR)/b/final/changes.txt
	python3 flow/frozen_except.py signoff/darbuka_c.toml $(ECO_DIR)/c/final/changes.txt

# Registers of the register file, around which its spare count is taken
REGS_REGISTERS = ^u_regs\.[a-z_]+_q(\[[0-9]+\])?\$$_[A-Z0-9_]+_$$

# Every type that a change needs is found at least twice over within the
# reach of its region in revision D (specification, section 11.4).
.PHONY: spare-reach
spare-reach: $(ECO_DIR)/flagspares/patch/patch.tcl $(ECO_DIR)/roundspares/patch/patch.tcl $(ECO_DIR)/d/final/done
	@status=0; \
	python3 checks/spare_reach.py --patch $(ECO_DIR)/roundspares/patch/patch.tcl --spares $(ECO_DIR)/d/final/spares.txt \
	    --places $(ECO_DIR)/roundspares/start/places.txt --region '$(NARROWING_REGISTERS)' --reach 40 \
	    --label "narrowing stage" || status=1; \
	python3 checks/spare_reach.py --patch $(ECO_DIR)/flagspares/patch/patch.tcl --spares $(ECO_DIR)/d/final/spares.txt \
	    --places $(ECO_DIR)/roundspares/start/places.txt --region '$(REGS_REGISTERS)' --reach 80 \
	    --label "register file" || status=1; \
	exit $$status
