include = ["signoff/bwl_fir.limits.toml", "signoff/bwl_fir_release11.toml", "signoff/bwl_fir_common.toml"]
design = "design.json"

# Layout outputs; a copy of a run elsewhere is judged with -D final=FOLDER -D synth=FOLDER
[vars]
synth = "build/synth"
final = "build/flow/final"

[files]
synth = "$synth/bwl_fir.v"
def = "$final/bwl_fir.def"
gds = "$final/bwl_fir.gds"

# Views for chip integration, built by make views
[[rebuilt]]
committed = "views/bwl_fir.lef"
built = "$final/bwl_fir.lef"

[[rebuilt]]
committed = "views/bwl_fir_*_*.lib"
built = "$final/bwl_fir_*_*.lib"
