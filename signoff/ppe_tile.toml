# ppe_tile: sign-off configuration of the channel tile
include = "signoff/ppe_tile.limits.toml"
design = "designs/ppe_tile.json"

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]
