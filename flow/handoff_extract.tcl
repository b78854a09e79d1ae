source flow/common.tcl

read_db $::env(HANDOFF_DATABASE)
extract_parasitics -ext_model_file $::env(RC_RULES)
write_spef $::env(HANDOFF_SPEF)
