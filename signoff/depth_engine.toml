include = ["signoff/depth_engine.limits.toml", "signoff/depth_engine.feeds.toml", "signoff/depth_engine.common.toml"]
design = "design.json"

[files]
synth = "build/synth/depth_engine.v"
def = "build/final/depth_engine.def"
gds = "build/final/depth_engine.gds"
