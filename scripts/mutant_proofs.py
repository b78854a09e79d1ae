#!/usr/bin/env python3
"""Equivalence runs of mutants that no port shows, against the source.

usage: python3 scripts/mutant_proofs.py [--out build/mutant_proofs] [NAME ...]

MUTANT_PROOFS_RTL names a folder read in place of rtl/, such as an edited copy.

Each mutant is written as a copy of its source module with one change and a
module name of its own. A miter in scripts/mutant_proofs/ holds the source and
the mutant and asserts that their ports agree, or, where the mutant changes
one register alone, holds the mutant's register beside the source's and
asserts that the two agree wherever the register is read. Every register
starts at zero and every input, clocks and resets included, is free at every
step, as the sign-off's mutant proofs assume. The runs of transmit_word differ:
their registers start free, and each step is one edge of their one clock. The
runs bus_write_data and bad_bus_write_data hold scan_en low. Cut points make a
datapath's results free words where only one copy of it is left.

A run passes when the solver's verdict is the one listed: PASS, every
assertion proved, or FAIL, a counterexample found. The runs named bad_* carry
a change that a port does show and must end in FAIL. A time-out or an error
fails every run.

Where a harness writes logic of the RTL by hand, it quotes the RTL lines that
it copies on comment lines that begin with //|, under a comment that names
their rtl/ file. Before the solver starts, each run checks that every quoted
block of its harness and mutants still stands in that file, with whitespace
normalized, and fails without a solver run where one does not.
"""

import argparse
import json
import os
import pathlib
import re
import shutil
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
HARNESS = ROOT / "scripts" / "mutant_proofs"
RTL = pathlib.Path(os.environ.get("MUTANT_PROOFS_RTL", ROOT / "rtl")).resolve()
QUOTE = "//|"
DATAPATH = ("twiddle_cos", "twiddle_sin", "product_re", "product_im")


def source_path(name):
    """a file of the repository, with rtl/ read from RTL"""
    parts = pathlib.PurePosixPath(name).parts
    return RTL.joinpath(*parts[1:]) if parts[0] == "rtl" else ROOT / name


def quoted_blocks(path):
    """(rtl file, line number, text) of each run of quoted lines in the file, the rtl file being the last one
    that a comment above the run names"""
    blocks = []
    named = None
    block = []
    for number, line in enumerate(path.read_text().splitlines() + [""], 1):
        stripped = line.strip()
        if stripped.startswith(QUOTE):
            if not block:
                start = number
            block.append(stripped[len(QUOTE):])
            continue
        if block:
            blocks.append((named, start, " ".join(block)))
            block = []
        if stripped.startswith("//"):
            named = (re.findall(r"\brtl/[\w/]+\.sv\b", stripped) or [named])[-1]
    return blocks


def stale_copies(files):
    """the quoted blocks of the files outside RTL that their rtl file no longer holds"""
    stale = []
    for path in files:
        if path.resolve().is_relative_to(RTL):
            continue
        for named, number, text in quoted_blocks(path):
            where = f"{path.name}:{number}"
            quote = " ".join(text.split())
            if named is None or not quote:
                stale.append(f"{where} quotes no rtl/ file or no text")
                continue
            target = source_path(named)
            body = " ".join(target.read_text().split()) if target.is_file() else ""
            if not re.search(rf"(?:^| ){re.escape(quote)}(?= |$)", body):
                stale.append(f"{where}: {named} no longer holds '{quote}'")
    return stale


def module_name(module, suffix):
    return f"{module}_{suffix}" if suffix else module


def mutate(text, module, suffix, changes):
    """The module's source under the name module_suffix, or its own name for an empty suffix,
    with each (old, new) applied once.

    changes may also be a function that makes the list from the source's text."""
    if callable(changes):
        changes = changes(text)
    text, count = re.subn(rf"\bmodule {module}\b", f"module {module_name(module, suffix)}", text)
    if count != 1:
        raise SystemExit(f"module {module} not found once")
    for old, new in changes:
        if text.count(old) != 1:
            raise SystemExit(f"{module}: '{old}' not found exactly once")
        text = text.replace(old, new)
    return text


def shadow_register(load):
    """The mutant's pass multiple beside the source's, loaded in IDLE from the given word."""
    return ("  // operation pipeline: pass positions one a cycle, or one turned bus word\n",
            "  logic [11:0] mutant_multiple_q;\n\n"
            "  always_ff @(posedge clk or negedge rst_n) begin\n"
            "    if (!rst_n) begin\n"
            "      mutant_multiple_q <= '0;\n"
            "    end else if (!restart && (state_q == IDLE)) begin\n"
            f"      mutant_multiple_q <= {load};\n"
            "    end\n"
            "  end\n\n"
            "  always_comb begin\n"
            "    if ((state_q == RUN) || (state_q == DRAIN)) begin\n"
            "      assert (mutant_multiple_q == pass_multiple_q);\n"
            "    end\n"
            "  end\n\n"
            "  // operation pipeline: pass positions one a cycle, or one turned bus word\n")


def one(pattern, text):
    """The one piece of text that the pattern matches."""
    found = re.findall(pattern, text, re.MULTILINE | re.DOTALL)
    if len(found) != 1:
        raise SystemExit(f"'{pattern}' matches {len(found)} times")
    return found[0]


def reconnect(instance, port, net):
    """The instance with one port's connection replaced."""
    instance, count = re.subn(rf"(\.{port}\s*)\([^()]*\)", rf"\g<1>({net})", instance)
    if count != 1:
        raise SystemExit(f"port {port} not connected once")
    return instance


# The resampler's result word comes from a port, so its taps and products drop out and both
# copies push the same free word, an input of the top. push_data is read only through
# push_entry when push is set.
PUSH_CUT = [("  output logic [2:0]              out_tag\n);",
             "  output logic [2:0]              out_tag,\n  input  logic [15:0]             push_value\n);"),
            ("push_data = 16'sh7fff;", "push_data = push_value;"),
            ("push_data = 16'sh8000;", "push_data = push_value;"),
            ("push_data = a_out[15:0];", "push_data = push_value;")]


TRANSMIT_INVARIANTS = """
  clock_rule u_clock_rule (.clk (core_clk));

  // hold count and stream_hold register restated below (rtl/grenfell_cdr.sv)
  //| stream_hold_q <= 1'b1;
  //
  //| stream_hold_q <= stream_hold;
  //
  //| if (tx_accept) begin
  //|   tx_hold_q <= 5'(FARROW_HOLD);
  //| end else if (tx_hold_q != '0) begin
  //|   tx_hold_q <= tx_hold_q - 5'd1;
  //| end

  localparam int CAPACITY = 2 * FARROW_TAPS + 2;
  localparam int DEPTH = 2 * FARROW_TAPS + 1;

  always_comb begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      assert (u_tx_farrow_mutant.storage_q[entry] == u_tx_farrow.storage_q[entry]);
    end
    assert (u_tx_farrow_mutant.write_pointer_q == u_tx_farrow.write_pointer_q);
    assert (u_tx_farrow_mutant.read_pointer_q == u_tx_farrow.read_pointer_q);
    assert (u_tx_farrow_mutant.stored_q == u_tx_farrow.stored_q);
    assert (u_tx_farrow_mutant.head_full_q == u_tx_farrow.head_full_q);
    assert (u_tx_farrow_mutant.head_q == u_tx_farrow.head_q);
    assert (u_tx_farrow_mutant.occupancy_q == u_tx_farrow.occupancy_q);
    assert (u_tx_farrow_mutant.out_valid_q == u_tx_farrow.out_valid_q);
    assert (u_tx_farrow.in_ready_q == (!stream_hold_q && (u_tx_farrow.occupancy_q < CAPACITY)));
    assert (u_tx_farrow.out_valid_q == u_tx_farrow.head_full_q);
    assert (u_tx_farrow.occupancy_q == $countones(u_tx_farrow.valid_q) + u_tx_farrow.stored_q
                                       + u_tx_farrow.head_full_q);
    assert (u_tx_farrow.stored_q == '0 || u_tx_farrow.head_full_q);
    assert (u_tx_farrow.write_pointer_q < DEPTH && u_tx_farrow.read_pointer_q < DEPTH);
    assert (32'(u_tx_farrow.stored_q) % DEPTH
            == (32'(u_tx_farrow.write_pointer_q) + DEPTH - 32'(u_tx_farrow.read_pointer_q)) % DEPTH);
    assert (tx_hold_q <= 5'(FARROW_HOLD));
    for (int stage = 0; stage < 2 * FARROW_TAPS; stage++) begin
      if (u_tx_farrow.valid_q[stage]) begin
        assert (tx_hold_q >= 5'(FARROW_HOLD - stage));
      end
    end
  end
"""


def transmit_shadow(enable_changes, reset_first, invariants=False):
    """The top with a second transmit resampler and clock gate beside its own, enabled by the
    source's expression with enable_changes applied; both read the source's nets. invariants
    adds the relations that make the checks inductive and a clock that toggles at every step."""
    def changes(text):
        enable = one(r"^  assign tx_enable = [^;]*;\n", text)
        # one line, so that the changes find their terms wherever the source breaks its lines
        mutant_enable = "  " + " ".join(enable.split()).replace("assign tx_enable =", "assign tx_enable_mutant =") + "\n"
        for old, new in enable_changes:
            if mutant_enable.count(old) != 1:
                raise SystemExit(f"'{old}' not found once in the transmit clock enable")
            mutant_enable = mutant_enable.replace(old, new)

        gate = one(r"^  clk_gate u_gate_tx \([^;]*\);\n", text)
        mutant_gate = gate.replace("u_gate_tx (", "u_gate_tx_mutant (")
        mutant_gate = reconnect(reconnect(mutant_gate, "enable", "tx_enable_mutant"), "gclk", "tx_clk_mutant")

        # the mutant's datapath gates, on the core clock and opened by its own enables
        datapath_gates = ""
        for pattern in (r"^  clk_gate u_gate_tx_history \([^;]*\);\n",
                        r"^  for \(genvar stage = 0;[^\n]*: g_gate_tx_stage\n.*?\n  end\n",
                        r"^  clk_gate u_gate_tx_storage \([^;]*\);\n"):
            copy = one(pattern, text)
            copy = copy.replace("g_gate_tx_stage", "g_gate_tx_stage_mutant")
            copy = copy.replace("u_gate_tx_history (", "u_gate_tx_history_mutant (")
            copy = copy.replace("u_gate_tx_storage (", "u_gate_tx_storage_mutant (")
            for port in ("enable", "gclk"):
                net = one(rf"\.{port}\s*\(([^()]*)\)", copy)
                copy = reconnect(copy, port, re.sub(r"^(tx_\w+)", r"\1_mutant", net))
            datapath_gates += f"\n{copy}"

        resampler = one(r"^  farrow #\([^;]*?\) u_tx_farrow \([^;]*\);\n", text)
        source = resampler.replace("  farrow #(", "  farrow_cut #(")
        source = source.replace("\n  );\n", ",\n    .push_value   (tx_push_value)\n  );\n")
        mutant = source.replace("u_tx_farrow (", "u_tx_farrow_mutant (")
        for port, net in [("clk", "tx_clk_mutant"), ("history_clk", "tx_history_clk_mutant"),
                          ("stage_clk", "tx_stage_clk_mutant"), ("storage_clk", "tx_storage_clk_mutant"),
                          ("history_enable", "tx_history_enable_mutant"),
                          ("stage_enable", "tx_stage_enable_mutant"),
                          ("storage_enable", "tx_storage_enable_mutant"), ("in_ready", "tx_in_ready_mutant"),
                          ("out_valid", "tx_fifo_valid_mutant"), ("out_data", "tx_fifo_data_mutant"),
                          ("occupancy", ""), ("out_first", ""), ("out_tag", "")]:
            mutant = reconnect(mutant, port, net)

        nets = ("  logic                     tx_enable_mutant;\n"
                "  logic                     tx_clk_mutant;\n"
                "  logic                     tx_history_enable_mutant;\n"
                "  logic [2*FARROW_TAPS-1:0] tx_stage_enable_mutant;\n"
                "  logic                     tx_storage_enable_mutant;\n"
                "  logic                     tx_history_clk_mutant;\n"
                "  logic [2*FARROW_TAPS-1:0] tx_stage_clk_mutant;\n"
                "  logic                     tx_storage_clk_mutant;\n"
                "  logic                     tx_in_ready_mutant;\n"
                "  logic                     tx_fifo_valid_mutant;\n"
                "  logic [15:0]              tx_fifo_data_mutant;\n\n")
        shadow = f"\n  // the mutant's transmit group\n{mutant_gate}{datapath_gates}\n{mutant}"

        start = ("\n  // a core reset before the first clock edge\n"
                 "  logic started_q = 1'b0;\n\n"
                 "  always_ff @(posedge core_clk_free) begin\n"
                 "    started_q <= 1'b1;\n"
                 "  end\n\n"
                 "  always_comb begin\n"
                 "    if (!started_q) begin\n"
                 "      assume (!core_rst_n_int);\n"
                 "    end\n"
                 "  end\n") if reset_first else ""

        # While a sample is in flight or entering, the mutant's gate must open too, so that its
        # valid pipeline moves at the same edges. Equal enables then give both copies' datapath
        # groups the same clocks.
        checks = ("\n  always_comb begin\n"
                  "    assert (tx_in_ready_mutant == tx_in_ready);\n"
                  "    assert (tx_fifo_valid_mutant == tx_fifo_valid);\n"
                  "    if (tx_fifo_valid) begin\n"
                  "      assert (tx_fifo_data_mutant == tx_fifo_data);\n"
                  "    end\n"
                  "    assert (u_tx_farrow_mutant.valid_q == u_tx_farrow.valid_q);\n"
                  "    assert (tx_history_enable_mutant == tx_history_enable);\n"
                  "    assert (tx_stage_enable_mutant == tx_stage_enable);\n"
                  "    assert (tx_storage_enable_mutant == tx_storage_enable);\n"
                  "    for (int k = 0; k < FARROW_TAPS; k++) begin\n"
                  "      assert (u_tx_farrow_mutant.history_q[k] == u_tx_farrow.history_q[k]);\n"
                  "    end\n"
                  "    if ((u_tx_farrow.valid_q != '0) || tx_accept) begin\n"
                  "      assert (tx_enable_mutant || scan_en);\n"
                  "    end\n"
                  "  end\n")

        ports = one(r"^  output logic        irq\n\);\n", text)
        if invariants:
            checks += TRANSMIT_INVARIANTS
        return [(ports, ports.replace("irq\n", "irq,\n  input  logic [15:0] tx_push_value\n")),
                (resampler, nets + source + shadow), (enable, enable + mutant_enable + start + checks)]
    return changes


def twiddle_shadow(text):
    """The engine with the mutant's CORDIC beside its own, on the same angle, behind stage clocks
    of its own that come in on a port."""
    ports = one(r"^  output logic\s+active\n\);\n", text)
    cordic = one(r"^  twiddle_cordic #\([^;]*?\) u_twiddle \([^;]*\);\n", text)
    mutant = cordic.replace("u_twiddle (", "u_twiddle_mutant (")
    for port, net in [("stage_clk", "mutant_twiddle_clk"), ("stage_enable", "mutant_twiddle_enable"),
                      ("out_valid", "twiddle_valid_mutant"), ("cos_q118", "twiddle_cos_mutant"),
                      ("sin_q118", "twiddle_sin_mutant")]:
        mutant = reconnect(mutant, port, net)
    nets = ("\n  // the mutant's CORDIC\n"
            "  logic               twiddle_valid_mutant;\n"
            "  logic signed [19:0] twiddle_cos_mutant;\n"
            "  logic signed [19:0] twiddle_sin_mutant;\n\n")
    return [(ports, ports.replace("active\n", "active,\n"
                                  "  input  logic [TWIDDLE_GROUPS-1:0] mutant_twiddle_clk,\n"
                                  "  output logic [TWIDDLE_GROUPS-1:0] mutant_twiddle_enable\n")),
            (cordic, cordic + nets + mutant)]


ENGINE_SOURCES = ["rtl/twiddle_cordic.sv", "rtl/complex_multiplier.sv", "rtl/rotation_engine.sv"]
BUS_SOURCES = ["rtl/reset_sync.sv", *ENGINE_SOURCES, "rtl/register_file.sv", "rtl/coef_bank.sv"]
BANK_WRITE = "assign port0_write_data = primary_request ? primary_write_data : secondary_write_data;"
BANK_ADDRESS = "assign port0_address = primary_request ? primary_address : secondary_address;"
BANK_WRITE_MUTANT = (BANK_WRITE, "assign port0_write_data = primary_write_data;")
BUS_RUN = dict(survivor=31, harness="bus_write_data", top="miter_bus_write_data", sources=BUS_SOURCES,
               cuts=[f"w:u_rotation_engine.{wire}" for wire in DATAPATH])

DESIGN = json.loads((ROOT / "design.json").read_text())
TRANSMIT_CUTS = [f"grenfell_cdr_shadow/w:{wire}" for wire in (
    "core_clk", "core_rst_n_int", "fifo_core_rst_sync_n", "stream_hold", "tx_pull", "tx_skip", "tx_extra")]
STREAM_LIVE_TERM = ("!stream_live_q || ", "")
TRANSMIT_RUN = dict(survivor=98, harness="cells", top="grenfell_cdr_shadow", sources=DESIGN["files"],
                    cuts=TRANSMIT_CUTS, cut_blackboxes=True, drop_outputs=True)

# survivor 98 on the resampler alone. transmit_gate shows that the mutant's gate is open from
# every take to its push, and that both copies take each sample with the same history and open
# their datapath gates at the same edges. transmit_word starts two copies from free states at a
# take and shows that they push the same word, so a word reads nothing from before its take. Its
# one check falls after the eighth edge, so ten steps from the free start cover every trace.
# Its two histories are one register, because with two registers that are only assumed equal
# the solver keeps two separate copies of every adder and carry-save tree and does not finish.
WORD_SOURCES = ["rtl/farrow_coefficients_pkg.sv", "rtl/farrow.sv"]
CELLS = "scripts/mutant_proofs/cells.sv"
TRANSMIT_TAPS = int(one(r"^  parameter int FARROW_TAPS = (\d+)", source_path("rtl/grenfell_cdr.sv").read_text()))
GATE_RUN = dict(survivor=98, harness="transmit_gate", top="miter_transmit_gate",
                sources=[*WORD_SOURCES, "rtl/clk_gate.sv", CELLS], mutants={},
                engine="smtbmc yices", depth=24)
WORD_RUN = dict(survivor=98, harness="transmit_word", top="miter_transmit_word", engine="smtbmc yices",
                mode="bmc", depth=10, single_clock=True, free_start=True,
                joins=[("u_second.history_q", "u_first.history_q")])
LATE_MU = ("assign mu = mu_q[2 + 2 * j];", "assign mu = mu_q[j == 0 ? 3 : 2 + 2 * j];")

# survivor 18: the CORDIC stage 7 gate open at every edge in functional mode, and following the
# stage's valid bit in scan mode, where the source's is open. Both CORDICs are kept whole, and
# the induction asserts that every stage of the two agrees, unconditionally before stage 7 and
# while the stage holds a valid operation from it on.
TWIDDLE_RUN = dict(survivor=18, harness="twiddle_gate", top="miter_twiddle_gate",
                   sources=[*ENGINE_SOURCES, "rtl/clk_gate.sv", CELLS],
                   mutants={"rtl/rotation_engine.sv": ("rotation_engine", "shadow", twiddle_shadow)},
                   engine="smtbmc yices")

PROOFS = {
    # survivor 108: the pass multiple taken in IDLE instead of WAIT. No assertion reads the
    # datapath, so prep removes it whole and these runs have no cut points.
    "pass_multiple": dict(
        survivor=108, harness="pass_multiple", top="miter_pass_multiple", sources=ENGINE_SOURCES,
        mutants={"rtl/rotation_engine.sv": ("rotation_engine", "shadow", [shadow_register("multiple_q[0]")])},
        expected="PASS"),
    "bad_pass_multiple": dict(
        survivor=108, harness="pass_multiple", top="miter_pass_multiple", sources=ENGINE_SOURCES,
        mutants={"rtl/rotation_engine.sv": ("rotation_engine", "shadow", [shadow_register("multiple_q[1]")])},
        expected="FAIL"),

    # survivor 31: the FEQ bank of tones 1536 to 2047 writing the pass's data for every port 0
    # write. A turned bus word is still the engine's last result when the bank writes it, also
    # after a mode change that stops a running pass, since the stop cancels the pass's operations.
    # That holds in functional mode only: scan_en opens the result group's gate, which may then
    # take another word before the bank writes, and with the products cut that word is free.
    "bus_write_data": dict(
        **BUS_RUN, mutants={"rtl/coef_bank.sv": ("coef_bank", "mutant", [BANK_WRITE_MUTANT])},
        parameters=dict(FUNCTIONAL=1), expected="PASS"),
    "bus_write_data_scan": dict(
        **BUS_RUN, mutants={"rtl/coef_bank.sv": ("coef_bank", "mutant", [BANK_WRITE_MUTANT])}, expected="FAIL"),
    "bad_bus_write_data": dict(
        **BUS_RUN, mutants={"rtl/coef_bank.sv": ("coef_bank", "mutant", [(BANK_ADDRESS, "assign port0_address = primary_address;")])},
        parameters=dict(FUNCTIONAL=1), expected="FAIL"),

    # survivor 98: the transmit clock enable without its !stream_live_q term. The top carries
    # the mutant's resampler and gate beside its own; the nets that enter the transmit group are
    # cut, and both resamplers push the same free word. The induction adds the relations between
    # the registers that make it inductive, each of them asserted, and a clock that toggles at
    # every step; PDR without them had not ended in 30 minutes. Without a core reset first the
    # ports differ at once.
    "transmit_clock": dict(
        **TRANSMIT_RUN, expected="PASS", engine="smtbmc yices", depth=24,
        mutants={"rtl/farrow.sv": ("farrow", "cut", PUSH_CUT),
                 "rtl/grenfell_cdr.sv": ("grenfell_cdr", "shadow", transmit_shadow([STREAM_LIVE_TERM], True, True))}),
    "bad_transmit_clock": dict(
        **TRANSMIT_RUN, expected="FAIL", engine="smtbmc yices", depth=24,
        mutants={"rtl/farrow.sv": ("farrow", "cut", PUSH_CUT),
                 "rtl/grenfell_cdr.sv": ("grenfell_cdr", "shadow", transmit_shadow(
                     [STREAM_LIVE_TERM, ("(tx_hold_q != '0)", "(tx_hold_q > 5'd1)")], True, True))}),
    "transmit_clock_unreset": dict(
        **TRANSMIT_RUN, expected="FAIL",
        mutants={"rtl/farrow.sv": ("farrow", "cut", PUSH_CUT),
                 "rtl/grenfell_cdr.sv": ("grenfell_cdr", "shadow", transmit_shadow([STREAM_LIVE_TERM], False))}),

    "transmit_gate": dict(**GATE_RUN, parameters=dict(TAPS=TRANSMIT_TAPS), expected="PASS"),
    "bad_transmit_gate": dict(
        **GATE_RUN, parameters=dict(TAPS=TRANSMIT_TAPS, OPEN_EDGES=2 * TRANSMIT_TAPS - 1), expected="FAIL"),
    "transmit_word": dict(**WORD_RUN, sources=WORD_SOURCES, mutants={}, parameters=dict(TAPS=TRANSMIT_TAPS),
                          expected="PASS"),
    # both copies take the first step's mu one stage late, from the edge before the take
    "bad_transmit_word": dict(
        **WORD_RUN, sources=WORD_SOURCES[:1], mutants={"rtl/farrow.sv": ("farrow", "", [LATE_MU])},
        parameters=dict(TAPS=TRANSMIT_TAPS), expected="FAIL"),
}


PROOFS.update({
    "twiddle_gate": dict(**TWIDDLE_RUN, depth=12, expected="PASS"),
    # the mutant's stage 7 never clocked, so a valid operation meets an old twiddle
    "bad_twiddle_gate": dict(**TWIDDLE_RUN, depth=40, parameters=dict(CLOSED=1), expected="FAIL"),
    # the twiddle compared at every edge where the operand stage's gate is open, valid or not
    "bad_twiddle_read": dict(**TWIDDLE_RUN, depth=40, parameters=dict(ANY_EDGE=1), expected="FAIL"),
})


def write_job(name, folder):
    proof = PROOFS[name]
    folder.mkdir(parents=True, exist_ok=True)
    files = [source_path(source) for source in proof["sources"]]
    for source, (module, suffix, changes) in proof["mutants"].items():
        target = folder / f"{module_name(module, suffix)}.sv"
        target.write_text(mutate(source_path(source).read_text(), module, suffix, changes))
        files.append(target)
    files.append(HARNESS / f"{proof['harness']}.sv")
    rules = [HARNESS / "clock_rule.v"]
    script = [f"read_verilog -formal {' '.join(f.name for f in rules)}",
              f"read_slang --top {proof['top']}"
              + "".join(f" -G {name}={value}" for name, value in proof.get("parameters", {}).items())
              + f" {' '.join(f.name for f in files)}",
              f"prep -top {proof['top']}"]
    files += rules
    # a net that prep has removed, folded into a constant or merged would be cut to no effect
    if proof.get("cuts"):
        script += [f"select -assert-min 1 {cut}" for cut in proof["cuts"]]
        script.append(f"cutpoint {' '.join(proof['cuts'])}")
    if proof.get("cut_blackboxes"):
        script.append("cutpoint -blackbox")
    script.append("flatten")
    # a joined net loses its own drivers and reads the other net
    for net, other in proof.get("joins", []):
        script += [f"select -assert-count 1 w:{net}", f"select -assert-count 1 w:{other}",
                   f"select -assert-min 1 w:{net} %ci1 c:* %i", f"delete w:{net} %ci1 c:* %i",
                   f"connect -set {net} {other}"]
    if proof.get("drop_outputs"):
        script.append(f"delete -port {proof['top']}/o:*")
    script += ["memory_map", "opt_clean", "setundef -zero" if proof.get("free_start") else "setundef -zero -init"]
    job = "\n".join([
        "[options]", f"mode {proof.get('mode', 'prove')}", f"multiclock {'off' if proof.get('single_clock') else 'on'}",
        f"timeout {proof.get('seconds', 1800)}",
        *([f"depth {proof['depth']}"] if "depth" in proof else []), "",
        "[engines]", proof.get("engine", "abc pdr"), "",
        "[script]", *script, "",
        "[files]", *[str(f) for f in files], "",
    ])
    job_file = folder / f"{name}.sby"
    job_file.write_text(job)
    return job_file, files


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/mutant_proofs")
    parser.add_argument("names", nargs="*")
    arguments = parser.parse_args()
    names = arguments.names or list(PROOFS)
    out = (ROOT / arguments.out).resolve()
    failed = 0
    for name in names:
        if name not in PROOFS:
            raise SystemExit(f"no proof named {name}")
        start = time.time()
        shutil.rmtree(out / name / name, ignore_errors=True)

        # a run whose job can't be written or whose copies of the RTL are stale fails unrun,
        # bad twins included
        try:
            job, files = write_job(name, out / name)
            stale = stale_copies(files)
        except SystemExit as error:
            stale = [f"job not written: {error}"]
        if stale:
            failed += 1
            print(f"{name} (survivor {PROOFS[name]['survivor']}): FAIL, solver not run, listed "
                  f"{PROOFS[name]['expected']}: {'; '.join(stale)}", flush=True)
            continue

        subprocess.run(["sby", "-f", job.name], cwd=job.parent, capture_output=True, text=True)
        status = out / name / name / "status"
        verdict = status.read_text().split()[0] if status.exists() else "ERROR"
        expected = PROOFS[name]["expected"]
        failed += verdict != expected
        print(f"{name} (survivor {PROOFS[name]['survivor']}): {verdict}, listed {expected}, "
              f"{time.time() - start:.0f} s, log {out / name / name / 'logfile.txt'}", flush=True)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
