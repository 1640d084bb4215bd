# ----------------------------------------------------------------
# ici_canceller_erasure.toml  Sign-off of the erasure ECO revision
# ----------------------------------------------------------------

include  = ["signoff/ici_canceller.limits.toml", "signoff/ici_canceller.common.toml", "signoff/ici_canceller.modes.toml"]
design   = "build/eco/erasure/src/design.json"
patience = 3

[vars]
build = "build/eco/erasure"
start = "build/ici_canceller"

[files]
synth = "$build/1_synth.v"
odb   = "$build/6_final.odb"
gds   = "$build/6_final.gds"

[frozen]
start  = "$start/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["TopMetal1"]
# New flops, each on an existing leaf of the free-running clock, with an
# explicit enable:
#   erasure_threshold                   CTRL bits 25:16
#   u_carrier_window.working_threshold  threshold sampled at symbol start
#   u_slicer.feedback_threshold         threshold of the symbol in the loop, loaded in pass 1
#   u_slicer.ahead_erased               compare registered ahead of the decision loop
#   u_slicer.decision_erased            erased flag beside the decision register
except = ["erasure_threshold*", "u_carrier_window.working_threshold*", "u_slicer.feedback_threshold*",
          "u_slicer.ahead_erased*", "u_slicer.decision_erased*"]
reason = "the erasure ECO adds these flops on existing clock leaves, which the clock tree check counts as changed sinks"

# ================================================================
# Change budget
# ================================================================
# The start database held 52,729 placed cells besides its filler in R15,
# and the last stage of the flow adds a few buffers. One percent of
# 52,700 cells, 527, bounds what the ECO may move, and the same figure
# bounds what it removes and resizes.
[[goal]]
figure = "cells_moved"
max    = 527

[[goal]]
figure = "cells_removed"
max    = 527

[[goal]]
figure = "cells_resized"
max    = 527
