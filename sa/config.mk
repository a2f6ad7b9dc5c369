# ==============================================================
# config.mk  Flow settings of the compact derivative bahia_cfar-sa
# ==============================================================

FLOW_DIR     := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(FLOW_DIR)/..)

# --------------------------------------------------------------
# Design
# --------------------------------------------------------------

export DESIGN_NAME     = bahia_cfar
export DESIGN_NICKNAME = bahia_cfar
export PLATFORM        = ihp-sg13g2

# The make file names the sources of B's patched tree
export SDC_FILE ?= $(PROJECT_ROOT)/constraints/func.sdc

# --------------------------------------------------------------
# SRAM views
# --------------------------------------------------------------

SRAM_DIR    = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist

export ADDITIONAL_LEFS      = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
export ADDITIONAL_SLOW_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS  = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)
export ADDITIONAL_LIBS      = $(ADDITIONAL_SLOW_LIBS)

# --------------------------------------------------------------
# Corners
# --------------------------------------------------------------

# Synthesis maps at the slow corner, where setup is signed off.
export CORNERS   = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# --------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------

export SYNTH_HDL_FRONTEND     = slang
export SYNTH_SCRIPT           = $(PROJECT_ROOT)/lp/synth.tcl
export SYNTH_GATING_MIN_FLOPS = 8
export ABC_AREA               = 1
export ABC_CLOCK_PERIOD_IN_PS = 8333
export REMOVE_ABC_BUFFERS     = 1

# --------------------------------------------------------------
# Floorplan
# --------------------------------------------------------------

# The chip's slot sets the die: 831 sites by 369 rows. With the low-power
# derivative's margins (6.72 um west and east, 15.12 um north and south)
# the core is 827 sites by 361 rows, 2,778.72 x 1,364.58 um. One more
# row puts the die over 3,900,000 um2.
export DIE_WIDTH         = 2792.16
export DIE_HEIGHT        = 1394.82
export CORE_MARGIN_X     = 6.72
export CORE_MARGIN_Y     = 15.12
export MACRO_HALO_PIN    = 40
export MACRO_HALO_OTHER  = 20
export CORRIDOR_WIDTH    = 300
export PIN_WINDOW_WIDTH  = 300

# --------------------------------------------------------------
# Scan
# --------------------------------------------------------------

export SCAN_CHAINS    = 8
export SCAN_CAP_CHAIN = 7

# --------------------------------------------------------------
# Power grid and routing layers
# --------------------------------------------------------------

# TopMetal1 and TopMetal2 straps stand at most 75.6 um apart, A's pitch,
# with the outer ones 13.6 um inside the core on every side
export PDN_STRAP_PITCH   = 75.6
export PDN_STRAP_INSET   = 13.6

export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# --------------------------------------------------------------
# Spares
# --------------------------------------------------------------

# One group for each 100 um square of the core that has free rows, at
# least 2% of the cell area
export SPARE_PITCH    = 100
export SPARE_AREA_PCT = 2
export SPARE_CELLS    = sg13g2_sdfrbpq_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_and2_1 \
                        sg13g2_or2_1 sg13g2_a21oi_1 sg13g2_mux2_1 sg13g2_inv_1 \
                        sg13g2_tielo sg13g2_tielo

# --------------------------------------------------------------
# Placement and repair
# --------------------------------------------------------------

# The rows between the clipped halos hold about 2.85 mm2, 61% filled at
# the floorplan and about 67% once the tree and repairs are in. The
# target density sits three points above the routed fill.
export PLACE_DENSITY          = 0.70
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SETUP_SLACK_MARGIN     = 0.0
export REPAIR_SEQUENCE        ?= unbuffer,sizeup,swap,buffer,clone

# Clock tree, routing and final stages, the derivative's settings
include $(PROJECT_ROOT)/lp/layout.mk
