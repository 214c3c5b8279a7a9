# Chebba-PID synthesis settings for OpenROAD-flow-scripts

export DESIGN_NAME = chebba_pid
export PLATFORM = ihp-sg13g2

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)

# sources and constraints
DESIGN_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_ROOT)/design.json 2>/dev/null)
export VERILOG_FILES ?= $(addprefix $(PROJECT_ROOT)/,$(DESIGN_FILES))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_ROOT)/constraints/chebba_pid_flow.sdc
export CONSTRAINTS_DIR = $(PROJECT_ROOT)/constraints

# SRAM views
# Both macros take the kit's own views. The platform's copy of the 256x64
# Liberty limits A_DOUT to 6.4e-14 pF, which every read net breaks.
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
export ADDITIONAL_GDS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(macro).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)

# corners
# Synthesis maps with the slow views, where the 7.5 ns clock must be met.
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# synthesis
# Synthesis is flat. The clock-gate and SRAM cells that the wrappers
# instantiate come through it unchanged, so no module needs to be kept. The
# area script of ABC maps for delay and gave faster logic on this kit than the
# default speed script. Its buffers are removed in the floorplan stage, which
# replaces the deprecated REMOVE_ABC_BUFFERS.
export SYNTH_HIERARCHICAL = 0
export ABC_AREA = 1
export NUM_CORES ?= 8

# register names
# Registers are split into flip-flops named after their bits before
# flattening. Flip-flops that later passes rebuild get their names back after
# synthesis, from their hdlname attribute.
export SYNTH_CANONICALIZE_TCL = $(PROJECT_ROOT)/flow/scripts/synth_names.tcl

# output folders
export WORK_HOME ?= $(PROJECT_ROOT)/build/orfs
