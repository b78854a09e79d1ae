# The patched copy's twiddle stage and carry-save registers take the shared next values. The
# sharing leaves the model as it is only where the harness compares every register that the next
# value reads, so the registers behind each copy's next value are checked against that list first.
yosys cd miter_rotation_equal

proc share {register next inputs shared} {
  foreach copy {released patched} {
    set expected {}
    foreach input $inputs {
      yosys select -assert-count 1 "c:\$driver\$u_$copy.$input"
      lappend expected "c:\$driver\$u_$copy.$input"
    }
    set behind "w:u_$copy.$next %ci*:-\$dff,\$adff,\$aldff,\$dlatch %ci1 t:\$dff t:\$adff %u t:\$aldff %u t:\$dlatch %u %i"
    yosys select -assert-count [llength $inputs] {*}$behind
    yosys select -assert-none {*}$behind {*}$expected {*}[lrepeat [expr {[llength $inputs] - 1}] %u] %d
  }
  yosys select -assert-count 1 "c:\$driver\$u_patched.$register"
  yosys connect -port "\$driver\$u_patched.$register" D $shared
}

for {set group 0} {$group < 9} {incr group} {
  set iteration [expr {2 * $group + 2}]
  set z_bits [expr {25 - $iteration}]
  if {$group == 0} {
    set inputs {angle_q}
  } else {
    set previous "u_twiddle.iteration\[[expr {$iteration - 2}]\].stage"
    set inputs [list "$previous.x_q" "$previous.y_q" "$previous.z_q"]
  }
  set stage "u_twiddle.iteration\[$iteration\]"
  share "$stage.stage.x_q" "$stage.x_next" $inputs "shared_x\[[expr {24 * $group + 23}]:[expr {24 * $group}]\]"
  share "$stage.stage.y_q" "$stage.y_next" $inputs "shared_y\[[expr {24 * $group + 23}]:[expr {24 * $group}]\]"
  share "$stage.stage.z_q" "$stage.z_next" $inputs "shared_z\[[expr {23 * $group + $z_bits - 1}]:[expr {23 * $group}]\]"
}

set row 0
foreach rows {sum_re carry_re sum_im carry_im} {
  share "u_multiplier.${rows}_q" "u_multiplier.$rows" {coefficient_q twiddle_re_q twiddle_im_q} \
    "shared_rows\[[expr {37 * $row + 36}]:[expr {37 * $row}]\]"
  incr row
}

yosys cd ..
