include = ["signoff/bwl_fir_1250.limits.toml", "signoff/bwl_fir_common.toml"]
design = "build/g1250/design.json"

# Grade's copy, its synthesis at 800 ps and its layout
[vars]
synth = "build/g1250/synth"
final = "build/g1250/layout/final"

[files]
synth = "$synth/bwl_fir.v"
def = "$final/bwl_fir.def"
gds = "$final/bwl_fir.gds"

[[mode]]
name = "func"
sdc = ["build/g1250/constraints/bwl_fir_func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/g1250/constraints/bwl_fir_shift.sdc"]

# Views of the grade for chip integration, built by make g1250-views
[[rebuilt]]
committed = "views/g1250/bwl_fir.lef"
built = "$final/bwl_fir.lef"

[[rebuilt]]
committed = "views/g1250/bwl_fir_*_*.lib"
built = "$final/bwl_fir_*_*.lib"
