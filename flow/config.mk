# ORFS settings for the synthesis of bwm; the later stages are the Tcl scripts beside this file.

BWM_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BWM_BUILD ?= $(BWM_ROOT)/build/flow

export DESIGN_NAME = bwm
export PLATFORM = sky130hd

export VERILOG_FILES ?= $(sort $(wildcard $(BWM_ROOT)/rtl/*.v))
export SDC_FILE = $(BWM_ROOT)/constraints/bwm_func.sdc

# SRAM views
# The Liberty is a copy made at run time without the 0.04 ns slew limit on address and mask pins, which no
# cell meets; the constraints hold those pins to 0.5 ns instead.
SRAM = sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM).gds
export ADDITIONAL_LIBS = $(BWM_BUILD)/lib/$(SRAM)_TT_1p8V_25C.lib

# Synthesis maps to the slow corner, where timing closes or fails.
STD_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
override export LIB_FILES = $(STD_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)

# ABC's delay target is the clk_core period less uncertainty, 5% derate and a flop's clock-to-output and setup.
export ABC_CLOCK_PERIOD_IN_PS = 10400

# Every module keeps its hierarchy, so that cells are counted per unit and instance paths stay as in the RTL.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# Mapping for delay: the stock adder map and Yosys's own ABC pass leave ripple chains of ha_1 and fa_1.
# With both off and the ABC script that maps for delay, the slowest clk_core path after fanout buffering
# went from -13.9 ns to -0.2 ns; at 40 flows that costs 1.8 times the cells and 8% more cell area.
# The Makefile takes the units whose paths keep slack from a second synthesis with ABC_AREA = 0.
export ABC_AREA = 1
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc

# Enable flops with an inverted output are larger, and nothing reads that output, so synthesis takes
# edfxtp for an enable.
export DONT_USE_CELLS = sky130_fd_sc_hd__edfxbp_1 sky130_fd_sc_hd__edfxbp_2
