include = "signoff/aggregator.limits.toml"
design = "designs/aggregator.json"

[files]
synth = "build/aggregator/synth/aggregator.v"
def = "build/aggregator/final/aggregator.def"
gds = "build/aggregator/final/aggregator.gds"
[[macro]]
name = "fakeram_256x128"
