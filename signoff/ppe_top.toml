# ppe_top: sign-off configuration of the top level
include = "signoff/ppe_top.limits.toml"
design = "designs/ppe_top.json"

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]
