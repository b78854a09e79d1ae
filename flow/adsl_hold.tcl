source flow/common.tcl
repair_mode_hold 10_cts adsl 11_adsl_hold
