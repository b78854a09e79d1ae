source flow/common.tcl
repair_mode_hold 11_adsl_hold shift 12_shift_hold
