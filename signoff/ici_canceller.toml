# ----------------------------------------------------------------
# ici_canceller.toml  Sign-off configuration of ici_canceller
# ----------------------------------------------------------------

include  = ["signoff/ici_canceller.limits.toml", "signoff/ici_canceller.common.toml", "signoff/ici_canceller.modes.toml"]
design   = "design.json"
patience = 3

# A saved copy of a run is judged with -D build=FOLDER.
[vars]
build = "build/ici_canceller"

[files]
synth = "$build/1_synth.v"
odb   = "$build/6_final.odb"
gds   = "$build/6_final.gds"
