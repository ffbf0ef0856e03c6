# Modes of the block at 140 MHz (release 3.0), with the constraints of the tree
[[mode]]
name = "func"
sdc = ["constraints/muskie_sync_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/muskie_sync_shift.sdc"]

# scan_in keeps its shift share, 40% of the core period, in func too, so the first flop of each
# chain stays timed.
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 2.857]
