# The twin checks the ports alone, since the invariants would stop it at the cleared valid bits,
# well before the cut-short word reaches turn_result. read_slang defines SYNTHESIS, so neither run
# holds the RTL's own assertions.
[tasks]
proof
twin

[options]
proof: mode prove
proof: depth 2
twin: mode bmc
twin: depth 48
multiclock on
timeout 600

[engines]
smtbmc yices

[script]
read_verilog -formal clock_rule.v
proof: read_slang --top miter_rotation_equal rotation_equal.sv clk_gate.sv cells.sv rotation_engine.sv twiddle_cordic.sv complex_multiplier.sv rotation_engine_patched.sv twiddle_cordic_patched.sv complex_multiplier_patched.sv
twin: read_slang --top miter_rotation_equal -G INVARIANTS=0 rotation_equal.sv clk_gate.sv cells.sv rotation_engine.sv twiddle_cordic.sv complex_multiplier.sv rotation_engine_patched.sv twiddle_cordic_patched.sv complex_multiplier_patched.sv
tcl share.tcl
prep -top miter_rotation_equal
flatten
memory_map
opt_clean
setundef -zero -init

[files]
eco/proof/rotation_equal.sv
eco/proof/share.tcl
scripts/mutant_proofs/clock_rule.v
scripts/mutant_proofs/cells.sv
rtl/clk_gate.sv
rtl/rotation_engine.sv
rtl/twiddle_cordic.sv
rtl/complex_multiplier.sv
proof: build/eco/proof/patched/rotation_engine_patched.sv
proof: build/eco/proof/patched/twiddle_cordic_patched.sv
twin: build/eco/proof/twin/rotation_engine_patched.sv
twin: build/eco/proof/twin/twiddle_cordic_patched.sv
build/eco/proof/patched/complex_multiplier_patched.sv
