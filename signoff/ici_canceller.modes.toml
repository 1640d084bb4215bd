# ----------------------------------------------------------------
# ici_canceller.modes.toml  Modes of release 1.0.1's revisions
# ----------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]
