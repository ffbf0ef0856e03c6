# Power of the functional workload at the fast corner, for the integration notes (make power-corners);
# the regular run gives it at the typical corner
name = "muskie_sync"
include = ["signoff/muskie_sync.limits.toml", "signoff/muskie_sync.block.toml", "signoff/muskie_sync.modes.toml", "signoff/muskie_sync.power.toml"]

[power]
corner = "fast_1p32V_m40C"
