# ----------------------------------------------------------------
# ici_canceller_rounding.toml  Sign-off of the rounding ECO revision
# ----------------------------------------------------------------

include  = ["signoff/ici_canceller.limits.toml", "signoff/ici_canceller.common.toml", "signoff/ici_canceller.modes.toml"]
design   = "build/eco/rounding/src/design.json"
patience = 3

[vars]
build = "build/eco/rounding"
start = "build/eco/erasure"

[files]
synth = "$build/1_synth.v"
odb   = "$build/6_final.odb"
gds   = "$build/6_final.gds"

[frozen]
start  = "$start/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["TopMetal1"]
# New flops, on existing leaves of the gate of the divider's last stage:
#   u_output_formatter.round_guard   guard bit of the quotient
#   u_output_formatter.round_sticky  sticky bit of the remainder
except = ["u_output_formatter.round_guard*", "u_output_formatter.round_sticky*"]
reason = "the rounding ECO adds these flops on existing clock leaves, which the clock tree check counts as changed sinks"

# ================================================================
# Change budget
# ================================================================
# The base revision held 52,729 placed cells besides its filler in R15,
# and the erasure revision, this ECO's start, a few hundred more. One
# percent of 52,700 cells, 527, bounds what the ECO may move, remove and
# resize, which is slightly tighter than one percent of the start.
[[goal]]
figure = "cells_moved"
max    = 527

[[goal]]
figure = "cells_removed"
max    = 527

[[goal]]
figure = "cells_resized"
max    = 527
