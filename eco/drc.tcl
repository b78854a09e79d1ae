source flow/common.tcl

# the router's own check of the whole layout, from a database or a DEF
set source $::env(ECO_DRC_SOURCE)
if {[file extension $source] eq ".def"} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(CELL_LEF)
  read_lef $::env(SRAM_LEF)
  read_def $source
} else {
  read_db $source
}
drt::check_drc -output_file $::env(ECO_DRC_REPORT)
set file [open $::env(ECO_DRC_REPORT)]
set markers [regexp -all -line {^\s*violation type} [read $file]]
close $file
utl::info FLW 120 "$source: $markers router markers"
if {$markers} {
  error "$markers router markers in $source"
}
