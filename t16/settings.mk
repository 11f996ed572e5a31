# Settings of the 16-tap derivative: every setting in which the derivative
# differs from release 1.1. The derivative's make (t16/derivative.mk) reads
# this file before the synthesis and layout rules, which take release 1.1's
# values for anything that is not set here.

T16_DIR := $(BUILD)/t16
TAPS := 16

# Sources, synthesis and constraints of the derivative's own copy
RTL := $(patsubst %,$(T16_DIR)/%,$(wildcard rtl/*.sv))
SYNTH_DIR := $(T16_DIR)/synth
SYNTH_SDC := $(T16_DIR)/constraints/bwl_fir_func.sdc
CONSTRAINTS_DIR := $(T16_DIR)/constraints
CONFIG := signoff/bwl_fir_t16.toml

# Layout, checks and hand-off views in the derivative's own folders
FLOW_DIR := $(T16_DIR)/layout
CHECK_DIR := $(T16_DIR)/checks
HANDOFF_DIR := $(T16_DIR)/handoff

# Outline width, derived once by the floorplan's rule from the derivative's
# synthesis (2,631.1 um2 of cells with scan flip-flops, 351.1 um2 of SRAMs)
# and then frozen, so that a later netlist cannot move the outline or a pin
FLOW_DIE_WIDTH := 98.550

# South pins in release 1.1's order, spread over the narrower edge
FLOW_PIN_WIDTH := 109.944

# Build the clock trees without the builder's timing mode, which gave the
# sample clock 145 buffers on the same placement where 108 serve
FLOW_CTS_OPTIONS := -no_timing

# Runs of sign-off and equivalence
RUN_DIR := $(T16_DIR)

# Hand-off files, and the cell in them, named for the derivative
HANDOFF_NAME := bwl_fir_t16
VIEW_CELL := bwl_fir_t16

# Picture of the derivative's routed layout
FINAL_PICTURE := runs/final_t16.png

# Four SRAMs in the floorplan check, one a bank
FLOORPLAN_SRAMS := 4

# The derivative's models differ from the block at rst_n alone
PORT_EXCEPTIONS := rst_n
