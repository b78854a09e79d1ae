source eco/steps.tcl
open_step $::env(ECO_GOOD_DIR)/2_port_buffers.odb

# the register's data pin is cut, which leaves its whole cone unloaded
set iterm [find_iterm [find_inst $::env(ECO_CUT_REGISTER)] D]
set net [$iterm getNet]
$iterm disconnect
set changed_nets([$net getName]) 1
puts "eco: data pin of $::env(ECO_CUT_REGISTER) cut from [$net getName]"
save_step 2_port_buffers
