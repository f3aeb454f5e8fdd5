# ==============================================================================
# flow.mk - synthesis and layout tools
# ==============================================================================

GATESYN  ?= gatesyn
LAYPNR   ?= /usr/local/bin/laypnr
THREADS  ?= 8

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# $(1) file list, $(2) SDC, $(3) netlist, $(4) log
define synthesize
	KEEP_REGISTERS='$(KEEP_REGISTERS)' $(GATESYN) tools/synth.tcl $(1) $(2) $(3) > $(4) 2>&1 || { tail -20 $(4); exit 1; }
	grep -E '^(Warning|Error|Note: \[FLOW-04[02]\])' $(4) || true
endef

SYNTH_TOOL_FILES = tools/synth.tcl tools/flow.mk

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

# The stock flow runs on the router with the synthesized netlist in place of
# its own synthesis step. Its goals are given in order and must run one at a
# time, even under a parallel make of the checks.
LAYOUT_FLOW = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
    WORK_HOME=$(abspath $(LAYOUT_DIR)) \
    OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS) \
    SYNTH_NETLIST_FILES=$(abspath $(NETLIST)) \
    OUTLINE_FILE=$(abspath $(OUTLINE))

LAYOUT_RESULTS = $(LAYOUT_DIR)/results/ihp-sg13g2/darbuka/base
LAYOUT_REPORTS = $(LAYOUT_DIR)/reports/ihp-sg13g2/darbuka/base

# $(1) database, $(2) DEF
define write_def
	ODB_FILE=$(1) DEF_FILE=$(2) $(LAYPNR) -exit -threads $(THREADS) flow/write_def.tcl > $(2).log 2>&1 || { tail -20 $(2).log; exit 1; }
endef

# $(1) database, $(2) SDC, $(3) report
define report_timing
	ODB_FILE=$(1) SDC_FILE=$(2) LIB_FILES='$(LAYOUT_LIBS)' RC_FILE=$(PLATFORM_VIEWS)/setRC.tcl \
	    $(LAYPNR) -exit -threads $(THREADS) flow/report_timing.tcl > $(3) 2>&1 || { tail -20 $(3); exit 1; }
endef

# $(1) database, $(2) report, $(3) most sinks on a leaf
define clock_leaves
	ODB_FILE=$(1) REPORT_FILE=$(2) LEAF_SINKS=$(3) \
	    $(LAYPNR) -exit -threads $(THREADS) flow/clock_leaves.tcl > $(2).log 2>&1 || { tail -20 $(2).log; exit 1; }
endef

# $(1) database, $(2) island list, $(3) spare list written, $(4) report
define spare_report
	ODB_FILE=$(1) ISLAND_FILE=$(2) SPARE_FILE=$(3) REPORT_FILE=$(4) \
	    $(LAYPNR) -exit -threads $(THREADS) flow/spare_report.tcl > $(4).log 2>&1 || { tail -20 $(4).log; exit 1; }
endef

LAYOUT_TOOL_FILES = tools/flow.mk

# $(1) database, $(2) SDC, $(3) SPEF, $(4) report
define narrowing_slack
	ODB_FILE=$(1) SDC_FILE=$(2) SPEF_FILE=$(3) LIB_FILES='$(SLOW_LIBS)' \
	    $(LAYPNR) -exit -threads $(THREADS) flow/narrowing_slack.tcl > $(4) 2>&1 || { tail -20 $(4); exit 1; }
endef

# $(1) database, $(2) SDC, $(3) SPEF, $(4) report
define clock_tree
	ODB_FILE=$(1) SDC_FILE=$(2) SPEF_FILE=$(3) REPORT_FILE=$(4) LIB_FILES='$(SLOW_LIBS)' \
	    $(LAYPNR) -exit -threads $(THREADS) checks/clock_tree.tcl > $(4).log 2>&1 || { tail -20 $(4).log; exit 1; }
endef

# $(1) database, $(2) router violation report, $(3) report
define route_check
	ODB_FILE=$(1) DRC_REPORT=$(2) REPORT_FILE=$(3) \
	    $(LAYPNR) -exit -threads $(THREADS) checks/route_check.tcl > $(3).log 2>&1 || { tail -20 $(3).log; exit 1; }
endef

# $(1) database, $(2) folder
define handoff_views
	ODB_FILE=$(1) HANDOFF_DIR=$(2) \
	    $(LAYPNR) -exit -threads $(THREADS) flow/handoff_views.tcl > $(2)/views.log 2>&1 || { tail -20 $(2)/views.log; exit 1; }
endef

# $(1) database, $(2) SPEF, $(3) libraries, $(4) SDC, $(5) log, $(6) outputs as NAME=VALUE
define timing_model
	$(6) ODB_FILE=$(1) SPEF_FILE=$(2) LIB_FILES='$(3)' SDC_FILE=$(4) \
	    $(LAYPNR) -exit -threads $(THREADS) flow/timing_model.tcl > $(5) 2>&1 || { tail -20 $(5); exit 1; }
endef

# ------------------------------------------------------------------------------
# Functional ECOs
# ------------------------------------------------------------------------------

# $(1) database, $(2) netlist, $(3) places
define eco_start
	ODB_FILE=$(1) NETLIST_FILE=$(2) PLACES_FILE=$(3) \
	    $(LAYPNR) -exit -threads $(ECO_THREADS) flow/eco_start.tcl > $(3).log 2>&1 || { tail -20 $(3).log; exit 1; }
endef

# $(1) start database, $(2) its SDC, $(3) patch script, $(4) prefix of new
# names, $(5) database written, $(6) folder of the report and log
define eco_layout
	START_ODB=$(1) START_SDC=$(2) PATCH_FILE=$(3) ECO_PREFIX=$(4) OUTPUT_ODB=$(5) \
	    REPORT_DIR=$(6) REPORT_FILE=$(6)/eco.txt \
	    PLATFORM_DIR=$(PLATFORM_VIEWS) FASTROUTE_TCL=flow/fastroute.tcl RCX_RULES=$(PLATFORM_VIEWS)/IHP_rcx_patterns.rules \
	    SLOW_LIB_FILES='$(LAYOUT_LIBS)' FAST_LIB_FILES='$(ECO_FAST_LIBS)' \
	    SLOW_KIT_LIB_FILES='$(SLOW_LIBS)' FAST_KIT_LIB_FILES='$(ECO_FAST_KIT_LIBS)' FILL_CELLS='$(ECO_FILL_CELLS)' \
	    DETAILED_ROUTE_END_ITERATION=$(ECO_END_ITER) \
	    MIN_ROUTING_LAYER=$(word 1,$(ECO_LAYERS)) MAX_ROUTING_LAYER=$(word 2,$(ECO_LAYERS)) \
	    $(LAYPNR) -exit -threads $(ECO_THREADS) flow/eco.tcl > $(6)/eco.log 2>&1 || { tail -20 $(6)/eco.log; exit 1; }
endef

# Metal-only change on spare cells, with the same arguments. The router
# cures antenna violations with metal bridges alone, since a diode would be
# a new cell.
define eco_metal
	START_ODB=$(1) START_SDC=$(2) PATCH_FILE=$(3) ECO_PREFIX=$(4) OUTPUT_ODB=$(5) \
	    DETAILED_ROUTE_ARGS=-bridge_antennas \
	    REPORT_DIR=$(6) REPORT_FILE=$(6)/eco.txt \
	    PLATFORM_DIR=$(PLATFORM_VIEWS) FASTROUTE_TCL=flow/fastroute.tcl RCX_RULES=$(PLATFORM_VIEWS)/IHP_rcx_patterns.rules \
	    SLOW_LIB_FILES='$(LAYOUT_LIBS)' FAST_LIB_FILES='$(ECO_FAST_LIBS)' \
	    SLOW_KIT_LIB_FILES='$(SLOW_LIBS)' FAST_KIT_LIB_FILES='$(ECO_FAST_KIT_LIBS)' \
	    DETAILED_ROUTE_END_ITERATION=$(ECO_END_ITER) \
	    MIN_ROUTING_LAYER=$(word 1,$(ECO_LAYERS)) MAX_ROUTING_LAYER=$(word 2,$(ECO_LAYERS)) \
	    $(LAYPNR) -exit -threads $(ECO_THREADS) flow/eco_metal.tcl > $(6)/eco.log 2>&1 || { tail -20 $(6)/eco.log; exit 1; }
endef

# The stock flow's final report and GDS merge on the 6_1_fill database of a
# variant of its own. $(1) work folder, $(2) variant, $(3) netlist
define eco_finish
	$(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	    DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(abspath $(1)) FLOW_VARIANT=$(2) \
	    OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(ECO_THREADS) \
	    SYNTH_NETLIST_FILES=$(abspath $(3)) OUTLINE_FILE=$(abspath $(OUTLINE)) \
	    do-6_report do-gds > $(1)/finish.log 2>&1 || { tail -20 $(1)/finish.log; exit 1; }
endef
