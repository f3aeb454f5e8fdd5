# ==============================================================================
# f_spare_reach.mk - spare reach of a truncating revision F
# ==============================================================================

.PHONY: f-spare-reach

# ------------------------------------------------------------------------------
# Truncating revision F
# ------------------------------------------------------------------------------

# Should the rounding be refused after F's base layers are committed, F goes
# back to revision B's truncation on its spare cells. Its sources are F's
# without the rounding RTL patch, which no other patch of F touches.
F_ROUNDING_PATCH = eco/round/rtl.patch
F_SPARES         = $(F_SPARE_DIR)/spares.txt
F_REACH          = 40

# Synthesis maps onto the types of F's own plan, which F's flow files lay
# over the shared one.
F_SPARE_PLAN  = $(firstword $(filter flow/f/spare_plan.tcl,$(F_FLOW)) flow/spare_plan.tcl)
F_SPARE_CELLS = $(sort $(shell awk '/^set [a-z]+_island \{/ { inside = 1; next } /^\}/ { inside = 0 } \
                    inside && $$1 ~ /^sg13g2_/ { print $$1 }' $(F_SPARE_PLAN)))

# F's final database holds spare flops that the new netlist lacks, so the
# patch is made on the spare cells as revision E's is. Only the patch script
# is built.
ECO_PATCHES_ftrunc      = $(filter-out $(F_ROUNDING_PATCH),$(F_PATCHES))
ECO_REGISTERS_ftrunc    = $(ECO_REGISTERS_c)
ECO_START_ftrunc        = $(F_FINAL)/darbuka.odb
ECO_START_SDC_ftrunc    = $(F_SRC)/$(LAYOUT_RESULTS)/6_final.sdc
ECO_SYNTH_FLAGS_ftrunc  = SPARE_CELLS='$(F_SPARE_CELLS)'
ECO_PATCH_INPUTS_ftrunc = $(F_SPARES)
ECO_PATCH_FLAGS_ftrunc  = --spares $(F_SPARES) --region '$(NARROWING_REGISTERS)' --reach $(F_REACH)

$(eval $(call eco_revision,ftrunc))

F_TRUNC = $(ECO_DIR)/ftrunc

# F's final database and spare list come from f-layout, which this file
# never starts.
$(F_TRUNC)/start/inputs.stamp: $(F_FINAL)/done $(F_SPARES)

# F's constraints and flow files over the copy, so that synthesis maps at
# F's period
$(F_TRUNC)/src/overlay: $(F_TRUNC)/src/done
	$(if $(F_FLOW),cp $(F_FLOW) $(F_TRUNC)/src/flow/)
	{ echo 'set ::core_period $(F_PERIOD)'; cat constraints/darbuka_func.sdc; } > $(F_TRUNC)/src/constraints/darbuka_func.sdc
	touch $@

$(F_TRUNC)/netlist.v: $(F_TRUNC)/src/overlay

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

# The truncating RTL must be F's RTL with the rounding patch taken back and
# nothing else changed.
$(F_TRUNC)/sources/narrowing.diff: $(F_TRUNC)/src/overlay $(F_SRC)/done
	@test -n "$(filter $(F_ROUNDING_PATCH),$(F_PATCHES))" || { echo "$(F_ROUNDING_PATCH) is not a patch of revision F"; exit 1; }
	@mkdir -p $(@D)
	patch -R -s -o - $(F_SRC)/rtl/mpc_vrf.sv < $(F_ROUNDING_PATCH) > $(@D)/mpc_vrf.sv
	cmp $(@D)/mpc_vrf.sv $(F_TRUNC)/src/rtl/mpc_vrf.sv
	diff -r -q -x mpc_vrf.sv $(F_SRC)/rtl $(F_TRUNC)/src/rtl
	cmp $(F_SRC)/constraints/darbuka_func.sdc $(F_TRUNC)/src/constraints/darbuka_func.sdc
	diff -u $(F_SRC)/rtl/mpc_vrf.sv $(F_TRUNC)/src/rtl/mpc_vrf.sv > $@.new; test $$? -eq 1
	mv $@.new $@

# ------------------------------------------------------------------------------
# Spare reach
# ------------------------------------------------------------------------------

# Every type that the truncating change needs is found at least twice over
# within reach of the narrowing stage of F (specification, section 11.4).
# The patch step counts the same way on the spare cells that it binds, so a
# short type stops the target there already.
f-spare-reach: $(F_TRUNC)/sources/narrowing.diff $(F_TRUNC)/patch/patch.tcl
	python3 checks/spare_reach.py --patch $(F_TRUNC)/patch/patch.tcl --spares $(F_SPARES) \
	    --places $(F_TRUNC)/start/places.txt --region '$(NARROWING_REGISTERS)' --reach $(F_REACH) \
	    --label "narrowing stage, truncating F"
