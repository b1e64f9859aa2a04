include = ["signoff/mmse.limits.toml", "signoff/mmse_common.toml"]
design = "design.json"

[files]
synth = "build/mmse/synth.v"
def = "build/mmse/final.def"
gds = "build/mmse/final.gds"
