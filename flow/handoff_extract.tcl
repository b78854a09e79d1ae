source flow/common.tcl

# The sign-off's extraction is missing or older than this layout, so the
# corner is extracted here with the kit's rules for it.
read_db $::env(HANDOFF_DATABASE)
extract_parasitics -ext_model_file $::env(RC_RULES)
write_spef $::env(HANDOFF_SPEF)
