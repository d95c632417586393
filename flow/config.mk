# Doline-JD synthesis settings

# Design
FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR := $(patsubst %/,%,$(dir $(FLOW_DIR)))
DESIGN_JSON ?= $(PROJECT_DIR)/design.json

export DESIGN_NAME = doline_jd
export PLATFORM = ihp-sg13g2
export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/,$(shell jq -r '.files[]' $(DESIGN_JSON)))
export SDC_FILE = $(FLOW_DIR)/constraints/doline_jd_func.sdc
export SYNTH_HDL_FRONTEND = slang

# Macros
include $(FLOW_DIR)/macros.mk
export ADDITIONAL_LEFS = $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lef/$(name).lef)
export ADDITIONAL_SLOW_LIBS = $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lib/$(name)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lib/$(name)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lib/$(name)_typ_1p20V_25C.lib)
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)

# Map at the slow corner, where setup is signed off
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)

# Synthesis
# The area script maps for delay here and gave faster logic on this kit than the speed script.
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8333
export SYNTH_HIERARCHICAL = 0
export SYNTH_INSBUF = 0
export SYNTH_CANONICALIZE_TCL = $(FLOW_DIR)/scripts/synth_memories.tcl
