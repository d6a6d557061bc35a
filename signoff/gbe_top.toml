include = "signoff/gbe_top.limits.toml"
design = "design.json"

[files]
synth = "build/gbe_top/synth/gbe_top.v"
def = "build/gbe_top/final/gbe_top.def"
gds = "build/gbe_top/final/gbe_top.gds"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"
