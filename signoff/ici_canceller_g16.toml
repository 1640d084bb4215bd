# ----------------------------------------------------------------
# ici_canceller_g16.toml  Sign-off of the speed grade g16
# ----------------------------------------------------------------
# The final revision's function at 7.690 ns, built from RTL in a folder
# of its own. Module, macro, cell and top cell stay ici_canceller.

include  = ["signoff/ici_canceller_g16.limits.toml", "signoff/ici_canceller.common.toml"]
design   = "build/g16/src/design.json"
patience = 3

[vars]
build = "build/g16"

[files]
synth = "$build/1_synth.v"
odb   = "$build/6_final.odb"
gds   = "$build/6_final.gds"

# ================================================================
# Modes
# ================================================================
# The grade's period and scan budget are read ahead of the release's
# functional constraints.
[[mode]]
name = "func"
sdc  = ["grade/g16/period.sdc", "constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]
