source flow/common.tcl

# the written constraints read back on their own, with the views of the
# session that wrote them but without the port budget procedures
set corners {}
foreach {corner library} $::env(HANDOFF_CORNER_LIBS) { lappend corners $corner }
define_corners {*}$corners
foreach {corner library} $::env(HANDOFF_CORNER_LIBS) {
  read_liberty -corner $corner $library
  read_liberty -corner $corner $::env(SRAM_LIB)
}
read_db $::env(HANDOFF_DATABASE)

if {[llength [info procs at_mean_arrival]] || [llength [info procs mean_clock_arrival]]} {
  error "the port budget procedures are loaded before the constraints are read"
}
read_constraints $::env(HANDOFF_SDC)
write_sdc -digits 6 $::env(HANDOFF_SDC_REPLAYED)
