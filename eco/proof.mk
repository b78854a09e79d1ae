# Release 1.1's rotation engine against the patched engine, and the twin that clears the valid
# bits on every restart, which must end in a counterexample at the turned word.
PROOF_DIR := $(ECO_DIR)/proof
PROOF_FILES := eco/proof/rotation_equal.sby eco/proof/rotation_equal.sv eco/proof/share.tcl \
  scripts/mutant_proofs/clock_rule.v scripts/mutant_proofs/cells.sv rtl/clk_gate.sv

# a source without its simulation-only blocks
synthesis_text = awk '/^`ifndef SYNTHESIS/ { skip = 1 } !skip { print } /^`endif/ { skip = 0 }'

.PHONY: eco-proof
eco-proof: $(ECO_TREE)/patched $(PROOF_FILES)
	rm -rf $(PROOF_DIR)
	mkdir -p $(PROOF_DIR)/patched $(PROOF_DIR)/twin

	# The shared next values of the harness hold only while both copies' datapaths are alike, so
	# the patch may add valid-bit clears, comments and simulation-only blocks, which the proof
	# does not read, to these files and nothing else.
	cmp rtl/complex_multiplier.sv $(ECO_TREE)/rtl/complex_multiplier.sv
	! { diff <($(synthesis_text) rtl/twiddle_cordic.sv) <($(synthesis_text) $(ECO_TREE)/rtl/twiddle_cordic.sv); \
	    diff <($(synthesis_text) rtl/rotation_engine.sv) <($(synthesis_text) $(ECO_TREE)/rtl/rotation_engine.sv); } | grep '^[<>]' \
	  | grep -Ev "^> *(|//.*|input +logic +flush,|end else if \((flush|stop)\) begin|(angle_)?valid_q <= 1'b0;|\.flush\(stop\),)$$"

	# the patched copy's modules under names of their own
	for module in rotation_engine twiddle_cordic complex_multiplier; do \
	  sed -E 's/\b(rotation_engine|twiddle_cordic|complex_multiplier)\b/\1_patched/g' \
	    $(ECO_TREE)/rtl/$$module.sv > $(PROOF_DIR)/patched/$${module}_patched.sv || exit 1; \
	  test $$(grep -c "^module $${module}_patched\b" $(PROOF_DIR)/patched/$${module}_patched.sv) -eq 1 || exit 1; \
	done

	# twin: the angle and twiddle valid bits cleared on every restart
	sed -e 's/\.flush(stop)/.flush(restart)/' \
	  -e '/end else if (stop) begin/{N;s/(stop)\( begin\n *angle_valid_q <= \)/(restart)\1/}' \
	  $(PROOF_DIR)/patched/rotation_engine_patched.sv > $(PROOF_DIR)/twin/rotation_engine_patched.sv
	test $$(diff $(PROOF_DIR)/patched/rotation_engine_patched.sv $(PROOF_DIR)/twin/rotation_engine_patched.sv | grep -c '^>') -eq 2
	cp $(PROOF_DIR)/patched/twiddle_cordic_patched.sv $(PROOF_DIR)/twin/

	sby -j 3 -f --prefix $(PROOF_DIR)/rotation_equal eco/proof/rotation_equal.sby proof twin > $(PROOF_DIR)/sby.log 2>&1 || true
	@grep -h 'summary: \(Elapsed clock\|engine_0\|successful\|  failed\)' $(PROOF_DIR)/rotation_equal_*/logfile.txt || true
	@proof=$$(cut -d' ' -f1 $(PROOF_DIR)/rotation_equal_proof/status 2>/dev/null); \
	twin=$$(cut -d' ' -f1 $(PROOF_DIR)/rotation_equal_twin/status 2>/dev/null); \
	failed=$$(grep -ho 'failed assertion [^ ]*' $(PROOF_DIR)/rotation_equal_twin/logfile.txt 2>/dev/null | cut -d' ' -f3 | sort -u | paste -sd' '); \
	echo "proof: $${proof:-no verdict}, listed PASS"; \
	echo "twin: $${twin:-no verdict} at $${failed:-no assertion}, listed FAIL at miter_rotation_equal.turn_word"; \
	test "$$proof" = PASS && test "$$twin" = FAIL && test "$$failed" = miter_rotation_equal.turn_word
