# ==============================================================================
# power.mk - poppy and laypnr commands of the power estimate
# ==============================================================================

POWER_THREADS ?= 3

# A bench with a C++ harness of its own, built by poppy in Verilator's way
# with SAIF tracing. Verilator 5.046 itself stops on the bench under another
# top (Internal Error, V3Localize.cpp:210).
# $(1) sources and options, $(2) top, $(3) harness, $(4) build folder, $(5) log
define saif_bench
	$(POPPY) verilate --cc --exe --build -j $(POWER_THREADS) --timing --trace-saif --trace-underscore \
	    -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --top-module $(2) --Mdir $(4) $(1) $(abspath $(3)) \
	    > $(5) 2>&1 || { tail -20 $(5); exit 1; }
endef

# Power of a stage on the workload's activity.
# $(1) settings as NAME=VALUE, $(2) folder of the report and log
define power_estimate
	$(1) WORK_DIR=$(2) $(LAYPNR) -exit -threads $(POWER_THREADS) flow/f_power.tcl > $(2)/power.log 2>&1 \
	    || { tail -20 $(2)/power.log; exit 1; }
endef
