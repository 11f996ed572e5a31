include = ["signoff/bwl_fir_t16.limits.toml", "signoff/bwl_fir_common.toml"]
design = "build/t16/design.json"

# Derivative's copy, its synthesis at 941 ps and its layout
[vars]
synth = "build/t16/synth"
final = "build/t16/layout/final"
handoff = "build/t16/handoff"

[files]
synth = "$synth/bwl_fir.v"
def = "$final/bwl_fir.def"
gds = "$final/bwl_fir.gds"

[[mode]]
name = "func"
sdc = ["build/t16/constraints/bwl_fir_func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/t16/constraints/bwl_fir_shift.sdc"]

# Views of the derivative for chip integration, named bwl_fir_t16, built by
# make t16-views
[[rebuilt]]
committed = "views/t16/bwl_fir_t16.lef"
built = "$handoff/bwl_fir_t16.lef"

[[rebuilt]]
committed = "views/t16/bwl_fir_t16_*_*.lib"
built = "$handoff/bwl_fir_t16_*_*.lib"
