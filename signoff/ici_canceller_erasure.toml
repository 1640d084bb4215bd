# ----------------------------------------------------------------
# ici_canceller_erasure.toml  Sign-off of the erasure ECO revision
# ----------------------------------------------------------------

include  = ["signoff/ici_canceller.limits.toml", "signoff/ici_canceller.common.toml"]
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
# New flops, each on an existing clock leaf of its own clock gate:
#   erasure_threshold                   CTRL bits 25:16, on clk
#   u_carrier_window.working_threshold  threshold sampled at symbol start, behind the config gate
#   u_slicer.feedback_threshold         threshold of the symbol in the loop, behind the ahead gate
#   u_slicer.ahead_erased               compare registered ahead of the decision loop
#   u_slicer.decision_erased            erased flag beside the decision register, on clk
except = ["erasure_threshold*", "u_carrier_window.working_threshold*", "u_slicer.feedback_threshold*",
          "u_slicer.ahead_erased*", "u_slicer.decision_erased*"]
reason = "the erasure ECO adds these flops on existing clock leaves, which the clock tree check counts as changed sinks"

# ================================================================
# Change budget
# ================================================================
# The start database holds 53,799 cells besides 247,863 filler cells.
# One percent of the cells, 537, bounds what the ECO may move, and the
# same figure bounds what it removes and resizes.
[[goal]]
figure = "cells_moved"
max    = 537

[[goal]]
figure = "cells_removed"
max    = 537

[[goal]]
figure = "cells_resized"
max    = 537
