#!/usr/bin/env python3
"""Equivalence runs of mutants that no port shows, against the source.

usage: python3 scripts/mutant_proofs.py [--out build/mutant_proofs] [NAME ...]

Each mutant is written as a copy of its source module with one change and a
module name of its own. A miter in scripts/mutant_proofs/ holds the source and
the mutant and asserts that their ports agree, or, where the mutant changes
one register alone, holds the mutant's register beside the source's and
asserts that the two agree wherever the register is read. Every register
starts at zero and every input, clocks and resets included, is free at every
step, as the sign-off's mutant proofs assume. Cut points make a datapath's
results free words where only one copy of it is left.

A run passes when the solver's verdict is the one listed: PASS, every
assertion proved, or FAIL, a counterexample found. The runs named bad_* carry
a change that a port does show and must end in FAIL. A time-out or an error
fails every run.
"""

import argparse
import pathlib
import re
import shutil
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
HARNESS = ROOT / "scripts" / "mutant_proofs"
DATAPATH = ("twiddle_cos", "twiddle_sin", "product_re", "product_im")


def mutate(text, module, suffix, changes):
    """The module's source under the name module_suffix, with each (old, new) applied once."""
    text, count = re.subn(rf"\bmodule {module}\b", f"module {module}_{suffix}", text)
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


FIFO_SOURCES = ["rtl/sync_bit.sv", "rtl/event_sync.sv", "rtl/converter_fifo.sv"]
ENGINE_SOURCES = ["rtl/twiddle_cordic.sv", "rtl/complex_multiplier.sv", "rtl/rotation_engine.sv"]
BUS_SOURCES = ["rtl/reset_sync.sv", *ENGINE_SOURCES, "rtl/register_file.sv", "rtl/coef_bank.sv"]
EDGE_SYNC_CALL = ("sync_bit u_edge_sync (", "sync_bit_mutant u_edge_sync (")
BANK_WRITE = "assign port0_write_data = primary_request ? primary_write_data : secondary_write_data;"
BANK_ADDRESS = "assign port0_address = primary_request ? primary_address : secondary_address;"

PROOFS = {
    # survivor 94: the transmit FIFO's edge synchronizer with its first stage inverted
    "fifo_edge_sync": dict(
        survivor=94, harness="fifo_edge_sync", top="miter_fifo_edge_sync", sources=FIFO_SOURCES,
        mutants={"rtl/sync_bit.sv": ("sync_bit", "mutant", [("stage2_q <= stage1_q;", "stage2_q <= !stage1_q;")]),
                 "rtl/converter_fifo.sv": ("converter_fifo", "mutant", [EDGE_SYNC_CALL])},
        expected="PASS"),
    "bad_fifo_edge_sync": dict(
        survivor=94, harness="fifo_edge_sync", top="miter_fifo_edge_sync", sources=FIFO_SOURCES,
        mutants={"rtl/sync_bit.sv": ("sync_bit", "mutant", []),
                 "rtl/converter_fifo.sv": ("converter_fifo", "mutant", [
                     EDGE_SYNC_CALL, ("localparam int ELASTIC_LEVEL = 8;", "localparam int ELASTIC_LEVEL = 9;")])},
        expected="FAIL"),

    # survivor 109: the pass multiple taken in IDLE instead of WAIT
    "pass_multiple": dict(
        survivor=109, harness="pass_multiple", top="miter_pass_multiple", sources=ENGINE_SOURCES,
        mutants={"rtl/rotation_engine.sv": ("rotation_engine", "shadow", [shadow_register("multiple_q[0]")])},
        cuts=[f"w:u_engine.{wire}" for wire in DATAPATH], expected="PASS"),
    "bad_pass_multiple": dict(
        survivor=109, harness="pass_multiple", top="miter_pass_multiple", sources=ENGINE_SOURCES,
        mutants={"rtl/rotation_engine.sv": ("rotation_engine", "shadow", [shadow_register("multiple_q[1]")])},
        cuts=[f"w:u_engine.{wire}" for wire in DATAPATH], expected="FAIL"),

    # survivor 32: the FEQ bank of tones 1536 to 2047 writing the pass's data for every port 0
    # write. Without a mode change that stops a running pass the mutant stores what the source
    # stores; with one, both store a stale result of the stopped pass, not always the same one.
    "bus_write_data": dict(
        survivor=32, harness="bus_write_data", top="miter_bus_write_data", sources=BUS_SOURCES,
        mutants={"rtl/coef_bank.sv": ("coef_bank", "mutant", [(BANK_WRITE, "assign port0_write_data = primary_write_data;")])},
        parameters={"STOPPED_PASS": 0}, cuts=[f"w:u_rotation_engine.{wire}" for wire in DATAPATH], expected="PASS"),
    "bus_write_data_stopped_pass": dict(
        survivor=32, harness="bus_write_data", top="miter_bus_write_data", sources=BUS_SOURCES,
        mutants={"rtl/coef_bank.sv": ("coef_bank", "mutant", [(BANK_WRITE, "assign port0_write_data = primary_write_data;")])},
        parameters={"STOPPED_PASS": 1}, cuts=[f"w:u_rotation_engine.{wire}" for wire in DATAPATH], expected="FAIL"),
    "bad_bus_write_data": dict(
        survivor=32, harness="bus_write_data", top="miter_bus_write_data", sources=BUS_SOURCES,
        mutants={"rtl/coef_bank.sv": ("coef_bank", "mutant", [(BANK_ADDRESS, "assign port0_address = primary_address;")])},
        parameters={"STOPPED_PASS": 0}, cuts=[f"w:u_rotation_engine.{wire}" for wire in DATAPATH], expected="FAIL"),

    # survivor 101: the transmit clock enable without its !stream_live_q term; the miter itself
    # holds both enables. Without a core reset the mutant's resampler never gets the edge that
    # raises in_ready, so the first run asserts the resets before the first clock edge and adds the
    # registers that must agree for an induction; it has not ended within its hour.
    "transmit_clock": dict(
        survivor=101, harness="transmit_clock", top="miter_transmit_clock",
        sources=["rtl/farrow_coefficients_pkg.sv", "rtl/farrow.sv"], mutants={},
        parameters={"RESET_FIRST": 1, "INVARIANTS": 1}, engine="smtbmc z3", depth=30, expected="PASS",
        seconds=3600),
    "transmit_clock_unreset": dict(
        survivor=101, harness="transmit_clock", top="miter_transmit_clock",
        sources=["rtl/farrow_coefficients_pkg.sv", "rtl/farrow.sv"], mutants={},
        parameters={"RESET_FIRST": 0}, expected="FAIL"),
}


def write_job(name, folder):
    proof = PROOFS[name]
    folder.mkdir(parents=True, exist_ok=True)
    files = [ROOT / source for source in proof["sources"]]
    for source, (module, suffix, changes) in proof["mutants"].items():
        target = folder / f"{module}_{suffix}.sv"
        target.write_text(mutate((ROOT / source).read_text(), module, suffix, changes))
        files.append(target)
    files.append(HARNESS / f"{proof['harness']}.sv")
    rules = [HARNESS / "clock_rule.v"]
    overrides = "".join(f" -G {key}={value}" for key, value in proof.get("parameters", {}).items())
    script = [f"read_verilog -formal {' '.join(f.name for f in rules)}",
              f"read_slang --top {proof['top']}{overrides} {' '.join(f.name for f in files)}",
              f"prep -top {proof['top']}"]
    files += rules
    if proof.get("cuts"):
        script.append(f"cutpoint {' '.join(proof['cuts'])}")
    script += ["flatten", "memory_map", "opt_clean", "setundef -zero -init"]
    job = "\n".join([
        "[options]", "mode prove", "multiclock on", f"timeout {proof.get('seconds', 1800)}",
        *([f"depth {proof['depth']}"] if "depth" in proof else []), "",
        "[engines]", proof.get("engine", "abc pdr"), "",
        "[script]", *script, "",
        "[files]", *[str(f) for f in files], "",
    ])
    job_file = folder / f"{name}.sby"
    job_file.write_text(job)
    return job_file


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
        job = write_job(name, out / name)
        shutil.rmtree(out / name / name, ignore_errors=True)
        start = time.time()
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
