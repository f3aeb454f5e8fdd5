# ==============================================================================
# timing.mk - laypnr timing commands of checks and reports
# ==============================================================================

ECO_PATHS_THREADS ?= 4

# Given start and end pairs, timed as the ECO times its rounds.
# $(1) database, $(2) SDC, $(3) folder with the pairs in paths.tsv
define eco_paths
	ODB_FILE=$(1) SDC_FILE=$(2) PATHS_FILE=$(3)/paths.tsv TIMED_FILE=$(3)/timed.tsv REPORT_DIR=$(3) \
	    RCX_RULES=$(PLATFORM_VIEWS)/IHP_rcx_patterns.rules ECO_EXTRACT_THREADS=$(ECO_PATHS_THREADS) \
	    SLOW_LIB_FILES='$(LAYOUT_LIBS)' FAST_LIB_FILES='$(ECO_FAST_LIBS)' \
	    $(LAYPNR) -exit -threads $(ECO_PATHS_THREADS) flow/eco_paths.tcl > $(3)/paths.log 2>&1 || { tail -20 $(3)/paths.log; exit 1; }
endef

# Earliest and latest registers of the core clock with their tree branches.
# $(1) database, $(2) SDC, $(3) SPEF, $(4) report
define clock_skew
	ODB_FILE=$(1) SDC_FILE=$(2) SPEF_FILE=$(3) REPORT_FILE=$(4) LIB_FILES='$(SLOW_LIBS)' \
	    $(LAYPNR) -exit -threads $(THREADS) checks/clock_skew.tcl > $(4).log 2>&1 || { tail -20 $(4).log; exit 1; }
endef
