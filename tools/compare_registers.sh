#!/bin/sh
# usage: tools/compare_registers.sh GOLDEN.v CANDIDATE.v FOLDER [THREADS]
# Exit 0 when every point is equal, 1 when the points that differ are all
# listed in FOLDER/differences.tsv (golden point, candidate point), and
# anything else when the comparison gave no complete answer.
set -e
golden=$1
candidate=$2
folder=$(mkdir -p "$3" && readlink -f "$3")
threads=${4:-4}
rm -rf "$folder/in" "$folder/differences.tsv" "$folder/report.json"
mkdir -p "$folder/in"
cp "$golden" "$folder/in/golden.v"
cp "$candidate" "$folder/in/candidate.v"

# registers paired by name, in functional mode
cat > "$folder/job.yaml" <<EOF
input_paths: ['in/golden.v', 'in/candidate.v']
verilog_design1_top: '$DESIGN_TOP'
verilog_design2_top: '$DESIGN_TOP'
liberty_files: ['$SLOW_LIB', '$(readlink -f "$SRAM_LIB")']
registers: paired
clock: [clk_v, clk_a, aclk, afe_clk, scan_clk]
control_rule: off
constants: {scan_en: 0}
threads: $threads
max_reported_differences: 100000
budget_wall_s: 1800
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF

cd "$folder"
set +e
eqcheck --config job.yaml > run.log 2>&1
status=$?
set -e
tail -12 run.log
if [ $status -gt 1 ]; then
  echo "register comparison gave no answer (exit $status), see $folder/run.log"
  exit $status
fi

python3 - $status <<'PY'
import json, sys
status = int(sys.argv[1])
report = json.load(open("report.json"))
comparison = report.get("comparison", {})
for design in report["designs"]:
    points = design["compare_points"]
    for key in ("one_sided", "open", "broken"):
        if points.get(key):
            sys.exit(f"{design['role']}: {points[key]} compare points {key.replace('_', ' ')}")
differences = comparison.get("differences", [])
if status == 1 and (comparison.get("differences_truncated") or not differences):
    sys.exit("the differences are not all listed")
if status == 0 and differences:
    sys.exit("equivalent, yet differences are listed")
with open("differences.tsv", "w") as table:
    for difference in differences:
        table.write(f"{difference['golden']}\t{difference['candidate']}\n")
print(f"{len(differences)} points differ")
PY
exit $status
