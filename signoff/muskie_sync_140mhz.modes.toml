# Modes of a metal-only change to release 3.0, at 140 MHz. The constraints are the release's own, from its
# commit, which the change stage unpacks into the change's build (start_source).
[[mode]]
name = "func"
sdc = ["$build/start_source/constraints/muskie_sync_func.sdc"]

[[mode]]
name = "shift"
sdc = ["$build/start_source/constraints/muskie_sync_shift.sdc"]

# scan_in keeps its shift share, 40% of the core period, in func too.
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 2.857]
