# ----------------------------------------------------------------
# extract.tcl  Nominal parasitic extraction of a routed database
# ----------------------------------------------------------------

# Run as a session of its own, because extraction drops the router's
# patches from the database that it reads.
source flow/common.tcl
read_db $::env(ROUTED)
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $rcx_rules
write_spef $::env(SPEF)
