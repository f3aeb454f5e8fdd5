# ==============================================================================
# config.mk - layout settings for darbuka
# ==============================================================================

export DESIGN_NAME     = darbuka
export DESIGN_NICKNAME = darbuka
export PLATFORM        = ihp-sg13g2

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

# The standard cells keep the platform's views, which sign-off reads too. The
# kit's technology LEF names its via rules differently, so a DEF made with it
# cannot be read against the platform's.
KIT        = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_SIZES = 256x64 256x48 256x32
SRAM_VIEW  = $(foreach size,$(SRAM_SIZES),$(KIT)/$(1)/RM_IHPSG13_1P_$(size)_c2_bm_bist$(2))

export ADDITIONAL_LEFS = $(call SRAM_VIEW,lef,.lef)
export ADDITIONAL_GDS  = $(call SRAM_VIEW,gds,.gds)

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(call SRAM_VIEW,lib,_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(call SRAM_VIEW,lib,_fast_1p32V_m55C.lib)
export LIB_FILES      = $(SLOW_LIB_FILES)

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

export SDC_FILE = $(DESIGN_DIR)/../constraints/darbuka_func.sdc

# scan_en stays free in the layout, so that shift paths get hold repair.
export DARBUKA_SCAN_FREE = 1

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# DIE_AREA and CORE_AREA come from the frozen outline, written at RTL freeze.
include $(OUTLINE_FILE)

export MAKE_TRACKS         = $(DESIGN_DIR)/tracks.tcl
export FASTROUTE_TCL       = $(DESIGN_DIR)/fastroute.tcl
export PRE_FLOORPLAN_TCL   = $(DESIGN_DIR)/pre_floorplan.tcl
export POST_FLOORPLAN_TCL  = $(DESIGN_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(DESIGN_DIR)/macro_place.tcl
export POST_MACRO_PLACE_TCL = $(DESIGN_DIR)/post_macro_place.tcl
# The macro placer's soft halo matches the rows cut around the macros.
export MACRO_PLACE_HALO    = 2 2.5
export TAPCELL_TCL         = $(DESIGN_DIR)/tapcell.tcl
export PDN_TCL             = $(DESIGN_DIR)/pdn.tcl

export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Synchronizer flops stay out of the scan chains.
export SCAN_EXCLUDE = \.(meta_q|sync_q)(\[|\$$|$$)

export REMOVE_ABC_BUFFERS = 0

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

export PLACE_DENSITY          = 0.60
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(DESIGN_DIR)/channel_mouths.tcl
export POST_GLOBAL_PLACE_TCL  = $(DESIGN_DIR)/scan_stitch.tcl
export TNS_END_PERCENT        = 100

# ------------------------------------------------------------------------------
# Later stages
# ------------------------------------------------------------------------------

# Clock tree, routing and finishing have their own file, so that a change
# there does not start the floorplan again.
include $(dir $(DESIGN_CONFIG))route.mk
