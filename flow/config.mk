# ----------------------------------------------------------------------------
# config.mk : ORFS design settings for synthesis
# ----------------------------------------------------------------------------

PROJECT_DIR := $(realpath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# ============================================================================
# Design
# ============================================================================

export DESIGN_NAME        = bromyard_lbt
export PLATFORM           = asap7
export VERILOG_FILES      = $(addprefix $(PROJECT_DIR)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(PROJECT_DIR)/design.json"))["files"]))'))
export SDC_FILE           = $(PROJECT_DIR)/constraints/bromyard_lbt_func.sdc

# ============================================================================
# Libraries
# ============================================================================

# LVT comes first, so synthesis maps flops and clock gates to LVT
export ASAP7_USE_VT       = LVT RVT SLVT
export CORNER             = WC

SRAM_MASTERS              = fakeregfile_128x64 fakeram_256x64 fakeregfile_64x64
export ADDITIONAL_LEFS    = $(foreach m,$(SRAM_MASTERS),$(FLOW_HOME)/platforms/asap7/lef/$(m).lef)
export ADDITIONAL_LIBS    = $(foreach m,$(SRAM_MASTERS),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(m).lib)

# ============================================================================
# Synthesis
# ============================================================================

export SYNTH_HDL_FRONTEND     = slang
export SYNTH_SCRIPT           = $(PROJECT_DIR)/flow/synth.tcl
export SYNTH_ARGS             = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 1000

# The stock adder map (FAx1, HAxp5) builds ripple chains, so adders are left
# to the Kogge-Stone map and ABC.
export ADDER_MAP_FILE     :=

# Smallest register group that gets an inferred clock gate
export CLOCK_GATE_MIN_FLOPS   = 4
