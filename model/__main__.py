import argparse
import os
import sys
from pathlib import Path

# one BLAS thread a process: the runs spread over worker processes, and threaded products ran
# them about 2.5 times slower
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")

from . import cordic, farrow, vectors

ROOT = Path(__file__).resolve().parents[1]
BUILD = ROOT / "build" / "model"
BUILD_REVISION = ROOT / "build" / "model_rev"


def command_package(arguments):
    path = ROOT / "rtl" / "farrow_coefficients_pkg.sv"
    path.write_text(farrow.package_text("python3 -m model package"))
    print(f"wrote {path.relative_to(ROOT)}")


def command_coefficients(arguments):
    print("taps  largest |C|  C width  V widths (m = 0..T-1)  A widths  row sums for m >= 1")
    for taps in farrow.TAP_RANGE:
        entry = farrow.report(taps)
        print(f"{taps:4}  {entry['largest']:11}  {entry['width']:7}  {entry['v_width']}  "
              f"{entry['a_width']}  {entry['dc_error']}")


def command_cordic(arguments):
    cosine_error, sine_error = cordic.error_against_rounding()
    print(f"angle 0: {cordic.twiddle(0)}")
    print(f"largest error against round-to-nearest: cos {abs(cosine_error).max()}, "
          f"sin {abs(sine_error).max()} LSB; angles off by one: cos {(cosine_error != 0).sum()}, "
          f"sin {(sine_error != 0).sum()} of 4096")


def command_vectors(arguments):
    for line in vectors.generate(taps=arguments.taps):
        print(line)
    print(f"wrote {vectors.CASES.relative_to(ROOT)}")


def command_drift(arguments):
    from . import drift
    BUILD.mkdir(parents=True, exist_ok=True)
    drift.main(arguments.passes, BUILD)


def command_slips(arguments):
    from . import line
    BUILD.mkdir(parents=True, exist_ok=True)
    line.main(BUILD)


def command_slip_run(arguments):
    from . import slips
    BUILD_REVISION.mkdir(parents=True, exist_ok=True)
    name = arguments.command
    if name == "slip-range":
        lines, _ = slips.report_range()
        failed = False
    elif name == "slip-s1":
        lines, _, failed = slips.report_s1()
    elif name == "slip-s3":
        lines, _, failed = slips.report_s3()
    elif name == "slip-echo":
        lines, _, failed = slips.report_echo()
    elif name == "slip-bound":
        from . import bound
        lines, _, failed = bound.report(arguments.passes, arguments.unit, not arguments.no_twiddle)
    elif name == "slip-v5":
        lines, _ = slips.report_v5(arguments.seconds)
        failed = False
    else:
        lines, _ = slips.report_drift(arguments.passes)
        failed = False
    text = "\n".join(lines) + "\n"
    print(text, end="")
    (BUILD_REVISION / f"{name}.txt").write_text(text)
    return 1 if failed else 0


def command_review(arguments):
    from . import review
    sys.exit(review.main(arguments.case, arguments.fault))


def main():
    parser = argparse.ArgumentParser(prog="python3 -m model")
    commands = parser.add_subparsers(dest="command", required=True)
    commands.add_parser("package").set_defaults(run=command_package)
    commands.add_parser("coefficients").set_defaults(run=command_coefficients)
    commands.add_parser("cordic").set_defaults(run=command_cordic)
    generate = commands.add_parser("vectors")
    generate.add_argument("--taps", type=int, default=6, choices=list(farrow.TAP_RANGE))
    generate.set_defaults(run=command_vectors)
    drift_parser = commands.add_parser("drift")
    drift_parser.add_argument("--passes", type=int, default=100_000)
    drift_parser.set_defaults(run=command_drift)
    commands.add_parser("slips").set_defaults(run=command_slips)
    review_parser = commands.add_parser("review")
    review_parser.add_argument("--case", action="append", choices=["s1", "s3", "s5", "v5"])
    review_parser.add_argument("--fault", choices=["v5-drift"])
    review_parser.set_defaults(run=command_review)
    for name in ("slip-range", "slip-s1", "slip-s3", "slip-echo"):
        commands.add_parser(name).set_defaults(run=command_slip_run)
    v5 = commands.add_parser("slip-v5")
    v5.add_argument("--seconds", type=float, default=1.0)
    v5.set_defaults(run=command_slip_run)
    slip_drift = commands.add_parser("slip-drift")
    slip_drift.add_argument("--passes", type=int, default=20_000)
    slip_drift.set_defaults(run=command_slip_run)
    slip_bound = commands.add_parser("slip-bound")
    slip_bound.add_argument("--passes", type=int, default=20_000)
    slip_bound.add_argument("--unit", type=float, default=0.5)
    slip_bound.add_argument("--no-twiddle", action="store_true")
    slip_bound.set_defaults(run=command_slip_run)
    arguments = parser.parse_args()
    return arguments.run(arguments)


if __name__ == "__main__":
    sys.exit(main())
