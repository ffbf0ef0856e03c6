# Power of the derivative's functional workload at the fast corner, for the integration notes
# (make power-corners DESIGN=designs/muskie_sync_512.json); the regular run gives it at the typical corner
name = "muskie_sync_512"
include = ["signoff/muskie_sync_512.limits.toml", "signoff/muskie_sync_512.block.toml", "signoff/muskie_sync.modes.toml", "signoff/muskie_sync_512.power.toml"]

[power]
corner = "fast_1p32V_m40C"
