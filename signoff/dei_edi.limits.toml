# Edge-directed interpolator partition
kind = "block"
kit = "ihp-sg13g2"
cells = 45000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "Metal5"

# scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.35]

# functional
[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 11.4286
uncertainty_ns = [0.05, 0.35]
