# Goals and modes of release 1.1 and its ECO at 1.0625 GHz

# Hold the block's own static drop, fed at its M9 pins, to 1%, so that 2% of the 3% rail budget is left to the chip's grid.
# A goal carries it because the locked limits already set ir_drop_pct, which no other file may change.
[[goal]]
figure = "ir_drop_pct"
max = 1.0

# Power of the standard cells in the workload, SRAMs left out: 5% under
# release 1.0's 8.90 mW
[[goal]]
figure = "standard_cell_power_mw"
value = "power_mw - macro_power_mw"
max = 8.45

# Setup slack kept at SS for the chip, 5% of the 941 ps period
[[goal]]
figure = "setup_slack_ns"
min = 0.047

[[mode]]
name = "func"
sdc = ["constraints/bwl_fir_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bwl_fir_shift.sdc"]
