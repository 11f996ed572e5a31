# Settings of the 1.25 GHz grade: every setting in which the grade differs
# from release 1.1. The grade's make (g1250/grade.mk) reads this file before
# the synthesis and layout rules, which take release 1.1's values for
# anything that is not set here.

G1250_DIR := $(BUILD)/g1250

# Sources, synthesis and constraints of the grade's own copy
RTL := $(patsubst %,$(G1250_DIR)/%,$(wildcard rtl/*.sv))
SYNTH_DIR := $(G1250_DIR)/synth
SYNTH_SDC := $(G1250_DIR)/constraints/bwl_fir_func.sdc
CONSTRAINTS_DIR := $(G1250_DIR)/constraints
CONFIG := signoff/bwl_fir_1250.toml

# Layout, checks and hand-off views in the grade's own folders
FLOW_DIR := $(G1250_DIR)/layout
CHECK_DIR := $(G1250_DIR)/checks
HANDOFF_DIR := $(G1250_DIR)/handoff

# Setup slack at SS that power recovery keeps and that repair after global
# routing aims at, in ps: the grade's margin of 40 ps (5% of 800 ps) and
# 3 ps for the hold ECO's buffers, as release 1.1 keeps 47 + 3
FLOW_POWER_MARGIN := 43

# Build the clock trees without the builder's timing mode, as the
# derivative's are: with it the builder gave hclk 42 buffers on 7 levels
# where release 1.1 has 21 on 4, and put the grade's hclk insertion at SS
# 68 ps after release 1.1's, though no path needs the deeper tree
FLOW_CTS_OPTIONS := -no_timing

# The output registers keep the LVT scan twin: release 1.1's RVT output
# registers would leave the out ports about 46 ps at 800 ps, 6 ps above the
# margin
FLOW_LVT_FLOPS := out_data* out_valid* out_marker*

# Runs of sign-off and equivalence, and the stage table's margin
RUN_DIR := $(G1250_DIR)
STAGE_MARGIN := 40

# Hand-off files named for the grade
HANDOFF_NAME := bwl_fir_1250

# Picture of the grade's routed layout
FINAL_PICTURE := runs/final_1250.png
