# ============================================================================
# config.mk: ORFS synthesis settings for bdec
# ============================================================================

export DESIGN_NAME        = bdec
export DESIGN_NICKNAME    = bdec
export PLATFORM           = ihp-sg13g2

export VERILOG_FILES      = $(sort $(wildcard rtl/*.sv))
export SDC_FILE           = constraints/bdec_func.sdc
export SYNTH_HDL_FRONTEND = slang

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

SRAM_DIR    = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist

export ADDITIONAL_LEFS      = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
export ADDITIONAL_GDS       = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(macro).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS  = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)
export ADDITIONAL_LIBS      = $(ADDITIONAL_SLOW_LIBS)

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

# Synthesis maps against the slow corner, where setup is signed off.
export CORNERS   = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# The speed script gives 10% fewer logic cells than the area script (which
# maps for delay) and still meets the period at placement.
export ABC_AREA               = 0
# The period comes from the design description, which sets the speed grade.
export ABC_CLOCK_PERIOD_IN_PS := $(shell python3 -c 'import json; print(round(1000 * next(c["target_ns"] for c in json.load(open("design.json"))["clocks"] if c["port"] == "clk")))')
ifeq ($(ABC_CLOCK_PERIOD_IN_PS),)
  $(error no target period of clk in design.json)
endif

# Units above about 400 NAND2 equivalents keep their own module, so cells
# carry their unit's name and can be counted by unit after placement.
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 400

# Arrays are mapped to registers, state machines keep their encoding and
# registers with equal next states are not merged, so that every flip-flop
# carries the name of its own RTL register.
export SYNTH_CANONICALIZE_TCL = $(abspath flow/synth_canonicalize.tcl)

# The floorplan stage removes the buffers that ABC adds and repairs afresh.
export REMOVE_ABC_BUFFERS = 1
