include = ["signoff/bwl_fir.limits.toml", "signoff/bwl_fir_release11.toml", "signoff/bwl_fir_common.toml"]
design = "build/eco1/design.json"

# Patched copy, its synthesis and the ECO's layout; release 1.1's layout is the start
[vars]
synth = "build/eco1/synth"
final = "build/eco1/layout/final"
start = "build/flow/final"

[files]
synth = "$synth/bwl_fir.v"
def = "$final/bwl_fir.def"
gds = "$final/bwl_fir.gds"

# Metal-only change on release 1.1's routed database
[frozen]
start = "$start/bwl_fir.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M8", "M9", "V7", "V8"]
reason = "spare cells and routing on M1 to M7 carry the change, so that the base-layer masks of release 1.1 are kept"

# At most 1% of the block's 28,327 signal nets of release 1.1 are routed again
[[goal]]
figure = "nets_rerouted"
max = 283

# Views of release 1.2 for chip integration, built by make eco-views
[[rebuilt]]
committed = "views/eco1/bwl_fir.lef"
built = "$final/bwl_fir.lef"

[[rebuilt]]
committed = "views/eco1/bwl_fir_*_*.lib"
built = "$final/bwl_fir_*_*.lib"
