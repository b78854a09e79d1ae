#!/bin/sh
# usage: tools/eqcheck.sh NETLIST FOLDER [THREADS]
set -e
netlist=$1
folder=$(mkdir -p "$2" && readlink -f "$2")
threads=${3:-4}
rm -rf "$folder/in"
mkdir -p "$folder/in"

# reference from the source, without the scan outputs that the layout rewires
gatesyn ref --top "$DESIGN_TOP" --lib "$SLOW_LIB" --lib "$SRAM_LIB" --threads "$threads" \
  --remove-port scan_out -o "$folder/in/reference.v" --findings "$folder/in/reference.findings" $RTL_FILES

# the netlist without its scan outputs
python3 - "$netlist" "$folder/in/netlist.v" "$DESIGN_TOP" <<'PY'
import re, sys
source, target, top = sys.argv[1:]
text = open(source).read()
head = re.search(rf"module {top}\s*\((.*?)\);", text, re.S)
ports = [p for p in head.group(1).split(",") if p.strip() != "scan_out"]
text = text[:head.start(1)] + ",".join(ports) + text[head.end(1):]
text = re.sub(r"\boutput (\[7:0\] )?scan_out;", r"wire \1scan_out;", text, count=1)
open(target, "w").write(text)
PY

# The checker refuses paths through links and inputs beside the job, so the
# job runs in the resolved folder with its inputs one level down.
cp -r "$SYNTH_DIR/stages" "$folder/in/stages"
sed -e "s|@TOP@|$DESIGN_TOP|g" -e "s|@SLOW_LIB@|$SLOW_LIB|" -e "s|@SRAM_LIB@|$(readlink -f "$SRAM_LIB")|" \
  -e "s|@THREADS@|$threads|" tools/eqcheck.yaml.in > "$folder/job.yaml"
cd "$folder"
eqcheck --config job.yaml
