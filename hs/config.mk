# ==============================================================
# config.mk  Flow settings of the speed grade bahia_cfar-hs
# ==============================================================

FLOW_DIR     := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(FLOW_DIR)/..)

# --------------------------------------------------------------
# Design
# --------------------------------------------------------------

export DESIGN_NAME     = bahia_cfar
export DESIGN_NICKNAME = bahia_cfar
export PLATFORM        = ihp-sg13g2

# The make file names the sources of the speed grade's patched tree
export SDC_FILE ?= $(PROJECT_ROOT)/hs/constraints/func.sdc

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
export ABC_CLOCK_PERIOD_IN_PS = 7143
export REMOVE_ABC_BUFFERS     = 1

# --------------------------------------------------------------
# Floorplan
# --------------------------------------------------------------

# A's die, from its hand-off LEF. The core comes within 6.72 um of the
# west and east die edges and 15.12 um of the north and south ones,
# against A's 20.16 and 22.68 um, so that each clock pin's root buffer
# stands within 10 um of its pin and every input's buffer within 20 um.
# The macros at the core's ends keep the corridor centred.
export FLOORPLAN_LEF     = $(PROJECT_ROOT)/views/bahia_cfar.lef
export CORE_MARGIN_X     = 6.72
export CORE_MARGIN_Y     = 15.12
export A_CORE_MARGIN_X   = 20.16
export A_CORE_MARGIN_Y   = 22.68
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

export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# --------------------------------------------------------------
# Spares
# --------------------------------------------------------------

export SPARE_PITCH    = 100
export SPARE_AREA_PCT = 2
export SPARE_CELLS    = sg13g2_sdfrbpq_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_and2_1 \
                        sg13g2_or2_1 sg13g2_a21oi_1 sg13g2_mux2_1 sg13g2_inv_1 \
                        sg13g2_tielo sg13g2_tielo

# --------------------------------------------------------------
# Placement and repair
# --------------------------------------------------------------

# Lead of the SRAM clock pins on the registers, as ideal latency in the
# placement repair (the tree stage builds it from whole stages)
export HS_SRAM_LEAD           = 0.6

export PLACE_DENSITY          = 0.60
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SETUP_SLACK_MARGIN     = 0.0
export REPAIR_SEQUENCE        ?= unbuffer,sizeup,swap,buffer,clone

# Clock tree, routing and final stages
include $(FLOW_DIR)/layout.mk
